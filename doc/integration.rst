..
   =============================================================================
   integration.rst : chip integration notes for DIVOT-CXS
   =============================================================================

=============================
DIVOT-CXS integration notes
=============================

.. sectnum::
   :suffix: .

Block
=====

``divot_cxs`` is a flat ASAP7 block of 290.52 x 148.50 um with 6 banks and
14 SRAM macros, placed once per network port of the NIC. It sits between the host queue engine (north), the
receive pipeline (west) and the transmit DMA (east), with the register ring
and the test pins on the south edge. Its ports, rules and registers are
specified in the DIVOT-CXS interface document, and its design in the DIVOT-CXS
specification.

Clocks
======

The block needs the two clocks of the following table. They have no phase
relation, and the only crossing between them is inside the block.

============  =========  ========  ===================================================
Clock         Frequency  Pin edge  Notes
============  =========  ========  ===================================================
``clk``       0.9 GHz    north     shared with the queue engine, receive pipeline and
                                   DMA interfaces, whose port delays are given against
                                   the mean arrival at the block's registers
``ring_clk``  250 MHz    south     shared by every node of the register ring
============  =========  ========  ===================================================

The block's own tree on ``clk`` has at most 350 ps of insertion delay and 80 ps
of skew. As built, the clock reaches the flops 262 to 304 ps after the pin at
SS, and the memory clock pins 226 to 282 ps (est.), as given in the run record
``clock_tree.rst``. The chip's tree must
balance the block's clock pin against the partner logic, so that the port
budgets hold at the block's registers. Both
clocks are 10 ns in scan shift.

Resets and sequencing
=====================

Each clock domain has its own active-low reset, asserted asynchronously and
released inside the block through a synchronizer. Every other register resets
synchronously, so each reset must stay low for at least four cycles of its own
clock while that clock runs. The two resets may be asserted and released in
any order, and each may be used alone. A core reset loses every chunk, count
and command in the block, so the queue engine and the receive pipeline must
restart their streams with it, and the first arm of each slot may then carry
either generation. After a core reset the ring node refuses requests for up to
six ``ring_clk`` cycles. After a ring reset the ring master keeps the ring idle
for at least four ``ring_clk`` cycles.

Host and receive side
=====================

The block cannot recover from a stream that breaks its host rules. The queue
engine must keep the following rules, which the interface document states with
their error flags (section 6).

* The arm of a use precedes every chunk that waits on it.
* Chunks that wait on uses not yet done stay within the free counts, and a
  beat with two chunks needs free entries in two banks.
* A slot is armed again only after the host has seen its current use done,
  from a transferred command of a chunk that waited on it or from the wakeup
  counter.
* Every chunk of a use precedes the slot's next arm.

The receive pipeline must keep completions at most one use ahead of the arms
of their slot.

Register ring
=============

The node is one link of the daisy-chained register ring. Its ``ring_in`` comes
from the previous node's ``ring_out``, and its ``ring_out`` goes to the next
node's ``ring_in``. Every word passes with one ``ring_clk`` cycle of delay, so
the ring's latency grows by one cycle for this node. ``NODE_ID`` must be
unique on the ring. Both ring ports are registered next to their pins, and the
chip wiring between two nodes, together with the ``ring_clk`` skew between
them, must fit in the 1.8 ns of the 4 ns period that each port's budget leaves
to the outside.

Power
=====

The block's supply pins are its M9 straps (VDD and VSS), and the chip grid
must connect to them from above. The block's own grid keeps static IR drop
within 3% per rail from those pins to its cells and macros. The chip's drop
down to the pins adds to it and must be budgeted at chip level. The macros
draw 46 mW at full access rate (est.), and the standard-cell power is given
with the hand-off views from the workload activity.

Test
====

The test pins are set as in the following table.

==========  ===========  ===============  ===========================================
Mode        ``scan_en``  ``test_mode``    Reset pins
==========  ===========  ===============  ===========================================
Function    0            0                functional
Shift       1            1                controlled by the tester
Capture     0            1                held high during at-speed capture
==========  ===========  ===============  ===========================================

There are nine chains. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``ring_clk``. Every scan flop inverts, and timing repair can leave pairs of
inverters in a chain, so a chain inverts when its flops and inverters together
are odd in number. The chain lengths and orders come with the hand-off
netlist. The SRAM
macros are not covered by scan, and the block has no memory self-test, so
their test is provided at chip level.

Hand-off views
==============

The repository's Makefile builds the views of the following table from its own
checkout.

=========  ==================================================================
View       Content
=========  ==================================================================
GDS        the block with its macros merged
LEF        outline, pins on their edges, obstructions and the M9 straps
Liberty    the block's timing at the slow and the fast corner
Netlist    the routed netlist with stitched scan chains
SPEF       the extracted parasitics of the routed block
SDC        constraints for ``func`` and ``shift``
=========  ==================================================================

Every timing figure that involves the SRAM macros rests on their typical-only
views and is an estimate.
