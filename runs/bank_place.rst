Placement of the bank partition
===============================

``foil_bank`` (N_LOCK = 64) was placed through detailed placement at 94.608 x 100.71 um. Lane 0's
wait queue and count store stand on the west edge and lane 1's on the east edge, at the north
end, pins facing the middle. The pins lie on the south edge in its western 55%. The scan swap
and stitch ran in the flow: 4,736 flops on 20 chains of 236 or 237 in the fourth run. A partial blockage (40%)
of 8 x 14.6 um in front of each count store keeps room for the next stepping's arrival grant,
and the grant register's flops have two free sites on each side.

.. image:: images/foil_bank_place.png

Legalization and the ECO blockage
---------------------------------

The first three runs stopped in detailed placement with the same fault::

    [WARNING DPL-0004] Placed in rows check failed (156).
     PHY_EDGE_ROW_198_2_Left_3
     TAP_TAPCELL_ROW_238_2_1089
    [ERROR DPL-0033] detailed placement checks failed.

The legalizer's row check counts any tap or row cap that lies under a placement blockage as
out of its row, even under a partial one. The first run made the blockage with the macros,
before the taps, and it covered the row caps beside the count stores (156). Moving it 2 um away
from the macro left the caps of the rows beside the wait queues under its top (38), and keeping
it one halo inside the count store's height still covered a column of taps (28). The blockage
only has to shape global placement, so the fourth run takes it off just before legalization.
Detailed placement moves cells a few microns at most, so the room stays: after legalization
the two regions are 28% and 30% full, against 53% in the middle of the partition. That is
about 80 um2 free beside each count store, against the 15 to 25 um2 that 150 cells need.

Timing at placement
-------------------

Slow corner, ideal clocks, 5% OCV, 10% on the macros, 30 ps setup uncertainty. The RTL changed
between runs as the bank's timing was worked on.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 (RTL c666077)
     - run 5 (RTL 42444ef)
   * - setup WNS, functional mode
     - +45.4 ps
     - +22.5 ps
   * - setup WNS, flow (scan_en free)
     - +45.4 ps
     - +19.2 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS (fast)
     - -2.3 ps
     - -2.0 ps
   * - cells
     - 30,419
     - 31,922
   * - flops, clock gates
     - 4,736 and 416
     - 4,746 and 352
   * - cell area
     - 4,270.8 um2
     - 4,421.6 um2
   * - utilization (of the core left by macros and halos)
     - 52.3%
     - 54.2%
   * - SLVT share
     - 9.3%
     - 9.1%

In run 4 the worst paths ran from lane 0's count store read data to the lock table's entry
words::

    u_lane0.u_count_store.u_macro/rdata_out[29]   239.8   (218 ps typical, +10%)
    INVx1, NAND2x1, AO21x1 x2, AO22x1, AND4x1      561.3
    AND5x1, AO32x1, NOR3x1, OR4x1, OR3x2           831.8
    INVx11, BUFx6f, BUFx10, BUFx6f                1045.9   fanout 23, 30, 46, 27
    NAND2x1, OA21x2                                1150.9
    u_lock_table.entry[11].word[4]/D               slack +45.4

This is the wake decision setting a lock entry in its decision cycle, with the decision fanned
out to all 64 entries. In run 5 the worst functional path runs from lane 0's registered
operation to lane 1's count store write data, since lane 1 is decided for both of lane 0's
outcomes::

    u_lane0.operation_word[0]/QN                    67.0
    BUFx6f, BUFx2, XOR2x2, OR4x1, OA33x2, AND5x1 x2  390.7   compare with lane 0's word
    AND2x2, AO21x2, BUFx3, OA22x2, AO33x2           661.3
    OR5x1, OR4x1, OR3x1, NAND2x2, INVx2, OA33x2     994.2   count update select
    OR3x1, OA21x2, AO21x1, BUFx6f                  1147.5
    u_lane1.u_count_store.u_macro/wdata_in[33]             slack +22.5

The flow itself, which leaves ``scan_en`` free so that shift paths get hold repair, reads
+19.2 ps on ``scan_en`` to the SE pins of 4,746 flops with the 750 ps channel budget; in
functional sign-off ``scan_en`` is held at 0. Inputs reach their port registers with 318 ps to
spare, and the worst output uses 223 ps of its 470 ps inside the partition. After
legalization the ECO regions are 29% and 31% full, against 58% in the middle.

Both checks pass on ``3_place.odb`` of runs 4 and 5: the placement check (constraints, macros,
supplies) and ``signoff run --early`` (lock, taps, constrained, exceptions and sdc in both
modes). Through global placement, from synthesis, the bank's CI target took 6 min 51 s. The hold
misses are pre-tree, at the SRAM pins.

Clock tree trial
----------------

A sixth run (RTL 2cc1d63) went on through the clock tree stage, with the SRAM clock pins hung on
register leaves after the tree and hold repaired with a 10 ps margin. Placed, it read +24.3 ps
(31,907 cells, 4,432.0 um2, 54.3%). After the tree, with placement parasitics::

    [INFO FLW-0932] SRAM clock: u_lane0.u_count_store.u_macro/rclk on clknet_leaf_14_clk_core_regs.
    [INFO RSZ-0046] Found 2362 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2860 hold buffers.

.. image:: images/foil_bank_cts.png

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree
   * - setup WNS
     - +24.3 ps
     - +14.7 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS (fast)
     - -2.2 ps
     - +9.0 ps
   * - cells
     - 31,907
     - 36,291 (2,860 hold buffers, 1,514 clock buffers)

The worst path after the tree runs from ``u_lane1.released`` through the engine credit sums to
``engine_credit[1][5]`` (+14.7 ps, launch latency 322 ps, capture 278 ps). The tree is not
balanced yet: the count store's read clock arrives at 356 ps and the clock gates at 191 ps,
so the SRAM leaves and the gated branches are the work of the tree stage proper.
