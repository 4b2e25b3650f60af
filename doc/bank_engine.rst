..
   =============================================================================
   bank_engine.rst : descriptor bank pipeline and its rules
   =============================================================================

=======================
Descriptor bank engine
=======================

1 Design
========

Each descriptor bank (``cxs_bank``) holds up to 256 chunks. A chunk that is
ready on arrival joins the bank's ready list, and any other chunk is pushed on
the stack of the slot and generation (s, g) that it waits on. A wakeup (s, g)
marks that stack as woken, and the walker later takes the whole stack and reads
it out one entry at a time into a four-entry release queue, whose head is the
bank's release port. The walker serves the ready list and the woken stacks in
turn, and the ready list can take two deliveries in a row.

The bank decides alone. A wakeup costs no memory access unless the bank holds
a stack for it, and every wakeup is applied in the cycle after it arrives,
because the broadcast cannot be held back.

2 Ports
=======

The ports are listed in the following table. All are on ``clk``.

=================  ===  =====  ==================================================
Port               Dir  Width  Function
=================  ===  =====  ==================================================
``rst``            in   1      synchronous reset, active high
``scan_en``        in   1      test pin of the engine clock gate
``app_valid``      in   1      append offered
``app_ready``      out  1      registered, the offered append enters the entry
                               register at the end of this cycle
``app_data``       in   126    chunk bits [125:0]: wait flag, wait slot, wait gen,
                               stored payload
``wake0_*``        in   1+8+1  wakeup (valid, slot, gen), registered upstream
``wake1_*``        in   1+8+1  second wakeup of the same cycle
``rel_valid``      out  1      head of the release queue is valid
``rel_prio``       out  2      payload bits [115:114] of the head
``rel_data``       out  124    {entry[7:0], payload[115:0]} of the head
``rel_pop``        in   1      head granted this cycle (only with ``rel_valid``)
``free_count``     out  9      registered count of entries holding no chunk
=================  ===  =====  ==================================================

3 Storage
=========

The state of a bank is held as shown in the following table.

======================  ==========================  ============================================
Item                    Place                       Content
======================  ==========================  ============================================
Slot bits (x 256)       flip-flops                  ``last_gen``, ``seen``, ``stack[0..1]``,
                                                    ``woken[0..1]``
Descriptor word         256 x 128 memory            {4'b0, link[7:0], payload[115:0]}
Wait word of slot s     256 x 32 memory             {head1, count1, head0, count0}, 8 bits each,
                                                    count is the stack length less one
Entry register          flip-flops                  one chunk and its entry                     
Ready tail              flip-flops                  newest ready chunk and its entry
Release queue           flip-flops                  four chunks with their entries
Held wait write         flip-flops                  slot and wait word of a deferred write
Free entries            flip-flops and memory       released entry, free queue (10), never-used
                                                    counter, linked free list
======================  ==========================  ============================================

A link is the next entry of the list that the entry is on: the next older
chunk of a stack, the next chunk of the ready list or the next entry of the
free list. Lengths are kept in the wait word and in counters, so a link is
followed only while the list has entries left, and no word is read that was
not written since reset.

4 Slot bits
===========

A wakeup (s, g) sets ``last_gen[s]`` = g and ``seen[s]``, and sets
``woken[s][g]`` if ``stack[s][g]`` is set. A push on (s, g) sets
``stack[s][g]``. The walker's take of (s, g) clears ``stack[s][g]`` and
``woken[s][g]``, and a take wins over a wakeup of the same stack in the same
cycle. A woken stack stays marked until it is taken, whatever wakeups of the
other generation follow. Reset clears every bit except ``last_gen``.

The two wakeup inputs are captured in the wakeup registers (WK0, WK1), which
update the slot bits in the next cycle. The bits that a decision reads in cycle
n therefore hold every wakeup up to WK of cycle n-1, and the wakeups in WK in
cycle n are compared directly.

5 Append path
=============

5.1 Entry register and ready test
---------------------------------

An append accepted in cycle n (``app_valid`` with ``app_ready``) takes a free
entry in the same cycle and is in the entry register from cycle n+1. That is
the point at which the chunk has entered its bank. From then on the register
tests the chunk in every cycle that it stays, as follows.

.. code-block:: text

   ready = !wait | WK0 == (s, g) | WK1 == (s, g) | seen[s] & last_gen[s] == g

A ready chunk always commits in the cycle of the test, so a chunk waits in the
register only while it is not ready. A wakeup (s, g) that arrives while it
waits makes it ready through the comparison with WK0 and WK1 and it leaves in
that cycle, before a wakeup of the other generation can change
``last_gen[s]``.

5.2 Ready append
----------------

A ready chunk commits in the cycle that it is tested and leaves the entry
register at the end of that cycle. If the ready tail is empty, the chunk
becomes the tail and no memory is used. Otherwise the tail is written to the
descriptor memory with link = the new chunk's entry, and the new chunk becomes
the tail. The write uses the descriptor port in that cycle, with first
priority. If the walker takes the tail in the same cycle, nothing is written
and the new chunk becomes the tail.

5.3 Push
--------

A chunk that is not ready is pushed on stack (s, g) in two cycles, as shown in
the following table. Cycle m is the commit cycle.

=====  =============================================================================
Cycle  Action
=====  =============================================================================
m      wait-list read of slot s, ``stack[s][g]`` set at the end of the cycle
m+1    wait-list write of the new word (head g = entry, count g = old count + 1, or 0
       if the stack was empty), descriptor write {old head g, payload} at the entry,
       entry register free at the end of the cycle
=====  =============================================================================

The new word keeps the other generation's half if that stack is set and clears
it otherwise. The descriptor write in cycle m+1 has first priority on its port.
If the walker reads the wait-list memory in cycle m+1, the write goes to the
held wait write register instead (section 6.2).

A push commits only if all of the following hold in cycle m: the chunk is not
ready, ``woken[s][g]`` is clear, the held wait write register is empty and the
walker does not read the wait-list memory in that cycle. Otherwise the chunk
stays in the entry register and is tested again in the next cycle.

5.4 Stalls of the entry register
--------------------------------

The stalls are listed in the following table.

==========================  ===========================================  ==========================
Rule                        Condition                                    Ends when
==========================  ===========================================  ==========================
Held stack (case 1)         chunk not ready and ``woken[s][g]`` set      the walker takes (s, g), or
                                                                         the chunk becomes ready
Held write (case 3)         push and the held wait write register full   the held write is done
Walker read                 push and the walker reads the wait-list      next cycle
                            memory in the commit cycle
==========================  ===========================================  ==========================

The held stack rule keeps a chunk of a later use of (s, g) off a stack that
is already woken. A woken stack with that chunk on it would release the chunk
with the earlier use.

5.5 Append acceptance
---------------------

``app_ready`` is a register. It is high in cycle n+1 when the entry register
is free in n+1 or its chunk leaves at the end of n+1, and when a free entry
can be taken in n+1 (section 8). A chunk that commits in cycle m leaves at the
end of m (ready) or of m+1 (push), and in both cases ``app_ready`` is high in
m+1, so a bank accepts one append every two cycles.

6 Wait-list memory
==================

6.1 Port schedule
-----------------

The wait-list memory gives one access a cycle in the order of the following
table.

========  ===================  ===============================================
Priority  Access               Address
========  ===================  ===============================================
1         walker take (read)   slot of the stack taken
2         held write           slot in the held wait write register
3         push write           slot of the push committed in the cycle before
4         push read            slot of the chunk in the entry register
========  ===================  ===============================================

A push write and a held write never meet, because a push read needs the
register empty.

6.2 Held write and its bypass
-----------------------------

A push write that meets a walker take is kept in the held wait write register
and done in the next cycle that the walker leaves, before any push read. A
take whose slot equals the slot in that register uses the register's word
instead of the memory's read data, in the cycle that the data returns. A push
written in cycle m+1 is in the memory for any take from cycle m+2 on, and a
push held in cycle m+1 is in the register in m+2. A take and a push read
never share a cycle, because they share the port.

7 Walker
========

7.1 Sources
-----------

The walker has three sources: the ready list, the stack that it is walking
and the woken stacks not yet taken. It issues at most one delivery a cycle
into the release queue, either a descriptor memory read or a move of the ready
tail. When both the ready list and the stack walk have work, the ready list
takes at most two deliveries before the walk takes one, so a walk is served at
least every third delivery. A move of the ready tail needs no descriptor port
cycle, while a tail that waits is written to memory when the next ready chunk
arrives and read back later. Serving the ready list twice in a row moves more
tails and leaves those port cycles to the walk.

==============  =================================================================
Source          Delivery
==============  =================================================================
Ready list      read at the ready head while the list has words in memory,
                link into the ready head; else a move of the ready tail
Stack walk      read at the walk pointer, link into the pointer, count less one
Stack head      read at the head from the take's read data, in the cycle
                after the take
==============  =================================================================

A list can read its next entry in the cycle after the previous read, because
the link in the returning read data drives the descriptor address. The link is
also registered for a later read.

7.2 Take
--------

The walker takes a stack when it has no walk and no take in flight. The
candidate comes from the group scan when it has one, and otherwise from a
wakeup in WK0 or WK1 whose stack is set (fast path). A take clears
``stack[s][g]`` and ``woken[s][g]``, reads the wait word, and in the next cycle
starts the walk with the head and the count of generation g. The head is read
in that cycle if the descriptor port is free and the release queue has room.

7.3 Group scan
--------------

The 512 woken bits form 32 groups of 8 slots. A register holds the OR of each
group, taken from the next value of the bits so that it is never stale, a
second register the group chosen round-robin among those set, and a third the
first woken stack in that group, read from the live bits. The third
register is cleared in the cycle of any take, so a taken stack is never chosen
twice. The scan is used only when the walker is busy, so its three cycles add
no latency to an uncontended wakeup.

7.4 Release queue
-----------------

The release queue holds four chunks. Its head drives ``rel_valid``,
``rel_prio`` and ``rel_data``. A delivery goes into the first place left empty
after the pop of its arrival cycle, which is the head when the queue is empty or
holds only the popped head. The walker starts a delivery only if the queue,
counting a read in flight, has room without counting the pop of the same cycle.
The pop arrives late from the crossbar, so in each place it only selects
between the shifted and the held value.

Four places are needed when few banks release. The crossbar can pop one bank in
consecutive cycles, and a bank that also takes an append every second cycle
refills about one place in two cycles, because the appends and the walker share
its descriptor port. With two places such a bank ran dry after two pops in a
row.

8 Free entries
==============

8.1 Sources
-----------

An entry is freed in the cycle after its chunk is popped from the release
queue, and ``free_count`` counts it from that cycle on. An append takes its entry in the order of the following table.

=====  ======================  =============================================
Order  Source                  Refill
=====  ======================  =============================================
1      entry freed this cycle  pop of the release queue in the cycle before
2      free queue (10 places)  freed entries not taken, and free-list pops
3      never-used counter      counts up from 0 to 256 after reset
=====  ======================  =============================================

8.2 Free list in memory
-----------------------

A spill writes one free-queue entry into the descriptor memory with link = the
free-list head and makes it the head. A pop reads the free-list head, puts that
entry into the free queue and makes its link the head. A spill needs four or
more entries in the free queue and no pop in flight, and a pop needs at most
one entry in the free queue (counting a pop in flight), no never-used entry
left and a non-empty list. A pop reads the head one cycle after the previous
pop's data returned, at the earliest.

8.3 Free queue bound
--------------------

A chunk in the release queue or in flight to it frees its entry later, and a
pop in flight fills one place. The walker starts a delivery, and a pop is
issued, only if the free queue, the freed entry, the pops in flight, the
release queue and the reads in flight add up to at most nine (ten for a pop
together with a delivery), so the free queue never overflows.

The free queue has ten places because a busy bank keeps four entries waiting
at the spill threshold, and a freed entry beside them, while its release queue
fills. With ten places the walker can still fill all four release-queue places
at that level, and it can read ahead while the bank is passed over at the
crossbar. With six places it stopped at one (design review, DR-41).

9 Descriptor memory schedule
============================

The descriptor memory gives one access a cycle in the order of the following
table.

========  =====================  ============================================
Priority  Access                 Address
========  =====================  ============================================
1         append write           push entry (cycle m+1), or ready tail entry
2         walker read            stack head, walk pointer or ready head
3         free-list pop (read)   free-list head
4         spill (write)          free-queue entry
========  =====================  ============================================

A bank accepts one append every two cycles and each append writes at most once,
so appends take at most every second cycle on average, with at most two
writes in a row. The walker can read in every cycle that no append writes. A
bank that takes an append every second cycle can therefore still release one
chunk every second cycle, as long as its ready chunks leave by tail moves.

10 Cycle plan
=============

The path of a wakeup for a bank that holds a stack for it, with no contention,
is given in the following table. The wakeup input is valid in cycle n.

=====  ===================================================================
Cycle  Action
=====  ===================================================================
n      ``wake*_valid`` at the input, captured in WK
n+1    slot bits read, fast-path take, wait-list read address
n+2    head from the wait-list read data drives the descriptor address
n+3    descriptor read data into the empty head of the release queue
n+4    ``rel_valid`` high, crossbar
=====  ===================================================================

The figures that follow from the plan are given in the following table.

=======================================  =======================================
Figure                                   Value
=======================================  =======================================
Wakeup to ``rel_valid``, no contention   4 cycles (n to n+4), in every phase
Same with an append write in n+2         5 cycles
Release rate of one bank                 up to one a cycle
Release rate with an append every two    one every two cycles
cycles
Append rate                              one every two cycles, with releases
Capacity                                 256 chunks in memory, entry register,
                                         ready tail and release queue together
=======================================  =======================================

11 Clock gating and reset
=========================

The wakeup registers, the entry register, ``app_ready``, ``free_count`` and
the free entries run on the free clock, because they take the raw inputs.
Every other register of the engine, the slot bits included, runs on the gated
clock of ``cxs_clock_gate``. Its enable is the OR of reset, a valid wakeup
register, a valid entry register and a busy term taken from registers: a take
or walk in progress, a read in flight, a ready list or tail, a release queue
entry, a held write, a pending push write, a spill or pop request, or a set
group, choice or candidate of the scan. The slot bits change only through a
wakeup register, a push or a take, so each change has its enable, and a
release can be popped only while the release queue holds it.

Reset clears the slot bits except ``last_gen``, every valid bit, pointer,
counter and list length. Payload, entry and address registers qualified by a
valid bit are not reset.
