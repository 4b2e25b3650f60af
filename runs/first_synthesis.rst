=====================================
First synthesis and bank count fit
=====================================

1 Run
=====

The whole RTL was synthesized at commit 53854f8 with the functional
constraints, LVT and SLVT at SS, and the floorplan stage sized the core from
the result. The counts are given in the following table.

==============================  ==============
Figure                          ``BANKS`` = 8
==============================  ==============
Cells                           114,501
Flip-flops                      21,293
Inverters on flop outputs       11,292
SLVT cells                      4,830 (4.2%)
Cell area, Liberty              15,437 um2
Cell area, LEF                  15,734 um2
Macro area                      14,607 um2
Core at 56% and 2:1             329.18 x 164.70 um
Synthesis run time, 8 threads   33 s
==============================  ==============

2 Findings
==========

The cell count is 2.3 times the planned 50,000, and the cell area 1.8 times
the plan's 8,700 um2 (1.5 times the specification's 10,200 um2). The flip-flop
count matches the specification's register estimate of 21,200. Most of the
difference lies in two places:

- The kit's flops have only an inverted output, and synthesis keeps every
  register in the polarity of the RTL, so 11,292 flops drive an inverter of
  their own.
- Each bank adds about 12,300 cells (from the trial builds at 6 and 8 banks),
  of which about 2,330 are flops. Its slot state (1,536 flops) is written by
  two wakeup ports and the append path, and its group scan reduces it again.

The core is larger than planned in both directions, so the bank tile
arrangement fits at every allowed count.

3 Fit check
===========

Trial builds at each allowed count were synthesized with the same script and
the floorplan stage's fit check. The check requires a north strip of at least
18 um above the 126 um macro column, and side regions of at least 25 um (west)
and 33 um (east) beside the tiles of 57.42 um. The trial builds of 6, 7, 9
and 10 banks ran on the RTL of commits 15b50e3 and 53854f8, between which
the bank changed by a few cells, so their counts carry about 1% of spread.

=====  ========  =========  ==========  ===========  =======  =======  ======
Banks  Cells     Cell area  Core (um)   North strip  West     East     Result
                 (um2)                  (um)         (um)     (um)
=====  ========  =========  ==========  ===========  =======  =======  ======
6      89,914    12,182     288 x 144   18.2         49.9     66.2     fits
7      103,435   14,026     310 x 155   29.0         34.5     45.7     fits
8      114,501   15,734     329 x 165   38.7         42.8     56.8     fits
9      126,704   17,466     348 x 174   47.9         26.0     34.5     fits
10     140,825   19,315     366 x 183   57.1         33.8     44.8     fits
=====  ========  =========  ==========  ===========  =======  =======  ======

Every count fits, because the larger cell area raises the core height above
the macro column. By the rule of the plan (the count whose cells come nearest
to 50,000 among those that fit), 6 banks would be chosen. At 6 banks the north
strip is 0.2 um above its minimum, so any growth of the RTL can make it fail,
and the floorplan stage then stops with the failing figures.

4 Open
======

The choice of ``BANKS`` is left to the architecture. The flow was run at the
default of 8 banks.
