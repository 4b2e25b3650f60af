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

``divot_cxs`` is a hard macro of 298.08 x 149.04 um (2:1) in ASAP7, with six
banks and 14 SRAM macros, placed once per network port of the NIC. It sits
between the host queue engine (north), the receive pipeline (west) and the
transmit DMA (east), with the register ring and the test pins on the south
edge. Its ports, rules and registers are specified in the DIVOT-CXS interface
document, and its design in the DIVOT-CXS specification.

The figures in these notes come from the release build and its sign-off run
(README, section Results). Every figure that involves the SRAM macros rests on
their typical-only views and is an estimate (est.).

Pins
====

Signal pins stand on the die edge, north and south on M5 and east and west on
M4, each 0.024 um wide and 0.24 um deep. The pins of the release build are
given in the following table, with their stretch along the edge measured
from the die's south-west corner. The table is written by
``scripts/pin_table.py`` from the final DEF.

=======  ============  =====  =====  ======================
Edge     Interface     Layer  Pins   Stretch (um)
=======  ============  =====  =====  ======================
north    s_desc        M5     291    54.636 to 226.332
north    rst_n         M5     1      148.476 to 148.476
north    clk           M5     1      149.484 to 149.484
west     comp0         M4     34     74.748 to 81.516
west     comp1         M4     34     81.708 to 88.476
east     m_cmd0        M4     131    1.356 to 74.220
east     m_cmd1        M4     131    74.796 to 147.660
south    ring_clk      M5     1      2.652 to 2.652
south    ring_in       M5     16     3.564 to 17.772
south    ring_out      M5     16     18.732 to 32.940
south    ring_rst_n    M5     1      33.900 to 33.900
south    scan_en       M5     1      34.860 to 34.860
south    scan_in       M5     9      35.820 to 43.356
south    scan_out      M5     9      44.316 to 51.900
south    test_mode     M5     1      52.860 to 52.860
=======  ============  =====  =====  ======================

Signals inside the block use M1 to M7. The chip may route over the block on
M8 and M9 only between the block's own straps (section Power), and on no
lower layer.

Clocks
======

The block needs the two clocks of the following table. They have no phase
relation, and the only crossing between them is inside the block. Both clocks
run at 10 ns in scan shift. One layout serves both speed grades: it is closed
at 1.0 ns and signed off with the constraints of each grade (specification,
section Speed grades).

============  =========  ========  ===================================================
Clock         Frequency  Pin edge  Notes
============  =========  ========  ===================================================
``clk``       0.9 GHz,   north     shared with the queue engine, receive pipeline and
              1.0 GHz              DMA interfaces; 1.0 GHz in the faster speed grade
``ring_clk``  250 MHz    south     shared by every node of the register ring
============  =========  ========  ===================================================

The block's own trees add the insertion delay of the following table between
the clock pin and the registers, at each corner (clock report of the release
build, one corner a session). The chip's tree must balance the block's clock
pin against the partner logic by these figures, so that the partner's
registers and the block's registers see the same edge. The memory figures
take the memories' internal latency as zero (est.).

==============  ======  ======================  =======================  =========
Clock           Corner  Flops (ps)              Memory pins (ps, est.)   Skew (ps)
==============  ======  ======================  =======================  =========
``clk``         SS      158.0 to 186.1          142.9 to 173.2           43.2
``clk``         FF      95.4 to 113.3           82.8 to 102.6            30.5
``ring_clk``    SS      65.6 to 66.4            --                       0.8
``ring_clk``    FF      37.5 to 38.0            --                       0.5
==============  ======  ======================  =======================  =========

The full clock report, with every flop group and memory clock pin, is
rebuilt by ``make final`` as ``build/final/clock_report.txt``.

Port budgets
============

Every port register stands next to its pin. The budgets that the neighbours
must meet are given in the following table. The block keeps the rest of the
period for its own paths, and sign-off checks its side of every port at SS
and FF.

==================  ============  ==================  ====================================
Ports               Clock         Outside the block   Neighbour
==================  ============  ==================  ====================================
``s_desc_*``        ``clk``       555 ps in and out   host queue engine, across the die
``comp0_*``,        ``clk``       445 ps in and out   receive pipeline, at the west edge
``comp1_*``
``m_cmd0_*``,       ``clk``       445 ps in and out   transmit DMA, at the east edge
``m_cmd1_*``
``ring_in``,        ``ring_clk``  1.8 ns of 4 ns      neighbouring ring nodes, with their
``ring_out``                                          wire and the ``ring_clk`` skew
``scan_*``          both          40% of 10 ns        the tester's scan path, shift only
==================  ============  ==================  ====================================

Each budget is the delay allowed outside the block, from the neighbour's
clock edge to the pin for an input and from the pin to the neighbour's
capture edge for an output, both against the mean clock arrival at the
block's registers. The handshake signal of each interface has the budget of
its data in the other direction.

Hold at every port is held with zero outside delay, so a neighbour that
launches with less than zero delay against the mean arrival must add its own
hold margin.

Resets and sequencing
=====================

Each clock domain has its own active-low reset, asserted asynchronously and
released inside the block through a two-flop synchronizer. Every other
register resets synchronously, so each reset must stay low for at least four
cycles of its own clock while that clock runs. A core reset must also be low
across at least two rising edges of ``ring_clk``, in test mode too, since the
ring node sees it only from the third. The two resets may be asserted and
released in any order, and each may be used alone:

* A core reset (``rst_n``) alone loses every chunk, count and command in the
  block, so the queue engine and the receive pipeline must restart their
  streams with it, and the first arm of each slot may then carry either
  generation. The ring node refuses requests for a few ``ring_clk`` cycles
  around it, in the window that the interface document gives (section 8).
  Registers read after it return their reset values.
* A ring reset (``ring_rst_n``) alone drives ``ring_out`` to idle as soon as
  the pin falls and clears the ring node, and the core keeps running. The ring
  master must keep the ring idle for at least four ``ring_clk`` cycles after
  ``ring_rst_n`` rises.

Host and receive side
=====================

The block cannot recover from a stream that breaks its host rules. The queue
engine must keep the following rules, which the interface document states with
their error flags (section 6).

* The arm of a use precedes every chunk that waits on it.
* Chunks that wait on uses not yet done stay within the free counts.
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

The block's supply pins are its M9 straps, 1.20 um wide, running north and
south over the whole die, VDD and VSS in pairs every 7.20 um. The chip grid
must connect to every strap from above (M9 pads or a macro grid that only
connects), and must not route its own M9 across the block. The block also
shows short M8 pin shapes at its west and east edges, where its M8 straps
end. These need no connection.

The static IR drop limit of 3% per rail (18.9 mV at 0.63 V) is the block's
own, from its M9 pins to its cells and macros, and the block's grid is sized
to use it without help from the chip. The chip's drop from its bumps down to
the block's pins is not part of these 3% and must be budgeted at chip level.
The release build's drop and power are given in the README (section Results),
and both rest on the memories' stated power at full access rate (est.).

Test
====

The test pins are set as in the following table.

==========  ===========  ===============  ===========================================
Mode        ``scan_en``  ``test_mode``    Reset pins
==========  ===========  ===============  ===========================================
Function    0            0                functional
Shift       1            1                held high by the tester
Capture     0            1                held high during capture
==========  ===========  ===============  ===========================================

There are nine chains, ``scan_in[N]`` to ``scan_out[N]``. Chains 0 to 7 are
clocked by ``clk`` and chain 8 by ``ring_clk``. Every scan flop inverts, and
timing repair can leave pairs of inverters in a chain, so a chain inverts when
its flops and inverters together are odd in number. The chain orders are
written by the stitching stage with the hand-off netlist
(``build/final/reports/scan_chains.rpt``). The SRAM macros are not covered by
scan, and the block has no memory self-test, so their test is provided at
chip level.

Hand-off views
==============

``make views`` builds the views of the following table into
``build/final/views`` from the signed routed database. None of them is
committed, and each is rebuilt from the repository.

=========  ==================================================================
View       Content and use
=========  ==================================================================
GDS        the block with its standard cells merged. The memories stay as
           their LEF abstracts, because the platform has no layout for them.
LEF        outline, every pin on its edge and layer, obstructions on M1 to
           M7, the M9 straps as VDD and VSS pins. For placement and routing
           of the chip.
Liberty    the block's port timing at SS, FF and TT, each written in a
           session of its own from extracted parasitics in mode ``func``,
           without input driving cells. For the chip's timing and its clock
           balancing.
Netlist    the routed netlist with stitched scan chains, for flat timing and
           gate-level simulation
SPEF       the extracted parasitics of the routed block, one file per corner
SDC        the constraints as signed, one per mode (``func``, ``shift``)
=========  ==================================================================

The views are written with the 1.0 GHz grade's constraints, against which
the layout is closed. The LEF, the Liberty models, the netlist and the SPEF
serve both grades alike, since a port's arcs do not depend on the period. The
SDC view of mode ``func`` holds the 1.0 ns clock and the 1.0 ns bound on the
reset and crossing paths, and bounds a chip at 0.9 GHz more tightly than it
needs. The 0.9 GHz grade's own constraints are ``constraints/func.sdc`` and
``shift.sdc``, which differ from the 1.0 GHz files only in the period and
that bound; no resolved view of them is written. The port budgets are the
same in both grades.

``make views`` also checks the LEF and the Liberty by reading them back into
an empty die and timing the ports against the budgets above, at SS and FF,
with ``clk`` at 1.0 ns.
The Liberty's figures that involve the memories rest on their typical-only
views and are estimates, as its header says.

The Liberty models need the following care at the chip level:

* Their setup and hold arcs include the 5% derates of sign-off, but their
  clock-to-output arcs do not. The chip must derate the block's arcs as it
  derates its own cells (0.95 early, 1.05 late).
* The timer leaves out exceptions that end at a port, so the model lacks the
  setup false path from ``ring_rst_n`` to ``ring_out``. The chip must set it
  again, for the reason given in the block's SDC.
* Against the block's own port slacks in the views check of the release 1.1
  build, timed with sign-off's input drivers, the model's setup slack at the
  egress outputs was up to 26.7 ps lower at SS (pessimistic), and its hold
  slack at the intake inputs up to 10.5 ps higher at SS and 7.2 ps at FF
  (optimistic). The chip should keep at least 11 ps of hold margin on the
  ``s_desc_*`` inputs. (Against sign-off's own port slacks of the release
  1.0 build the figures were 44 ps, and 7.2 ps at SS and 4.2 ps at FF; that
  comparison was not repeated for release 1.1.)

Eight-bank derivative
=====================

``divot_cxs_b8`` is the same block with eight banks and 18 SRAM macros, a
hard macro of 339.66 x 169.83 um (2:1) closed at 0.9 GHz (specification,
section Eight-bank derivative). Its ports, clocks, modes, port budgets, resets
and register map are those of the block, with eight free-count registers,
and its pins stand on the same edges. The pins of its build are given in the
following table, written by ``scripts/pin_table.py`` from its final DEF.

=======  ============  =====  =====  ======================
Edge     Interface     Layer  Pins   Stretch (um)
=======  ============  =====  =====  ======================
north    s_desc        M5     291    29.100 to 301.884
north    rst_n         M5     1      169.260 to 169.260
north    clk           M5     1      170.268 to 170.268
west     comp0         M4     34     74.748 to 81.516
west     comp1         M4     34     81.708 to 88.476
east     m_cmd0        M4     131    1.404 to 84.588
east     m_cmd1        M4     131    85.212 to 168.444
south    ring_clk      M5     1      2.412 to 2.412
south    ring_in       M5     16     2.844 to 9.948
south    ring_out      M5     16     10.428 to 17.484
south    ring_rst_n    M5     1      17.964 to 17.964
south    scan_en       M5     1      18.444 to 18.444
south    scan_in       M5     9      18.876 to 22.668
south    scan_out      M5     9      23.148 to 26.892
south    test_mode     M5     1      27.372 to 27.372
=======  ============  =====  =====  ======================

The derivative's supply straps are those of the block, M9 at a 7.2 um pitch
over the whole die. Its hand-off views are written as the block's are, one
timing session a corner, and from release 1.3 on they are part of the
release: their read-back check passes at SS and FF. In release 1.2 the check
failed at ``m_cmd1_tready``, whose hold arc lay 5.1 ps below the block's own
hold slack at SS, because the model writer took the faster delay of two gate
inputs that it treated as switching together (run record "Eight-bank
derivative", section 7). With the netlist of release 1.3 the check, at its
1 ps tolerance, passes at that port too; the gates on the port's path were
not compared with those of release 1.2.
