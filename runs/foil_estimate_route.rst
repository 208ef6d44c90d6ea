Top to GDS on estimated partition views
=======================================

This run took the top through the clock tree, routing and the GDS on the partitions' views from their
placement (bank 94.608 x 100.71 um, tag partition 42.876 x 96.66 um), so that the run on the
final views only repeats known steps. Every figure here is an estimate. Those views were written
with ideal clocks, so their ``clk_core`` pin carried the whole flop load (1,448 fF) and a clock
latency of 78 ps. The run used a run-time copy with 3 fF on that pin and left the latency as written,
since the views' timing arcs hold no more than that.

.. image:: images/foil_estimate_route.png

Floorplan
---------

The tag partition now stands at the east edge, 5.39 um from it (the 1.08 um core margin and the
4.32 um strip for the engine wires), at the north end of the east column. The top logic takes
the 64.5 um between the bank 1 and 3 column and the tag partition, the spine and the middle
channel. The outline is unchanged at 335.07 x 215.73 um (1.55:1), since the spine at W/3 sets
the width. ``scripts/check_floorplan`` passed 35 of 35 items on the placed top. With the tag
partition moved 58 um west in a copy of the database it failed two::

    FAIL foil tag partition on the east edge: u_tag R0, 83.69 um from the east edge, at most 5.45
    FAIL foil top logic between bank 1 and the tag partition: -13.84 um from bank 1 to the tag partition, 0 cells beyond the 12 um channel

Clock tree
----------

The tree builder would hang the five partition clock pins on one macro tree with the wrong
insertion, so the top's hooks take them off before the tree. After it, a repeater chain runs
from ``clk_core`` up the spine to a hub where the spine meets the middle channel, and on to a
buffer beside each partition's pin, a repeater every 50 um. Each partition's registers then
see the clock at its pin's arrival plus its view's latency. Delay buffers (BUFx4, about 24 ps)
go in ahead of the earliest of the two top trees and the five branches until each lies within
12 ps of the latest.

The first trial called ``insert_buffer`` with one load pin, which crashed in
``odb::_dbBlock::makeNewName`` (signal 11), so the hook now edits the database itself. The
second measured the partitions on the uncorrected views: their pins sat 1,000 ps late behind
1.4 pF. With the copy, the trees came out at:

.. list-table::
   :header-rows: 1

   * - arrival at the registers, slow corner (ps)
     - clk_core
     - clk_axi
     - banks 0 to 3
     - tag partition
   * - tree alone
     - 234
     - 128
     - 278 to 281
     - 385
   * - balanced to the latest arrival
     - 348
     - 341
     - 341 to 344
     - 348

The full rerun aimed at the latest value of each round instead, and every buffer that overshot
raised the target, so the trees ratcheted up to 513 to 535 ps and hold repair added 1,401
buffers. The target is now fixed before the first delay.

Two constraint faults showed once the tree had latency. With ``test_mode`` free in the flow,
the synchronizer bypass put ``rst_core_n`` on the AXI read data registers under the reset bound
(-105.8 ps at the tree), a path that no mode has, so the flow now holds ``test_mode`` at 0 as
sign-off does. The reset bound itself then failed at global route (-55.1 ps at
``u_core_reset_sync.first_n``): the input delay counts from the mean clock arrival, which
``-ignore_clock_latency`` leaves on the data side. The bound now adds that latency back.

Routing
-------

Global route first stopped with 13 overflows, all at the mouth of the middle channel between
banks 1 and 3 (x 143 to 148 um), where the banks' pins meet the wires to the tag partition::

    M2              847721         77504            9.14%             1 /  0 /  5
    M4              779836         56578            7.26%             1 /  0 /  6
    M6              490873         23646            4.82%             1 /  0 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

Every layer was under 10% used, so the layer adjustment was lowered from the platform's 25% to
15%, set before global route so that placement is unchanged. Setting it through FASTROUTE_TCL
did nothing, since the floorplan stores that value in the database.

.. list-table::
   :header-rows: 1

   * - figure
     - 25% adjustment
     - 15% adjustment
   * - overflow
     - 13
     - 0
   * - global route wire
     - 159,130 um
     - 151,912 um
   * - detailed route violations
     - not run
     - 3,936 after the first pass, 0 after the seventh
   * - detailed route time, 4 threads on a loaded machine
     -
     - 26 min, 12.4 GB

Fill, the final report and the GDS ran in 2 min 47 s. The flow's own drop analysis, fed over
every top strap, read 3.3 mV on VDD. The GDS merge took the tag partition's GDS of its own
earlier run and left the bank empty, since it had none yet.

The final report then warned on every node of the delay buffers' nets::

    [WARNING STA-1652] .../6_final.spef line 387731, pin clk_axi_delay_4:12 not found.

A delay buffer and its output net had one name, so the parasitics' node names read as pins of
the buffer. The nets now take a suffix of their own.
