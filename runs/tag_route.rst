First full pass of the tag partition
====================================

This pass took ``foil_tag`` from synthesis to GDS and its views in one pass, on RTL 58ab1b3. It has
both changes of the tag fix: the unlock crossbar that takes either entry of an engine's port,
and the grant queue's SRAM access decided from registered state (9b8fe31), so
``engN_grant_ready`` no longer reaches the SRAM's address and enables.

.. image:: images/foil_tag_final.png

Floorplan
---------

Synthesis gave 7,519 cells with 1,523 flops, 32 clock gates and the four SRAMs, and 1,000 um2
of standard cells. The scan swap adds 0.0729 um2 to each flop, so the core holds
1,000 + 1,523 x 0.0729 = 1,111 um2 of cells at 53% beside four SRAMs with their row halos
(4 x 18.88 x 23.76 = 1,794 um2), which needs 3,891 um2. The column of four SRAMs sets the
height: 95.04 um of core leaves exactly one halo of 1.08 um between two SRAMs. The core is
40.986 x 95.04 um and the die 43.146 x 97.2 um. The top places the partition on its east edge,
behind the strip for the engine wires, and the die adds no height to the top's outline, which
two banks and the middle channel set.

Engine ports stand on the east edge, bank channels on the west edge, and clock, reset, scan
and the counter read channel on the south edge. The SRAMs keep their pins facing east, to the
engine-port logic.

Stages
------

Slow corner for setup, fast corner for hold, from the flow's own reports.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - cells
     - notes
   * - placement
     - +89.5 ps
     - -6.2 ps (ideal clocks)
     - 7,696
     - 1,122.7 um2 of cells; worst path is ``scan_en``, free in the flow
   * - clock tree
     - +15.6 ps (after global route repair)
     - +10.0 ps
     - 9,054 with taps
     - 1,076 hold buffers at a 10 ps margin, most on the scan chains and port registers
   * - global route
     - +15.6 ps
     - +10 ps
     -
     - no overflow; M2 36%, M3 42%, M4 to M6 under 9%
   * - final
     - +37.3 ps
     - 0 misses
     -
     - design area 2,745 um2 with the SRAMs, 70% of the core

Detailed routing took 25 minutes on 4 threads and ended clean::

    [INFO DRT-0199]   Number of violations = 3117.
    [INFO DRT-0199]   Number of violations = 389.
    [INFO DRT-0199]   Number of violations = 290.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

The worst setup path at the end runs from the engine grant port into the queue's read pointer,
which is a register now, with 37 ps to spare::

    eng2_grant_ready (in)                            700 ps outside
    hold1673, input291 (BUFx2)                        975.1
    OR2x2 (fanout 20), NOR2x1, AND3x1, AND2x2, AND3x1  1234.5   pop and read decision
    INVx1, OA22x2, XOR2x2, AND2x2                     1328.5
    engine[2].u_queue.read_pointer[6]/D               slack +37.3

The views (LEF abstract and slow, fast and typical Liberty, each corner in its own session,
from the SDC without drivers) are in ``build/foil_tag/views``.
