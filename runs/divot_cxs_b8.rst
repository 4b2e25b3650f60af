=====================
Eight-bank derivative
=====================

1 Aim
=====

The derivative ``divot_cxs_b8`` is the frozen RTL at eight banks with 18 SRAM
macros, laid out at 0.9 GHz in its own 2:1 outline beside the released
six-bank block, with the same ports, clocks, modes, budgets, pin edges and
targets (specification, section Eight-bank derivative). Every run below used
8 threads for the layout and 4 cores for sign-off.

2 Bank count and testbench
==========================

The top level takes ``BANKS`` from the define ``CXS_BANKS``, 6 by default, and
``designs/divot_cxs_b8.json`` defines it as 8. The locked testbench reads its
cases from ``tests/cases/NAME``, so the derivative's runs are named
``+test=b8/NAME`` and its cases, generated for eight banks by
``python3 model/gen_cases.py tests/cases/b8 designs/divot_cxs_b8.json``, lie
in ``tests/cases/b8``. The six-bank case files are unchanged, byte for byte.

Three things had to be met on the way, and each is listed in the design
review:

* The capacity case fills every slot of every bank eight times, and at eight
  banks that is more than the testbench's table of 16,384 chunks. Its last
  fill now runs once at eight banks and twice at six, so the derivative's
  capacity run covers one fill of every slot and generation less. At eight
  banks the collide case adds that fill after a core reset (section 9).
* ``b8/random3`` failed with ``ERR`` reading 0x0010 at cycle 1399 (event
  787). A use began with an empty completion word on one port and was
  finished by a word on the other, and both reached the scoreboard as one
  pair, added port 0 first. The interface leaves that order free, so the
  case generator now sends the finishing word on the port of the empty word
  at eight banks (DR-40). The six-bank random cases keep the race, which
  shows with other testbench seeds.
* The workload run gives 1.998 releases a cycle against the goal of 2.0.
  Under priority arbitration (``ARB[0]`` = 1, the reset value) bank 0's queue
  head had the lowest priority from cycle 1403 to 1420, its walker stalled
  behind a full release queue, and banks 1 to 3, busy with appends, could
  not make up its share: at cycle 1420 only bank 0 offered a chunk. The same
  figure shows at six banks with testbench seeds 3, 5, 7 and 8, and
  round-robin arbitration gives 2.000 at ten seeds for both bank counts. The
  frozen RTL may not change, so the goal is open in ``signoff/pending``
  (DR-41).
* A copy of the RTL with a free queue of eight places in place of six
  (``FREE_QUEUE`` in ``rtl/cxs_bank.sv``), built for the testbench alone
  with Verilator, gave 2.000 at testbench seeds 1 to 10 at eight banks,
  where the tree gives 1.998 at all ten, and 2.000 at the same seeds at six
  banks. A release queue of six entries in place of four did the same. Every
  eight-bank case passed on the first copy, and at six banks ``random3``
  failed on the race of DR-40 (``ERR`` read 0x0010 at event 787). The copy
  was not synthesized or laid out, and the change is not applied.

Sign-off's design and bench checks of the derivative then passed:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   figures: bench_releases_per_cycle=1.998 bench_wakeup_cycles=8

3 First synthesis and outline
=============================

The first synthesis at eight banks (commit 33adb25) gave 121,874 cells, of
which 23,301 are flip-flops, and the floorplan stage measured the cells'
LEF area:

.. code-block:: text

   floorplan: cells 16848.9 um2, macros 14606.6 um2, core 335.23 x 167.67 um
   floorplan: die 339.660 x 169.830 um, 57684.5 um2, 2.0000 to 1

The outline follows by the rule of the released block (specification,
section Eight-bank derivative): a core of 335.232 x 167.67 um and a die
of 339.66 x 169.83 um, 2.0000 to 1. Its core and die are goals of
``signoff/divot_cxs_b8.toml``, with the die area at most 57,685 um2.

4 Floorplan
===========

The released arrangement with 24 um channels left side regions of 45.36 um
(west) and 60.21 um (east) at eight banks, which hold only the scoreboard,
the register files and the egress, while each bank's 2,075 um2 of logic
(after scan insertion) had about 1,900 um2 around its memories. The channel
was widened to 35 um, which gives tiles of 68.43 um, a west region of
26.46 um, an east region of 35.04 um and a north strip of 41.50 um, all above
the fit check's minimums:

.. code-block:: text

   floorplan: 8 banks in 4 tiles of 68.43 um, west 26.46 um, east 35.04 um, north strip 41.50 um

4.1 Bank guides
---------------

The bank guides (``flow/bank_guides.tcl``) assign each gate to the unit of
every register, memory and port that its outputs reach, and put each bank's
gates in a region at its memories' pin edge: its half of the channel, the
room behind its wait-list memory and its half of the tile in the north
strip, 34 um high. The crossbar and egress go to a region at the east edge.
About 13,700 cells a bank and 3,360 of the east join a region, and 10,600
gates stay free.

A first try kept the regions through the whole flow. The placer then kept
every other cell out of them, repair buffers included, and setup missed by
3.28 ns at placement with 40% of the die above routing capacity. The
regions now hold the banks only in a first placement by wire length, and
are removed before the timing-driven placement. That guided placement
(commit 1cfa285, settings of ``flow/divot_cxs_b8_guided.tcl``) was compared
with the unguided one (commit b30999d) at each stage, as given in the
following table. The distances come from ``make metrics``: for each signal
pin of a bank's memories, the distance to every other pin on its net, and
the distance from the centre of the bank's registers to the centre of its
descriptor memory.

====================================  ====================  ====================
Figure                                Guided                Unguided
====================================  ====================  ====================
Memory pin to net pins, mean          15.5 um               28.0 um
Memory pin to net pins, worst bank    56.1 um (bank 6)      128.5 um (bank 4)
Pins over 50 um, all banks            41                    581
Bank registers' centre to memory      54 to 82 um           29 to 168 um
Setup WNS, placement                  0 (met)               0 (met)
Power, placement estimate             108 mW                112 mW
Wire length, global route of          1,670,758 um          1,552,583 um
placement
Routing use, tightest area            23.5%, 113%           21.5%, 114%
Share of the die above 100%           0.3%                  0.2%
Hold buffers after the clock tree     6,093                 5,558
Setup WNS after the clock tree, SS    +37.4 ps              +30.9 ps
Setup WNS at global route, before     -296.5 ps             -48.7 ps
repair
Setup WNS at global route, repaired   -159.7 ps             0 (met)
Wire length at global route           1,683,300 um          1,588,063 um
====================================  ====================  ====================

The guides halve the wires at the memory pins and keep every bank's
registers within 82 um of its memory, where the unguided placement leaves
the logic of banks 0, 2, 3 and 4 between 106 and 168 um away. But the paths
between banks grow: the worst paths at global route ran from one bank's
release queue head through the crossbar's arbitration to another bank's pop
(-75.7 ps, with 59 ps of skew against it) and from the register ring's
address through the register read mux over all eight banks' free counts
(-159.7 ps against the 1.1 ns crossing bound). Hold repair at global route
then added 1,864 buffers. The unguided placement closed at global route, with
6% less wire and 535 fewer hold buffers, so the derivative is placed without
guides (``bank_guides`` 0 in ``flow/divot_cxs_b8.tcl``). In it the crossbar's
pointer registers stand at x = 183 to 193 um, in the channel of banks 4 and
5, 18 to 27 um east of the middle of the bank field.

5 Routing
=========

The first detailed route left 42 violations, 40 shorts and 2 end-of-line
spacings, all on M6 over the descriptor memories, and the router named the
crowding of wires over ``g_bank[5]``'s descriptor memory as the cause (its
messages are in ``tools/log_excerpts.rst``, section Derivative). M6 is the
one horizontal layer above the memories' obstructions. A further
call of the router, from its own wires, cleared all 42 in one pass, and the
routing stage now makes up to three such passes and stops if any violation
is left. The released block routes clean in its first call and is unchanged.
``make route-cases DERIVATIVE=divot_cxs_b8`` allows no further pass, and the
stage was seen to stop with ``route: 42 violations left after 0 further
passes``. A report that holds text but no violation the stage can read also
stops it, which was not run on a case.

6 Closure
=========

The ECO stage found nothing to repair (0 cells added, resized or moved),
since setup and hold met at both corners on the extracted routed design:

.. code-block:: text

   corner ss max | u_scoreboard.g_update[0].u_update.u_regfile.u_macro/wdata_in[47] ... 65.3 (MET)
   corner ff min | g_bank[2].u_bank.u_free.never_used[7]$_SDFFE_PP0P_/SI ... 8.6 (MET)

The project's own checks on the final database gave:

.. code-block:: text

   check: utilization PASS 0.560 of a 335.23 x 167.67 um core
   check: outline PASS die 339.660 x 169.830 um, 2.0000 to 1, 57684.5 um2
   check: macros PASS 18 macros in 4 tiles and the west column
   check: chains PASS 9 chains of 2905, 2905, 2905, 2905, 2905, 2905, 2905, 2902, 58 flops, 6 synchronizer flops outside
   clk at ss: insertion delay 207.4 ps (limit 350), skew 44.8 ps (limit 80) over 23259 pins PASS
   clk at ff: insertion delay 126.7 ps (limit 350), skew 31.3 ps (limit 80) over 23259 pins PASS
   shares: hold PASS 3.46% (limit 10%), 8312 cells, 706.1 of 20413.3 um2
   shares: slvt PASS 1.27% (limit 28%), 1782 of 140347 cells
   scan shift pass, 23295 flops on 9 chains, simulation 2 s
   XCHECK PASS 534 clk and 147 ring_clk samples

The routed design fills 63% of the core.

7 Hand-off views
================

The views are written one corner a session, as for the released block, and
their read-back check fails at one input at both corners:

.. code-block:: text

   views: agreement FAIL 1: m_cmd1_tready hold -5.1 ps from the block      (SS)
   views: agreement FAIL 1: m_cmd1_tready hold -2.6 ps from the block      (FF)

The model's hold slack at ``m_cmd1_tready`` lies 5.1 ps below the block's at
SS and 2.6 ps below at FF, where the check allows 1 ps. Every other check of
the views passes, the budgets among them. The input fans out to 390 timed
endpoints in egress lane 1. Timed in the block with the views' constraints at
SS, the worst of them (``u_egress.u_lane1.out_data_q[110]``) needs the input
held 169.84 ps after ``clk`` at the pin (capture clock 252.63 ps, hold
5.46 ps, shortest data path 88.24 ps), while the model's hold arc asks
174.92 ps.

The first reading, that the model merges the capture clock and the data
path of different endpoints, was wrong. A model written with the hold checks
of the other 389 endpoints disabled still asks 174.92 ps, while a model
left with any other single endpoint agrees with the block within 0.01 ps.
The capture clock, the hold time and the reconvergence pessimism (none) are
the same in both, and the check reads the model's table at the same zero
slews as the block's timing. With every derate at 1.0 the gap is 5.35 ps,
and it scales with the early derate of one gate alone, ``_190470_``
(AO32x1), in front of that flop. Its delay from A3 is 5.34 ps shorter in the
model writer's timing than in the block's.

The input reaches that gate twice: through one inverter at A3, falling at
246.2 ps when the port rises, and through four cells at B1, rising at
373.0 ps. The timer can count inputs of one gate that switch together with
the faster delay of that case. The block's timing does not apply it here,
since the two inputs move in opposite directions 127 ps apart, but the model
writer does. With that setting off, the model agrees with the block at
``m_cmd1_tready`` (169.84 ps). The setting is global, and the two ways to
use it both failed:

=====================================  ==========================================
Setting off                            Result at SS
=====================================  ==========================================
while the model is written             ``m_cmd1_tready`` agrees, 20 other
                                       faults with the model optimistic where
                                       inputs do switch together
                                       (``comp0_valid`` hold +6.0 ps,
                                       ``ring_in[11]`` hold +10.2 ps)
for the whole session                  every check passes at SS and FF, but
                                       only because the block's own port
                                       slacks rise at 334 ports (up to
                                       +10.3 ps of hold at ``ring_in[8]``),
                                       which no longer matches how sign-off
                                       times the block
=====================================  ==========================================

Neither was kept. The model writer offers no other control, and a Liberty
arc cannot hold the exception for one input. The miss is therefore a limit
of the model writer, on the safe side for hold at this port, and the
derivative's views are not a hand-off item of this release. These runs used
the release 1.2 build of the derivative, in sessions outside the flow; the
settings are named in the tools' log excerpts.

8 Flow against sign-off timing
==============================

Sign-off gives the derivative's worst setup path at SS, from
``u_scoreboard.g_update[0].u_update.update_word[2]`` to the register file's
``wdata_in[47]``, 8.0 ps more slack than the layout flow's last report on the
same path and the same database (+73.3 ps against +65.3 ps). The 18 ps of the
1.0 GHz grade (run record "1.0 GHz speed grade", section 5) were of the same
kind. The path was timed again in the flow's own timer, changing one input
at a time, as given in the following table.

==================================================  ==========  ==========
Flow timer on the final database                    Slack       Change
==================================================  ==========  ==========
Both corners loaded, the flow's SPEF                +65.3 ps    --
SS alone, the flow's SPEF                           +65.3 ps    0
SS alone, sign-off's SPEF                           +72.7 ps    +7.3 ps
SS alone, sign-off's SPEF and libraries             +72.7 ps    0
Sign-off                                            +73.3 ps    +0.6 ps
==================================================  ==========  ==========

The cause is the extraction. The flow extracts with the layout tool's
extractor and sign-off with OpenROAD's, both from the platform's
``rcx_patterns.rules``, and the layout tool's gives 8.4% more wire
capacitance over all nets (232.4 pF against 214.4 pF, a median of 10% a
net, 5.97 pF against 5.35 pF on the clock nets). With sign-off's SPEF the
data arrives 4.9 ps earlier and the capture clock 2.2 ps later. The second
corner, the libraries that sign-off reads in its own copies (with the
clock gates' enable conditions taken off their clock arcs) and the added RVT
views change nothing on this path. The last 0.6 ps lie between the two
timers and were not traced. The flow is therefore pessimistic by about 10%
of the wire delay, which costs repair area but no sign-off miss.

9 Sign-off
==========

The derivative was built from a clean clone of commit 2dfc690, with
``build/`` linked to an empty folder under ``/var/cache`` and nothing else
running on the machine (15 cores, 48 GB, 64 GB of swap present), by ``make
derivative SIGNOFF_FLAGS=--record``. Its netlist and final DEF equal those of
the development build above, byte for byte. The flow and the own checks took
8 minutes and failed only the views' agreement check (section 7), and the
whole sign-off, ``signoff run signoff/divot_cxs_b8.toml -j 4 --record``, ran
for 115 minutes and ended:

.. code-block:: text

   OPEN  goals        12 of 13 items passed, 0 s
           fail bench_releases_per_cycle: 1.998 (at least 2) [open: 1.998 at eight banks against 2.0: ...]
   figures: bench_releases_per_cycle=1.998 bench_wakeup_cycles=8 synth_cells=1.2186e+05 die_area_um2=57684 core_area_um2=56208 cell_area_um2=20413 wire_length_um=1.2836e+06 power_mw=137.9 period_ns=1.111 setup_slack_ns=0.073309 hold_slack_ns=0.008686 timed_endpoints=96894 exceptions=19 excepted_endpoints=67341 max_delays_ns=1.1 die_aspect=2
   SIGNOFF OPEN divot_cxs_b8 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, and the run wrote the derivative's rows of
``runs/signoff.csv``. Its main figures are given in the following table.

======================================  ====================================
Figure                                  Value
======================================  ====================================
Setup slack, func, SS                   +73.3 ps (``clk``), worst path
                                        ``u_scoreboard.g_update[0].u_update``
                                        ``.update_word[2]`` to the register
                                        file's ``wdata_in[47]``
Hold slack, func, FF and SS             +8.7 ps and +23.4 ps
Setup slack, shift, SS                  +289.2 ps
Clock, sign-off                         262.5 ps (SS) and 173.2 ps (FF)
                                        insertion, 31.2 ps skew
Static IR drop                          1.57% (est.)
Power at the workload                   137.9 mW (est.), 111.1 mW of it in
                                        the memories
Cells after synthesis (sign-off's)      121,856
Standard-cell area, placed cells        20,413 um2, 140,347
Wire length                             1,283,597 um
Mutants killed                          96.7% (control 95.0%)
DRC and LVS                             0 violations
======================================  ====================================

The mutant check drew two survivors within its bars: mutant 22, the stack
bit's next value stuck at 0 in bank 4 (``rtl/cxs_bank_slots.sv`` line 94),
and mutant 105, the value after ``if (group_any[i]) begin`` stuck at 1 in
the logic of bank 1's ``found_any`` (line 170), of the kind of the released
block's mutant 102. The slot bits' unit testbench fails on a copy with the
stack bit held at 0 (cycle 4, through ``wake_hits_stack``), and on copies
with ``found_any`` held at 1 or with that branch always taken (cycle 4,
through ``scan_busy``); ``make unit`` runs the first as a third mutated
copy, beside the copy that holds ``found_any`` at 1.

Mutant 22 holds one bit, the generation 1 stack of slot 125 in bank 4. It
survived because the capacity case stacks every slot of one generation only
at eight banks, so that slot's generation 1 chunks in bank 4 were always
ready on arrival. At eight banks the collide case now ends with a core
reset and two fills of 2,048 stacked chunks, generation 0 and then
generation 1, each woken only after it has entered the banks. The six-bank
case files are unchanged. With the sign-off's mutated build the new collide
run stops on mutant 22 with one chunk never released, and passes with no
mutant and with mutant 105. ``signoff run signoff/divot_cxs_b8.toml -j 4
--only lock,design,bench,coverage,mutants`` at commit 5cb9ab9 ended:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  mutants      2 of 2 items passed, 768 s
           note: survivor 105 (control): rtl/cxs_bank_slots.sv:170: the value after 'if (group_any[i]) begin' stuck at 1, in the logic of g_bank[1].u_bank.u_slots.found_any

The draw of 30 is caught in full, and the control draw at 19 of 20. Mutant
105 is not caught at the ports by any case. With the branch always taken,
``found_any`` stays at 1 and ``first_any`` at 0. A single wakeup reaches its
group in the same cycle as without the mutant, so the wakeup latency stays
at 8 cycles. Only when a busy walker wraps past the last woken group does
the scan call group 0 first, which costs one cycle without a candidate, and
the bank's clock gate stays enabled. The testbench checks the 9-cycle bound
only for wakeups without contention, and the interface leaves the timing of
contended releases free, so no case of the locked testbench can see it. The
unit testbench catches it.

No run under the release bars was made, because the open goal fails it.

10 Released block
=================

The released six-bank block was rebuilt from the tree of commit 2dfc690
(development build, ``make final``) and compared with a clean checkout of
release 1.1 (commit a4799ef) built the same way, at 8 threads each:

=======================  ================  ================
File                     Release 1.1       Tree of 1.2
=======================  ================  ================
``syn/divot_cxs.v``      db8d3128c51c5ca1  db8d3128c51c5ca1
``final/divot_cxs.def``  fc49b75cd1880641  fc49b75cd1880641
``final/divot_cxs.v``    afe9d84da9bdc443  afe9d84da9bdc443
=======================  ================  ================

The figures are the first 16 hexadecimal digits of each file's SHA-256. The
two GDS files differ in 1,188 bytes, every one of them inside the date
fields of the library and structure headers, which the merge sets to the
time of writing. The
released block's sign-offs therefore stand and were not run again. Its wire
length in ``runs/signoff.csv`` was renewed by ``signoff run
signoff/divot_cxs.toml --only routing --record`` on the release 1.1 build:
924,924 um, against release 1.0's 929,447 um that had stood there.

11 Memory
=========

``scripts/memory_sample.sh`` sampled the machine every 5 s during the whole
run (1,372 samples). Memory and swap together peaked at 81.7 GB (48.3 GB of
memory and 33.7 GB of swap) at 16:14, with the sign-off's own process at
38.3 GB beside the SS timing. That process reached 45.0 GB over the run, and
the RTL proof's read of the design 22.1 GB, against 39 GB and 17.9 GB at six
banks. A whole run of the derivative therefore needs about 82 GB of memory
and swap together.

12 Whole run of the later tree
==============================

After the collide case gained its stacks (section 9), a clean clone of
commit 6b0cad8 ran ``make derivative SIGNOFF_FLAGS=--record`` alone on the
machine, with ``build/`` linked to the build of the run above. The routing
stage ran again, since ``flow/route.tcl`` had changed after commit 2dfc690
(section 5). It took 4 minutes, again left 42 violations after the first
detailed route and closed them in one further pass. Its DEF equals the one
that the earlier run routed (SHA-256 735fecc6839fc012 in its first 16
digits), and so does its database, so the ECO and final stages, whose inputs
are hashed, were not run again. Synthesis and the stages before routing were
not run again either, their inputs being unchanged.

The own checks gave the same figures and the same one failure, the views'
agreement at ``m_cmd1_tready`` (section 7). The whole sign-off ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3800 s
   OPEN  goals        12 of 13 items passed, 0 s
   SIGNOFF OPEN divot_cxs_b8 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that it wrote to ``runs/signoff.csv`` equals the earlier run's,
so the file is unchanged. The mutant check caught its draw of 30 in full
(100%, against 96.7% before) and 19 of 20 control mutants, with mutant 105
the survivor. The call took 124 minutes and peaked at 81.5 GB of memory and
swap together (48.3 GB and 33.3 GB).

13 Not run or open
==================

* The release rate of 1.998 (section 2), open in ``signoff/pending``.
* The views' agreement at ``m_cmd1_tready`` (section 7), a 5.1 ps
  pessimism of the model writer's timing of one gate.
* The last 0.6 ps between the flow's timer and sign-off's (section 8).
* Mutant 105, which no top-level case can see (section 9).
* No run under the release bars, and no whole run of the released block.
* The free-queue change of DR-41, tried on a copy of the RTL with the
  testbench alone (section 2).
