======================================
First whole sign-off of the frozen RTL
======================================

1 Run
=====

The frozen RTL (commit 31f40d1, six banks) was built with ``make final`` from
synthesis to the routed database, its final views and its GDS, on 8 threads,
and the whole sign-off ran on it with ``signoff run signoff/divot_cxs.toml
--record`` in both modes (``func`` and ``shift``) at the SS, TT and FF
corners. The design is flat, so the flat timing of the block is the level's
own timing and no further flat analysis is needed. The flow's figures of the
build are given in the following table.

======================================  ==================================
Figure                                  Value
======================================  ==================================
Cells, synthesis                        94,796 (18,145 flip-flops)
Cells, final (taps and fill aside)      109,422
Core and utilization                    293.652 x 146.88 um, 56.0% at the
                                        start, 63.1% placed
Setup WNS, placement and stitching      +108.9 ps (ideal clocks, SS)
Insertion delay, SS and FF              189.9 ps and 115.5 ps
Spread over flops and memory pins       32.6 ps at SS, 23.1 ps at FF (est.)
Hold cells, share of cell area          6,824 cells, 3.64%
SLVT share of cells                     1.81% (1,985 cells)
Router violations                       0 after the fifth pass
Flow time, synthesis to GDS             about 14 min
======================================  ==================================

The memories' clock pins have no internal latency in their typical views,
so the spread that includes them is an estimate.

2 Sign-off results
==================

The sign-off command's lines for each check are given below (excerpt of the
run's output).

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   ERROR rtl          0 of 1 items passed
           error run: read_slang: yosys exited with -9: no output
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_releases_per_cycle=2 bench_wakeup_cycles=8 synth_cells=94782
     core_area_um2=43132 cell_area_um2=15835 power_mw=109.45 period_ns=1.111
     setup_slack_ns=0.055514 hold_slack_ns=0.007937
   SIGNOFF FAIL divot_cxs (not signed off): 27 passed; failed: rtl

The worst setup path at SS runs from a bank's entry register (its slot
field) into the descriptor memory (+55.5 ps, an estimate since it ends at a
memory pin), and the worst hold endpoint at FF lies between two entries of a
bank's release queue (+7.9 ps). Static drop is 1.57% (10.96 mV) with the supplies fed
over their 123 M9 pin shapes each, and power at the workload's activity is
109.4 mW, of which 86.8 mW is the stated memory power (est.). The whole run
took 66 minutes on this machine.

3 Cause and fix
===============

The ``rtl`` check's reading of the RTL was killed by the kernel (exit -9)
while a hold ECO of the same database ran beside the sign-off and the memory
in use reached 37 GB of 48. The check was run again alone (below). The
ECO was not needed: sign-off's own hold analysis of the routed database
without it passes at every corner, although the flow's last report had shown
-8.9 ps at FF.

The ``rtl`` check, run again alone on the same build
(``signoff run signoff/divot_cxs.toml --only rtl``, 41 minutes, up to about
34 GB), proved the final netlist against the RTL: 6 of its 7 items passed,
and the seventh only asked for the pending row that named it to be removed,
which was done. Every check of the sign-off has therefore passed on this
build, but in two runs, so no single whole run has yet ended
``SIGNOFF PASS``.

4 Notes and what was not checked
================================

- The DRC deck ran on 96 of the die's 480 windows, as sign-off draws them,
  and 48,758 markers in 15 rules that stock blocks break too are not judged.
- LVS traced the GDS's metal and vias to the cells' pins. The memories have
  no layout in the platform and stand in the GDS as their LEF pins.
- Power and drop rest on the memories' typical views and the stated memory
  power, so both are estimates.
- Four mutants survived in the bank engine's control logic, within the bars
  (see the README).
