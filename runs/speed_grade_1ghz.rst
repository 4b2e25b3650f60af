=======================
1.0 GHz speed grade
=======================

1 Aim
=====

The 1.0 GHz grade is the same block, outline, budgets and targets as the
specification, with ``clk`` at 1.0 ns at SS, 0.63 V, 100 C and the crossing
and reset bound at 1.0 ns (``signoff/divot_cxs_1ghz.limits.toml``). One
layout is closed at 1.0 ns and must pass both sign-off configurations,
``signoff/divot_cxs.toml`` (0.9 GHz) and ``signoff/divot_cxs_1ghz.toml``.
The port budgets stay absolute, so at 1.0 ns the intake keeps 445 ps of the
period inside the block and the completion and egress ports 555 ps.

Every figure of sections 2 to 4 is from the layout flow's own timer on
extracted wires (SS for setup, FF for hold, ``func``, 8 threads), read in a
session of its own on the named database. Sign-off's figures are in section
5.

2 Starting point: release 1.0 timed at 1.0 ns
=============================================

The routed database of release 1.0 (commit 8fe1289, built at 1.111 ns) was
timed with the grade's constraints (``constraints/func_1ghz.sdc``) and its own
extracted parasitics. It misses 1.0 ns.

======================================  ==================================
Figure                                  Value
======================================  ==================================
Setup WNS, TNS at SS                    -33.8 ps, -362.7 ps
Failing endpoints, first 30 listed      29, all ``clk``
Where they end                          the descriptor memories' address
                                        pins of banks 0, 1, 2, 3 and 5, and
                                        the write data of scoreboard
                                        register file 0
Hold WNS at FF                          0 or better
======================================  ==================================

The worst path runs from ``g_bank[0].u_bank.entry_slot[4]`` to
``addr_in[5]`` of bank 0's descriptor memory: about 880 ps of logic in 30
cells, of which the last three are hold buffers in front of the memory pin
(97 ps at SS). The launching flop is clocked at 249.2 ps and the memory at
223.3 ps, so the early memory clock costs another 26 ps of that path, less
15.4 ps of reconvergence credit.

Per memory, the worst setup slack (ps) of the paths into it and out of it and the
worst hold slack into it were:

==================================  ============  ============  ============
Memory                              Into, setup   Out, setup    Into, hold
==================================  ============  ============  ============
bank 0 descriptor                   -33.8         +353.7        +23.3
bank 1 descriptor                   -16.7         +494.8        +20.4
bank 2 descriptor                   -16.4         +490.0        +22.8
bank 3 descriptor                   -9.9          +409.9        +17.1
bank 4 descriptor                   +35.2         +545.0        +16.9
bank 5 descriptor                   -7.9          +541.8        +15.5
wait lists, banks 0 to 5, worst     +24.5         +227.1        +16.7
scoreboard register file 0          -17.4         +3.3          +17.1
scoreboard register file 1          +6.0          +24.1         +15.2
==================================  ============  ============  ============

3 Attempt 1: synthesis and layout at 1.0 ns
===========================================

Change: synthesis and every layout stage read the grade's constraints, with
nothing else changed (commit cce5c83). The repair steps of placement, the
clock tree, global route and the ECO stage then work to 1.0 ns.

==========================================  ============  ============
Figure                                      Release 1.0   Attempt 1
                                            at 1.0 ns
==========================================  ============  ============
Cells after synthesis                       94,782        95,659
Setup WNS at placement (estimate)           --            0 or better
Setup WNS at global route, before repair    --            -7.2 ps
Setup WNS at global route, after repair     --            +35.3 ps
Setup WNS routed, extracted, SS             -33.8 ps      +46.2 ps
Hold WNS routed, extracted, FF              0 or better   +8.1 ps
Detailed-route violations                   0             0
Hold buffers, share of cell area            3.26%         3.39% (6,350)
SLVT share of cells                         1.95%         2.85%
Clock report, ``clk`` at SS                 192.1 ps,     186.1 ps,
(insertion, skew)                           35.7 ps       43.2 ps
Clock report, ``clk`` at FF                 116.7 ps,     113.3 ps,
                                            24.9 ps       30.5 ps
==========================================  ============  ============

The global route's tightest tile was filled to 111% of what detailed routing
can take, and 0.2% of the die was above 100%; detailed routing ended with no
violation.

After attempt 1 every memory meets setup in both directions with at least
52 ps at 1.0 ns (bank 0 descriptor address +52.3 ps, out of the register
files +141.1 ps), and hold into the memories has at least 12.4 ps at FF.

The worst path of the routed attempt runs inside bank 5, from
``wake_gen[0]`` to ``u_slots.group_any[26]``: 865.6 ps in cells over about
30 stages and 13.3 ps in wires, launched at 255.7 ps and captured at
214.3 ps (with 17.3 ps of reconvergence credit), +46.2 ps. Over the 200 worst
``clk`` endpoints, wires take 24.7 ps a path on average and 62.1 ps at most,
against 820 ps in cells.

4 Reads of two further ideas
============================

Memory clock. The flow clocks each memory about one buffer ahead of the
flops around it (memory pins 142.9 to 173.2 ps at SS, flops 158.0 to
186.1 ps, clock report of attempt 1), so that the flops that write into a
memory meet its hold with few buffers. At release 1.0 that early clock and
the hold buffers in front of the address pins were part of the worst path.
After attempt 1 the paths into the memories have at least +52.3 ps and the
paths out of them at least +141.1 ps, while hold into them has +12.4 ps at
FF. A later memory clock would move slack from the memories' outputs, which
have it to spare, to their inputs, which no longer need it, and would take
hold margin at their inputs, which need 50 ps of hold each (specification,
sections Clock tree and Hold and skew). It was not changed.

Bank placement. The layout picture shows the bank logic where the placer
found room: bank 1 at the top left above the scoreboard, bank 3 at the
bottom left, banks 4 and 5 at the east edge, each away from its own memory
tile. The worst paths are inside a bank (the slot scan and the descriptor
address) and are set by cells, not wires (section 3): the longest wire share
among the 200 worst paths is 62.1 ps, on bank 3's descriptor address path,
which has +78.2 ps. Guiding each bank to its tile was not tried, since the
wires it would shorten do not set the worst paths.

No change of the RTL was needed, so the pipeline, the wakeup bound and the
release rate are those of release 1.0.

5 Sign-off of attempt 1
=======================

The first whole run of the grade's configuration (``signoff run
signoff/divot_cxs_1ghz.toml -j 8``) on the build of attempt 1 (commit
cce5c83) passed 26 checks and failed three, none of them on the layout:

* power: the workload ran the testbench's default clock of 1.112 ns (its
  1.111 ns rounded to the simulator's 1 ps steps), and the grade signs off
  at 1.0 ns. The grade's configuration now passes ``+period_ns=1.0`` to the
  workload run (commit c0ebb44).
* ir: not run, since the workload's power was not known.
* record: ``runs/signoff.csv`` had no row for ``divot_cxs_1ghz``. The grade's
  figures are written by a run of its own with ``--record`` (section 6).

Its timing, at 1.0 ns, is given in the following table with the worst
paths of its reports.

======================================  ==================================
Figure                                  Value
======================================  ==================================
Setup slack, func, SS                   +64.2 ps (``clk``), worst path
                                        ``g_bank[5].u_bank.wake_gen[0]``
                                        to ``u_slots.group_any[26]``; bank 0
                                        descriptor address +64.3 ps
Reset to output drop, SS                +94.8 ps (``rst_n`` to
                                        ``s_desc_tready``, bound 1.0 ns less
                                        the 555 ps budget)
Hold slack, func, FF                    +7.9 ps
Setup slack, shift, SS                  +168.2 ps
Cells after synthesis (sign-off's)      95,645
Standard-cell area                      15,867 um2
Wire length                             924,920 um
======================================  ==================================

The sign-off timer gives 18 ps more setup slack than the layout flow's own
timer on the same database (section 3, +46.2 ps) on the same worst path;
where the 18 ps come from was not traced.

6 Figures for the record
========================

Sign-off's record check compares a run's main figures with
``runs/signoff.csv`` (within 2%, a slack within 2% of the period), and a
release run cannot write that file. The figures of the new layout were
therefore written on the build of attempt 1 by runs of their own with
``--record``:

* ``divot_cxs_1ghz``: a whole run, ``signoff run signoff/divot_cxs_1ghz.toml
  -j 4 --record``, which wrote every figure of the grade (section 7 gives
  its memory).
* ``divot_cxs``: ``--only size,placement,slack,power --record``, which
  renewed the eight figures that the new layout moves: setup slack at
  1.111 ns from +90.5 to +175.2 ps, hold slack from +9.1 to +7.9 ps, power
  from 109.87 to 109.85 mW, cells after synthesis from 94,782 to 95,645 and
  the standard-cell area from 15,767.1 to 15,866.6 um2, with the die and
  core figures unchanged. The wire length of the row, 929,447 um, is still
  release 1.0's; the new layout's 924,920 um lies 0.5% below it, within the
  check's 2%, and the routing check that measures it was not run again for
  the record.

7 Memory of a whole run
=======================

``scripts/memory_sample.sh`` sampled the machine's memory in use (total less
available) and swap in use every 5 s while the whole runs went; 48.3 GB of
memory and 40 GB of swap were present. It was seen to stop with an error on
a process number that was not running.

* At 8 cores, alone on the machine (the first whole run of section 5), the
  run filled the memory (48.3 GB) and used 9.9 GB of swap, 57.4 GB in all.
  The largest processes at that point were the sign-off's reading of the
  design for its RTL proof (17.8 GB), two of its mutant proofs (11.8 and
  12.0 GB at their peaks) and the sign-off's own process; in the last third
  of the run its own process held 39 GB by itself, beside one timing session.
* At 4 cores (the record run of section 6) the machine was not left to the
  run: two early sign-offs, the protocol models, the 0.9 GHz record run and
  CI ran beside parts of it, so its peaks (48.3 GB and 31.0 GB of swap) are
  not the run's own. In the first 13 minutes, alone, it peaked at 42.7 GB
  with the RTL proof's read and one mutant proof side by side, and between
  its 28th and 43rd minutes, alone, at 43.5 GB of memory and 3.8 GB of swap.

The clean measurement at 4 cores is that of release 1.1 (run record
"Release 1.1").
