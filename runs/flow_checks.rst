=====================================================
Flow checks: utilization bound and violation reports
=====================================================

.. sectnum::
   :suffix: .

Purpose
=======

Two checks of the flow were weaker than the documents and the stage before
them:

* The floorplan check accepted a starting utilization up to 1.5 points
  above the 56% target, where its own comment and the specification
  (section RTL freeze and outline) allow one point. Its failing case lowered
  the target by 1.5 points and so failed at either bound.
* The ECO stage routed its changed nets and saved its database without
  reading the router's violation report, although that database is the input
  of the final stage, the GDS and the hand-off views. The routing stage read
  its report, ran further passes and stopped on any violation left.

Both were mended in commits 59aef56 and 828bfa6, both levels were laid out
again on one machine with the mended flow, and the results were compared
with a build of the flow before the change. All runs were made at
``THREADS=8``.

Floorplan check
===============

The bound is now the target plus 0.010. The failing case
(``tests/cases/floorplan_utilization.tcl``) lowers the target by 0.8
points, to 0.552, which puts each level's own starting utilization between
one and 1.5 points above it. The case was run at both levels on this
machine's placed designs, with the mended check and with a copy of the check
of the bound before, and the designs were checked with the mended bound:

=======================  =========  ==============================  ===============================
Level                    Start      Case, bound 0.562 (mended)      Case, bound 0.567 (before)
=======================  =========  ==============================  ===============================
``divot_cxs``            0.56530    FAIL                            PASS
``divot_cxs_b8``         0.56426    FAIL                            PASS
=======================  =========  ==============================  ===============================

.. code-block:: text

   check: utilization FAIL 1: 0.565 at the start, target 0.55, at most 0.562 with the fixed outline
   check: utilization PASS 0.565 of a 293.65 x 146.88 um core
   check: utilization PASS 0.564 of a 335.23 x 167.67 um core

The first line is the mended check on the six-bank case; the other two are
``make check`` of both levels, which passed all seven checks. ``make
check-cases`` failed every floorplan case, as it must.

Violation reports
=================

Every stage that writes a violation report now reads it before it saves
(``flow/violations.tcl``). A report that was not written, or that holds
nothing the stage can read, stops the stage as well.

=====================  ===================================  =============================================
Stage                  Report                               Stop
=====================  ===================================  =============================================
placement, clock tree  slew, load and fan-out violators     any violator
routing                congestion after repair              any overflow left by the incremental route
routing                antenna, before and after routing    any net that breaks a rule (the kit has none)
routing                detailed router                      violations left after three further passes
ECO                    congestion of the incremental route  any overflow
ECO                    detailed router                      violations left after three further passes
ECO                    slew, load and fan-out violators     any violator; the saved database is removed
final                  slew, load and fan-out violators     any violator; the hand-off files are removed
=====================  ===================================  =============================================

The ECO and final stages save before they time, since extraction drops the
router's patches, so their last check removes what they saved. The routing
stage's first global route stops on overflow by itself and is unchanged.
The congestion run of ``make congestion`` allows overflow on purpose and
saves no database.

Failing cases
=============

``make route-cases DERIVATIVE=divot_cxs_b8`` gives each stage a bad input in
a folder of its own and requires the expected message and no saved
database. The run with the flow of commit 828bfa6 and the two report cases added
after it (5 minutes, on the build of section 5) gave:

.. code-block:: text

   Error: route.tcl, 49 route: 1 violations left after 0 further passes
   Error: route.tcl, 46 route: 2 nets break antenna rules, see .../route_antenna_count/route/reports/antenna.rpt
   Error: eco.tcl, 141 eco: 62 violations left after 0 further passes
   Error: eco.tcl, 140 eco: the global route leaves overflow, see .../eco_overflow/route/reports/congestion_eco.rpt
   Error: eco.tcl, 141 eco: no report .../eco_missing_report/route/reports/drc_eco.rpt
   Error: eco.tcl, 141 eco: .../eco_unreadable_report/route/reports/drc_eco.rpt holds no violation that the stage can read
   Error: final.tcl, 41 final: slew, load or fan-out violators left, see .../final_weak_driver/final/reports/drv.rpt: max slew | ... | _157256_/B1  320.00  363.43  -43.43 (VIOLATED)

* ``route_no_further_pass``: the derivative's first detailed route leaves
  one violation, and no further pass is allowed.
* ``route_antenna_count``: the kit has no antenna rules, so no layout breaks
  one; the case replaces the check's count with 2. It shows the stage reading
  the count, not the check finding a real violation.
* ``eco_left_violation``: the 2,096 nets on descriptor-memory pins are named
  to the ECO stage to route again and the router is cut to its first
  iteration (``-droute_end_iter 0``), which leaves 62 violations. With all
  iterations the same reroute ends clean (tried once), so the case needs the
  cut router to leave violations.
* ``eco_overflow``: every signal net is named to the ECO stage to route
  again; the incremental global route leaves 9 gcell edges above their
  adjusted capacity and writes them to its congestion report, though it
  notes free tracks on all of them. The stage stops on any entry of that
  report, so it is stricter here than the global router. The same case at
  six banks (112,700 nets) left 15 edges and stopped in the same way (run
  once by hand, outside ``make route-cases``).
* ``eco_missing_report`` and ``eco_unreadable_report``: the router's command
  is wrapped so that its report is removed, or gets a line of another form,
  after each call; the ECO stage stops on the report instead of reading it
  as clean.
* ``final_weak_driver``: the one-strength inverter with the most pins
  (``rebuffer7116``, 21 pins) becomes the third-strength inverter of the
  same outline; its loads see 363 ps of slew against 320 ps. A buffer of
  another size was tried first and left its wires short of the new pins,
  which the extractor refuses.

Not run: a stuck pass whose report names no signal net, the ECO stage's removal of its saved database on a
violator, the placement and clock-tree stages' violator stop and the routing
stage's congestion stop. These branches use the same procedures as the cases
above, but no case drives them. ``make route-cases`` stays outside CI, as it
routes the derivative.

Layout of both levels
=====================

The reference was built first: the scripts of commit d72cee0 (the flow
before the change), from synthesis to ``make final`` for both levels, in a
clean build folder on this machine. Then the working tree with the mended
scripts rebuilt both levels from placement (``flow/place.tcl`` changed) to
``make final``, and, after the final stage's list of removed files grew,
the final stage once more. Commit fe47141 then put the readers' repeated
lines into procedures (``violation_nets`` reads through ``report_text``, and
``end_incremental_route`` holds the incremental global route with its
overflow stop), and both levels were rebuilt from placement again, with the
same result, and ``make route-cases`` stopped all seven cases as in section 4.
The result of commits 828bfa6 and fe47141:

=======================  ====================  ====================
File                     ``divot_cxs``         ``divot_cxs_b8``
=======================  ====================  ====================
Routed DEF               fa44ea47..., same     4a88960b..., same
ECO DEF                  fa44ea47..., same     884bd6d1..., same
Final DEF                fa44ea47..., same     884bd6d1..., same
Final netlist            91f24c62..., same     a9bc2370..., same
GDS, dates set to zero   bcf39b1d..., same     fc16f474..., same
Route and final reports  same                  same
=======================  ====================  ====================

The hashes are SHA-256. The GDS carries the date at which it was written
(its library and structure records), so its bytes differ from build to
build; with those dates set to zero both GDS files are the same as the
reference's. The six-bank final DEF has the SHA-256 that run record
"Release 1.3" gives for the signed-off build (``fa44ea47...``). The
derivative's figures are those of its signed-off build: the ECO stage added
the same two port buffers, the router's passes were the same (one violation
after the first call, none after one further pass), and the shares are
3.57% hold buffers (8,724 cells) and 2.79% SLVT (3,986 of 142,855 cells).

The flow's routed timing of the rebuilt designs (final stage, its own
extraction): six banks at the 1.0 ns period of its layout, setup +35.7 ps
at SS and hold +7.7 ps at FF; eight banks at its 1.111 ns period, setup
+53.9 ps and hold +8.8 ps.

Sign-off
========

Since the final DEFs, netlists and GDS content of both levels are unchanged,
the sign-off of release 1.3 stands: the six-bank grades from commit d8e07e9
and the derivative from commit b1448c4. No sign-off was run at commit
828bfa6 or later.
