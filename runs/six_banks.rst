=====================================
Placement at six banks
=====================================

1 Run
=====

The bank count was set to 6, the allowed count whose cells come nearest to
50,000 (first synthesis record). The RTL of commit 5fb8c69 went through
synthesis, the floorplan with three pair tiles, the grid, scan swap,
placement and stitching. The results are given in the following table.

======================================  ==========================
Figure                                  Value
======================================  ==========================
Cells and flip-flops, synthesis         89,914 and 16,639
Cell area, LEF                          12,182 um2
Core at 56% and 2:1                     288.36 x 144.18 um
West, east and north strip              49.90, 66.22 and 18.18 um
Utilization, start and placed           56.0%, 61%
Cells placed, taps aside                95,834
SLVT share, synthesis and placed        4.2%, 1.3%
WNS and TNS, ``clk`` after placement    +77.0 ps, 0
WNS and TNS, ``clk`` after stitching    +116.8 ps, 0
Hold, ideal clocks                      +30.9 ps
Global route overflow                   0
Tightest area                           113% at (180.1, 0.0) um
Signal wire length, global route        1.09 m
Scan chains                             8 x 2,071 to 2,072 on ``clk``, 58 on ``ring_clk``
======================================  ==========================

2 Worst paths
=============

The worst path after placement runs from one bank's release queue through
the crossbar's grant to the free count of another bank:

.. code-block:: text

   Startpoint: g_bank[0].u_bank.queue_data[0][115]$_DFFE_PP_
   Endpoint: g_bank[4].u_bank.free_count_q[8]$_SDFF_PP1_
    571.7 v _142369_/Y (OR2x6_ASAP7_75t_SL)        grant of bank 4
    692.8 v _144231_/Y (OA33x2_ASAP7_75t_SL)       pop into the free count
    940.1 v _144252_/Y (AO221x1_ASAP7_75t_SL)      eighth carry stage
    972.4 ^ g_bank[4].u_bank.free_count_q[8]$_SDFF_PP1_/D
             77.0   slack (MET)

The priority bits of the release queue heads decide the two grants, the grant
of a bank pops its queue, and the pop enters the bank's free count in the same
cycle, where it passes eight carry stages (about 250 ps). Stitching and its
repair moved the worst endpoint to a bank's ``app_ready_q`` at +116.8 ps.

3 Checks
========

The floorplan check passed all seven of its checks. The early sign-off run on
the stitched DEF passed lock, placement (taps), exceptions, constrained and
sdc in both modes, and the equivalence check proved the stitched netlist equal
to the RTL. Run as one make call with two jobs, both took 7 min 11 s, the
early run being the longer.

4 Open
======

No clock tree is built and nothing is routed. The pop of a granted bank into
its free count is the path to watch once the tree adds skew; it was reported
for a change in the RTL that takes the pop out of the carry chain.
