==========================
DIVOT-CXS run records
==========================

1 Runs
======

Each run that decided something has a record in this folder. The runs are
listed in the following table, oldest first. WNS, TNS and hold are in ns in
mode ``func`` at SS, overflow is that of a global route of the placed design,
and area is the standard-cell area with the share of the core that cells and
macros fill. A dash marks a figure that the stage reached does not give.

==========================  =============  ======  ===  ======  ========  ===  ===============
Record                      Stage reached  WNS     TNS  Hold    Overflow  DRC  Area
==========================  =============  ======  ===  ======  ========  ===  ===============
``reset_output_paths.rst``  synthesis      -0.944  --   --      --        --   --
``pdn_straps.rst``          power grid     --      --   --      --        --   --
``first_synthesis.rst``     synthesis      --      --   --      --        --   15,734 um2, 56%
``first_placement.rst``     stitching      +0.070  0    +0.033  0         --   18,410 um2, 61%
``six_banks.rst``           stitching      +0.117  0    +0.031  0         --   14,235 um2, 61%
==========================  =============  ======  ===  ======  ========  ===  ===============

2 Conditions
============

Every run uses the functional constraints, the SS libraries at 0.63 V and
100 C, LVT with SLVT where timing needs it, and 8 threads. The records up to
the first placement are at 8 banks, the later ones at 6. Runs before the
bank RTL landed used a stand-in for that unit, and their cell counts are not
those of the design.
