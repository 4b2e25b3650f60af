..
   =============================================================================
   interface.rst : DIVOT-CXS ports, formats, rules and registers
   =============================================================================

=========================
DIVOT-CXS interface
=========================

.. sectnum::
   :suffix: .

DIVOT-CXS (``divot_cxs``) takes chunk descriptors and step arms from the host
queue engine, counts completed chunks reported by the receive pipeline, and
sends each chunk to the transmit DMA as a command once the step that it waits
on is done. Registers are reached over a 16-bit register ring on its own clock.
This document gives everything that is seen at the ports and registers. The
internal design is described in the specification, and the bank pipeline in
the descriptor bank engine document.

Parameters and ports
====================

Parameters
----------

The block has the two parameters in the following table.

===========  =======  =======  ==================================================
Parameter    Default  Range    Use
===========  =======  =======  ==================================================
``BANKS``    6        6 to 10  descriptor banks, 256 chunks each
``NODE_ID``  0        0 to 15  ring node number matched in request headers
===========  =======  =======  ==================================================

Port list
---------

Every port is listed in the following table. The edge is the side of the die
on which the pin is placed (N, W, E, S). The budget is the external input or
output delay in mode ``func``, given against the mean clock arrival at the
registers. The scan ports are timed in mode ``shift`` with 40% of the 10 ns
period on each side. Data ports have no reset value and are don't care while
their valid is low.

==================  ===  =====  ====  ============  ============================
Port                Dir  Width  Edge  Clock         Budget (func)
==================  ===  =====  ====  ============  ============================
``clk``             in   1      N                   core clock, 1.111 ns
``rst_n``           in   1      N                   asynchronous, active low
``s_desc_tdata``    in   256    N     ``clk``       input 555 ps
``s_desc_tkeep``    in   32     N     ``clk``       input 555 ps
``s_desc_tvalid``   in   1      N     ``clk``       input 555 ps
``s_desc_tlast``    in   1      N     ``clk``       input 555 ps
``s_desc_tready``   out  1      N     ``clk``       output 555 ps
``comp0_valid``     in   1      W     ``clk``       input 445 ps
``comp0_data``      in   32     W     ``clk``       input 445 ps
``comp0_ready``     out  1      W     ``clk``       output 445 ps
``comp1_valid``     in   1      W     ``clk``       input 445 ps
``comp1_data``      in   32     W     ``clk``       input 445 ps
``comp1_ready``     out  1      W     ``clk``       output 445 ps
``m_cmd0_tdata``    out  128    E     ``clk``       output 445 ps
``m_cmd0_tvalid``   out  1      E     ``clk``       output 445 ps
``m_cmd0_tlast``    out  1      E     ``clk``       output 445 ps
``m_cmd0_tready``   in   1      E     ``clk``       input 445 ps
``m_cmd1_tdata``    out  128    E     ``clk``       output 445 ps
``m_cmd1_tvalid``   out  1      E     ``clk``       output 445 ps
``m_cmd1_tlast``    out  1      E     ``clk``       output 445 ps
``m_cmd1_tready``   in   1      E     ``clk``       input 445 ps
``ring_clk``        in   1      S                   ring clock, 4.0 ns
``ring_rst_n``      in   1      S                   asynchronous, active low
``ring_in``         in   16     S     ``ring_clk``  input 1.8 ns
``ring_out``        out  16     S     ``ring_clk``  output 1.8 ns
``scan_en``         in   1      S                   0 in ``func``, 1 in ``shift``
``test_mode``       in   1      S                   0 in ``func``, 1 in test
``scan_in``         in   9      S     see below     shift only
``scan_out``        out  9      S     see below     shift only
==================  ===  =====  ====  ============  ============================

Every input is registered next to its pin, except ``m_cmd0_tready`` and
``m_cmd1_tready``, which drive the load enable and skid pop of their lane
directly. Every output comes from a register. ``s_desc_tready``,
``comp0_ready``, ``comp1_ready``, ``m_cmd0_tvalid`` and ``m_cmd1_tvalid`` pass
one AND gate with the synchronized core reset after their register, so they
fall as soon as ``rst_n`` falls. No output depends combinationally on an input.

Scan chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``.
``scan_out`` is driven by the stitched chains in the layout and is 0 in the
RTL. Every scan flop inverts (it has only a QN output), so a bit shifted into
a chain of L flops leaves ``scan_out`` after L shifts, inverted when L is odd.
The chain lengths are given with the hand-off netlist.

Handshakes
----------

The descriptor intake and the command lanes follow AXI4-Stream, and the
completion ports follow the same valid and ready rule. A transfer takes place
at a rising edge of ``clk`` at which valid and ready are both high. The block
holds ``m_cmd*_tdata`` and ``m_cmd*_tlast`` stable while ``m_cmd*_tvalid`` is
high and ``m_cmd*_tready`` is low, and it never lowers ``m_cmd*_tvalid`` before
the transfer, except by a core reset. The ready outputs do not wait for valid
and can fall whether or not valid is high.

Descriptor intake
=================

Beats and halves
----------------

Each beat carries two descriptor positions, which are taken in the order of
the following table.

==========  =====================  ====================  =====================
Position    ``s_desc_tdata``       ``s_desc_tkeep``      Order in the stream
==========  =====================  ====================  =====================
0           [127:0]                [15:0]                first
1           [255:128]              [31:16]               second
==========  =====================  ====================  =====================

A position is present when its 16 ``tkeep`` bits are all ones and absent when
they are all zeros. Any other ``tkeep`` value drops that position and sets
``BAD_KEEP``. A beat whose positions are both absent is taken and has no other
effect. ``s_desc_tlast`` marks the end of a host batch and is only counted
(``CNT_BATCH``, once per beat with ``tlast`` high).

A present position is decoded by its type, bits [127:126], as shown in the
following table.

======  ==========  ===========================================
Type    Name        Handling
======  ==========  ===========================================
00      empty       skipped, no flag
01      arm         passed to the scoreboard, counted in ``CNT_ARM``
10      chunk       placed in a bank, counted in ``CNT_CHUNK``
11      reserved    dropped, ``BAD_TYPE`` set
======  ==========  ===========================================

Arm descriptor
--------------

An arm opens one use of a slot. Its fields are given in the following table.
Bits not listed are ignored.

=========  ==========  =======================================================
Bits       Field       Meaning
=========  ==========  =======================================================
[7:0]      slot        slot s, 0 to 255
[8]        gen         generation g of this use, toggled by the host per use
[13:9]     collective  collective number, 0 to 31
[31:16]    expected    number of completed chunks that make the use done
[127:126]  type        01
=========  ==========  =======================================================

Chunk descriptor
----------------

A chunk is one command for the transmit DMA together with the use that it
waits on. Its fields are given in the following table.

=========  ========  ===========================================================
Bits       Field     Meaning
=========  ========  ===========================================================
[112:0]    fields    DMA command fields, passed through unchanged
[113]      last      passed through, becomes ``m_cmd*_tlast``
[115:114]  priority  release priority, 3 is the highest
[116]      gen       generation of the use waited on
[124:117]  slot      slot of the use waited on
[125]      wait      1 = waits on (slot, gen), 0 = ready at once (first step)
[127:126]  type      10
=========  ========  ===========================================================

Bits [115:0] form the stored payload, which leaves unchanged in the command.
Slot and gen are ignored when wait is 0.

Bank placement and back-pressure
--------------------------------

Each chunk goes to a bank that has a free entry, chosen round-robin among the
banks that can take an append. The two chunks of one beat go to two different
banks when two banks can take an append in that cycle. When only one bank can,
the first chunk goes to it and the second follows to the next bank that can
take it, which may be the same bank two cycles later.
``s_desc_tready`` is low while ``CTRL[0]`` is 0, while the core is in reset,
and while the intake cannot take the next beat. The intake passes an arm to
the scoreboard only when every chunk ahead of it in the stream has entered its
bank. Chunks behind an arm are not held back by it.

Completion ports
================

The two completion ports are equal and independent. Each transfer carries one
completion word, laid out as in the following table.

=======  ==========  ============================================
Bits     Field       Meaning
=======  ==========  ============================================
[7:0]    slot        slot s
[8]      gen         generation of the use completed
[13:9]   collective  collective number
[15:14]  reserved    ignored
[31:16]  count       number of chunks completed, 0 to 65535
=======  ==========  ============================================

Every accepted word is counted in ``CNT_COMP``, including words that are
dropped by the rules below.

Command lanes
=============

Each command is one chunk released. Its 128 bits are laid out as in the
following table. ``m_cmd*_tlast`` equals bit 113 while ``m_cmd*_tvalid`` is
high, and is 0 while it is low, except from the fall of ``rst_n`` to the next
rising edge of ``clk``.

=========  ========  ===================================================
Bits       Field     Meaning
=========  ========  ===================================================
[112:0]    fields    chunk bits [112:0]
[113]      last      chunk bit [113]
[115:114]  priority  chunk bits [115:114]
[123:116]  entry     entry of the bank that held the chunk
[127:124]  bank      bank number, 0 to ``BANKS`` - 1
=========  ========  ===================================================

A command may leave on either lane, and the choice is free. Each lane keeps
the order in which commands reach it. No order is kept between the lanes.
Transfers are counted in ``CNT_REL0`` and ``CNT_REL1``.

Release rules
=============

Scoreboard
----------

The scoreboard keeps per slot a valid bit, the current generation, an armed
flag, the expected, arrived and early counts and the collective. The use is
done when it is armed and arrived is at least expected. Reset clears every
valid bit. A completion (s, g, c, n) acts as shown in the following table,
where the first matching row applies.

=====================================  ========================================  =========
Slot state                             Action                                    Flag
=====================================  ========================================  =========
not valid                              valid = 1, current gen = not g,           none
                                       armed = 0, arrived = 0, early = n
g differs from current gen             early = early + n                         none
g = current gen, armed, not done,      dropped                                   ``COLL``
c differs from the armed collective
g = current gen, armed, not done       arrived = arrived + n, one wakeup (s, g)  ``OVER``
                                       when arrived reaches expected or more     if above
g = current gen, done or not armed     dropped                                   ``OVER``
=====================================  ========================================  =========

An arm (s, g, c, e) acts as shown in the following table.

=====================================  ========================================  =========
Slot state                             Action                                    Flag
=====================================  ========================================  =========
valid, armed, not done                 dropped                                   ``REARM``
valid, g = current gen                 dropped                                   ``GEN``
any other                              current gen = g, armed = 1,               ``OVER`` if
                                       expected = e, collective = c,             arrived >
                                       arrived = early (0 if not valid),         expected
                                       early = 0, valid = 1, one wakeup (s, g)
                                       at once if arrived is at least e
=====================================  ========================================  =========

Early completions are not checked against the collective. The arrived and
early counts stop at 65535 and set ``OVER`` when they would pass it. Every use
gives exactly one wakeup, and ``CNT_WAKE`` counts the wakeups.

Banks
-----

A chunk with wait = 0 is ready when it enters its bank. A chunk that waits on
(s, g) is ready if the last wakeup of slot s that its bank has seen since reset
was (s, g). Otherwise the chunk is kept on the stack of (s, g) in its bank until
the wakeup (s, g) arrives. From the cycle in which a bank takes a chunk, the
chunk sees every later wakeup of its slot. A ready chunk is released when the
bank and the crossbar reach it. Stacks are last in, first out, and chunks that
are ready on arrival leave their bank first in, first out, but no order of
release is promised beyond the rules of the section on shared resources.

Latency and throughput
----------------------

The wakeup latency is counted in ``clk`` cycles from the rising edge at which
the completion that makes a use done is taken at its port to the first rising
edge at which a command for a chunk that waits on that use is offered with
``m_cmd*_tvalid`` high. It is at most 9 cycles when nothing else competes, that
is when the scoreboard has no other request, the chunk is on a stack of its
own in a bank with no other work, the lane is empty with ``tready`` high, and
``CTRL[1]`` is 1. The testbench reports it as ``FIGURE wakeup_cycles``.

The block sustains two commands per cycle, one on each lane, with both
``tready`` inputs high and ready chunks in at least four banks. The rate is
measured from the first command to the last cycle in which at least four banks
still hold ready chunks. The testbench
reports the rate of a sustained workload as ``FIGURE releases_per_cycle``,
which must be at least 2.0.

Host and system rules
=====================

The block relies on the rules in the following table. Uses of one slot are
numbered in the order in which their arms appear in the stream. A broken rule
cannot always be detected, so the table gives the flag where one is set and the
outcome that follows.

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 43

   * - Rule
     - Statement
     - Flag
     - Outcome when broken
   * - H1
     - The arm of a use precedes, in the stream, every chunk that waits on it.
     - none
     - The chunk can be released at the wakeup of an earlier use of the same
       generation, or wait until a later one.
   * - H2
     - Chunks that wait on uses not yet done are kept within the capacity
       that the free counts report.
     - none
     - ``s_desc_tready`` stays low (``FULL`` shows the banks) and the stream
       can deadlock if the completions that would free the banks depend on
       descriptors behind it.
   * - H3
     - A slot is armed again only after its current use is done and its
       wakeup has reached the banks. The host knows this once a command for a
       chunk that waits on the use has been transferred, or once a
       ``CNT_WAKE`` read, sent after the last completion of the use with no
       other completion taken until its response, counts every use completed
       since the last core reset.
     - ``REARM``, ``GEN``
     - An arm before done is dropped (``REARM``), and an arm with the same
       generation is dropped (``GEN``). An arm that reaches the scoreboard
       after done but before the wakeup reaches the banks gives no flag, and
       a chunk of the new use can then be released at once.
   * - H4
     - Every chunk that waits on a use precedes the slot's next arm in the
       stream.
     - none
     - A late chunk is released at once if the bank has not yet seen the
       next use's wakeup, and otherwise waits for the use two later.
   * - H5
     - Completions run at most one use ahead. A completion of use m reaches a
       completion port only after the arm of use m-1 has reached the
       scoreboard, which holds in particular once use m-1 is done. The arm
       cannot reach the scoreboard before every chunk ahead of it in the
       stream has entered a bank.
     - ``OVER``
     - While use m-2 is the current use, a completion of use m is dropped if
       m-2 is done (``OVER``) and added to m-2 otherwise.
   * - H6
     - The first arm of a slot after a core reset may carry either
       generation. Completions carry the generation of the arm of their use.
     - ``GEN``
     - A first arm whose generation differs from that of its early
       completions is dropped (``GEN``).

The ring master has two rules of its own. It keeps ``ring_in`` idle for at
least 4 ``ring_clk`` cycles after ``ring_rst_n`` rises, and it sends a header
and its data word in consecutive cycles.

Error flags
-----------

The flags are collected in the ``ERR`` register and are summed up in the
following table. Each flag stays set until it is cleared by a write of 1.

=====  ============  ===============================================================
Bit    Flag          Set by
=====  ============  ===============================================================
0      ``BAD_TYPE``  a present descriptor of type 11
1      ``BAD_KEEP``  a descriptor position with mixed ``tkeep`` bits
2      ``REARM``     an arm of a slot that is armed and not done
3      ``COLL``      a completion of the current use with another collective
4      ``OVER``      arrived above expected, a completion of a done or unarmed
                     use of the current generation, or a count at its limit
5      ``GEN``       an arm with the current generation of a valid slot
=====  ============  ===============================================================

Shared resources and order
==========================

Wherever two requests meet on one slot, bank, lane or register, the outcome is
as given in the following table. Where the table says the order is free, the
testbench must accept every order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two completions for one slot in one cycle, one on each port
     - Both are applied in one update, with the result of port 0 followed by
       port 1. A use gives one wakeup, within the 9-cycle bound.
   * - Two completions for one slot in consecutive cycles
     - Each sees the counts left by the one before. The order in which the
       scoreboard takes the two ports is free. For completions that keep the
       rules, carry the armed collective and count at least one chunk, every
       order gives the same counts, wakeups and flags.
   * - An arm and a completion for one slot in one cycle
     - They are applied one after the other, never merged, in a free order.
       For completions that keep the rules, carry the armed collective and
       count at least one chunk, both orders give the same result.
   * - An arm that is done at once, in the cycle in which a completion
       finishes a slot of the other register file (slot bit 0 differs)
     - Both wakeups are broadcast in the same cycle.
   * - A wakeup and an append of the same slot in one bank, at any offset
     - The chunk is released exactly once and never before its use is done.
   * - A chunk for (s, g) that finds the stack of (s, g) woken but not yet
       taken by the walker
     - The chunk waits in the bank's entry register until the walker has
       taken that stack, and the bank takes no other append meanwhile. It
       leaves with its own use.
   * - A push that meets a deferred wait-list write in its bank
     - The push waits until the deferred write is done. No chunk is lost.
   * - Release order within one step
     - Free.
   * - Release order across banks and across steps
     - Free. In a cycle in which more banks offer a chunk than the lanes can
       take, a higher priority is granted first when ``ARB[0]`` is 1, and
       round-robin decides among equal priorities, or among all when
       ``ARB[0]`` is 0. Round-robin means that a bank offering a chunk of
       the priority being served is not granted twice while another bank
       offering that priority waits.
   * - One lane back-pressured
     - The other lane carries on. The held lane keeps its command stable.
   * - Both lanes back-pressured
     - The lanes hold their commands and the banks hold their releases. No
       command is lost or sent twice, whatever the ``tready`` pattern, and
       each lane sends one command a cycle again once its ``tready`` is high.
   * - ``CTRL[1]`` cleared while the lanes hold commands
     - Commands in a lane at the access edge still leave. No command enters
       a lane after it.
   * - An error event in the cycle of a write of 1 to its ``ERR`` bit
     - The flag stays set.
   * - Two events for one counter in one cycle
     - Both are counted.
   * - A register read in the cycle of a counter update
     - The value before or after the update is returned, freely.

Resets
======

Each clock domain has its own reset, and a reset of one domain leaves the other
running. The effect at the ports is given in the following table. The cycles
after a reset are counted in edges of the domain's own clock after its reset
pin rises.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or state
     - Core reset (``rst_n`` low)
     - Ring reset (``ring_rst_n`` low)
   * - ``s_desc_tready``, ``comp*_ready``, ``m_cmd*_tvalid``
     - Low as soon as ``rst_n`` falls. Low until at least the second edge
       after ``rst_n`` rises, and no transfer is taken while low. The ready
       outputs rise by the eighth edge.
     - Unaffected.
   * - Chunks, counts, commands, flags, counters, ``CTRL``, ``ARB``
     - Lost or returned to their reset values. Commands held in the lanes
       are lost.
     - Unaffected.
   * - ``ring_out``
     - Words for other nodes pass as usual.
     - 0 (idle) as soon as ``ring_rst_n`` falls and until the node leaves
       reset. Words on ``ring_in`` during that time are lost.
   * - Ring requests for this node
     - Refused from the third ``ring_clk`` edge after ``rst_n`` falls.
       Refused up to the fourth edge after ``rst_n`` rises, and accepted
       again from the sixth edge at the latest. A request that has not
       completed when the core reset is seen ends without replay, and the
       read-data register becomes invalid.
     - A pending request ends. A write that was pending may or may not have
       been done, and the read-data register becomes invalid.
   * - First transfer after the reset
     - A transfer taken in the first cycle with ready high is handled as in
       normal operation. The first arm of each slot may carry either
       generation.
     - A header on ``ring_in`` from the fifth edge after ``ring_rst_n``
       rises is handled as in normal operation.

A request accepted in the few ``ring_clk`` cycles before the ring node sees a
core reset is ended by that reset without effect, since the core registers
return to their reset values anyway. A core reset does not change what the
ring passes for other nodes.

With ``test_mode`` at 1 the reset pins bypass their synchronizers. Every
register that a reset clears is then cleared at each edge of its own clock at
which the pin is low, so a pin held low across a single edge resets its
domain completely, and the ready outputs can rise again at the first edge
after the pin rises. The ring node still sees the core reset through its own
flops, as in the table above. Because a pulse in test mode also sets the
synchronizer, ``test_mode`` is returned to 0 only once the pin has been high
for at least two edges of its clock.

Register ring
=============

Words and framing
-----------------

Ring words are 16 bits, one per ``ring_clk`` cycle. The kind of a word is in
bits [15:14], as shown in the following table.

======  ===================  ===================================
Kind    Name                 Followed by
======  ===================  ===================================
00      idle                 nothing
01      request header       one data word
10      response, accepted   one data word
11      response, refused    one data word
======  ===================  ===================================

A non-idle word in header position is a header, and the word after it is its
data word, whatever its bits. A header holds the fields of the following
table.

=======  ========  ===============================================
Bits     Field     Meaning
=======  ========  ===============================================
[7:0]    address   register address
[11:8]   node      node number
[13:12]  op        00 write, 01 read, 10 fetch, 11 reserved
[15:14]  kind      as above
=======  ========  ===============================================

Every word leaves ``ring_out`` one cycle after it entered on ``ring_in``. A
word that is not a request header with node = ``NODE_ID``, together with its
data word, passes unchanged. A request header for this node leaves as a
response with the same op, node and address, and its data word is replaced as
given below.

Outcomes
--------

A request for this node is answered as shown in the following table, where the
first matching row applies. A request is pending from its acceptance until the
core has acknowledged it and the acknowledge has gone low again, which takes at
most 10 ``ring_clk`` cycles while ``clk`` runs at its rated period or faster: a
header 7 cycles after the accepted header finds the request no longer pending,
and one 11 cycles after it does so even when every synchronizer flop on the
way resolves late.

========  ======================================  ========  ====================  ==============================
Op        Condition                               Kind      Data word out         Effect
========  ======================================  ========  ====================  ==============================
reserved  any                                     refused   unchanged             none
any       core in reset as seen on ``ring_clk``   refused   as in the rows below  none
any       a request pending                       refused   as in the rows below  none
write     otherwise                               accepted  write data            the register is written
read      otherwise                               accepted  read-data register    a read into the read-data
                                                                                  register starts
fetch     read-data register valid                accepted  read-data register    none
fetch     read-data register not valid            refused   read-data register    none
========  ======================================  ========  ====================  ==============================

A request completes when the core's acknowledge reaches the node. The
read-data register holds the result of the last completed read. It is not
valid after a ring reset, after the data word of an accepted read until that
read completes, and after a core reset that ended a request before it
completed. A write leaves it as it is. The data word of an accepted read
carries the register as it was before the read. A read is therefore finished
by fetch requests until one is accepted. A fetch refused more than 10
``ring_clk`` cycles after its read was accepted shows that a core reset ended
the read, which is then sent again. A read has no side effect. A refused
request has no effect and may be sent again. The data word of a read or fetch
response is 0 while the read-data register is not valid.

Register map
============

Registers are 16 bits wide, clocked by ``clk``, and reached through the ring.
They are listed in the following table. Bits that are not listed read as 0 and
ignore writes.

==========  ==============  ======  ========  ===================================================
Address     Name            Access  Reset     Content
==========  ==============  ======  ========  ===================================================
0x00        ``ID``          RO      (fixed)   [15:12] ``BANKS``, [11:8] ``NODE_ID``, [7:0] 0x01
0x01        ``CTRL``        RW      0x0003    [0] intake enable, [1] release enable
0x02        ``ARB``         RW      0x0001    [0] priority enable, 0 = plain round-robin
0x03        ``ERR``         RW1C    0x0000    [5:0] error flags, see the error flag table
0x04        ``FULL``        RO      0x0000    bit b = bank b has no free entry
0x10 + b    ``FREE_b``      RO      256       [8:0] free entries of bank b, 0 to 256
0x20        ``CNT_ARM``     RO      0x0000    arm descriptors taken by the intake
0x21        ``CNT_CHUNK``   RO      0x0000    chunk descriptors taken by the intake
0x22        ``CNT_COMP``    RO      0x0000    completion words taken on both ports
0x23        ``CNT_WAKE``    RO      0x0000    wakeups broadcast
0x24        ``CNT_REL0``    RO      0x0000    command transfers on lane 0
0x25        ``CNT_REL1``    RO      0x0000    command transfers on lane 1
0x26        ``CNT_BATCH``   RO      0x0000    intake beats with ``tlast``
==========  ==============  ======  ========  ===================================================

``FREE_b`` exists for b below ``BANKS``. Counters are 16 bits and wrap.
Writes to read-only registers and to unmapped addresses are accepted and
ignored, and reads of unmapped addresses return 0. ``CTRL[0]`` = 0 holds
``s_desc_tready`` low, which falls at the first edge after the access edge
(section 10.1) of a write that clears ``CTRL[0]``. ``CTRL[1]`` = 0 stops the
crossbar from granting, and the banks keep their releases.

Access timing
-------------

The ring node raises an accepted write or read towards the core at the
``ring_clk`` edge that takes its data word. The core sees the request through
a two-flop synchronizer and serves it at the third rising edge of ``clk``
after that ``ring_clk`` edge, which is called the access edge here. A write
changes its register at the access edge, well before the request stops being
pending, and a read takes the value that the register holds in the cycle
before the access edge. A synchronizer flop that resolves late moves the
access edge one cycle later, which a zero-delay simulation never shows.

Events reach the registers after the delays in the following table, counted
in rising edges of ``clk`` from the edge at which the transfer that causes
them takes place.

=================================  =====  ==============================================
Register content                   Edges  Condition
=================================  =====  ==============================================
``BAD_TYPE`` or ``BAD_KEEP`` set   3      the intake holds no earlier beat
Completion word in ``CNT_COMP``    2      none
=================================  =====  ==============================================

Every other register follows its events after a delay that is free, and is
exact once no port has transferred for 64 cycles while ``CTRL[1]`` and both
``tready`` inputs are high and the host keeps the rules of section 6.

An error event is in the cycle of a write of 1 to its ``ERR`` bit when the
edge that sets the flag is the write's access edge, and a counter read is in
the cycle of an update when the update comes at the read's access edge. The
outcomes of both are given in the section on shared resources and order.
