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

4 Open
======

Static IR drop is not run before routing. The specification's section on the
power grid still names M8 straps.
