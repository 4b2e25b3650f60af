=====================================
Reset paths to the ring output
=====================================

1 Run
=====

The first synthesis against the functional constraints used a trial netlist
in which the intake and bank units were stand-ins, because their RTL had not
landed. Synthesis reported the ring clock as missed by 873 ps, and the timer
showed the path from ``ring_rst_n`` to ``ring_out`` under the reset bound:

.. code-block:: text

   Startpoint: ring_rst_n (input port)
   Endpoint: ring_out[0] (output port clocked by ring_clk)
    1100.00 1100.00   max_delay
   -1800.00 -700.00   output external delay
           -944.35   slack (VIOLATED)

2 Cause
=======

``ring_out`` is the output register gated by the ring domain's reset, so it
falls to idle as soon as ``ring_rst_n`` falls. The timer counts the 1.8 ns
output budget against the 1.1 ns bound of the asynchronous reset, which no
path can meet. The drop happens at no ``ring_clk`` edge, so the word that the
neighbouring node samples across it is lost whatever the delay.

3 Fix
=====

Both modes keep the 1.1 ns bound on every other path of both reset pins and
add one setup false path from ``ring_rst_n`` to ``ring_out``, with its reason
above it. The paths from ``rst_n`` to the ready and valid outputs keep the
bound, less their output budgets (545 ps to ``s_desc_tready``, 655 ps to the
others).

The figures before and after are given in the following table.

==================================  ==========  ==========
Figure                              Before      After
==================================  ==========  ==========
Worst slack to ``ring_out``         -944 ps     +1,885 ps
Early sign-off run, both modes      not run     PARTIAL, 4 checks pass
Exceptions without a reason         0           0
==================================  ==========  ==========

4 Open
======

The path from ``rst_n`` through the core reset synchronizer to the output
gates at the far edges was met only on the trial netlist. It is timed again
on every placed design.
