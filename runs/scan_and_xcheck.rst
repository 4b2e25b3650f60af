=====================================
Scan shift and unknown-state check
=====================================

1 Runs
======

The scan shift check (``scripts/scan_shift.py``) traces every chain of the
stitched netlist, ``build/place/divot_cxs.v``, from ``scan_out`` back to
``scan_in`` and then flushes a pattern through all nine chains in the
simulator. The netlist was that of the six-bank placement, before any clock
tree, synthesized from the working tree, whose ``rtl/cxs_bank.sv`` differed
from the last commit that touched the RTL (6f080e4). The unknown-state check
(``scripts/xcheck.sh``) runs the RTL four-state from unknown registers through
a reset of both domains and eight register reads. It was run on the working
tree and on an export of commit 071e152, with the same result.

2 Scan chains
=============

The trace found every scan flop on exactly one chain and every scan enable
fed from ``scan_en`` through buffers and inverter pairs. Six chains pass
pairs of inverters left by timing repair, so the output polarity follows the
count of flops and inverters together. The chains are given in the
following table.

=====  ============  ======  =========  ========  ======
Chain  Clock         Length  Inverters  Inverted  Shift
=====  ============  ======  =========  ========  ======
0      ``clk``       2,072   0          no        pass
1      ``clk``       2,072   12         no        pass
2      ``clk``       2,072   8          no        pass
3      ``clk``       2,072   0          no        pass
4      ``clk``       2,072   8          no        pass
5      ``clk``       2,072   4          no        pass
6      ``clk``       2,072   20         no        pass
7      ``clk``       2,071   6          yes       pass
8      ``ring_clk``  58      0          no        pass
=====  ============  ======  =========  ========  ======

The 16,633 flops agree with the stitch report. With ``scan_en`` and
``test_mode`` at 1, both resets high and both clocks at 10 ns, a run of five
ones and a zero followed by 0011 (64 bits in all, then 16 zeros) was shifted
in for 2,216 cycles. Each chain showed the pattern at ``scan_out`` after
exactly its length in shifts and with the predicted polarity:

.. code-block:: text

   chain 7 length 2071 inverted 1 pass
   chain 8 length 58 inverted 0 pass
   SCAN PASS 9 chains, 2216 shifts

3 Unknown-state check
=====================

Both resets were held low for 20 ns with both clocks running, the inputs were
idle with every data input unknown, and ID, CTRL, ARB, ERR, FULL, FREE_0,
CNT_ARM and CNT_REL0 were then read and fetched over the ring. Sampling
starts at the third falling edge of each clock after the resets fall. The
results are given in the following table.

=============================================  ==========  ======
Outputs                                        Samples     Result
=============================================  ==========  ======
ready outputs, ``m_cmd*_tvalid``               534 (clk)   known
``m_cmd*_tlast`` while ``m_cmd*_tvalid`` high  none        known
``ring_out``                                   147 (ring)  known
=============================================  ==========  ======

Every register read back its reset value (ID 0x6001, CTRL 0x0003, ARB
0x0001, FREE_0 0x0100, the others 0).

Two outputs are judged as the interface allows, because the registers behind
them have no reset. ``m_cmd*_tlast`` is bit ``CMD_LAST_BIT`` of the lane's
data register and is judged only while its ``tvalid`` is not low, so the idle
run never judges it. The data word of a read or fetch response carries the
read-data register (``rdata_q``) and is judged only once a fetch has been
accepted. With ``--strict`` both are judged in every cycle, and the check
then fails on the current RTL:

.. code-block:: text

   XCHECK m_cmd0_tlast unknown in 534 samples
   XCHECK m_cmd1_tlast unknown in 534 samples
   XCHECK ring_out unknown in 1 samples

4 Failing cases
===============

Each check was run once on a bad input and failed as expected. The cases are
given in the following table.

===========================================  ===================================  ==========================================
Case                                         Change                               Seen
===========================================  ===================================  ==========================================
``tests/cases/scan_broken_chain.py``         SI of a bank 3 flop taken from the   chain 4 length 2071 inverted 1, expected
                                             flop two places back                 2072 inverted 0
same damaged netlist, traced                 as above                             1 scan flop on no chain
``tests/cases/xcheck_cxs_egress_lane.sv``    reset of ``out_valid_q`` removed     ``m_cmd*_tvalid`` unknown from clk edge 21
                                                                                  (516 samples), CNT_REL0 reads unknown
===========================================  ===================================  ==========================================

In the scan case the expectation comes from the good netlist and the
simulator runs the damaged copy, so the failure is found by the shift itself.

5 Run times
===========

The run times on the shared machine are given in the following table.

==============================  ========
Run                             Wall
==============================  ========
Scan trace and shift            4.8 s
Scan case                       6.8 s
Unknown-state check             0.6 s
Unknown-state case              0.6 s
==============================  ========

The trace takes about 2 s and the simulation of 2,216 shifts 2 to 3 s.

6 Open
======

The cell models run at zero delay, and the flops and the synchronizer flops
are modelled in ``tests/scan/asap7_cells.v``, not taken from the kit, whose
flop models read their data through the nets of their timing checks. Both
clocks rise together in the shift, so a chain that mixed clocks would still
pass here. The stitch builds each chain from the flops of one clock. The netlist has no clock tree
yet, and the shift should be repeated on the routed netlist. Capture, ATPG
and fault coverage are not covered. The unknown-state check sends no traffic,
so ``m_cmd*_tlast`` is not judged at all. Resetting the lane's last bit and
``rdata_q`` in the RTL would let ``--strict`` become the normal run.
