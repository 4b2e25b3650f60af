=====================================
Release rate of the workload run
=====================================

1 Run
=====

The testbench's workload run fills every bank, wakes the stacks of banks 0 to
3 and keeps the intake posting while they release. With banks 4 and 5 full,
every append goes to the four releasing banks, each of which must release a
chunk every second cycle and take an append about every second cycle through
one descriptor memory port. At commit 3966e25 the run gave
``FIGURE releases_per_cycle 1.949`` against 2.0 (25 cycles of one release in a
window of 491).

2 Cause and fix
===============

The port was busy nearly every cycle (bank 2: 226 releases, 227 writes and
226 reads in 486 cycles), so the two-entry release queue ran dry whenever the
priority crossbar popped one bank twice in a row, and ready chunks cost a
write and a read each. Queue depth and walker order were measured together on
one build, with the link of the returning read forwarded to the next address:

=============  ================  ================  ================
Queue depth    Ready list at     Ready list at     Ready list at
               most 1 in a row   most 2 in a row   most 3 in a row
=============  ================  ================  ================
2              1.932             1.984             1.986
3              1.986             1.998             1.998
4              1.992             2.000             2.000
=============  ================  ================  ================

Commit 85b919b took the smallest setting that reaches 2.000: four entries,
with the ready list leading at most twice in a row, so a woken stack is still
served at least every third delivery. The cost is 248 flip-flops a bank. All
twelve runs pass after it, and the wakeup latency stays at 8 cycles. The
finding is DR-29 in the review table.
