Clock tree trial of the tag partition
=====================================

The clock tree stage ran on the placed tag partition to try the tree settings
before the partitions' later stages: SRAM clock pins taken off before the tree and hung on the
register tree's nearest leaf after it, clock wires estimated on M5, the SDC read again with the
tree built so that port budgets count from the registers' mean clock arrival, then timing
repair with a hold margin of 20 ps. The hooks ran as planned::

    [INFO FLW-0932] SRAM clock: engine\[0\].u_queue.u_sram.u_macro/clk on clknet_leaf_67_clk_core_regs.
    [INFO RSZ-0046] Found 2148 endpoints with hold violations.

.. image:: images/foil_tag_cts.png

Results
-------

Slow corner for setup, fast corner for hold, propagated clocks, placement parasitics. The first
run had RTL fc17591 and a hold margin of 20 ps, the second RTL 2501693, with the engine
handshakes registered ahead of the counters, and a margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - placed, run 1
     - tree, run 1
     - placed, run 2
     - tree, run 2
   * - setup WNS
     - +13.1 ps
     - -8.2 ps
     - +62.1 ps
     - +3.8 ps
   * - setup TNS
     - 0
     - -28.7 ps
     - 0
     - 0
   * - hold WNS
     - -4.4 ps
     - +17.7 ps
     - -6.5 ps
     - +9.8 ps
   * - cells
     - 7,446
     - 10,215
     - 7,425
     - 8,855
   * - hold buffers
     -
     - 2,496
     -
     - 1,156

Register to register, the worst path keeps 280 ps. The three failing endpoints are the event
counters behind the engine ports::

    counter[93]$_SDFFE_PN0P_/D    required 1395.05  arrival 1403.26  slack -8.21
    counter[157]$_SDFFE_PN0P_/D   required 1391.05  arrival 1397.53  slack -6.49
    counter[156]$_SDFFE_PN0P_/D   required 1391.11  arrival 1396.12  slack -5.00

``grant_taken = grant_valid & grant_ready`` and ``unlock_taken = unlock_valid & unlock_ready``
take ``engN_grant_ready`` and ``engN_unlock_valid`` straight from the ports into the 32-bit
increments of ENG_GRANTS and ENG_UNLOCKS. With 700 ps outside and the carry chain inside,
these paths fail once the tree's latency is counted. They need a register at the port, which is
a change of RTL, which the second run has.

In the second run the worst path is the one from ``eng2_grant_ready`` to the queue SRAM's read
address (+3.8 ps). It loses 58 ps to the tree, since the SRAM's clock pin sits on a register leaf
while the port's budget counts from the registers' mean arrival. It is the tag partition's
critical path now, and a register between the grant port and the read decision would give it
a full cycle.

Most hold buffers sit on the scan paths, where a flop's QN drives its neighbour's SI directly,
and on the port registers, whose minimum input delay is 0. At a margin of 20 ps, 2,496
buffers added 6.9% of area. At 10 ps, which still covers the 4 to 6 ps by which flat timing
reads hold worse than the block alone, 1,156 were needed (the RTL also changed between the two
runs).
