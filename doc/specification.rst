..
   =============================================================================
   specification.rst : DIVOT-CXS design specification
   =============================================================================

=============================
DIVOT-CXS specification
=============================

.. sectnum::
   :suffix: .

Design
======

DIVOT-CXS is the collective-aware transmit scheduler of one network port of an
AI cluster NIC. The host queue engine posts chunk descriptors and step arms,
the receive pipeline reports chunks completed by the peers, and the block sends
each chunk of step k to the transmit DMA once its peer has completed step k-1.
The block is implemented flat in ASAP7 as one level, ``divot_cxs``, with 14
SRAM macros at its bank count of 6. Everything seen at its ports and registers
is specified in the DIVOT-CXS interface document, and the bank pipeline in the
descriptor bank engine document.

The main figures are given in the following table. The cell counts and the
outline are those of the frozen RTL (section RTL freeze and outline).

==============================  ================================================
Figure                          Value
==============================  ================================================
Core clock ``clk``              0.9 GHz (1.111 ns) at SS, 0.63 V, 100 C
Ring clock ``ring_clk``         250 MHz (4.0 ns), asynchronous to ``clk``
Scan shift                      100 MHz on both clocks
Banks (``BANKS``)               6, allowed 6 to 10
Capacity                        256 chunks a bank, 1,536 at 6 banks
Slots                           256 in flight, across up to 32 collectives
Intake rate                     2 descriptors a cycle while two banks can take
                                an append and the arm queue has room
Release rate                    2 commands a cycle, sustained
Completion to release           at most 9 cycles without contention
Macros                          14 (6 + 6 + 2)
Standard cells                  94,782 after synthesis, of which 18,100
                                flip-flops, 13,040.9 um2 (frozen RTL)
Outline                         die 298.08 x 149.04 um (2:1), core
                                293.652 x 146.88 um, 56% at the start of
                                placement
==============================  ================================================

Normal operation
================

Data flow
---------

Descriptors enter at the north edge, two per beat. The intake decodes them,
sends each chunk to a bank over one of two descriptor buses that run along the
north strip, and passes each arm to the scoreboard. Completion words enter at
the west edge and go to the scoreboard, which keeps the counts of every slot in
two register files and broadcasts a wakeup when a use is done. Every bank
applies every wakeup, releases the chunks that it held for that use, and
offers them to the crossbar. The crossbar grants up to two banks a cycle and
drives the two command lanes at the east edge. The register ring enters and
leaves at the south edge.

The units are listed in the following table. Each unit is one module file, and
macros, clock gates and synchronizers stand behind wrappers.

==================  ==================  ========================================================
Unit                Module              Contents
==================  ==================  ========================================================
Descriptor intake   ``cxs_intake``      input skid register, decode, bank allocation, arm path
Step scoreboard     ``cxs_scoreboard``  two 128x64 register files, completion and arm queues,
                                        dispatcher, update loop, wakeup broadcast
Descriptor bank     ``cxs_bank``        256x128 descriptor memory, 256x32 wait-list memory,
                                        link-and-walk engine, slot bits
Release crossbar    ``cxs_crossbar``    two-grant priority round-robin arbiter, one AND-OR bus
                                        per lane
Egress formatter    ``cxs_egress``      command formatting, lane registers and skid buffers
Register ring       ``cxs_ring_node``   ring framing on ``ring_clk``, ring half of the crossing
                    ``cxs_registers``   registers on ``clk``, core half of the crossing
==================  ==================  ========================================================

Descriptors, slots and uses
---------------------------

An arm opens one use of a slot for one step of one collective. It carries the
expected number of completed chunks and a generation bit that the host toggles
on every use of the slot. A chunk carries the command fields, a priority and
the slot and generation of the use that it waits on, or no wait at all for a
first step. A completion carries a slot, a generation, a collective and a
count. A use is done once it is armed and its arrived count has reached the
expected count, and it then gives exactly one wakeup, which names the slot and
the generation.

No event clears a slot. A later use is told apart from the one before it only
by its generation, in the scoreboard, in every bank and in every message, so no
arm can overtake or be overtaken by a chunk or a wakeup. The host rules that
this relies on are stated in the interface document (section 6). They keep
every chunk of a use between that use's arm and the slot's next arm in the
stream, and they let the host arm a slot again only after the banks have seen
the wakeup of its current use.

Scoreboard
----------

Slot s is held in register file s[0] at word s[7:1]. A word holds the expected,
arrived and early counts (16 bits each), the generation, the armed flag and
the collective. The valid bit of each slot is a flip-flop that reset clears,
so the register files are never initialized. The rules for completions and
arms are given in the interface document (section 5.1).

Each register file performs one read-modify-write a cycle. A request reads in
cycle n, and the add, compare and write happen in cycle n+1. A request to the
same word in the next cycle takes the new counts from a forwarding path, so the
loop closes in one cycle. A dispatcher gives each register file at most one
request a cycle from the two completion queues (4 entries each) and the arm
queue (2 entries). Two completions for one slot in one cycle are added in one
update. An arm is never merged with a completion. Each register file gives at
most one wakeup a cycle, so the broadcast carries at most two, one per
register file, and it carries nothing else.

The intake passes an arm to the scoreboard only when every chunk ahead of it
in the stream has entered its bank's entry register. Together with the host
rule that every chunk of a use precedes the slot's next arm, this keeps a late
chunk from missing its wakeup while the next use of the slot is armed and
finished.

Descriptor banks
----------------

A bank holds 256 chunks in its descriptor memory and keeps six bits per slot in
flip-flops: the generation of the last wakeup seen, whether any wakeup was
seen, and for each generation whether a stack exists and whether it has been
woken and waits for the walker. A chunk that waits on (s, g) is ready if the
last wakeup seen is (s, g), and otherwise goes on the stack of (s, g). The
walker takes woken stacks and the ready list in turn, the ready list at most
twice in a row, and fills a four-entry release queue, whose head is offered to
the crossbar. The engine is specified in the descriptor bank engine document.

Two rules of the bank close races that the plain stack rule leaves open. The
entry register tests its chunk from its first cycle and keeps a ready result,
and it keeps watching the wakeup bus while the chunk waits there. A chunk
that is not ready and finds the stack of its own slot and generation woken but
not yet taken is held in the entry register until the walker has taken that
stack, because on that stack it would leave with the earlier use. The wait-list
memory's deferred write has priority over the next append's read, and that
append waits, so the one-entry deferred write register never overflows.

Crossbar and egress
-------------------

Each bank offers at most one chunk a cycle, the head of its release queue. The
arbiter stands at the middle of the bank field and grants up to two banks a
cycle, the highest priority first and round-robin among equal priorities, or
plain round-robin when priority is disabled. The grants select the chunks onto
two AND-OR buses, one per lane, which run east to the lane registers. Each lane
has an output register and a two-entry skid buffer. Arbitration counts room
from registered lane state, and the raw ``m_cmd*_tready`` loads the lane and
pops the skid buffer, so each lane moves one command a cycle and never sends a
command twice. The formatter inserts the bank number and the entry.

Register ring
-------------

The ring node forwards 16-bit words with one ``ring_clk`` cycle of delay and
answers the requests addressed to it. A write or read crosses into ``clk``
through a four-phase request and acknowledge handshake, with two-flop
synchronizers on the request and on the acknowledge and the address and data
held stable while the request is up. A read returns its data in a later fetch.
The framing and the outcomes are given in the interface document (section 9).

Wakeup cycle plan
=================

The bound of 9 cycles from completion port to egress port is met by the cycle
plan in the following table, with no contention and in the worst phase of the
descriptor memory. Neither the broadcast of cycle 3 nor the crossbar of cycle 7
may gain a register.

=====  ===========  ============================================================
Cycle  Unit         Action
=====  ===========  ============================================================
0      West port    completion handshake
1      Scoreboard   completion register drives the register file read address
2      Scoreboard   read data, forwarding, add and compare, write back
3      Scoreboard   wakeup register drives the broadcast to every bank
4      Bank         wakeup register, slot bits, take, wait-list read address
5      Bank         stack head drives the descriptor memory address, one cycle
                    later when an append write holds the port
6      Bank         descriptor read data into the empty release queue head
7      Crossbar     arbitration and selection into the lane register
8      Egress       ``m_cmd*_tvalid`` high, or in cycle 9 after an append write
=====  ===========  ============================================================

Clocking and modes
==================

Clocks
------

``clk`` enters at the middle of the north edge and clocks every register but
the ring node's. ``ring_clk`` enters on the south edge next to the ring node and
clocks only the node and its half of the crossing. The two clocks are
asynchronous. ``ring_clk`` may stop and start again while the core runs. The
core is unaffected, and a pending request completes once ``ring_clk`` runs.

The only data crossing is the register access handshake. The request, write
flag, address and write data are launched on ``ring_clk`` and held while the
request is up, and the read data is launched on ``clk`` and held while the
acknowledge is up. Only the request and the acknowledge are synchronized. The
held buses are constrained to a maximum delay of one core period (1.1 ns) so
that they settle before the synchronized request or acknowledge can be seen.
The core reset also crosses into ``ring_clk``, as described in the section on
resets.

Clock gates
-----------

Nine clock gates (the kit cell ``ICGx2_ASAP7_75t_L`` behind
``cxs_clock_gate``) gate the six bank engines, the intake and the two egress
lanes. The test pin of every gate is driven by ``scan_en``, so shift runs
ungated and capture exercises the functional enables.

Modes
-----

The modes and their settings are given in the following table.

===========  =========  ============  ===========  =============  =========
Mode         ``clk``    ``ring_clk``  ``scan_en``  ``test_mode``  Timed as
===========  =========  ============  ===========  =============  =========
``func``     1.111 ns   4.0 ns        0            0              ``func``
``shift``    10 ns      10 ns         1            1              ``shift``
capture      1.111 ns   4.0 ns        0            1              ``func``
===========  =========  ============  ===========  =============  =========

``test_mode`` = 1 selects the raw reset pins instead of the reset synchronizers,
so that both resets are controllable from the tester. The ``func`` case
analysis sets ``test_mode`` to 0 and so leaves the bypass paths untimed. Both
reset pins must therefore be held inactive (high) during at-speed capture, and
the tester must not pulse a reset between the launch and capture edges.

Speed grades
------------

The block has two speed grades on one layout. The specification's grade runs
``clk`` at 1.111 ns (0.9 GHz). The 1.0 GHz grade runs ``clk``, and capture,
at 1.0 ns at the same corner (SS, 0.63 V, 100 C), and bounds the held
crossing buses and the reset paths to its own core period of 1.0 ns. Shift
stays at 10 ns and ``ring_clk`` at 4.0 ns in both. The port budgets are the
same absolute figures in both grades, since the wire outside the block does
not shrink with the period: at 1.0 ns the intake keeps 445 ps inside the
block and the completion and egress ports 555 ps. Every other target is the
same.

The constraints of each grade are a file that sets the period and the bound
over one body per mode: ``constraints/func.sdc`` and ``shift.sdc`` for
0.9 GHz, ``func_1ghz.sdc`` and ``shift_1ghz.sdc`` for 1.0 GHz, both over
``func_body.sdc`` and ``shift_body.sdc``. Synthesis and the layout are closed
against the 1.0 GHz files, and sign-off judges the one layout with each
grade's configuration (``signoff/divot_cxs.toml`` and
``signoff/divot_cxs_1ghz.toml``). The memories' powers for the drop analysis
of the 1.0 GHz grade are the 0.9 GHz estimates scaled by the clock (5.56,
2.23 and 2.23 mW).

Resets
======

Each clock domain has its own reset input. ``rst_n`` and ``ring_rst_n`` are
asserted asynchronously and released through a two-flop reset synchronizer in
their own domain (``cxs_reset_sync``). Every other register uses a synchronous
active-high reset, so that every functional register can be a scan flop. Only
control registers are reset. Payload and address registers that are qualified
by a valid bit are not.

A core reset alone clears the scoreboard valid bits, every bank's slot bits,
lists and free-entry state, the lane registers, the registers and counters,
and the core half of the crossing. Every chunk, count and command inside the
block is lost. The ready outputs and ``m_cmd*_tvalid`` are gated by the
synchronized reset at their pins and fall as soon as ``rst_n`` falls. The ring
keeps forwarding words for other nodes. After a core reset the core ignores a
request that is already high until it has seen it low, so an access is never
replayed.

The core's reset state reaches ``ring_clk`` through two flops that ``rst_n``
sets asynchronously, with 0 as data input, followed by two plain ``ring_clk``
flops. Only the last one is read by ring logic, so no ring register changes
between clock edges. While it shows the core in reset, the node refuses every
request for itself, and a request that is pending ends without replay.

A ring reset alone clears the ring node and the ring half of the crossing.
``ring_out`` is forced idle while the ring reset is asserted, and words
arriving meanwhile are lost. The core keeps running, and its registers keep
their values. A write that was pending may or may not have been done.

The port behaviour during each reset and in the first cycles after it is
given in the interface document (section 8).

Memories
========

All memories are ASAP7 abstract macros from the installed platform, listed in
the following table. Their timing views are typical only, so every figure that
rests on them is an estimate and carries the 10% derate of the sign-off rules.

========================  ===========  =====  =============  ========  ===========
Macro                     Use          Count  Size (um)      Ports     Pins
========================  ===========  =====  =============  ========  ===========
``fakeram_256x128``       descriptors  6      16.72 x 84.00  1RW       west, M4
``fakeram7_256x32``       wait lists   6      8.36 x 42.00   1RW       west, M4
``fakeregfile_128x64``    scoreboard   2      8.36 x 33.60   1R1W      west, M4
========================  ===========  =====  =============  ========  ===========

The read data is valid 218 ps after the clock pin (240 ps with the derate),
and every input needs 50 ps of setup and 50 ps of hold (est.). A write returns
the old word on the read port of the single-port macros. The models shipped
with the platform are wrong or empty for two of these macros, so the project
writes its own simulation models behind the wrappers.

Floorplan
=========

Arrangement
-----------

The data flows from north and west to east, and the floorplan follows it. The
regions that the floorplan stage builds at six banks are given in the
following table, with x from the west and y from the south edge of the core of
288.36 x 144.18 um. The widths are those measured in the placement at six
banks (run record "Placement at six banks").

===========  ===========================  =====================================================
Region       Place (um)                   Contents
===========  ===========================  =====================================================
West         x 0 to 49.90                 completion registers and queues, both register files
                                          with pins facing east, update loop
Banks        x 49.90 to 222.14            three pair tiles of 57.42 um, arbiter at the middle
North strip  y 126.00 to 144.18           intake registers, bank allocation, descriptor buses
East         x 222.14 to 288.36           egress formatter, lane registers, skid buffers
South-west   x 0 to 49.90, y 0 to 40.00   ring node, registers, scan pins
===========  ===========================  =====================================================

The width beside the bank field (116.11 um) is split 43% to the west and the
rest to the east, with the west edge of the field on the 0.108 um macro grid.
The register files stand flush with the west edge, mirrored, at y 41.04 and
88.56 um, and the completion pins lie in the 13.92 um between them.

In each pair tile the two descriptor memories stand flush with the south edge,
the left one (the even bank) mirrored, so that their pin edges face a shared
channel that holds both engines. The channel is 24 um rounded to the macro
grid, 23.98 um. Each wait-list memory stands directly north of its
descriptor memory, against the same channel. A tile is 16.72 + 23.98 + 16.72 =
57.42 um wide, the macro column is 84 + 42 = 126 um high, and the backs of
neighbouring tiles abut. The slot-state flip-flops have no macro pins and fill
the space behind the wait-list memories (8.36 x 42 um a bank). They need about
560 um2 a bank (1,536 flops of 0.36 um2), so the rest of them spills into the
north strip above the tile.

Pins
----

Each interface is spread evenly and in bit order over its stretch of its edge,
so that its port registers line up behind it. North and south pins are on M5,
east and west pins on M4. A pin is moved to the nearest free track, so it can
lie a few micrometres outside its stretch. The pins as placed are given in
the following table.

======  ========================================================  =====  ==========================================
Edge    Ports                                                     Pins   Stretch
======  ========================================================  =====  ==========================================
North   ``clk``, ``rst_n``                                        2      within 1 um of the middle of the edge
North   ``s_desc_*``                                              291    over the bank field, half on each side
                                                                         of the clock, 2 um clear of it
West    ``comp0_*``, ``comp1_*``                                  68     between the two register files
East    ``m_cmd0_*``, ``m_cmd1_*``                                262    the whole core height
South   ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``,  54     from the west corner to 1 um short of the
        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``            bank field
======  ========================================================  =====  ==========================================

Channels and layers
-------------------

Signals route on M1 to M7. The macros obstruct M1 to M4, and M5 and M7 are
vertical, so east and west runs over the macros use M6 only, and drops into the
channels use M5 and M7. The broadcast bus runs east from the scoreboard on M6.
The crossbar's data path is one AND-OR bus per lane that passes every channel,
so two buses of about 128 bits cross the bank field, not six. Over the
126 um macro column M6 has about 1,970 tracks at its 64 nm pitch, against
about 280 wires of the two lane buses and the broadcast. The two descriptor
buses (2 x 126 wires) run in the north strip, where M4 alone has about 378
tracks at 48 nm over 18.18 um. Each pair channel carries 684 macro pin
connections (267 for each descriptor memory and 75 for each wait-list
memory).

Fit check for other bank counts
-------------------------------

A bank count is allowed only when its core, at 56% and 2:1, leaves a north
strip of at least 18 um above the 126 um macro column, a west region of at
least 25 um and an east region of at least 33 um beside its tiles, and room
below the north strip for the south-west region and both register files. An
odd count takes a whole tile. The floorplan stage runs this check on every
build and stops with the failing figures.

Every allowed count was synthesized with the same script and run through the
check (run record "First synthesis and bank count fit", section 3). The results are given
in the following table. The builds of 6, 7, 9 and 10 banks ran on RTL in which
the bank differed by a few cells, so their counts carry about 1% of spread.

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

Every count fits, because the synthesized cell area raises the core above the
macro column at every count. The estimate made before synthesis (2,117 um2
plus 1,015 um2 a bank, from the register lists) gave a smaller core, in which
only 8 banks fitted. Six banks were chosen because their 89,914 cells come
nearest to the planned 50,000 among the counts that fit. The north strip at
six banks is 18.18 um, 0.18 um above its minimum, so any growth of the RTL
before the outline is fixed can make the check fail.

RTL freeze and outline
----------------------

The outline is derived from the synthesized standard-cell area and the macro
area at a starting utilization of 56% and an aspect ratio of 2:1. The frozen
RTL at six banks synthesizes to 94,796 cells, 18,145 of them flip-flops, and
the standard cells take 13,040.9 um2 (LEF area, floorplan stage of the frozen
RTL). The macro area follows from the LEF sizes of 16.72 x 84.00, 8.36 x 42.00
and 8.36 x 33.60 um:

    6 x 1,404.48 + 6 x 351.12 + 2 x 280.90 = 11,095.4 um2

The core area is then (13,040.9 + 11,095.4) / 0.56 = 43,100.5 um2. At 2:1 the
width is the square root of 2 x 43,100.5, or 293.60 um, rounded up to two
sites (0.108 um) as 293.652 um. The height is 43,100.5 / 293.652 = 146.77 um,
rounded up to whole rows of 0.27 um as 146.88 um (544 rows).

The die is the block's outline for chip integration and must be a 2:1
rectangle, within 1.995 to 2.005, of at most 44,727 um2 (the frozen cell and
macro area at 56%). The core keeps its size, so only the margins around it
are chosen. The core's lower left corner must stay on whole rows from the die
origin, because the M2 tracks repeat every 0.27 um, and on the 0.108 um grid
of the sites and the M1 and M3 tracks. A margin of 1.08 um (four rows) on the
south and north gives a die height of 146.88 + 2 x 1.08 = 149.04 um, and
twice that is 298.08 um. The west margin of 2.16 um keeps the core on the
0.108 um grid, and the east margin takes the rest, 298.08 - 2.16 - 293.652 =
2.268 um, since nothing beyond the core's east edge needs a grid. The die is
then 298.08 x 149.04 um, exactly 2:1, and 44,425.8 um2.

The memories' pins on M4 must lie on its tracks, which repeat every 0.048 um
from the die origin. A memory origin must therefore lie on a multiple of
0.048 um in y, which the core's south edge at 1.08 um is not. The
descriptor memories stand 0.024 um above it, at y = 1.104 um, and the
wait-list memories 0.144 um above them as before. The register files stand on
multiples of 2.16 um, which serve both grids. The north strip above the
macro column shrinks by the same 0.024 um.

The resulting outline is given in the following table.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Die                         298.08 x 149.04 um, 2:1, 44,425.8 um2
Core                        293.652 x 146.88 um, lower left at (2.16, 1.08) um
Margins                     2.16 west, 2.268 east, 1.08 south and north (um)
Rows                        544 of 0.27 um
Macro column                from y = 1.104 um, 84 + 0.144 + 42 = 126.144 um
Bank field                  3 x 57.42 = 172.25 um
West, east, north strip     52.16, 69.24 and 20.71 um
Utilization                 56.0% at the start
==========================  ==========================================

The first die of the freeze, 295.812 x 151.20 um with margins of 1.08 and
2.16 um, was 1.956:1 and was replaced by this one before the first signed
layout. The core, the rows and the placement of every region are the same in
both.

The release queue of four entries that the workload's release rate needed was
the last change before the freeze, and it is the reason why the frozen cell
area is 858.9 um2 larger than that of the first six-bank synthesis
("Placement at six banks").

From the freeze on, the outline stays fixed as the core width and height of
the layout settings and no longer follows the synthesized area, so a later
change of the cell area shows as utilization. An RTL change after the freeze
needs a reason from a report, a review or a failing test.

The RTL was frozen at commit 31f40d1. Release 1.3 changes it once, for a
failing goal: the free queue of each bank has ten places in place of six
(design review, DR-41). The six-bank synthesis then has 97,138 cells, and
the starting utilization of the fixed outline rises from 56.1% to 56.5%,
within the one point that the floorplan check allows for it.

The plan's size of about 50,000 cells was an estimate made before any
synthesis, and the frozen design has 94,782 standard cells after synthesis,
within the ceiling of 100,000. Two causes account for most of the difference.
The kit's flip-flops have only an inverted output and no enable, so a
register bit with an enable costs a flip-flop, an output inverter and a
feedback multiplexer. The synthesized netlist holds 18,100 flip-flops,
16,915 ``INVx1`` and 15,322 ``AO32x1``, which makes about 50,000 cells before
any other logic. Half of the flip-flops are the slot-state bits of the banks
(1,536 a bank, 9,216 at six banks). Six banks is the smallest count allowed,
and nothing was cut from the function or added to it to reach a size.

Clock tree and power
====================

Clock tree
----------

Insertion delay must stay at or below 350 ps and skew at or below 80 ps over
every flip-flop and every macro clock pin, each macro's internal clock latency
included. For this block the two figures are defined as follows, for each
clock (``clk`` and ``ring_clk``) and at SS and at FF separately:

* Insertion delay is the latest arrival of the rising clock edge at any
  flip-flop clock pin or memory clock pin, measured from the clock port, with
  the port's driving cell, the 5% derates, propagated clocks and extracted
  wires of sign-off's functional mode.
* Skew is the latest minus the earliest of those arrivals, over every
  flip-flop and every memory clock pin of the clock.

A memory's internal clock latency adds to the arrival at its pin. The
memories' typical Liberty views give none, so it is taken as zero, and every
figure that includes a memory pin is an estimate.

Three reports give clock figures for a build, and only the first applies
these definitions:

* The clock report (``scripts/clock_report.tcl``, rebuilt by ``make final``)
  times one corner a session and lists the arrival at every flop group and
  memory clock pin. It fails when a limit is exceeded, and the README quotes
  it for the release build.
* Sign-off's figures ``clock_latency_ns``, ``clock_arrival_*`` and
  ``clock_skew_ns`` are the sign-off command's own measures. On the same
  build they read higher than the clock report for the latency (239 against
  192 ps at SS) and lower for the skew (32.0 against 35.7 ps). The README
  quotes them beside the clock report's.
* The layout tool's ``report_clock_latency`` and ``report_clock_skew`` in the
  final stage's reports count flops only, from the tree's root, and are not
  quoted.

The tree on ``clk`` has its root at the north clock pin. It is built of SLVT
``BUFx12f`` buffers under a ``BUFx16f`` root, which take about a sixth off the
insertion delay against LVT, to a skew target of 50 ps among the flops. The
trunk routes on M5 to M7, and the leaf nets take the signal layers. Clock
wires are estimated on M5 while the tree is built. ``ring_clk`` has a tree of
its own.

The memory clock pins are taken off the clock before the tree is built,
because the tree builder would give them a tree of their own, clocked apart
from the flops. Each memory clock pin then gets a ``BUFx4f`` of its own beside
the pin, fed from the net two levels above the nearest leaf buffer that drives
flops. The memory is clocked about one buffer stage ahead of the flops around
it, which gives the write data and address paths part of the 50 ps macro hold,
and the tree nets keep their loads. Joining each memory pin straight to the
input net of its nearest leaf buffer made the flops under those nets 90 ps
late and cost 11,082 hold cells (run record "Clock tree and hold repair").

The tree of the release build meets both limits at SS and FF, with the
figures given in the integration notes (section Clocks). The tree as first
built at six banks, before the RTL freeze, is given in the following table,
at SS after setup and hold repair (run record "Clock tree and hold repair"),
with its memory figures as estimates.

================================  ============  ====================
Figure                            Target        Built
================================  ============  ====================
Clock latency at the flops        350 ps        262 to 304 ps
Clock latency at the memory pins  350 ps        226 to 282 ps (est.)
Span over flops and memory pins   80 ps         78 ps (est.)
Hold cells added                  --            4,858
Setup WNS after repair            0             +66.5 ps
Hold WNS at FF after repair       +10 ps        +10.0 ps
================================  ============  ====================

The memories are not all ahead of their flops. Most hold cells stand on the
scan inputs, because the path from a flop to the SI pin of the next flop in
its chain is timed in the functional mode too, and at FF a clock-to-output of
about 30 ps does not cover the skew between two leaf clusters. Those paths
need the same cells in shift, so they are repaired here.

Power grid
----------

Standard cells take their supply from followpins on M1 and M2 under every
row. Straps on M9 run north and south over the whole die and are the block's
supply pins. Each rail is joined to every M9 strap of its net by a stack of
single cuts, which keeps its least width on M3 to M8 and so takes one track on
each signal layer. The grid is given in the following table (run record
"Power grid with M8 and M9 straps").

================  ==========  =============  ===========  ==============================
Layer             Width (um)  Pitch (um)     Direction    Joined to
================  ==========  =============  ===========  ==============================
M1, M2 rails      0.018       0.27 (rows)    east-west    each other, and M9 by stacks
M8 straps         0.32        14.58          east-west    M9, cut pitch 0.114 um
M9 straps (pins)  1.20        7.20 a pair    north-south  rails and memory rails
================  ==========  =============  ===========  ==============================

Each M8 strap is centred on a rail of its own net. The rails of the other net
lie 0.27 um away and their stacks reach 0.04 um towards the strap, which
leaves 0.07 um against the M8 spacing of 0.04 um. The stacks of the strap's own
net pass through it and join it. The pitch of 14.58 um is 27 row pairs, so
every strap finds a rail of its own net. The M8 straps form a grid of their
own that joins the M9 straps only, because in the core grid the grid builder
takes M8 for the layer that the rails must reach and leaves the rows under
each strap unconnected. Wider M8 straps shorted against the other net's
stacks (2,396 shorts at 0.40 um, run record "Power grid straps on M8"), and the grid
stage stops on any short that the builder reports.

The memories' supply rails on M4 are reached by stacked vias from every M9
strap that crosses them. The strap pitch is below the width of the narrowest
memory (8.36 um), so every memory gets both nets. Each memory's grid keeps to
its own outline (0.05 um), and the M8 straps are cut at the memories. Only the
lowest VSS rail of each wait-list memory, 0.19 um above the top rail of the
descriptor memory below, has no via, and it is joined to the others inside the
memory.

Static IR drop must stay at or below 3% per rail, which is 18.9 mV at 0.63 V.
The macro figures for the drop analysis are given in the following table
(est.).

========================  =====  ======================  ========
Macro                     Count  Power at full rate      Total
========================  =====  ======================  ========
``fakeram_256x128``       6      5 mW                    30 mW
``fakeram7_256x32``       6      2 mW                    12 mW
``fakeregfile_128x64``    2      2 mW                    4 mW
========================  =====  ======================  ========

The 46 mW of the macros draw about 73 mA at 0.63 V, concentrated along the
south half of the bank field.

The drop has been estimated once, on the placed design at six banks with the
earlier grid of 0.40 um M9 straps alone and no clock tree, with every input
toggling at 0.2 of the clock (run record "Power grid straps on M8"). The figures are
given in the following table. They rest on the macro power estimates above
and are estimates.

===========================  ==========  ==========
Figure                       VDD         VSS
===========================  ==========  ==========
Total power                  95.8 mW     95.8 mW
Worst drop                   13.4 mV     20.7 mV
Worst drop, share            2.13%       3.29%
===========================  ==========  ==========

The worst VSS drop exceeds the limit at the bank clock gates, which drove all
the flops of their bank before the tree was built, at the end of a row beside
a memory. Elsewhere the drop stayed below 12 mV (1.8%). The drop on the
current grid, after the clock tree and with the workload's activity, has not
yet been measured.

Scan
====

Full scan uses the kit's SDFH flops, which are swapped in after the floorplan
and stitched by location after global placement. Chains 0 to 7 hold the
``clk`` flops, 2,071 to 2,072 each, and chain 8 holds the 58 ``ring_clk``
flops, so no chain mixes clocks (run record "Placement at six banks"). The SDFH flop
has only a QN output, so every stage inverts. Timing repair leaves pairs of
inverters in some chains, so the scan shift check predicts each chain's output
from its count of flops and inverters together. The non-scan registers are the two reset
synchronizers and the two asynchronously set flops of the core reset state on
``ring_clk``. The two plain flops after them are scanned on chain 8.

Sizes and margins
=================

Area and outline
----------------

The flip-flops were first counted from the register lists of the unit
designs, as shown in the following table. At six banks the lists give 16,510,
and synthesis found 16,639 (run record "Placement at six banks").

====================  ==========  =============================================
Unit                  Flip-flops  Main registers
====================  ==========  =============================================
Bank (x 6)            2,350       1,536 slot bits, entry register, ready tail,
                                  release queue, free queue, walker, scan
Scoreboard            760         256 valid bits, queues, update stages
Intake                600         input register and skid register
Egress                800         three 129-bit places per lane
Registers and ring    250         counters, control, crossing, framing
Total                 16,510
====================  ==========  =============================================

The cell area came out larger than the estimate made from these lists (10,200
um2 at 8 banks, against 15,734 um2 synthesized, run record
"First synthesis and bank count fit"). The kit's flops have only an inverted output and
synthesis keeps every register in the polarity of the RTL, so about half of
the flops drive an inverter of their own, and each bank adds about 12,300
cells. The synthesized figures at six banks are given in the following table
(run record "Placement at six banks"). The outline derived from them is given in
section 7.5.

======================================  ==========================
Figure                                  Value
======================================  ==========================
Cells after synthesis                   89,914
Flip-flops                              16,639
Cell area, LEF                          12,182 um2
Macro area                              11,095 um2
Cells placed, taps aside                95,834
SLVT share, synthesis and placed        4.2%, 1.3%
======================================  ==========================

Each pair channel is 23.98 x 126 um = 3,021 um2. The space behind the two
wait-list memories adds 702 um2 and the north strip above the tile 1,044 um2,
which together hold both engines (about 1,300 um2 before the clock tree,
repair and hold buffers), both banks' slot state (about 1,400 um2 with its
update logic) and a third of the intake. That is about 60% of the area
around the tile (est.), before hold buffers.

Cycle budget
------------

At SS the period of 1,111 ps less 33 ps of setup uncertainty, about 70 ps of
clock-to-output and 35 ps of setup leaves 973 ps. The 5% derate of the data
path leaves about 925 ps, and the clock OCV on the uncommon part of the tree
about 15 ps more, so about 910 ps remain for logic and wire. The critical
cycles are given in the following table.

===============  ============================================================  ========
Cycle            Path                                                          Estimate
===============  ============================================================  ========
Scoreboard loop  register file read 240, forward mux, 16-bit add, compare,     650 ps
                 write setup 55
Broadcast        wakeup register to the farthest bank, about 250 um on M6      250 ps
Crossbar         release queue heads to the arbiter at the middle, two-grant   770 ps
                 arbitration, grant fanout, AND-OR bus to the lane registers
Walker           wait-list read 240, head mux, descriptor address setup 55     450 ps
===============  ============================================================  ========

The crossbar has the least margin (about 140 ps). It is why the arbiter stands
at the middle of the bank field: an arbiter at the east edge put the path from
the west-most bank at about 910 ps.

At placement the worst path was indeed a crossbar path, at +77.0 ps (run
record "Placement at six banks"). The priority bits of the release queue heads decide
the two grants, a grant pops its bank's queue, and the pop enters that bank's
free count in the same cycle through eight carry stages (about 250 ps).

Port budgets
------------

Port delays are given against the mean clock arrival at the registers, and
every port register stands within a few micrometres of its pin. The port
paths are given in the following table, against the 1,078 ps left after the
setup uncertainty.

==================  ================================================  ===========
Port path           Path                                              Estimate
==================  ================================================  ===========
Intake inputs       input delay 555, input buffer, register setup     600 ps
Egress ``tready``   input delay 445, buffered load enable over 129    600 ps
                    flops and the skid pop
Completion inputs   input delay 445, input buffer, register setup     490 ps
Outputs on ``clk``  clock-to-output 70, output buffer, output delay   660 ps
                    of at most 555
Ring                1.8 ns of the 4 ns period on each side            2.2 ns left
==================  ================================================  ===========

Hold and skew
-------------

Hold is checked at FF with 8 ps of uncertainty. Between flops the clock tree
keeps skew within about 50 ps, which the clock-to-output of a flop covers on
most short paths. The macros need 50 ps of hold on every input. The memory
clock runs about one buffer stage ahead of the flops that launch into it
(section 8.1), so a write data or address path needs less than 58 ps of its
own delay, and the flop and the wire to the pin give most of it at FF (est.).
Hold is repaired at FF to a margin of 10 ps. Hold buffers must stay under 10%
of the standard-cell area.

Measured figures
----------------

The figures of release 1.0 are given with their sources in the README
(section Results) and in the run record "Release 1.0", and the clock arrivals
by corner in the integration notes (section Clocks). Earlier figures, with
the RTL of each stage, stay in the run records named in this document.

Eight-bank derivative
=====================

Configuration
-------------

The derivative ``divot_cxs_b8`` is the frozen RTL built with eight banks and
18 SRAM macros. Its design description (``designs/divot_cxs_b8.json``) defines
``CXS_BANKS`` as 8, and the top level takes ``BANKS`` from that define, with
6 as its default, so the testbench overrides no parameter. Every unit is at
full size. The ports, clocks, modes, port budgets, pin edges and targets are
those of the block, and the derivative is closed and signed off at 0.9 GHz
(``constraints/func.sdc`` and ``shift.sdc``, ``signoff/divot_cxs_b8.toml``).
Its main figures are given in the following table.

==============================  ================================================
Figure                          Value
==============================  ================================================
Banks (``BANKS``)               8, selected by ``CXS_BANKS``
Capacity                        256 chunks a bank, 2,048 in all
Wakeups                         at most two a cycle, one per register file,
                                broadcast to all eight banks
Completion to release           at most 9 cycles without contention
Release rate                    2 commands a cycle, sustained
Macros                          18: 8 ``fakeram_256x128``, 8 ``fakeram7_256x32``,
                                2 ``fakeregfile_128x64``
Cells at first synthesis        121,874, of which 23,301 flip-flops
Cell area                       16,848.9 um2 (LEF area, floorplan stage)
Macro area                      14,606.6 um2
Outline                         die 339.66 x 169.83 um (2:1), core
                                335.232 x 167.67 um, 56% at the start of
                                placement
Cell count, planned             about 120,000 (est.), at most 240,000
==============================  ================================================

The planned size of the block, about 50,000 cells, was set before the RTL
existed and is corrected here. At eight banks the first synthesis gave
121,874 cells, within 2% of the estimate of 120,000 that was carried forward
from the trial synthesis at eight banks (114,501 cells, section Fit check for
other bank counts) as the RTL grew up to its freeze. Every bank adds about
13,700 cells after scan insertion.

Outline
-------

The outline is derived by the rule of section RTL freeze and outline. The
macro area follows from the LEF sizes:

    8 x 1,404.48 + 8 x 351.12 + 2 x 280.90 = 14,606.6 um2

The core area is (16,848.9 + 14,606.6) / 0.56 = 56,170.5 um2. At 2:1 the width
is the square root of 2 x 56,170.5, or 335.17 um, rounded up to two sites
(0.108 um) as 335.232 um. The height is 56,170.5 / 335.232 = 167.56 um,
rounded up to whole rows of 0.27 um as 167.67 um (621 rows). The margins are
those of the block, 2.16 um west, 1.08 um south and north, and the east
margin of 2.268 um takes the rest. The die is 339.66 x 169.83 um, exactly 2:1,
and 57,684.5 um2.

Floorplan
---------

The derivative keeps the arrangement of section Floorplan: four pair tiles
along the south edge, the register files at the west edge with the completion
pins between them, the intake's pins over the bank field on the north edge
and the egress pins on the east edge. The regions are given in the following
table, with x from the west and y from the south edge of the core.

===========  ===========================  =====================================
Region       Place (um)                   Contents
===========  ===========================  =====================================
West         x 0 to 26.46                 both register files, completion
                                          queues and update loop
Banks        x 26.46 to 300.19            four pair tiles of 68.43 um
North strip  y 126.17 to 167.67           descriptor buses, intake, slot state
East         x 300.19 to 335.23           egress lanes and skid buffers
===========  ===========================  =====================================

The channel of a tile is 35 um rounded to the macro grid, 34.99 um, so a tile
is 16.72 + 34.99 + 16.72 = 68.43 um wide and the four tiles take 273.73 um.
The wider channel leaves the side regions 61.50 um between them, split 43% to
the west, which still holds what the scoreboard and the crossbar need. The fit
check of section Fit check for other bank counts passes: a north strip of
41.50 um (at least 18), a west region of 26.46 um (at least 25) and an east
region of 35.04 um (at least 33).

Each channel faces 360 memory inputs of its two descriptor and two wait-list
memories, which need about 50 ps of hold each at every corner. A pair tile
holds 7,540 um2 of rows for the logic of its two banks, about 4,150 um2 after
scan insertion, so the area around a tile is about 58% used before hold
buffers.

Each bank's logic was also placed in a region at its memories' pin edge for a
first placement, with the crossbar in the east region, and compared with the
unguided placement (run record "Eight-bank derivative", section Floorplan).
The guides halved the wires at the memory pins, but the paths between banks,
through the crossbar and the register read mux, grew, and setup missed by
160 ps at global route where the unguided placement closed. The derivative is
placed without guides.

Pins
----

The ports stand on the edges of the block. The pins as placed are given in
the following table.

======  ========================================================  =====  ==========================================
Edge    Ports                                                     Pins   Stretch (um)
======  ========================================================  =====  ==========================================
North   ``clk``, ``rst_n``                                        2      169.26 to 170.27, the middle of the edge
North   ``s_desc_*``                                              291    29.10 to 301.88, over the bank field
West    ``comp0_*``, ``comp1_*``                                  68     74.75 to 88.48, between the register files
East    ``m_cmd0_*``, ``m_cmd1_*``                                262    1.40 to 168.44, the whole core height
South   ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``,  54     2.41 to 27.37, short of the bank field
        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
======  ========================================================  =====  ==========================================

Verification
============

Plan
----

The release rules are first captured in a Python reference model
(``model/cxs_ref.py``), which the testbench uses to predict every release, flag
and counter. The message protocol is model-checked in Murphi, with one model of
the messages (``model/messages.m``) and one of the bank pipeline
(``model/bank_pipeline.m``, described with the bank engine). The self-checking
testbench is written from this specification and the interface document,
independently of the RTL. Its runs are listed in the design review
document against the findings that they cover. The ``workload`` run prints
``FIGURE releases_per_cycle`` and the ``latency`` run prints ``FIGURE
wakeup_cycles``. Sign-off uses the project's one configuration with the locked
limits. Size and timing figures in this document come from the run records
named with them, and the figures that rest on the memories' typical views are
estimates.

Testbench runs
--------------

The testbench has twelve runs, started with ``tests/run_bench.sh`` at the
design's bank count of 6 and a ``clk`` period of 1.111 ns. All twelve pass on
the RTL with the four-entry release queue. The runs and their results are
given in the following table.

================  ==========================================================  ======================
Run               Traffic                                                     Result
================  ==========================================================  ======================
``workload``      backlog in about half the banks while the intake keeps      pass, release rate
                  posting                                                     2.000
``latency``       single chunks woken one at a time, in both memory phases     pass, 8 cycles
``reuse``         slot reuse races, re-arms, early and duplicate completions  pass
``capacity``      fill, drain and refill of every bank, all free entries in   pass
                  one bank
``collide``       late chunks at offsets around a wakeup, a stack in every    pass
                  bank
``backpressure``  lane ``tready`` patterns and random ``tready``              pass
``reset``         each reset in mid-traffic, ring accesses around a core      pass
                  reset
``ring``          every register, each request kind and the refusals          pass
``errors``        each error flag from its cause, and its write-one clear     pass
``random1`` to 3  several collectives stepping at once over a small slot      pass
                  pool
================  ==========================================================  ======================

The interface document requires at least 2.0 releases a cycle in the
workload run and at most 9 cycles from completion to release. The release
rate was 1.949 with the two-entry release queue, and the failure is closed in
``tests/KNOWN_FAILURES.rst``, where no failure is open.

Scan shift and unknown states
-----------------------------

The scan shift check traces every chain of the stitched netlist from
``scan_out`` back to ``scan_in`` and flushes a pattern through all nine chains
in the simulator, with both clocks at 10 ns (run record
"Scan shift and unknown-state check"). On the placement at six banks every one of the
16,633 scan flops lies on exactly one chain, and each chain showed the 64-bit
pattern at ``scan_out`` after exactly its length in shifts and with the
predicted polarity, in 2,216 shifts in all. A netlist with one scan input taken
from the flop two places back fails the check.

The unknown-state check runs the RTL four-state from unknown registers through
a reset of both domains and eight register reads over the ring. The ready
outputs and ``m_cmd*_tvalid`` were known in all 534 ``clk`` samples,
``ring_out`` in all 147 ``ring_clk`` samples, and every register read back its
reset value. ``m_cmd*_tlast`` and the read data word are judged only where the
interface defines them. A lane whose valid register has no reset fails the
check. The shift has not yet been repeated on the routed netlist, and capture
and fault coverage are not yet checked.

Mutation check
--------------

The sign-off mutation check inserts single faults into the RTL, 30 anywhere
in the logic and 20 in control logic, and runs the testbench on each. In
the whole sign-off of the frozen RTL (run record "First whole sign-off of the frozen RTL") every
one of the 30 was caught and 16 of the 20. The four survivors lie in the bank
engine's control logic: the walker's wait flag after a take, the group
scan's group flag and found bit, and the reset value of one release queue
valid bit. Three earlier survivors (a stack bit, a woken-bit lookup and the
crossbar's round-robin pointer) are caught since the testbench gained the
cases that reach them. The survivors are open and need better tests.

Message model
-------------

The message model has one slot, two banks of two entries, four uses and four
chunks, so that each generation is used twice. Use 0 takes two completions so
that two completions can meet on the slot, and one chunk may be a first-step
chunk. It contains the delays in which the slot-reuse races happen: the intake
to a bank, the arm to the scoreboard, the completions to the scoreboard, the
scoreboard's read-modify-write, and the broadcast, which reaches every bank at
once. The host and the receive side keep the rules of the interface document
as assumptions, and any message that a state does not expect (a re-arm, an
over-count, a generation error) is an error. The model checks the following.

* No chunk is released before its use is done.
* No chunk is lost. Every run ends with every chunk released, and any other
  state without a next step is reported as a deadlock.
* No count carries into another use. A completion is counted only into its own
  use, and an early count only into the arm of its own use.

The model leaves out the second slot and the other register file, the
collective check, the crossbar and the lanes (a release ends at the bank), the
free list, and the bank's memory ports. Their stalls appear only as an
unbounded wait of a chunk in its entry register, and the bank pipeline model
covers them cycle by cycle.

The full model explores 8,234,118 states (37,371,744 rules fired) in 47 s with
4 threads and finds no error (``make -C model model``).

Counterexamples
---------------

Each rule of the design was removed in turn to see that the model fails
without it (``make -C model variants``). The results are given in the following
table. Each counterexample is a testbench case, listed in the design review
document.

=======  =====================================  ========================================================
Variant  Rule removed                           Counterexample
=======  =====================================  ========================================================
1        generation in the bank's ready test    a chunk of use 1 finds use 0's wakeup and leaves at once
2        intake holds an arm behind chunks on   a chunk of use 1 on its way misses its wakeup, use 2 is
         their way                              armed and done, and the chunk is stranded
3        woken stack holds a later chunk off    a chunk of use 2 joins use 0's woken stack and leaves
                                                with it
4        entry register tests from its first    a chunk waits in its entry register while uses 0 to 3
         cycle and watches the wakeup bus       finish and is then stacked on a stale generation
5        re-arm only once the banks have the    a chunk of use 2 meets use 0's wakeup because use 1's
         wakeup                                 wakeup is still on its way, and leaves at once
6        slot valid bit                         the first completion after reset is dropped as an
                                                over-count
7        early count                            completions before the arm are lost and the use is
                                                never done
8        completions at most one use ahead      a completion of use 1 before the first arm makes the
                                                slot expect generation 0 again, and use 0's completion
                                                is dropped
=======  =====================================  ========================================================

Decisions taken while modelling
-------------------------------

The model made four points precise that the plan left open. They are
reflected in the interface document.

* A chunk that enters its bank while the bank already shows its use's wakeup
  must keep that result. The first version of the model tested a chunk only
  when it left the entry register and stranded it after the next use had
  been armed and finished. The entry register therefore tests from its first
  cycle and keeps a ready result, for every chunk and not only for one that is
  held back by a woken stack (variant 4).
* Done, for the host's re-arm, must mean that the banks have applied the
  wakeup. The scoreboard's done comes up to 3 cycles earlier, and a re-arm in
  that window releases a chunk of the new use on the wakeup of the use two
  before (variant 5). The host rule is therefore stated in terms of what the
  host can observe, a transferred command or the wakeup counter, both of which
  come after the banks.
* Completions may run only one use ahead of the arms, because the early count
  holds one generation (variant 8). This is a rule for the receive side.
* The first arm of a slot after a core reset may carry either generation,
  because the first completion sets the slot's generation to the other value.
