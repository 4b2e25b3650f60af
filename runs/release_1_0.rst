===========
Release 1.0
===========

1 Run
=====

Release 1.0 was built at commit 8fe1289 from a clean clone, with ``build/``
linked to an empty folder and nothing else running on the machine (15 cores,
48 GB, 40 GB of swap). ``make signoff`` ran synthesis, the layout stages, the
ECO stage, the final views and the hand-off views, the project's own checks,
and then the whole sign-off (``signoff run signoff/divot_cxs.toml -j 8``).
It took 59.5 minutes in all, of which the whole sign-off took 52, and exited
0. When sampled during the sign-off, 46 of 48 GB of memory and 11 GB of swap
were in use. The run under the release bars (``signoff run
signoff/divot_cxs.toml -j 8 --release``) followed on the same build and
checkout, alone on the machine, took 55 minutes and also ended ``SIGNOFF
PASS`` (section 5).

Commit 8fe1289 holds the same design, constraints and flow as commit ab140cc,
and differs from it in documents only. A clean-clone run of ``make signoff``
at ab140cc had ended ``SIGNOFF PASS`` with the figures of this record, and its
run under the release bars had not ended when that machine was shut down, so
both runs were made again at 8fe1289. Every figure of the sign-off summary is
equal between the two builds, and the picture drawn from this build's final
DEF by ``make picture`` is equal, byte for byte, to ``doc/layout.png``.

2 Own checks
============

The project's own checks of ``make signoff`` printed the following lines.

.. code-block:: text

   check: utilization PASS 0.560 of a 293.65 x 146.88 um core
   check: outline PASS die 298.080 x 149.040 um, 2.0000 to 1, 44425.8 um2
   check: chains PASS 9 chains of 2261, 2261, 2261, 2261, 2261, 2261, 2261, 2254, 58 flops, 6 synchronizer flops outside
   check: threshold PASS SLVT 1.6% of 101760 cells
   check: all 7 checks passed
   shares: hold PASS 3.26% (limit 10%), 6074 cells, 514.6 of 15767.1 um2
   shares: slvt PASS 1.95% (limit 28%), 2114 of 108536 cells
   views: every check passes at ss
   views: every check passes at ff
   scan shift pass, 18139 flops on 9 chains, simulation 3 s
   XCHECK PASS 534 clk and 147 ring_clk samples
   own checks: utilization and floorplan, clock report, hold and SLVT shares, views, scan shift, four-state reset PASS

The hold-buffer share counts the area of the cells that hold repair inserted
(named ``hold*`` by the flow, 6,074 cells) over the area of every standard
cell of the routed design, with tap and fill cells and the macros left out.
It is 3.26% against the limit of 10%. The SLVT share of the shares line
counts the routed cells (1.95%), and the floorplan check counts the placed
cells before the clock tree (1.6%). Both are under 28%.

3 Clock report
==============

The clock report times one corner a session from the ``clk`` and
``ring_clk`` ports, with the functional constraints and extracted wires. An
excerpt of the release build's report follows, with the summary lines of
both corners. The memories' internal latency is taken as zero (est.).

.. code-block:: text

   Group                                                Clock      Flops      Min     Mean      Max
   ------------------------------------------------------------------------------------------------
   g_bank[0].u_bank                                     clk          891    169.1    181.9    189.7
   g_bank[0].u_bank.u_free                              clk           98    171.9    175.9    179.6
   g_bank[0].u_bank.u_slots                             clk         1584    185.9    190.1    192.1
   u_crossbar                                           clk           24    161.5    162.7    162.7
   u_egress.u_lane0                                     clk          390    157.3    173.0    173.8
   u_egress.u_lane1                                     clk          390    158.8    179.8    182.5
   u_intake                                             clk          880    163.6    170.5    180.0
   u_registers                                          clk          155    158.3    173.1    180.2
   u_ring_node                                          ring_clk      54     65.8     66.0     66.2
   ...
   Memory clock pin                                     Clock          Pin Internal    Total
   ------------------------------------------------------------------------------------------------
   g_bank[0].u_bank.u_ram_desc.u_macro/clk              clk          176.1      0.0    176.1
   g_bank[0].u_bank.u_ram_wait.u_macro/clk              clk          176.1      0.0    176.1
   ...
   clk at ss: insertion delay 192.1 ps (limit 350), skew 35.7 ps (limit 80) over 18099 pins PASS
   clk at ss: flops from 157.0 to 192.1 ps
   clk at ss: memory pins from 156.4 to 176.1 ps
   ring_clk at ss: insertion delay 66.2 ps (limit 350), skew 0.4 ps (limit 80) over 62 pins PASS
   ring_clk at ss: flops from 65.8 to 66.2 ps
   clk at ff: insertion delay 116.7 ps (limit 350), skew 24.9 ps (limit 80) over 18099 pins PASS
   clk at ff: flops from 96.2 to 116.7 ps
   clk at ff: memory pins from 91.8 to 104.3 ps
   ring_clk at ff: insertion delay 37.9 ps (limit 350), skew 0.2 ps (limit 80) over 62 pins PASS
   ring_clk at ff: flops from 37.6 to 37.9 ps

4 Sign-off
==========

The whole sign-off ran in both modes (``func`` and ``shift``) at SS, TT and
FF. Its lines follow, with its notes left out.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 58 s
   PASS  size         2 of 2 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  crossings    7 of 7 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  lvs          7 of 7 items passed, 361 s
   PASS  placement    4 of 4 items passed, 419 s
   PASS  power        4 of 4 items passed, 712 s
   PASS  parasitics   3 of 3 items passed, 930 s
   PASS  electrical   13 of 13 items passed, 931 s
   PASS  slack        42 of 42 items passed, 935 s
   PASS  corners      11 of 11 items passed, 935 s
   PASS  gatesim      24 of 24 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1499 s
   PASS  rtl          6 of 6 items passed, 1535 s
   PASS  macros       15 of 15 items passed, 1806 s
   PASS  exceptions   3 of 3 items passed, 2699 s
   PASS  clocks       16 of 16 items passed, 2700 s
   PASS  constrained  19 of 19 items passed, 2700 s
   PASS  sdc          23 of 23 items passed, 2700 s
   PASS  ir           2 of 2 items passed, 2839 s
   PASS  routing      6 of 6 items passed, 3145 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_releases_per_cycle=2 bench_wakeup_cycles=8 synth_cells=94782
     die_area_um2=44426 core_area_um2=43132 cell_area_um2=15767
     wire_length_um=9.2945e+05 power_mw=109.87 period_ns=1.111
     setup_slack_ns=0.090521 hold_slack_ns=0.009067 timed_endpoints=75562
     exceptions=19 excepted_endpoints=52157 max_delays_ns=1.1 die_aspect=2
   SIGNOFF PASS divot_cxs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path at SS runs from a free-queue valid flop of bank 0 to
the address of its descriptor memory, and is an estimate because it ends at a
memory pin. The worst hold path at FF lies between two entries of bank 3's
release queue.

.. code-block:: text

   Startpoint: g_bank[0].u_bank.u_free.queue_valid[5]$_SDFF_PP0_
   Endpoint: g_bank[0].u_bank.u_ram_desc.u_macro     (func, SS, setup)
     0.2592 ^ .../queue_valid[5]$_SDFF_PP0_/CLK
     1.1798 v g_bank[0].u_bank.u_ram_desc.u_macro/addr_in[5]   data arrival time
     1.3379 ^ g_bank[0].u_bank.u_ram_desc.u_macro/clk
    -0.0330   clock uncertainty
    -0.0500   library setup time
     0.0905   slack (MET)

   Startpoint: g_bank[3].u_bank.queue_data[1][92]$_DFFE_PP_
   Endpoint: g_bank[3].u_bank.queue_data[2][107]$_DFFE_PP_   (func, FF, hold)
     0.1382 ^ .../queue_data[1][92]$_DFFE_PP_/CLK
     0.1680   data arrival time
     0.1634 ^ .../queue_data[2][107]$_DFFE_PP_/CLK
     0.0080   clock uncertainty
     0.0091   slack (MET)

The figures of the run are given in the following table.

======================================  ==================================
Figure                                  Value
======================================  ==================================
Setup slack, func, SS, TT, FF           +90.5, +262.9, +311.5 ps
Hold slack, func, FF, TT, SS            +9.1, +14.2, +21.5 ps
Setup slack, shift, SS                  +308.6 ps
Clock latency and skew (sign-off)       239.4 ps at SS, 156.2 ps at FF,
                                        skew 32.0 ps
Port skew                               19.2 ps
Clock slew                              24.6 ps
Static IR drop                          10.96 mV, 1.57% (est.)
Power at the workload                   109.9 mW, of which 86.8 mW memories
                                        (est.)
Cells, synthesis and placed             94,782 and 108,536
Utilization, routed                     62.7%
DRC violations, router violations       0 and 0
Die                                     298.08 x 149.04 um, 2.000, 44,426 um2
======================================  ==================================

Not checked by this run: antenna rules (the kit has none), DRC and LVS inside
the memories (no layout in the platform), and scan capture and fault
coverage. The DRC deck ran on the windows that sign-off draws, and markers in
the rules that stock blocks break too are not judged by it.


5 Release bars
==============

The run under the release bars judged the same build with every check, and
nothing was on the pending list. Its lines follow, with its notes left out.
Its notes are the same 24 as those of the whole sign-off.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  placement    4 of 4 items passed, 98 s
   PASS  crossings    7 of 7 items passed, 162 s
   PASS  grid         7 of 7 items passed, 487 s
   PASS  equiv        6 of 6 items passed, 505 s
   PASS  lvs          7 of 7 items passed, 577 s
   PASS  power        4 of 4 items passed, 897 s
   PASS  parasitics   3 of 3 items passed, 1099 s
   PASS  electrical   13 of 13 items passed, 1100 s
   PASS  slack        42 of 42 items passed, 1105 s
   PASS  corners      11 of 11 items passed, 1108 s
   PASS  gatesim      24 of 24 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 1479 s
   PASS  mutants      2 of 2 items passed, 1710 s
   PASS  rtl          6 of 6 items passed, 1772 s
   PASS  ir           2 of 2 items passed, 2106 s
   PASS  macros       15 of 15 items passed, 2152 s
   PASS  clocks       16 of 16 items passed, 2952 s
   PASS  constrained  19 of 19 items passed, 2952 s
   PASS  exceptions   3 of 3 items passed, 2952 s
   PASS  sdc          23 of 23 items passed, 2953 s
   PASS  routing      6 of 6 items passed, 3215 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_releases_per_cycle=2 bench_wakeup_cycles=8 synth_cells=94782
     die_area_um2=44426 core_area_um2=43132 cell_area_um2=15767
     wire_length_um=9.2945e+05 power_mw=109.87 period_ns=1.111
     setup_slack_ns=0.090521 hold_slack_ns=0.009067 timed_endpoints=75562
     exceptions=19 excepted_endpoints=52157 max_delays_ns=1.1 die_aspect=2
   SIGNOFF PASS divot_cxs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6 Runs before this one
======================

Three earlier clean-clone runs of ``make signoff`` came before this one:

* At commit bd3bdbc the scan shift check of the own checks could not build
  its simulation of the final netlist, which held 514,911 fill and tap cells
  without simulation models. The final and hand-off netlists now leave them
  out (commit 7365b1b). The DEF and GDS keep them.
* At commit 7365b1b the own checks passed, and the whole sign-off lost its
  ``rtl`` check to an out-of-memory kill (exit -9) after 633 s, with the
  machine otherwise idle: the RTL proof's reading of the design (about 34 GB
  alone) ran beside two proofs of 11.6 GB each, the DRC windows (10.9 GB) and
  several timing sessions. The run was stopped. ``make signoff`` now holds
  the sign-off to 8 cores, and the machine was given 40 GB of swap space.
* At commit ab140cc ``make signoff`` ended ``SIGNOFF PASS`` with the figures
  of this record, and the run under the release bars that followed it had not
  ended when the machine was shut down.
