=====================================
First routed design and GDS
=====================================

1 Run
=====

The RTL of commit bc35d62 at 6 banks went from synthesis through
the grid with M8 and M9 straps, placement, the clock tree, global and
detailed routing on M2 to M7, an ECO for hold, and the GDS merge. Both
corners are loaded from the clock tree on, and the SDC is read again behind
every new set of wires. The stage times on 8 threads, with the machine
shared, are given in the following table.

======================  ==========
Stage                   Wall time
======================  ==========
Synthesis               about 1 min
Floorplan, taps, grid   40 s
Placement, stitching    2 min 20 s
Clock tree and repair   2 min 20 s
Routing                 3 min 10 s
ECO                     1 min 50 s
Final files and GDS     1 min 30 s
======================  ==========

2 Faults and fixes
==================

The first detailed route ended with 681 violations at the completion pins,
all on M4 at the west edge:

.. code-block:: text

   Violations left: 330 RightWayOnGridOnly on M4, 326 Rect Only on M4, 14 Min Area on M4, ...
     13 at ( 0.00 79.09 ) - ( 0.07 80.59 ): more nets than tracks

Every pin was drawn 0.024 um wide and 0.240 um long in y, also on the east
and west edges, where M4 runs east and west. The 68 completion pins stand
0.21 um apart, so their pins overlapped. Pins on those edges now run along
x.

The second route ended with 11 violations, one at the channel edge of each
pair of memories (3 shorts):

.. code-block:: text

   violation type: Short
     srcs: net:_017568_ inst:g_bank\[3\].u_bank.u_ram_wait.u_macro
     bbox = (149.0880, 86.2080) - (149.1610, 86.2320) on Layer M4

The lowest pin of a wait-list memory lies 0.048 um above its bottom edge,
which abutted the obstruction of the descriptor memory below. The wait-list
memory now stands 0.144 um (three M4 tracks) higher, and the north strip
keeps 18.04 um. The route then ended with no violation.

Extraction of the routed design found hold misses that the global route
had not shown (worst -25.4 ps at SS, on a scan input port). The port budgets
count from the register nearest the mean clock arrival, which the SDC picks
when it is read, and the design had been read before its wires existed. The
stages now read the SDC again behind new wires, and the ECO stage repaired
hold on the extracted design (31 cells, 72 nets routed again).

3 Results
=========

The results of the final run are given in the following table.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Global route overflow                  0 (tightest area 112%)
Setup WNS at global route, SS          +7.7 ps, +16.0 ps after repair
Detailed route violations              0 (ECO: 0)
Signal wire length, vias               0.90 m, 1,223,255
Setup WNS and TNS, extracted, SS       +137.9 ps, 0
Hold WNS and TNS, extracted, FF        -17.8 ps, -1,693 ps (both corners)
Hold WNS, extracted, SS                -25.4 ps
Insertion delay, extracted, SS / FF    196.0 ps / 119.5 ps
Spread over flops and memory pins      54.8 ps at SS, 38.1 ps at FF
Hold cells, share of cell area         9,680 cells, 5.38%
SLVT share of cells                    1.39%
Cell area, utilization                 15,001 um2 (placed cells), 63%
Static drop, every net at 1.0 a cycle  VDD 1.97%, VSS 2.33%
Static drop, every net at 0.2 a cycle  VDD 1.38%, VSS 1.46% (stitched run)
=====================================  ==============================

The drop estimate (``scripts/ir_estimate.tcl``) feeds the M9 straps over
their whole length, adds 5 mW for each descriptor memory and 2 mW for each
other memory, and totals 187 mW at full activity. The figure at 0.2 is of
the run before the pin and memory gap fixes, on the same grid.

4 Sign-off timing
=================

Sign-off's slack, electrical and clocks groups were run on the final DEF
and GDS (``--only slack,electrical,clocks``). Its figures are given in the
following table.

=====================================  ==============================
Item                                   Sign-off
=====================================  ==============================
setup/func/SS                          +46.3 ps (bank 1 entry slot to descriptor address)
hold/func/FF                           +7.9 ps (scan input of a bank payload flop)
hold/func/SS                           +27.2 ps
output_hold/func/FF                    +43.6 ps
setup/shift/SS                         +231 ps
output_setup/shift, every corner       -3.38 ns at SS, 5 of 288 endpoints
slew/func/SS and slew/shift/SS         4 pins over 0.32 ns (0.384 ns)
capacitance, port buffers              pass
=====================================  ==============================

Sign-off finds no hold miss at the input ports, so the misses of the flow's
own fresh session (section 5) are not seen there. The shift output failure
is rst_n's bound of 1.1 ns held against the 4 ns output budget of shift at
the five ready and valid outputs that the reset drops. The shift SDC now
frees those outputs from the reset's setup bound, as it already did for
``ring_out``. The timer of the flow shows no path left there, and the other
paths to ``m_cmd0_tvalid`` meet by 5.6 ns. Sign-off was not run again on it.

5 Open
======

The four slew misses at SS (``_116927_/A1``, ``_116965_/A1`` and two more)
were not repaired. The ECO stage repairs timing only and would need a
design repair for them.

Hold at the input ports is not closed. The ECO stage repaired 27 endpoints
and its own timing after routing showed no miss, but a fresh session on the
same database, which reads the SDC after extraction as sign-off does, still
finds the same misses as before the ECO, led by ``scan_in[7]`` into the
first flop of its chain (-17.8 ps at FF, -25.4 ps at SS). The port budgets
count from the register nearest the mean clock arrival, so a port register
clocked 20 ps after that register misses hold unless its input path is
delayed. Why the two sessions differ was not found.

The memories' clock arrivals rest on their typical views and are estimates.
The DRC and LVS decks, the antenna check and the drop at the workload's own
activity were not run.
