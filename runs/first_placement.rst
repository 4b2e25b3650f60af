=====================================
First placement of the whole RTL
=====================================

1 Run
=====

The netlist of commit 53854f8 (``BANKS`` = 8) went through the floorplan, taps,
grid, scan swap, timing-driven placement with repair, and scan stitching.
Clocks are ideal, the SDC's uncertainty and derates apply, and every flop but
the six reset synchronizer flops is a scan flop. The results are given in the
following table.

======================================  ==========================
Figure                                  Value
======================================  ==========================
Core                                    329.18 x 164.70 um
Utilization, start and placed           56.0%, 61%
Cells placed, taps aside                123,798
Port buffers, repair buffers            651, 820 (1,413 removed)
SLVT share                              0.7%
WNS and TNS, ``clk`` after placement    +52.2 ps, 0
WNS and TNS, ``clk`` after stitching    +70.5 ps, 0
Hold, ideal clocks                      +32.6 ps
Global route overflow                   0
Tightest area                           117% at (247.4, 63.8) um
Signal wire length, global route        1.52 m
Scan chains                             8 x 2,651 to 2,654 on ``clk``, 58 on ``ring_clk``
Run time: floorplan to stitching        73 s on 8 threads
======================================  ==========================

The worst ``clk`` endpoints after stitching are given in the following table.

==============================================================  =======  ========
Path                                                            Arrival  Slack
==============================================================  =======  ========
scoreboard update word to register file write data (25 cells)   957 ps   70.5 ps
egress lane 1 output register                                   975 ps   79.2 ps
bank 4 slot group scan (``u_slots.group_any``)                  976 ps   79.6 ps
crossbar round-robin pointer (``start_q``)                      971 ps   84.0 ps
bank 0 ready count                                              970 ps   84.3 ps
==============================================================  =======  ========

2 Cause and fix
===============

The first stitched design missed timing by 17 ps in a bank's slot scan:

.. code-block:: text

   Startpoint: g_bank[6].u_bank.u_slots.stack[1][88]$_SDFF_PP0_
   Endpoint: g_bank[6].u_bank.u_slots.group_any[21]$_SDFF_PP0_
    299.1  299.1 ^ g_bank[6].u_bank.u_slots.stack[1][88]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
           -16.7   slack (VIOLATED)

Each scan input adds a load to the output of the flop before it in its chain,
and this flop's output already drove the scan logic. The stitching stage now
repairs the design once more after the chains are connected. A second fault
showed in that repair: it used the smallest drive strengths, because the
barred cells were set only in the placement stage. Every stage now sets them
when it loads the design.

======================================  ==========  ==========
Figure                                  Before      After
======================================  ==========  ==========
WNS, ``clk`` after stitching            -16.7 ps    +70.5 ps
TNS, ``clk`` after stitching            -108.8 ps   0
Cells of barred sizes after stitching   some        0
======================================  ==========  ==========

3 Checks
========

The floorplan check passed all seven of its checks, the early sign-off run on
the stitched DEF passed lock, placement (taps), exceptions, constrained and
sdc in both modes, and the equivalence check proved the stitched netlist equal
to the RTL with ``scan_en`` held at 0, in 2 min 21 s.

4 Open
======

No clock tree is built, so clock latency, skew and hold repair are not yet in
these figures, and nothing is routed. The worst paths above carry about 70 ps
of margin for the tree's skew and the hold buffers at the memories.
