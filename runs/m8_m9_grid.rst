=====================================
Power grid with M8 and M9 straps
=====================================

1 Run
=====

The grid of the placement records had M9 straps alone, since M8 straps had
shorted against the other net's stacked vias (``pdn_straps.rst``). The grid
was rebuilt with straps on both layers on the floorplan at 6 banks
(288.36 x 144.18 um core).

2 Cause
=======

The rails run east and west on M1 and M2, and the stacks that join them to
the M9 straps pass M8. An M8 strap runs parallel to the rails, so a strap
wider than the gap between two rails of the other net covers some of that
net's rails over their whole length. Under every such strap the stacks of the
other net short to it (2,396 shorts with 0.40 um straps, 4,262 with 1.6 um
straps at a 14.4 um pitch). Taking those stacks out leaves the covered rails
with no stack at all, and the connectivity check then finds them cut off:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 33 part(s) with 225 cell and 0 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

With the M8 straps in the core grid itself the builder stops on the rows under
them instead, since it takes M8 for the layer that the rails must reach:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (183.6540, 2.1510) - (205.4160, 6.4890) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

3 Fix
=====

Each M8 strap is now centred on a rail of its own net and is 0.32 um wide.
The rails of the other net lie 0.27 um away, and their stacks reach 0.04 um
towards the strap on M8, so 0.07 um of space is left, above the M8 spacing of
0.04 um. The stacks of the strap's own net pass through it and join it. The
VSS straps start on the VSS rail at the core's south edge, and the pitch of
14.58 um is 27 row pairs, so every strap finds a rail of its own net. The M8
straps form a grid of their own that joins the M9 straps (cut pitch
0.114 um), and the builder cuts them at the memories, whose grids own that
space. The M9 straps are 1.20 um wide at a pitch of 7.20 um per pair. The
stacks keep their least width on M3 to M8 (``-min_width_layers``), where
1.6 um straps had drawn 1.6 um pads on M6 and M7 at every rail. The grid
settings are given in the following table.

=======================  ============  ============  ==========
Strap                    Width (um)    Pitch (um)    Direction
=======================  ============  ============  ==========
M1 and M2 rails          0.018         0.27 (rows)   east-west
M8                       0.32          14.58         east-west
M9 (supply pins)         1.20          7.20          north-south
=======================  ============  ============  ==========

The figures before and after are given in the following table.

=================================  ==============  ============  ============
Figure                             M9 alone        M8, 0.4 um    M8 on rails
=================================  ==============  ============  ============
Shorts reported by the builder     0               2,396         0
check_power_grid, VDD and VSS      connected       not run       connected
M8 strap pieces, each net          none            not counted   52
=================================  ==============  ============  ============

A flow case (``tests/cases/flow_strap_offset.tcl``) moves the M8 straps by
one row, onto the other net's rails. The grid stage then stops on 1,580
shorts, as it must.

4 Open
======

A misplaced strap that comes within the spacing of the other net's stacks
without touching them is not a short, and only the router's check of the
routed design would find it. The drop on this grid is given in the routing
record.
