..
   =============================================================================
   design_review.rst : review findings, fixes and their tests
   =============================================================================

=============================
DIVOT-CXS design review
=============================

.. sectnum::
   :suffix: .

Findings on the plan
====================

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below has its failing case, its severity, the fix taken into the plan
and the test or run that covers it. Testbench runs are named by their
``+test`` name, and model variants by their number in the message model
(``make -C model variants``).

.. list-table::
   :header-rows: 1
   :widths: 9 30 8 27 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1 Slot reuse races
     - A beat {arm s, chunk on s} after an earlier use of s. The chunk reached
       its bank before the arm's clear and left before any completion of the
       new use, and an old chunk could join the new use's list.
     - serious
     - A generation bit in arm, chunk, completion and wakeup, and no clear
       event. Per slot and bank the last generation woken, and a stack and
       woken bit per generation.
     - Message model, variant 1. ``reuse``: {arm, chunk} after a previous
       use, an old chunk just before the re-arm, an arm whose count is
       already reached.
   * - DR-2 Counts carried into the next use
     - Slot done at 4 of 4, re-armed for 6. Two completions made it 6 of 6
       and the step left after 2 of its 6 chunks. Clearing at the arm lost
       early arrivals instead.
     - serious
     - Completions of the other generation go to an early count, which
       becomes the arrived count at the next arm. Done is arrived at least
       expected. Over-counts, re-arms before done and a wrong collective set
       flags.
     - Message model, variant 7 and its count checks. ``reuse``: re-arm with
       equal and different counts, early arrivals, duplicate completion.
       ``errors``.
   * - DR-3 Empty tail entries cut capacity
     - With one empty tail per list, 8-chunk steps spread over the banks
       used two entries per chunk, so a bank held 128 chunks.
     - serious
     - Wait lists are stacks, one write per append. The ready list is first
       in, first out with its newest element in a register. Order within a
       step is free.
     - ``capacity``: 2,048 chunks on one slot, then one chunk on each of 256
       slots.
   * - DR-4 Free-list traffic outside the memory schedule
     - With a full free-entry queue each release spilled in write phases,
       the bank fell to 0.25 releases a cycle and appends starved.
     - serious
     - A freed entry goes to a waiting append first, then to the flip-flop
       queue, and spills only in a write phase no append uses. A pop uses
       only idle read phases and is fetched ahead.
     - Bank pipeline model. ``capacity``: fill, drain and refill while
       releasing.
   * - DR-5 One wait-list port for a wakeup and an append
     - An append and the wakeup of the same slot met on the single port. If
       the walk read won it saw the old head and lost the chunk, and if the
       write won the walk missed the 9-cycle bound.
     - serious
     - The walker's read has priority, and the append's write waits in a
       one-entry register that later reads of the slot bypass from.
     - Bank pipeline model. ``collide``: late chunk at offsets around the
       wakeup, with a stack in every bank.
   * - DR-6 Release rate with few busy banks
     - Four busy banks with one release register each and a read phase
       every other cycle granted 2, 2, 2, 0, or 1.5 releases a cycle.
     - serious
     - A four-entry release queue per bank, loaded straight into its head
       when empty (DR-29).
     - ``workload``: backlog in about half the banks, ``FIGURE
       releases_per_cycle`` at least 2.0.
   * - DR-7 Egress lane with a registered ``tready``
     - A lane that saw ``tready`` through a register sent a command twice or
       fell to one command every two cycles.
     - serious
     - The raw ``tready`` drives the lane's load enable and skid pop, and
       arbitration counts room from registered occupancy.
     - ``backpressure``: lane patterns and random ``tready``, no loss or
       duplicate. Crossbar and egress unit tests.
   * - DR-8 Ports and the ring node during a reset
     - ``rst_n`` fell just after an edge and the ready outputs stayed high to
       the next edge, losing two descriptors. A ring write during a core
       reset had no answer, and a core reset after the acknowledge replayed
       the access.
     - serious
     - Ready and valid outputs gated at the pin by the synchronized reset.
       The core reset state is synchronized into ``ring_clk``, and the node
       refuses while the core is in reset or a request is pending, never
       replaying.
     - ``reset``: each reset in mid-traffic, a ring write during a core
       reset, a core reset through a pending write and read, and an access
       right after each reset. ``ring``: refusals.
   * - DR-9 Bank count against the outline
     - At 6 banks the core at 56% and 2:1 left 2 um above the macro column,
       and at 9 or 10 banks the tiles and side regions were 12 to 26 um wider
       than the core.
     - serious
     - A count is chosen only among those whose floorplan passes the written
       fit check. Any count other than 8 needs its own arrangement before RTL
       freeze. The written check also rules out 7 banks, whose north strip
       is 10 to 14 um high against the 18 um needed.
     - Trial synthesis of every count with the floorplan's fit check
       (run record "First synthesis and bank count fit"). Floorplan check in CI at the
       chosen count (``scripts/check_floorplan.tcl``).
   * - DR-10 Pair channel too narrow
     - Two engines need about 1,300 um2 before clock tree, repair and hold
       buffers, against a 16 x 126 um channel of 2,016 um2 that also carries
       684 macro pin connections.
     - serious
     - Channels of 24 um, narrower side regions, and the slot-state flops
       behind the wait-list memories.
     - Trial placement at six banks, global route with no overflow and the
       tightest area at 113% (run record "Placement at six banks").
   * - DR-11 Cycle budget
     - The plan's 1,040 ps for logic ignored clock-to-output and setup
       (about 910 ps). An arbiter at the east edge put the crossbar path from
       the west-most bank at about 910 ps.
     - minor
     - Corrected budget, and the arbiter at the middle of the bank field.
     - Placed timing of the trial placement, whose worst path runs through
       the crossbar's grant with +77 ps (run record "Placement at six banks").
   * - DR-12 Routing layers
     - M7 is vertical, so east and west runs over the macros have only M6.
     - minor
     - M6 for the runs over the macros, M5 and M7 for the drops into the
       channels.
     - Global route of the routed design with no overflow (run record
       "First routed design and GDS").
   * - DR-13 Broadcast overflow
     - An arm that found its count reached gave a clear and a wakeup, which
       with a wakeup from the other register file made three events for a
       two-place bus.
     - minor
     - No clear events remain, so each register file gives at most one
       wakeup a cycle.
     - ``reuse``: an arm done at once next to a completion that finishes a
       slot in the other register file, at offsets 0 to 7.
   * - DR-14 Clock gates in capture
     - With the gate test pin on ``test_mode`` every gate was open in capture
       and its enable logic untested.
     - minor
     - ``scan_en`` drives the test pin.
     - Scan shift simulation through all nine chains (run record
       "Scan shift and unknown-state check").
   * - DR-15 Reset paths in capture
     - The ``func`` case analysis removes the reset bypass that
       ``test_mode`` selects, so those paths are untimed in capture.
     - minor
     - Both reset pins are held inactive during at-speed capture.
     - Specification (section 4.3), and the written reasons of the timing
       exceptions.
   * - DR-16 Two completions for one slot in one cycle
     - Both mapped to one register file and were served one a cycle, so the
       wakeup came a cycle late.
     - minor
     - The dispatcher adds both counts in one update.
     - ``reuse``: both ports finish one slot in one cycle, within the 9-cycle
       bound. ``collide``.
   * - DR-17 Deadlock behind a missing arm
     - Chunks posted ahead of their arm filled every bank, and the arm waited
       behind the intake's back-pressure.
     - minor
     - The host rules that an arm precedes its chunks and that waiting
       chunks stay within the reported capacity.
     - Message model (rules as assumptions). Interface document, section 6.

Findings on the corrected plan
==============================

The corrected plan was worked through again case by case. The findings and
the fixes taken are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 9 30 8 27 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18 Late chunk on a woken stack
     - The stack of (s, g) is woken and its head not yet taken, a wakeup of
       the other generation follows, and a chunk of the next use of (s, g)
       arrives. It is not ready, joins the woken stack and leaves with the
       earlier use.
     - serious
     - The chunk is held in the bank's entry register until the walker has
       taken that stack, and watches the wakeup bus meanwhile.
     - Message model, variant 3. Bank pipeline model. ``reuse``: woken stack
       not yet taken by a stalled walker when the next use of the same
       generation arrives.
   * - DR-19 Chunk stranded by the slot's next use
     - A chunk of use n is still on its way to its bank when use n+1 is
       armed and finished. The bank has moved to the next generation, and
       the chunk waits for a wakeup that never comes.
     - serious
     - The host puts every chunk of a use ahead of the slot's next arm, and
       the intake passes an arm only after every earlier chunk has entered
       its bank.
     - Message model, variant 2. ``reuse``: arm held behind 63 chunks still
       on their way into the banks.
   * - DR-20 Deferred wait-list write overflow
     - A push write meets a walker read and is deferred, and the next push
       writes before the deferred one is done. The one-entry register
       overflows and a chunk is lost.
     - serious
     - The deferred write has priority over the next push's read, and that
       push waits until the register is free.
     - Bank pipeline model. ``collide`` and ``random``.
   * - DR-21 Core reset in live ring logic
     - The core reset state flop, set asynchronously by ``rst_n``, fed ring
       logic directly and changed it between ``ring_clk`` edges.
     - serious
     - Two more ``ring_clk`` flops without asynchronous set follow the
       synchronizer, and only the last is read. After a core reset the core
       ignores a request until it has seen it low.
     - ``reset``: core reset at points through a pending write and read.
       Sign-off's crossing check (run record "First whole sign-off of the frozen RTL").
   * - DR-22 Early completion lost after reset
     - After a core reset the first completion of a slot reaches the
       scoreboard before its arm. The uninitialized word reads as the same
       generation, unarmed, and the completion is dropped.
     - serious
     - A completion to a slot whose valid bit is clear goes to the early
       count and stores the opposite of its own generation, unarmed.
     - Message model, variant 6. ``reuse``: completion to a slot never
       valid, then its arm. ``reset``: early completions to slots never
       armed.

Found while specifying
======================

The faults in the following table were found while the specification was
written, most of them by the message model. Their fixes are stated in the
specification and the interface document.

.. list-table::
   :header-rows: 1
   :widths: 9 30 8 27 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23 Re-arm while the wakeup is on its way
     - Slot s has had uses 0 and 1. Use 1 becomes done in the scoreboard, and
       the host re-arms s for use 2 (the generation of use 0) in the 3 cycles
       before use 1's wakeup reaches the banks. A chunk of use 2 finds use 0's
       wakeup as the last one seen and leaves at once.
     - serious
     - The host rule defines done by what the host can observe, a
       transferred command of a chunk that waited on the use or the wakeup
       counter, both of which come after every bank has applied the wakeup.
     - Message model, variant 5. ``reuse``: re-arm in the cycle after the
       first command of the finished use, with a chunk of the new use in the
       same beat, on a slot used twice before. The chunk must wait for its
       own completion.
   * - DR-24 Entry register stall across two wakeups
     - A chunk waits in its bank's entry register while its own use's wakeup
       and then the next use's wakeup pass. If it is tested only when it
       leaves, it is stacked on a generation that is no longer woken and is
       stranded.
     - serious
     - The entry register tests every chunk from its first cycle, keeps a
       ready result and watches the wakeup bus (descriptor bank engine,
       section 5.1).
     - Message model, variant 4. Bank pipeline model. ``reuse``: a chunk
       held in the entry register of every bank behind a woken stack, with
       the walker stalled, while its own use and the next use finish. Every
       chunk must leave once the lanes open.
   * - DR-25 Completions two uses ahead
     - A completion of use m arrives before the arm of use m-1 has reached
       the scoreboard. It has the generation of use m-2 and is dropped as an
       over-count, or added to use m-2. After reset the same happens to a
       completion of use 1 that arrives before the first arm.
     - minor
     - Rule for the receive side: completions run at most one use ahead of
       the arms. ``OVER`` is set when the completion is dropped.
     - Message model, variant 8. ``errors``: a completion two uses ahead is
       dropped with ``OVER`` while the use two before is done and counted into
       it while it is not. On a slot not valid since reset a completion of
       use 1 turns the first arm into a ``GEN`` error and use 0's completion
       into an over-count.
   * - DR-26 Two-chunk beat with one bank free
     - Every free entry is in one bank, within the total capacity. A beat
       with two chunks must go to two banks and waits, and if the chunks in
       the other banks wait on completions that depend on this beat, the
       stream deadlocks.
     - minor
     - The intake sends the two chunks of a beat to one bank, one after the
       other, when only that bank can take an append, so a beat never waits
       for a second bank.
     - ``capacity``: every free entry in one bank, shown by the ready chunks
       of a full fill all leaving from one bank, then four two-chunk beats
       that go to that bank and must each be taken within 40 cycles, ahead of
       the completion that frees the other banks. ``random`` runs check the
       allocation rule.
   * - DR-27 Slot-state flops behind the wait-list memories
     - A bank's 1,536 slot-state flops need about 560 um2 without their
       update logic, against 351 um2 (8.36 x 42 um) behind its wait-list
       memory.
     - minor
     - The rest goes into the north strip above the tile. The area around a
       tile is then about 60% used before hold buffers (est.).
     - Placement at six banks, sections Run and Checks: the slot state was
       placed with the core at 61% and no global-route overflow, the
       tightest area at 113% (180.1, 0.0 um). First placement of the whole
       RTL, section Run: 61% and 117% at 8 banks. Neither record holds a
       density map of the area around a tile, so the 60% stays an
       estimate. The unit picture of the routed 2:1 build (README) shows
       much of the slot state of banks 0, 4 and 5 placed outside their
       tiles, in the west and east regions, with timing met.
   * - DR-28 Register count above the estimate
     - The register lists of the units give about 21,200 flops against the
       plan's 17,000, so the cells need about 10,200 um2, not 8,700 um2.
     - minor
     - None needed in the design. The outline and the fit check are taken
       from the synthesized area at RTL freeze, and the specification
       carries the higher estimate.
     - First synthesis and bank count fit, sections Run and Findings:
       21,293 flip-flops and 15,734 um2 at 8 banks, against the register
       lists' 21,200. RTL freeze, section Freeze: 18,145 flip-flops and
       13,040.9 um2 at 6 banks, from which the outline is derived.

Found by the testbench
======================

The faults in the following table were found by runs of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 9 30 8 27 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29 Appends saturate the descriptor port of the only releasing banks
     - In the workload run banks 4 and 5 are full, so the intake sends every
       append to banks 0 to 3, the only banks that release. Each takes an
       append about every second cycle and must release a chunk every second
       cycle, and its descriptor port is busy in nearly every cycle. A bank
       popped in two cycles in a row emptied its two-entry queue, and a ready
       chunk written behind the tail cost a write and a read. The run gave
       1.949 releases a cycle.
     - serious
     - A four-entry release queue, the link in the read data driving the
       next descriptor address, and up to two ready-list deliveries in a row
       while a walk waits, so that more ready chunks leave by a tail move.
     - ``workload``: ``FIGURE releases_per_cycle`` at least 2.0.

Testbench cases from the model
==============================

Each counterexample of the message model becomes a testbench case, as listed
in the following table.

========  =======================================  ============================
Variant   Case                                     Run
========  =======================================  ============================
1         {arm, chunk} beat after a previous use   ``reuse``
2         arm behind chunks still on their way     ``reuse``
3         chunk held by a woken stack              ``reuse``
4         chunk held while two uses finish         ``reuse``
5         re-arm right after the first command     ``reuse``
6         completion before the first arm          ``reuse``, ``reset``
7         early arrivals counted at the arm        ``reuse``
8         completion two uses ahead                ``errors``
========  =======================================  ============================
