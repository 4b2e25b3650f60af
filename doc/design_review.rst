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

Eight-bank derivative
=====================

The derivative's selection of its bank count, its floorplan and its pin plan
were read against the specification (section Eight-bank derivative) by a
reader with no part in them, who worked the concrete cases in the following
table from the guided placement's files and the floorplan log. Rows that rest
on the guided placement say so, since the derivative is placed without guides.

.. list-table::
   :header-rows: 1
   :widths: 9 30 8 27 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30 Hold buffers at the memory pins of a pair channel
     - Each 35 um channel faces 360 memory inputs, 138 on each descriptor
       memory and 42 on each wait-list memory, 8 of them tied low. At FF a
       BUFx2 gives about 12 ps and a BUFx4 about 16 ps at 1 to 2 fF, so 50 ps
       of hold takes three to five buffers, at most 1,760 in a channel (128 um2
       of BUFx2 or 180 um2 of BUFx4). After the clock tree the inputs of tiles
       0 to 3 carry 1,005, 597, 613 and 417 buffers (83, 51, 53 and 36 um2). A
       descriptor input has one to five, 8 wait-list inputs have six, and every
       such buffer stands within 5.7 um of its pin. With the scan and upstream
       hold cells the channel of tile 0 holds 1,662 hold cells (136 um2). Its
       rows give 4,136 um2, logic and taps take 2,392 um2, and the hold cells
       use 7.8% of the 1,744 um2 left (10.3% at the bound). The channel is
       61.1% full, 62.2% at the bound. Bins of 10 x 10 um at the pins of banks
       2 and 5 reach 81 to 84%, and 12 of the 420 bins of the core are above
       75%.
     - none
     - None needed. The 35 um channel holds the worst case with about 1,560 um2
       to spare. The write-data pin strips are the densest part of each
       channel, and detailed routing should be checked there first.
     - Post-CTS DEF of the guided placement and its hold cell list, with the
       hold chain traced back from every memory input and the area counted by
       region. Corner report after the clock tree of the same run: hold WNS at
       FF +10.0 ps. Hold cells are 2.5% of the standard-cell area (506 of
       20,290 um2).
   * - DR-31 Area of a pair tile at eight banks
     - A tile of 68.432 x 167.67 um (11,474 um2) less its four memories
       (3,511 um2) and their halos leaves 7,540 um2 of rows. Banks 0 and 1 need
       4,155 um2 (2,075.5 and 2,079.8 um2 in the guides), and with 154 um2 of
       hold cells and 48 um2 of taps the tile is 57.8% full. As placed, tiles 0
       to 3 are 57.3, 57.9, 55.0 and 57.8% full, their channels 57 to 61% and
       their north strips 53 to 59%, against 51.9% for the whole core.
     - none
     - None needed.
     - Guide lines of the guided placement log. Post-CTS DEF of the guided
       placement, cell area by region.
   * - DR-32 Wakeup broadcast to eight banks
     - The scoreboard's wakeup registers stand at x = 19 to 26 um and bank 7's
       at x = 302 to 317 um, 378 um along the placed path through seven
       inverters. A repeated M6 wire of 300 um with an LVT BUFx4f every 75 to
       100 um takes 184 to 199 ps at SS, so with clock-to-output (69 to 82 ps)
       and setup (26 ps) the broadcast needs about 300 ps. The placed chain of
       INVx1 to INVx3, estimated with the platform's mean wire RC and a 5%
       derate, reaches bank 7 at 651 ps with setup and bank 0 at 313 ps,
       against the 1,078 ps left after the setup uncertainty.
     - none
     - None needed. The cycle budget of the specification still gives 250 um
       for the broadcast, which is about 300 um at eight banks.
     - Path estimate from the guided post-CTS DEF and the SS libraries. Corner
       report after the clock tree of the guided placement, whose worst setup
       slack at SS (+37.4 ps) lies on another path.
   * - DR-33 Arbiter away from the middle of the bank field
     - At eight banks the middle of the bank field (x = 165.48 um) is the back
       of the descriptor memories of banks 3 and 4, which abut there, so no
       channel lies at the middle. The guides put the crossbar's pointer
       registers, and the AND-OR gates whose loads are egress registers only,
       in the east region. After the timing-driven pass the pointers stand at
       x = 258 to 263 um and the AND-OR gates of every bank at a median x of
       256 to 271 um, in the channel of banks 6 and 7. Bank 0's release queue
       head reaches the arbiter and returns to bank 0's free count over 471 um
       and 33 cells, and bank 3's head reaches a lane register over 414 um.
       Estimated with the platform's mean wire RC and a 5% derate, these take
       1,044 and 1,087 ps with setup against 1,078 ps. The same estimate gives
       1,087 ps at bank 0's address pin ``addr_in[7]``, which the corner report
       after the clock tree gives +37.4 ps, the worst slack of the design.
       Placement saw -110.9 ps at bank 0's free count before repair. Eight
       release buses run east to the AND-OR gates, 739 nets at x = 233.9 um,
       where the specification has two lane buses. Neither this stage nor the
       broadcast may gain a register.
     - serious in the guided placement
     - The derivative is placed without guides (run record "Eight-bank
       derivative", section Floorplan). There the crossbar's pointer registers
       stand at x = 183.4 to 192.6 um, in the channel of banks 4 and 5, 18 to
       27 um east of the middle of the field, and the egress lanes at a median
       x of 264 and 304 um. The crossbar's paths are judged by the sign-off
       timing of the routed design, not by a region.
     - Positions, nets crossing vertical cuts and path estimates from the
       guided post-CTS DEF and the SS libraries. Placement without guides:
       register positions from its placed DEF. Sign-off slack of the routed
       design (run record "Eight-bank derivative", section Sign-off).
   * - DR-34 Pin plan of the derivative
     - The ports keep the released block's edges. ``clk`` and ``rst_n`` stand
       at x = 170.27 and 169.26 um, at the middle of the north edge. The 291
       ``s_desc_*`` pins span x = 29.10 to 301.88 um over the bank field (28.62
       to 302.35 um) at a pitch of 0.96 and 0.89 um on M5, about 2 um clear of
       the clock. The 68 completion pins lie at y = 74.75 to 88.48 um between
       the register files (74.64 and 88.56 um), 4.95 pins a um on M4 and at
       least 0.192 um (four tracks) apart, as in the released block. The 262
       ``m_cmd*`` pins take the east edge from 1.40 to 168.44 um (1.58 a um).
       The 54 south pins lie at x = 2.41 to 27.37 um on M5, 2.16 a um and at
       least 0.432 um (nine tracks) apart, about twice the density of the
       released block, because the west region is 26.46 um wide.
     - none
     - None needed.
     - Pins of the guided post-CTS DEF. Floorplan log of the derivative. Run
       record "First routed design and GDS", section Faults and fixes, for the
       completion pins.
   * - DR-35 Tightest global-route area at the south edge
     - Global route of the guided placement gives its tightest area at
       (217.7, 0.0) to (220.0, 2.3) um, 113% of what detailed routing can fill,
       with 0.3% of the die above 100% and no overflow. Without guides it is
       (80.9, 0.0) to (83.2, 2.3) um at 114%. Both lie 0.5 to 2.9 um inside the
       pin edge of an odd bank's descriptor memory (bank 5 at x = 217.196 um,
       bank 1 at 80.332 um), at the channel mouth on the south edge. The memory
       blocks M1 to M4 from y = 1.104 um, so only the strip below it keeps M2
       and M4.
     - minor
     - None in the floorplan. The six-bank placement had the same 113%, and
       the first routed six-bank design, at 112%, had no violation. The
       derivative's first detailed route left 42 violations, shorts on M6 over
       the descriptor memories and not at the south edge, which a further
       pass of the router cleared (run record "Eight-bank derivative", section
       Routing).
     - Global-route logs of the guided and unguided placements. Run
       records "Placement at six banks" (113% at 180.1, 0.0 um) and "First
       routed design and GDS" (112%, no violation).
   * - DR-36 Rows, taps and pin access around the memories
     - The narrowest row segment is 14.53 um, behind the wait-list memories of
       two neighbouring tiles. No row lies in the 0.144 um gap between a
       descriptor and a wait-list memory or in a halo. Every row segment ends
       in an endcap, and the taps stand 50 um apart in each row and 25 um apart
       between alternate rows, so no channel site is more than 16.3 um from a
       tap in its own row. The lowest wait-list pin lies 0.192 um (four M4
       tracks) above the top edge of the descriptor memory, the spacing that
       routed without violation in the released block. Each memory clock buffer
       stands 1.5 to 2.7 um from its pin.
     - none
     - None needed.
     - Rows and cells of the guided post-CTS DEF with the memories' LEF pins.
       Run record "First routed design and GDS", section Faults and fixes.
   * - DR-37 Slot state outside its tile at eight banks
     - The space behind a wait-list memory gives 296 um2 of rows against
       577 um2 for a bank's 1,584 slot-state flops, and in the guided placement
       it holds 1 to 181 of them a bank. Bank 7 has 1,377 of its slot-state
       flops in the east region (x = 302 to 336 um), bank 0 has 761 in the west
       region, bank 5 has 808 in the tile of banks 6 and 7 and bank 2 has 291
       in the tile of banks 0 and 1. Bank 7's wakeup registers are in the east
       region as well. Setup and hold are met.
     - none
     - None needed. The north strip of 41.5 um and the side regions, 40% (west)
       and 33% (east) full, take the spill. The specification (section
       Arrangement) places the slot state behind the wait-list memories, and at
       six banks much of the slot state of banks 0, 4 and 5 was placed outside
       its tile too (DR-27).
     - Post-CTS DEF of the guided placement, flops by region.
   * - DR-38 Outline of the derivative not derived in the specification
     - The derivative's layout settings give its core as 335.232 x 167.67 um
       and cite a specification section "Eight-bank derivative", which does not
       exist. The specification's tables describe six banks only (14 macros,
       three tiles, 24 um channels, 250 um of broadcast). The settings agree
       with the first synthesis. (16,848.9 + 14,606.6) / 0.56 = 56,170.5 um2
       gives 335.17 um at 2:1, rounded up to 335.232 um, and 167.56 um, rounded
       up to 621 rows (167.67 um). The die is 339.66 x 169.83 um, 2.0000 to 1
       and 57,684.5 um2 (at most 57,685). Four tiles of 68.432 um leave
       26.46 um west, 35.04 um east and a north strip of 41.50 um, above the
       minimums of 25, 33 and 18 um.
     - minor
     - The specification now has section Eight-bank derivative, with this
       derivation, the region table, the 35 um channel and the pins. The
       cycle budget keeps its six-bank estimates, and the eight-bank cycles
       are judged by the sign-off timing.
     - Floorplan log of the derivative, checked against the figures above.
       Sign-off goals on core and die (``signoff/divot_cxs_b8.toml``).
   * - DR-39 Bank count of the derivative
     - The testbench may not override parameters, so a derivative with eight
       banks cannot be built from the top level's parameter default of 6
       without an RTL change.
     - minor
     - The top level takes ``BANKS`` from the define ``CXS_BANKS``, whose
       default is 6, and the derivative's design description defines it as 8.
       It is the only change of the frozen RTL. The released block's
       synthesized netlist and final DEF built from the new tree equal
       release 1.1's.
     - Sign-off ``design`` and ``bench`` of ``signoff/divot_cxs_b8.toml`` (the
       testbench's bank count check reads 8 from ``ID``). Run record
       "Eight-bank derivative", section Released block.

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
   * - DR-40 Completion words of one use meet from both ports
     - In a random case a use starts with an empty completion word on one
       port and is finished by a word on the other. The queues keep order only
       within a port, so both words can reach the scoreboard as one pair,
       added port 0 first, and the finishing word counts before the empty
       one. The scoreboard then flags ``OVER`` where the model, which keeps the
       case's order, does not. At eight banks ``random3`` failed on it
       (register ``ERR`` read 0x0010 at cycle 1399). The six-bank random cases
       fail the same way with other testbench seeds (``random3`` at 16 of 41
       seeds, ``random1`` at 4).
     - minor
     - The interface leaves the order of two ports' words free, so the design
       is not changed. The case generator sends the finishing word on the
       port of the empty word, first at eight banks and since release 1.3 at
       both bank counts, and ``make cases-check`` holds the case files to it.
     - ``random1`` to ``random3`` at six banks and ``b8/random1`` to
       ``b8/random3`` at eight, which pass at testbench seeds 1 to 41
       (``make random-seeds`` at six banks; run record "Release 1.3").
   * - DR-41 Release rate under priority arbitration
     - At eight banks the workload run gives 1.998 releases a cycle against
       2.0. With ``ARB[0]`` at 1 (its reset value) the head of bank 0's queue
       has the lowest priority from cycle 1403 to 1420 and is granted four
       times, so its queue stays full and its walker stalls. Banks 1 to 3, busy
       with an append about every second cycle on their descriptor ports and
       held by the free-entry bound, cannot make up its share, and at cycle
       1420 only bank 0 offers a chunk. Six banks give the same 1.998 at
       case seeds 3, 5, 7 and 8, and 2.000 at the committed seed. With
       ``ARB[0]`` at 0 every seed gives 2.000 at both bank counts.
     - serious
     - A free queue of ten places in place of six (``FREE_QUEUE`` in
       ``rtl/cxs_bank.sv``), at both bank counts. Four releasing banks have
       exactly two releases a cycle of descriptor-port capacity, since each
       chunk costs a walker read and either an append write or a spill. Under
       priority arbitration the shares are unequal, and a passed-over bank
       can keep its port busy only by reading ahead into its release queue.
       The walker may read only while the free queue, the freed entry, the
       release queue and the read in flight stay below the free queue's
       places. A free queue waits at its spill threshold of four with a
       freed entry beside it, so ten places are the fewest that let such a
       bank fill all four places of its release queue. The cost is 36
       flip-flops a bank. Six release-queue places did better on the rate
       but took the six-bank synthesis to 102,272 cells, over the ceiling of
       100,000.
     - ``make release-rate``: the workload case at case seeds 1 to 40, six
       and eight banks, ``ARB[0]`` at 1 and at 0. All 160 figures are 2.000
       but one: eight banks at case seed 36 give 1.998, a listed miss (run
       record "Release 1.3"). The free-entry test and its mutants in the
       bank's unit testbench. Sign-off goals of all three configurations.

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
