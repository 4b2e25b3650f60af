=====================================
RTL freeze
=====================================

1 Freeze
========

The RTL is frozen at commit 31f40d1. The last change before it deepened each
bank's release queue to four entries, which the workload run needed to reach
2.000 releases a cycle (``tests/KNOWN_FAILURES.rst``, closed table). The
synthesis of the frozen RTL at six banks gives the figures in the following
table, from which the outline is derived in the specification (section RTL
freeze and outline).

======================================  ==================================
Figure                                  Value
======================================  ==================================
Cells, synthesis                        94,796 (18,145 flip-flops)
Standard-cell area, LEF                 13,040.9 um2
Macro area, 14 macros                   11,095.4 um2
Core at 56% and 2:1                     293.652 x 146.88 um (544 rows)
Die                                     295.812 x 151.20 um
West, east and north strip              52.16, 69.24 and 20.74 um
======================================  ==================================

2 What follows
==============

The layout settings hold the outline (``core_size`` in
``flow/settings.tcl``) and the sign-off configuration holds the placed core's
width and height to it as goals. An RTL change from here on needs a reason
from a report, a review or a failing test, named in its commit message.
