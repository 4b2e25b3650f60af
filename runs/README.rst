==========================
DIVOT-CXS run records
==========================

1 Runs
======

Each run that decided something has a record in this folder. The runs are
listed in the following table, oldest first. WNS, TNS and hold are in ns in
mode ``func`` at SS (hold at FF from the clock tree on), overflow is that of
a global route of the placed design, and area is the standard-cell area with
the share of the core that cells and macros fill. Routed figures are from
extracted wires. A dash marks a figure that the stage reached does not give.

==========================  =============  ======  ===  ======  ========  ===  ===============
Record                      Stage reached  WNS     TNS  Hold    Overflow  DRC  Area
==========================  =============  ======  ===  ======  ========  ===  ===============
``reset_output_paths.rst``  synthesis      -0.944  --   --      --        --   --
``pdn_straps.rst``          power grid     --      --   --      --        --   --
``first_synthesis.rst``     synthesis      --      --   --      --        --   15,734 um2, 56%
``first_placement.rst``     stitching      +0.070  0    +0.033  0         --   18,410 um2, 61%
``six_banks.rst``           stitching      +0.117  0    +0.031  0         --   14,235 um2, 61%
``m8_m9_grid.rst``          power grid     --      --   --      --        --   --
``clock_tree.rst``          clock tree     +0.019  0    +0.010  --        --   --
``first_route.rst``         GDS            +0.138  0    -0.018  0         0    15,001 um2, 63%
``release_rate.rst``        simulation     --      --   --      --        --   --
``rtl_freeze.rst``          synthesis      --      --   --      --        --   13,041 um2, 56%
``first_signoff.rst``       sign-off       +0.056  0    +0.008  0         0    15,836 um2, 63%
``die_outline.rst``         sign-off       +0.091  0    +0.009  0         0    15,767 um2, 63%
``release_1_0.rst``         sign-off       +0.091  0    +0.009  0         0    15,767 um2, 63%
``speed_grade_1ghz.rst``    sign-off       +0.064  0    +0.008  0         0    15,867 um2, 63%
``release_1_1.rst``         sign-off       +0.064  0    +0.008  0         0    15,867 um2, 63%
``divot_cxs_b8.rst``        sign-off       +0.073  0    +0.009  0         0    20,413 um2, 63%
``release_1_3.rst``         sign-off       +0.043  0    +0.007  0         0    16,131 um2, 64%
``release_1_3.rst`` (b8)    sign-off       +0.067  0    +0.008  0         0    20,680 um2, 63%
``release_1_3.rst`` (b8)    sign-off       +0.067  0    +0.008  0         0    20,681 um2, 63%
``flow_checks.rst``         GDS            +0.036  0    +0.008  --        0    16,131 um2, 64%
``flow_checks.rst`` (b8)    GDS            +0.054  0    +0.009  --        0    20,681 um2, 63%
==========================  =============  ======  ===  ======  ========  ===  ===============

2 Conditions
============

Every run uses the functional constraints, the SS libraries at 0.63 V and
100 C, LVT with SLVT where timing needs it, and 8 threads. The runs up to
release 1.0 are timed at 1.111 ns (0.9 GHz); ``speed_grade_1ghz.rst`` and
later ones are laid out and timed at 1.0 ns, the 1.0 GHz grade, but for
``divot_cxs_b8.rst`` and the rows marked (b8), the eight-bank derivative, at
1.111 ns. The first (b8) row of ``release_1_3.rst`` is the derivative's
first release run of release 1.3, which ended ``SIGNOFF FAIL`` on two port
buffers and an older record, and the next row its run with the ECO's port
buffers, which ended ``SIGNOFF PASS``. The ``flow_checks.rst`` rows give the
flow's own routed timing of the layouts rebuilt with the mended checks,
which are those of release 1.3, since that record ran no sign-off. The records up to
the first placement are at 8 banks, the later ones at 6 but for the
derivative's, which is at 8. Runs before the
bank RTL landed used a stand-in for that unit, and their cell counts are not
those of the design.
