Top placement with the partitions as black boxes
================================================

The top was placed before the partitions had abstracts, to prove the floorplan scripts on the
real top RTL. Each partition was a black box of the size that its flow configuration gives
(foil_bank 72.036 x 76.95 um, foil_tag 58.968 x 97.2 um), with its RTL ports as pins and no
timing arcs. The bank's pins sat on its south edge in the western 40%, as the bank flow places
them. The bank instances were taken without their N_LOCK override, since a black box or a
hardened block takes no parameter.

Outline
-------

The die width puts the spine's centre on W/3 with bank 0 on the west core edge:
W = 3 x (1.08 + 72.036 + 16) = 267.348 um, 267.354 um on the site grid. The height is two banks
and the middle channel inside the core margins: H = 2 x 1.08 + 2 x 76.95 + 12 = 168.06 um,
168.21 um on the row grid. The outline is 1.59:1.

.. list-table::
   :header-rows: 1

   * - item
     - placed
   * - spine
     - x 73.13 to 105.12 um, centre 0.01 um from W/3
   * - middle channel
     - 12.00 um, both columns
   * - bank 1 to tag channel
     - 12.00 um
   * - tag partition
     - x 189.15 to 248.12 um, y 69.70 to 166.90 um, 19.23 um from the east edge
   * - keep-out
     - x 79.11 to 99.14 um, y 116.10 to 136.35 um (centre W/3, H - H/4, edges on the site and row grid)

The tag partition is narrower than the bank column, so the width that the spine sets leaves an
18 um strip east of it, which only the engine wires cross.

First run: taps in the keep-out
-------------------------------

Detailed placement stopped on its own check::

   [WARNING DPL-0004] Placed in rows check failed (38).
    TAP_TAPCELL_ROW_426_2_3445
   [ERROR DPL-0033] detailed placement checks failed.

The rows ran through the keep-out, and the tap cell step ended each row segment one site inside
the placement blockage (TAP_TAPCELL_ROW_426_2_3445 at x 99.090 um against a blockage edge at
99.118 um). The floorplan hook now cuts every row at the keep-out after it creates the
blockage and the M1 to M4 obstructions, and the keep-out edges lie on the site and row grid.
The grid generator then also leaves its M1 and M2 rails out of the keep-out.

Second run
----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells (without the partitions)
     - 4,551, of which 1,032 flops, all scan
   * - cell area
     - 687.0 um2, 4.3% of the core outside the partitions
   * - threshold mix
     - LVT 38.1%, RVT 49.7%, SLVT 12.2%
   * - setup WNS, slow corner
     - +227.4 ps (TNS 0)
   * - hold WNS
     - +11.5 ps
   * - scan chains
     - 86 to 91 on clk_core, 152 or 153 flops each; 92 and 93 on clk_axi, 59 and 60 flops
   * - scripts/check_floorplan on the top
     - 35 passed, 0 failed

The slack covers the top's own paths only, since the black boxes have no arcs, and comes from
the flow's SDC with scan_en and test_mode free. It is no estimate of the placed WNS with the
partitions' views. The check was shown to fail on a bad input: with u_bank1 turned to MX in a
copy of the database it reported the orientation and the middle channel and exited 1.
