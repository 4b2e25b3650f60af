===========
Release 1.1
===========

1 Run
=====

Release 1.1 was built at commit 8130dc2 from a clean clone, with ``build/``
linked to an empty folder under ``/var/cache`` and nothing else running on
the machine (15 cores, 48 GB, 40 GB of swap present). ``make release`` ran
synthesis, the layout stages, the ECO stage, the final and hand-off views,
the project's own checks, and then the whole sign-off of each speed grade
under the release bars, one after the other at 4 cores: ``signoff run
signoff/divot_cxs.toml -j 4 --release`` (0.9 GHz) and ``signoff run
signoff/divot_cxs_1ghz.toml -j 4 --release`` (1.0 GHz). ``make release`` is
``make signoff`` with ``SIGNOFF_FLAGS=--release``, so its two whole runs are
at once the whole sign-offs of ``make signoff`` and the runs under the
release bars; no separate run without the bars was made.

``make release`` exited 0 after 146 minutes (02:57 to 05:23): the flow and
the own checks took 6 minutes, the 0.9 GHz run 70 and the 1.0 GHz run 69.

The final DEF and the synthesized netlist of this build are equal, byte for
byte, to those of the development build of commit cce5c83 (run record
"1.0 GHz speed grade"), whose runs wrote ``runs/signoff.csv``.

2 Own checks
============

The project's own checks printed the following lines.

.. code-block:: text

   check: utilization PASS 0.561 of a 293.65 x 146.88 um core
   check: outline PASS die 298.080 x 149.040 um, 2.0000 to 1, 44425.8 um2
   check: macros PASS 14 macros in 3 tiles and the west column
   check: keepouts PASS 1.08 um around 14 macros
   check: pins PASS 677 pins on their edges
   check: layers PASS signals M2-M7, straps M8, M9, limits M7 and M9
   check: chains PASS 9 chains of 2261, 2261, 2261, 2261, 2261, 2261, 2261, 2254, 58 flops, 6 synchronizer flops outside
   check: threshold PASS SLVT 1.7% of 102537 cells
   check: all 7 checks passed
   shares: hold PASS 3.39% (limit 10%), 6350 cells, 537.4 of 15866.6 um2
   shares: slvt PASS 2.85% (limit 28%), 3120 of 109627 cells
   views: every check passes at ss
   views: every check passes at ff
   scan shift pass, 18139 flops on 9 chains, simulation 2 s
   XCHECK PASS 534 clk and 147 ring_clk samples
   own checks: utilization and floorplan, clock report, hold and SLVT shares, views, scan shift, four-state reset PASS

The views are written and checked with the 1.0 GHz constraints (``clk`` at
1.0 ns). The hold-buffer share counts the cells that hold repair inserted
over the area of every standard cell of the routed design, without tap and
fill cells and the macros.

3 Clock report
==============

The clock report's summary lines, for the one layout of both grades. The
memories' internal latency is taken as zero (est.).

.. code-block:: text

   clk at ss: insertion delay 186.1 ps (limit 350), skew 43.2 ps (limit 80) over 18099 pins PASS
   clk at ss: flops from 158.0 to 186.1 ps
   clk at ss: memory pins from 142.9 to 173.2 ps
   ring_clk at ss: insertion delay 66.4 ps (limit 350), skew 0.8 ps (limit 80) over 62 pins PASS
   clk at ff: insertion delay 113.3 ps (limit 350), skew 30.5 ps (limit 80) over 18099 pins PASS
   clk at ff: flops from 95.4 to 113.3 ps
   clk at ff: memory pins from 82.8 to 102.6 ps
   ring_clk at ff: insertion delay 38.0 ps (limit 350), skew 0.5 ps (limit 80) over 62 pins PASS

4 Sign-off, 0.9 GHz grade
=========================

``signoff run signoff/divot_cxs.toml -j 4 --release`` ran in both modes
(``func`` and ``shift``) at SS, TT and FF, with ``clk`` at 1.111 ns, and
compared its figures with ``runs/signoff.csv``. Its lines follow, with its
notes left out.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  bench        16 of 16 items passed, 131 s
   PASS  placement    4 of 4 items passed, 138 s
   PASS  crossings    7 of 7 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 465 s
   PASS  equiv        6 of 6 items passed, 681 s
   PASS  grid         7 of 7 items passed, 989 s
   PASS  electrical   13 of 13 items passed, 1344 s
   PASS  parasitics   3 of 3 items passed, 1346 s
   PASS  slack        42 of 42 items passed, 1350 s
   PASS  corners      11 of 11 items passed, 1352 s
   PASS  power        4 of 4 items passed, 1591 s
   PASS  rtl          6 of 6 items passed, 1667 s
   PASS  gatesim      24 of 24 items passed, 1785 s
   PASS  drc          3 of 3 items passed, 2406 s
   PASS  mutants      2 of 2 items passed, 2662 s
   PASS  clocks       16 of 16 items passed, 3652 s
   PASS  exceptions   3 of 3 items passed, 3652 s
   PASS  constrained  19 of 19 items passed, 3652 s
   PASS  sdc          23 of 23 items passed, 3653 s
   PASS  ir           2 of 2 items passed, 3869 s
   PASS  macros       15 of 15 items passed, 4007 s
   PASS  routing      6 of 6 items passed, 4194 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_releases_per_cycle=2 bench_wakeup_cycles=8
     synth_cells=95645 die_area_um2=44426 core_area_um2=43132
     cell_area_um2=15867 wire_length_um=9.2492e+05 power_mw=109.85
     period_ns=1.111 setup_slack_ns=0.17521 hold_slack_ns=0.00789
     timed_endpoints=75562 exceptions=19 excepted_endpoints=52157
     max_delays_ns=1.1 die_aspect=2
   SIGNOFF PASS divot_cxs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5 Sign-off, 1.0 GHz grade
=========================

``signoff run signoff/divot_cxs_1ghz.toml -j 4 --release`` ran in the same
modes and corners with ``clk`` at 1.0 ns, the crossing and reset bound at
1.0 ns, the memories' powers at 1.0 GHz and the workload at 1.0 ns. Its
lines follow, with its notes left out.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  crossings    7 of 7 items passed, 180 s
   PASS  bench        16 of 16 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  placement    4 of 4 items passed, 355 s
   PASS  lvs          7 of 7 items passed, 403 s
   PASS  coverage     3 of 3 items passed, 910 s
   PASS  electrical   13 of 13 items passed, 1208 s
   PASS  parasitics   3 of 3 items passed, 1211 s
   PASS  slack        42 of 42 items passed, 1216 s
   PASS  corners      11 of 11 items passed, 1217 s
   PASS  power        4 of 4 items passed, 1658 s
   PASS  rtl          6 of 6 items passed, 1761 s
   PASS  gatesim      24 of 24 items passed, 1846 s
   PASS  drc          3 of 3 items passed, 2338 s
   PASS  mutants      2 of 2 items passed, 2597 s
   PASS  constrained  19 of 19 items passed, 3740 s
   PASS  clocks       16 of 16 items passed, 3740 s
   PASS  exceptions   3 of 3 items passed, 3740 s
   PASS  sdc          23 of 23 items passed, 3741 s
   PASS  ir           2 of 2 items passed, 3875 s
   PASS  macros       15 of 15 items passed, 3915 s
   PASS  routing      6 of 6 items passed, 4108 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_releases_per_cycle=2 bench_wakeup_cycles=8
     synth_cells=95645 die_area_um2=44426 core_area_um2=43132
     cell_area_um2=15867 wire_length_um=9.2492e+05 power_mw=121.47 period_ns=1
     setup_slack_ns=0.064212 hold_slack_ns=0.00789 timed_endpoints=75562
     exceptions=19 excepted_endpoints=52157 max_delays_ns=1 die_aspect=2
   SIGNOFF PASS divot_cxs_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6 Worst paths at both clocks
============================

Both grades judge the same database, so their worst paths are the same
paths against different periods. The worst ``clk`` setup path at SS runs
inside bank 5, from ``g_bank[5].u_bank.wake_gen[0]`` to
``g_bank[5].u_bank.u_slots.group_any[26]``, with bank 0's descriptor
address from ``g_bank[0].u_bank.entry_slot[1]`` next to it. The reset drop
from ``rst_n`` to ``s_desc_tready``, bound to one core period less the
output budget, has 19.6 ps more at 0.9 GHz and 30.6 ps more at 1.0 GHz,
since its bound shrinks by 100 ps where the period shrinks by 111 ps.

=======================================================  =========  =========
Path, func                                               0.9 GHz    1.0 GHz
=======================================================  =========  =========
``wake_gen[0]`` to ``u_slots.group_any[26]``, bank 5,    +175.2 ps  +64.2 ps
SS setup
``entry_slot[1]`` to the descriptor memory, bank 0, SS   +175.3 ps  +64.3 ps
setup
``rst_n`` to ``s_desc_tready``, SS, bound less budget    +194.8 ps  +94.8 ps
``held_word[6]`` to ``held_word[13]``, bank 3, FF hold   +7.9 ps    +7.9 ps
=======================================================  =========  =========

7 Memory
========

``make release`` sampled the machine's memory and swap every 5 s while each
whole run went (``scripts/memory_sample.sh``). The last lines of the two
sample files follow.

.. code-block:: text

   divot_cxs: peak: memory 48311 MB, swap 6050 MB, memory and swap 54116 MB, total 48330 MB, 854 samples every 5 s
   divot_cxs_1ghz: peak: memory 48330 MB, swap 17160 MB, memory and swap 65390 MB, total 48330 MB, 836 samples every 5 s

Neither run fits 48 GB without swap at 4 cores. In the 0.9 GHz run the
memory first filled at 03:10, when the RTL proof's reading of the design
(17.9 GB) and two mutant proofs (11.5 and 11.0 GB) ran together beside a
timing session, and its largest sample, 48.1 GB of memory with 6.0 GB of
swap, came at 04:08 while the sign-off's own process held 38.8 GB and its
drop analysis 8.3 GB. In the 1.0 GHz run the largest sample, 48.3 GB with
17.1 GB of swap, came at 04:35, when the sign-off's own process had grown to
31.7 GB (35.1 GB a minute before) while a mutant proof (9.0 GB) and the
drop analysis (6.8 GB) still ran. Four cores do not keep these apart, and
the sign-off's own 39 GB do not depend on the core count. A whole run
therefore needs about 66 GB of memory and swap together, and the machine
needs swap space beside its 48 GB; fewer cores were not measured.

8 Not checked by this run
=========================

Antenna rules (the kit has none), DRC and LVS inside the memories (no layout
in the platform), scan capture, ATPG and fault coverage. The DRC deck ran on
the windows that sign-off draws, and markers in the rules that stock blocks
break too are not judged by it. No run of either configuration without the
release bars was made on this build.
