=====================================
Clock tree and hold repair
=====================================

1 Run
=====

The stitched design at 6 banks got its clock trees, a second reading of the
SDC behind the tree, setup repair at SS and hold repair at FF to a margin of
10 ps. Both corners are loaded in one session, with the memories' typical
views in each. Clock wires are estimated on M5, the tree is built of SLVT
``BUFx12f`` cells under a ``BUFx16f`` root, and the memory clock pins are
taken off the clock before the tree is built.

2 Cause and fix
===============

In the first run each memory clock pin was joined straight to the input net
of the leaf buffer nearest to it. A buffer that drives a clock gate alone was
taken for a leaf, and the 25 fF pins of up to four memories then loaded one
net of the upper tree. The flops under those nets came 90 ps late, and the
memories 180 ps early:

.. code-block:: text

   85.85  279.51 ^ clkbuf_5_6__f_clk/Y (BUFx12f_ASAP7_75t_SL)
   89.95  369.46 ^ clkbuf_leaf_64_clk/Y (BUFx12f_ASAP7_75t_SL)
           97.9   network latency g_bank[5].u_bank.u_ram_desc.u_macro/clk
          402.0   network latency g_bank[3].u_bank.wake_valid[0]$_SDFF_PP0_/CLK

Hold repair then added 11,082 cells. Each memory clock pin now gets a
``BUFx4f`` of its own beside the pin, fed from the net two levels above the
nearest leaf buffer that drives flops, so that the tree nets keep their
loads and the memory is clocked about one buffer stage ahead of its flops.

Most of the hold cells are on the scan inputs. The timer times the path from
a flop to the SI pin of the next flop in its chain in the functional mode
too, and at FF a clock-to-output of about 30 ps does not cover the skew of
two leaf clusters. Those paths need the same cells in shift mode, so they
are repaired here.

The figures before and after are given in the following table, from
placement estimates at SS unless marked.

====================================  ================  ================
Figure                                Memories on nets  Memory buffers
====================================  ================  ================
Clock latency at flops                143 to 402 ps     262 to 304 ps
Memory clock pins                     98 to 283 ps      226 to 282 ps
Hold cells added                      11,082            4,858
Setup WNS after repair                0                 +66.5 ps
Hold WNS at FF after repair           0                 +10.0 ps
====================================  ================  ================

The run of the final layout, with the memory gap of the routing record, added
6,794 hold cells and left +19.1 ps of setup and +10.0 ps of hold. The
2,620 endpoints under the margin before its hold repair were 1,168 scan
inputs, 588 flop data pins, 811 memory write data pins and 49 memory
address pins.

3 Results
=========

The clock report (``scripts/clock_report.tcl``) gives the late arrival of
the rising edge at every flop group and memory clock pin. An excerpt of the
routed design at SS follows.

.. code-block:: text

   Corner ss, late arrival of the rising edge at the clock pin (ps)

   Group                                                Clock      Flops      Min     Mean      Max
   ------------------------------------------------------------------------------------------------
   g_bank[0].u_bank                                     clk          640    159.1    176.7    183.5
   g_bank[0].u_bank.u_free                              clk           98    167.2    167.9    168.4
   g_bank[0].u_bank.u_slots                             clk         1584    181.9    184.9    186.3
      ...
   u_egress.u_lane0                                     clk          390    168.3    190.4    192.3
   u_egress.u_lane1                                     clk          390    174.1    194.8    196.0
   u_intake                                             clk          880    158.5    190.4    193.1

   Memory clock pin                                             Clock      Arrival Internal
   g_bank[0].u_bank.u_ram_desc.u_macro/clk                      clk          165.7      0.0
   g_bank[0].u_bank.u_ram_wait.u_macro/clk                      clk          165.7      0.0
      ...
   clk at ss: insertion delay 196.0 ps, spread over flops and memory pins 54.8 ps
   clk at ff: insertion delay 119.5 ps, spread over flops and memory pins 38.1 ps

4 Open
======

The macros' Liberty views give no clock tree inside the memory, so the
internal latency is taken as zero and the memory figures are estimates. The
memories are not all ahead of their flops. Hold is repaired in the
functional mode with the scan inputs timed, and the shift mode's own
constraints are not read by the flow.
