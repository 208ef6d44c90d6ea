Top placement on the partitions' placed views
=============================================

The top was placed on views of both partitions taken from their global placement, as CI makes
them, so every figure here is an estimate. The bank had grown to 31,842 cells, and its view is
94.608 x 100.71 um. The tag partition's view is 42.876 x 96.66 um. The bank instances were taken
without their N_LOCK override, since a hardened block takes no parameter and synthesis stops on
it (``Module `foil_bank' ... does not have a parameter named 'N_LOCK'``).

Outline
-------

The die follows from the bank column: W = 3 x (1.08 + 94.608 + 16) = 335.064 um, 335.07 um on the
site grid, and H = 2 x 1.08 + 2 x 100.71 + 12 = 215.58 um, 215.73 um on the row grid, so the
outline is 1.55:1. The spine runs from 95.74 to 127.73 um with its centre 0.04 um from W/3, both
middle channels and the channel from bank 1 to the tag partition are 12.00 um, and the keep-out
lies at x 101.69 to 121.69 um, y 151.80 to 171.80 um.

The east column east of that channel is 95.4 um wide, with the 4.32 um strip for the engine
wires. The tag partition fills less than half of it and stands 57.86 um from the east edge, so
scripts/check_floorplan fails "tag partition on the east edge". A tag partition of the same
area shaped about 95 x 44 um would fill the column's north end, with the top's own logic below
it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells (without the partitions)
     - 4,905, of which 1,030 flops
   * - cell area
     - 731.3 um2, 2.5% of the core outside the partitions
   * - threshold mix
     - LVT 40.1%, RVT 53.9%, SLVT 6.0%
   * - setup WNS, slow corner
     - +32.7 ps (TNS 0), eng2_grant_ready into the tag partition
   * - hold WNS
     - +11.7 ps, before the clock tree
   * - scripts/check_floorplan, top and both partitions
     - 76 passed, 2 failed (tag partition on the east edge, tag utilization 48.2%)
   * - flow check of the placed top
     - 1 finding: 16 unconstrained endpoints

The worst path is an engine input: 650 ps outside, 46 ps in the port buffer and 478 ps of the
tag partition's own input path before its register, against the 1,220 ps that the period leaves
after uncertainty. The placed WNS target of -62 ps is met on these views.

A global route of the placed top before the clock tree (make foil-route-estimate) found no
overflow on any layer, with 150,159 um of wire. The busiest layers are M2 to M4 at 7 to 8% of
their capacity, and M7 carries almost nothing, so the wires around the keep-out and through the
12 um channels fit with room to spare at these partition sizes.

The 16 unconstrained endpoints are the top's registers behind bank outputs
dbg_rsp_data[45:42], which the bank drives with constants, so its view has no arc to them. The
top should not register those bits.

Repeater over a partition
-------------------------

The same flow in CI, on the next RTL, stopped in detailed placement::

   [INFO DPL-0035]  wire1545
   [ERROR DPL-0036] Detailed placement failed.

Timing repair had put a wire repeater (BUFx16f_ASAP7_75t_R) at x 152.45 um, y 48.78 um, in the
middle of bank 3, where there are no rows. The legalizer looks only 500 sites and 100 rows
(27 um) away by default, and the nearest row is about 47 um off. The top now lets it move
1,000 sites and 200 rows (54 um), half a partition. The rerun placed every cell, with setup WNS
+49.4 ps, hold +11.7 ps and 712.8 um2 of cells, and the partitions' flow check passed on the
placed top.
