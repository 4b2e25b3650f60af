=====================================
Power grid straps on M8
=====================================

1 Run
=====

The first power grid followed the plan: M1 and M2 followpins, straps on M8
and M9, stacked vias from M2 to M9 and from the memories' M4 rails to M9. It
was built on the trial floorplan of 298.94 x 149.58 um.

2 Cause
=======

With M8 straps in the core grid the grid builder stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (261.6840, 2.4210) - (300.0240, 3.7890) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The builder expects the followpins to reach the lowest strap layer of the
grid, and M8 runs parallel to them. With the M8 straps in a second grid the
build passed, but the M8 straps crossed the stacked vias of the other net at
every M9 strap of that net:

.. code-block:: text

   [WARNING PDN-0252] The grid shorts to 2396 other shapes. The first is (264.6800, 85.7600) - (301.1040, 86.1600) on M8.

An M8 strap can only avoid these stacks where it is narrower than the gap
between two rails of the other net, and over the memories, whose rails lie
on a pitch of 0.768 um, no such place exists for every strap.

3 Fix
=====

The grid keeps its straps on M9 alone: 0.40 um wide, a pair every 7.20 um,
joined to every rail and every memory supply rail of its net by single-cut
stacks. Every M9 strap is a supply pin of the block, so the top level feeds
each of them over its whole length and the lateral mesh of M8 is not needed
for the drop. The pitch is below the width of the narrowest memory, so every
memory is crossed by both nets. The flow now stops on PDN-0252.

The figures before and after are given in the following table.

==================================  =============  ==========
Figure                              M8 and M9      M9 alone
==================================  =============  ==========
Grid built                          with shorts    yes
Shorts reported by the builder      2,396          0
check_power_grid, VDD and VSS       not run        connected
==================================  =============  ==========

4 Memory rails and drop at placement
=====================================

On the placed design at 6 banks, a count of the vias on every memory supply
rail found the three lowest rails of each wait-list memory without a via.
The grid of the descriptor memory below, widened by the 1.08 um placement
halo, covered them. Each memory's grid now keeps to its outline (0.05 um),
and only the lowest VSS rail of each wait-list memory, 0.19 um above the top
rail of the memory below, is left without a via. It is joined to the others
inside the memory.

A static drop estimate of the placed design at SS gave the figures in the
following table. Every input toggles at 0.2 of the clock, each memory draws
its figure of the specification, and the M9 straps are fed over their whole
length, as the block's pins.

===========================  ==========  ==========
Figure                       VDD         VSS
===========================  ==========  ==========
Total power                  95.8 mW     95.8 mW
Worst drop                   13.4 mV     20.7 mV
Worst drop, share            2.13%       3.29%
===========================  ==========  ==========

The worst VSS drops lie at the bank clock gates, which drive all the flops of
their bank before the clock tree is built, at the end of a row beside a
memory. Away from them the drop stays below 12 mV (1.8%).

5 Open
======

The drop is estimated again after the clock tree, with the workload's
activity. The specification's section on the power grid still names M8
straps.
