==========================================
2:1 die and FF timing with its wire loads
==========================================

1 Outline
=========

The frozen die of 295.812 x 151.20 um was 1.956:1, and the block outline
must be a 2:1 rectangle of at most 44,727 um2. The core keeps its size
(293.652 x 146.88 um), so only the die margins changed: 2.16 um west, 2.268
um east and 1.08 um south and north. The die is 298.08 x 149.04 um, exactly
2:1 and 44,425.8 um2, as the specification derives it (section RTL freeze
and outline). The descriptor memories stand 0.024 um above the core's south
edge, so that their M4 pins stay on tracks. The build of commit 1df5465 ran
from synthesis to GDS with ``make final`` on 8 threads.

=================================  ======================  ======================
Figure                             Frozen die (31f40d1)    2:1 die (1df5465)
=================================  ======================  ======================
Die                                295.812 x 151.20 um     298.08 x 149.04 um
Aspect and area                    1.956, 44,726.8 um2     2.000, 44,425.8 um2
Setup WNS, SS, sign-off            +55.5 ps                +90.5 ps
Hold WNS, FF, sign-off             +7.9 ps                 +9.1 ps
Hold cells                         6,824 (3.64%)           6,074 (3.26%)
Router violations                  0                       0
Utilization, routed                62.9%                   62.7%
=================================  ======================  ======================

The floorplan check now holds the die to the goals and fails on the old die
(``tests/cases/floorplan_die_aspect.tcl``), which was seen to fail.

2 FF hold in the flow against sign-off
======================================

On the routed database of the frozen die, the flow's last report gave a
worst FF hold slack of -8.9 ps and sign-off gave +7.9 ps. The same gap showed
on the first routed database of the 2:1 die, in one session with both
corners loaded:

.. code-block:: text

   net report at FF after extraction:   Wire capacitance: 0.0000
   worst FF hold, flow:   g_bank[3].u_bank.u_ram_desc.u_macro/wd_in[22]  -12.1 (VIOLATED)

The layout tool's extraction annotates only the timer's first corner (SS),
so FF was timed with no wire load at all, and its hold read short by up to
20 ps at memory pins, where the data wire is long. Read back from the
extracted SPEF into each corner, the same database gave:

.. code-block:: text

   net report at FF after read_spef -corner ff:   Wire capacitance: 5.7468
   worst FF hold, flow:   g_bank[0].u_bank.queue_data[2][16]$_DFFE_PP_/SI  +9.4 (MET)

The final and ECO stages now extract once and read the SPEF into each corner
(``extract_corners`` in ``flow/common.tcl``). The ECO stage then found nothing
to repair (0 cells added, resized or moved), since every check met at both
corners, and the signed database is the ECO's output.

3 Sign-off of the 2:1 build
===========================

Sign-off ran on the build of commit 1df5465 with every check but the
function checks and ``rtl`` (``signoff run ... --only ... --record``, 67
minutes with other work beside it), to judge the layout before a whole run.
Every layout, timing and power check passed, and the goals failed only on
the two testbench figures, which that run did not measure:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2004 s
   PASS  ir           2 of 2 items passed, 2728 s
   PASS  routing      6 of 6 items passed, 3094 s
   PASS  clocks       16 of 16 items passed, 4016 s
   ERROR goals        11 of 13 items passed, 0 s
           error bench_releases_per_cycle: this run measured no figure bench_releases_per_cycle
   figures: synth_cells=94782 die_area_um2=44426 core_area_um2=43132 cell_area_um2=15767
     power_mw=109.87 period_ns=1.111 setup_slack_ns=0.090521 hold_slack_ns=0.009067 die_aspect=2

The die goals passed (``die_aspect`` 2.0, ``die_area_um2`` 44,426). Sign-off
read a clock arrival of 239 ps at SS and 156 ps at FF, a skew of 32.0 ps and
a static drop of 1.57%. The flow's own clock report read 192.1 ps and 35.7 ps
at SS (section Clock tree of the specification gives what each figure
measures). The figures of this run were recorded in ``runs/signoff.csv``.
