..
   =============================================================================
   release_notes.rst : DIVOT-CXS release notes
   =============================================================================

===========================
DIVOT-CXS release notes
===========================

.. sectnum::
   :suffix: .

Release 1.3
===========

Release 1.3 changes the RTL once, for a failing goal: the free queue of each
bank has ten places in place of six, at both bank counts (DR-41). Under
priority arbitration, the reset mode, a bank that the crossbar passed over
could read ahead into only one place of its release queue while its free
queue waited at the spill threshold, and the other banks, whose descriptor
ports are fully used at two releases a cycle, could not make up its share.
The eight-bank workload gave 1.998 releases a cycle, and both bank counts
fell below 2.000 at other case seeds. Both levels were synthesized and laid
out again in their fixed outlines, the released block at 1.0 ns for both
grades as in release 1.1. ``make release`` from a clean checkout of commit
d8e07e9 (the design of commit eb2aa7b) ended ``SIGNOFF PASS`` for
``divot_cxs`` and ``divot_cxs_1ghz``, 28 checks passed each (run record
"Release 1.3"). The derivative is built and passed its own checks. Its
first sign-off under the release bars, from a clean checkout of d8e07e9,
ended ``SIGNOFF FAIL`` on two input ports without a buffer and on that
commit's older record. The ECO stage now mends such ports, and the run
from a clean checkout of commit b1448c4 ended ``SIGNOFF PASS divot_cxs_b8``,
28 checks passed, with the release rate at 2.000 (1.998 in release 1.2),
setup slack +66.9 ps (+73.3 ps), hold slack +8.4 ps (+8.7 ps) and 124,036
cells (121,856).

The following table compares the figures of the released block with those
of release 1.1. Slack, power, wire length and cells are sign-off's, the clock
figures come from the clock report and the shares from ``make final``.

==============================  ===================  ===================
Figure                          Release 1.1          Release 1.3
==============================  ===================  ===================
Cells after synthesis           95,645               97,124
Starting utilization            56.1%                56.5%
Setup slack, SS, 0.9 GHz        +175.2 ps            +154.1 ps
Setup slack, SS, 1.0 GHz        +64.2 ps             +43.1 ps
Hold slack, FF and SS           +7.9 ps, +24.2 ps    +7.2 ps, +20.6 ps
Hold buffers                    3.39% (6,350 cells)  3.58% (6,874 cells)
SLVT share                      2.85% (3,120 cells)  1.74% (1,950 cells)
Wire length                     924,924 um           937,795 um
Power, workload, 0.9 GHz (est.) 109.8 mW             109.9 mW
Power, workload, 1.0 GHz (est.) 121.5 mW             121.6 mW
Insertion delay, SS and FF      186.1 ps, 113.3 ps   192.5 ps, 117.0 ps
Skew, SS and FF                 43.2 ps, 30.5 ps     38.9 ps, 24.6 ps
Release rate, committed case    2.000                2.000
==============================  ===================  ===================

The setup slack is 21 ps lower at both grades. The worst path is now the
scoreboard's count update (``u_scoreboard.g_update[0].u_update``, 880 ps of
logic at 1.0 GHz), whose RTL did not change. The new netlist placed its
launching register on a clock leaf 45 ps later than its capturing register.
Insertion delay and hold buffers grew with the placement and the 216 more
flip-flops. Each figure stays within its target.

What changed:

* ``FREE_QUEUE`` in ``rtl/cxs_bank.sv`` is 10. The unit testbench of the bank
  drives the free-entry bound at that depth and catches three mutants of the
  bound and the depth.
* ``make release-rate`` runs the workload case at case seeds 1 to 40, at six
  and eight banks, with ``ARB[0]`` at 1 and at 0 (case ``workload_rr``), and
  fails below 2.000. ``make random-seeds`` runs the random cases at
  testbench seeds 1 to 41 and is part of CI.
* The six-bank random cases send the finishing completion word of a use on
  the port of its empty word, as the eight-bank cases did, which removes
  the race of DR-40 from them.
* The floorplan check allows the starting utilization to rise one point
  above 56% in the fixed outline, and a new failing case holds that bound.
* The routing stage rips up the nets of a pass that left as many violations
  as the one before. The rebuilt block needed it once, for three M6 shorts.
* The derivative's locked limits carry its die area goal, at most
  57,685 um2, which its outline of 339.66 x 169.83 um meets. Its starting
  utilization is 56.4%.
* The derivative's hand-off views pass their read-back check and are part
  of the release.
* The ECO stage gives a buffer back to any signal port that placement's
  timing repair left on a logic cell. The derivative had two such data
  inputs, ``s_desc_tdata[143]`` and ``s_desc_tdata[62]``, which sign-off's
  electrical check refused. The six-bank block has none, and its final DEF
  and GDS do not change.

Open items of release 1.3:

* The release-rate sweep misses at eight banks and case seed 36 (1.998), a
  row of its own in ``signoff/pending`` and in ``tests/KNOWN_FAILURES.rst``.
  At case seeds 1 to 200, 8 of 400 runs under priority arbitration miss by
  one or two releases, against 102 with six places. The descriptor ports of
  the four releasing banks are the limit. Six release-queue places would
  remove nearly all of them, but take the six-bank synthesis to 102,272
  cells, over its ceiling of 100,000.
* The other open items of release 1.2 that this release does not close,
  listed in the README.

Release 1.2
===========

Release 1.2 adds the eight-bank derivative ``divot_cxs_b8`` beside the
released block. The derivative is the frozen RTL with ``BANKS`` = 8 and 18
SRAM macros (2,048 chunks of capacity), selected by the define
``CXS_BANKS`` in its own design description, laid out at 0.9 GHz in its own
2:1 outline of 339.66 x 169.83 um with the block's pins on the same edges
(specification, section Eight-bank derivative). It was built from a clean
checkout of commit 2dfc690 with ``make derivative SIGNOFF_FLAGS=--record``,
which ran its flow to GDS, its own checks and its whole sign-off (run record
"Eight-bank derivative").

The released six-bank block is release 1.1's. Its synthesized netlist and
final DEF, rebuilt from the tree of this release, are equal byte for byte to
those of a clean checkout of release 1.1 (commit a4799ef), so its two
sign-offs stand and were not run again.

The derivative's sign-off figures at 0.9 GHz are given in the following
table.

============================  ==========================================================
Figure                        Eight-bank derivative
============================  ==========================================================
Verdict                       SIGNOFF OPEN, 27 passed, the goal of the release rate open
Setup slack, func, SS         +73.3 ps
Hold slack, func, FF and SS   +8.7 ps, +23.4 ps
Setup slack, shift, SS        +289.2 ps
Static IR drop (est.)         1.57%
Power at the workload (est.)  137.9 mW
Release rate, wakeup          1.998 a cycle (goal 2.0), 8 cycles
Cells after synthesis         121,856
Die                           339.66 x 169.83 um, 2:1
============================  ==========================================================

What changed:

* The top level takes its bank count from ``CXS_BANKS`` (default 6), the only
  change of the frozen RTL (DR-39). ``make DERIVATIVE=divot_cxs_b8`` builds
  the derivative in ``build/divot_cxs_b8``, ``make derivative`` runs it to its
  whole sign-off, and CI runs its flow through global placement with the
  floorplan check and its early sign-off.
* The derivative's floorplan keeps the block's arrangement with four pair
  tiles and 35 um channels. Bank guides were tried and compared with the
  unguided placement, and are not used (DR-33, run record "Eight-bank
  derivative", section 4).
* The routing stage calls the router again, up to three times, while
  violations remain, and stops if any are left. The block routes clean at
  once and is unchanged.
* The testbench's cases for eight banks are in ``tests/cases/b8``, generated
  from the derivative's design description (DR-40).
* The released block's wire length in ``runs/signoff.csv`` was renewed from
  release 1.1's build (924,924 um).
* The slot bits' unit testbench runs a third mutated copy, a stack bit that
  never holds, which survived the derivative's top-level mutant run.
* At eight banks the collide case ends with the fill of stacks that the
  capacity case leaves out, both generations of every slot in every bank,
  and catches that mutant at the top level. A second whole run, from a clean
  checkout of commit 6b0cad8, gave every figure of the table again.

Open items of release 1.2: those of release 1.1 below, and these of the
derivative:

* The release rate of 1.998 against 2.0 (``signoff/pending``, DR-41): under
  priority arbitration a bank whose queue head has the lowest priority
  stalls, and the frozen RTL may not change. The released block's 2.000
  depends on the testbench seed in the same way. A free queue of eight
  places met 2.000 in a copy of the RTL, with the testbench alone, and is
  proposed, not applied.
* The views' read-back check fails at ``m_cmd1_tready`` (hold, 5.1 ps at SS
  and 2.6 ps at FF below the block), because the model writer times two
  inputs of one gate as switching together, so the derivative's views are
  not released.
* Mutant 105 of the derivative's control draw is not caught at the top
  level. It changes only the timing of contended releases.
* The six-bank random cases keep the completion-port race of DR-40.
* A whole run of the derivative peaked at 81.7 GB of memory and swap (48.3 GB
  and 33.7 GB) and took 115 minutes at 4 cores.

Release 1.1
===========

Release 1.1 is the block at commit 8130dc2: the RTL of release 1.0 (frozen
at commit 31f40d1, six banks), laid out again on the same 2:1 die of 298.08
x 149.04 um with the same pins, and closed at 1.0 ns so that one layout
serves two speed grades: the specification's 0.9 GHz and a 1.0 GHz grade
with ``clk`` and the crossing and reset bound at 1.0 ns at SS, 0.63 V,
100 C, and every other target unchanged (specification, section Speed
grades). It was built from a clean checkout with ``make release``, which ran
the project's own checks and the whole sign-off of each grade under the
release bars (run record "Release 1.1").

=====================================  =====================  =====================
Figure                                 0.9 GHz grade          1.0 GHz grade
=====================================  =====================  =====================
Verdict                                SIGNOFF PASS           SIGNOFF PASS
Setup slack, func, SS                  +175.2 ps              +64.2 ps
Hold slack, func, FF                   +7.9 ps                +7.9 ps
Setup slack, shift, SS                 +268.2 ps              +168.2 ps
Static IR drop (est.)                  1.57%                  1.74%
Power at the workload (est.)           109.8 mW               121.5 mW
=====================================  =====================  =====================

What changed from release 1.0:

* Synthesis and every layout stage read the 1.0 GHz grade's constraints,
  and the layout was rebuilt with them; the RTL, the floorplan, the pins and
  the stage scripts' methods are unchanged. The worst setup path at 1.0 ns runs
  inside bank 5's slot scan and is set by its cells, not its wires (run
  record "1.0 GHz speed grade").
* The constraints are a file per grade over one body per mode
  (``constraints/func.sdc``, ``func_1ghz.sdc``, ``shift.sdc``,
  ``shift_1ghz.sdc``), and ``signoff/divot_cxs_1ghz.toml`` judges the grade
  with its locked limits, its constraints and its workload clock.
* The hand-off views are written and checked with the 1.0 GHz constraints;
  the Liberty, LEF, netlist and SPEF serve both grades (integration notes,
  section Hand-off views).
* The drop estimate of the flow takes the memories' powers at 1.0 GHz (5.56,
  2.23 and 2.23 mW).
* ``make signoff`` runs both whole sign-offs at 4 cores and records the
  machine's memory while each runs; ``make release`` runs them under the
  release bars; ``make model`` is a target of the top-level Makefile.

Open items of release 1.1: those of release 1.0 below, all still open, and
the memory of the whole runs: a whole sign-off run does
not fit 48 GB without swap at 4 cores: the 0.9 GHz run peaked at 48.3 GB of
memory and 6.0 GB of swap and the 1.0 GHz run at 48.3 GB of memory and 17.2 GB of swap (65.4 GB together), so the machine
needs swap space, about 66 GB of memory and swap together (README, section
Status).

Release 1.0
===========

Release 1.0 is the block at commit 8fe1289: the frozen RTL of commit
31f40d1 at six banks, laid out flat in ASAP7 on a 2:1 die of 298.08 x 149.04
um. It was built from a clean checkout with ``make signoff``, which ran the
project's own checks and the whole sign-off, and the run under the release
bars followed on the same build (run record "Release 1.0").

Every own check passed, and the whole sign-off ended ``SIGNOFF PASS
divot_cxs: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, in both modes at SS, TT and FF: setup +90.5 ps at SS, hold +9.1 ps
at FF, static drop 1.57% (est.), DRC and LVS clean. The run under the release
bars (``signoff run signoff/divot_cxs.toml --release``), with nothing on the
pending list, ended with the same verdict and figures, so release 1.0 is
signed off.

Contents
========

The release holds the following, all rebuilt by the Makefile from the
repository and none of the built files committed.

==================  =========================================================
Item                Content
==================  =========================================================
RTL                 ``rtl/``, top ``divot_cxs``, ``BANKS`` = 6, frozen at
                    commit 31f40d1, with the memory models in ``models/``
Constraints         ``constraints/func.sdc`` and ``shift.sdc`` (0.9 GHz),
                    ``func_1ghz.sdc`` and ``shift_1ghz.sdc`` (1.0 GHz, from
                    release 1.1), their bodies and ``environment.sdc``
Layout              ``make final``: routed and ECO'd database, DEF, GDS,
                    netlist, SPEF, clock report and cell shares
Hand-off views      ``make views``: GDS, abstract LEF, Liberty at SS, FF and
                    TT, netlist, SPEF per corner, SDC per mode, with their
                    read-back check
Verification        testbench of 12 runs, unit testbenches of five units,
                    reference model, message and bank pipeline models, scan
                    shift and four-state checks
Documents           specification, interface, bank engine, design review,
                    integration notes and these notes
==================  =========================================================

Open items
==========

The following items stay open in this release, each with its figure and
reason.

* Mutants 102 and 110 of the bank's group scan survive the top-level
  testbench, within the sign-off bars (30 of 30 and 18 of 20 caught in the
  release run). Mutant 102 only changes which woken group a busy walker
  takes first, which the interface leaves free, and keeps the engine's clock
  enabled. Mutant 110 differs only in the cycle after a take, when the walker
  ignores the candidate, so by that reasoning no port shows it. The unit
  testbench of the slot bits and group scan (``make unit``, added after
  commit 8fe1289) catches both on mutated copies, but sign-off's mutant check
  runs only the top-level testbench.
* Scan is checked for shift and reset only. Capture, ATPG and fault
  coverage are not covered, and the SRAM macros have no self-test.
* The Liberty views leave the clock-to-output derates and the setup false
  path from ``ring_rst_n`` to ``ring_out`` to the chip, and are up to 7.2 ps
  optimistic on intake hold (integration notes, section Hand-off views).

Estimates
=========

The platform's SRAM macros have typical timing views only, no layout and no
stated power, so the following rest on estimates: every timing figure of a
path or clock pin at a memory (the memories' internal clock latency is taken
as zero), the skew that includes the memory pins, power and static IR drop
(the memories' power at full access rate is stated in the sign-off
configuration), and DRC and LVS inside the memories, which take them as their
LEF pins.
