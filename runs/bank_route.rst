First full pass of the bank partition
=====================================

This pass took ``foil_bank`` from synthesis towards GDS with N_LOCK = 48, 21-bit intake fragments and
the 42-bit debug answer (RTL 8d81c6b), on 8 threads.

Floorplan
---------

Synthesis gave 29,067 cells with 4,314 flops, 336 clock gates and the four register files, and
3,684.7 um2 of standard cells (against 31,842 cells and 3,990 um2 at N_LOCK = 64). After the
scan swap (0.0729 um2 a flop) the cells take 3,684.7 + 4,314 x 0.0729 = 3,999 um2, which at
53% beside the macros and their row halos (947 um2) needs 8,493 um2 of core. At the earlier
aspect the core is 89.262 x 95.31 um (8,508 um2) and the die 91.422 x 97.47 um, down from
94.608 x 100.71 um. The macros and pins stay as before: wait queues in the north corners with
the count stores below them, pins facing the middle, and every signal pin on the south edge in
its western 55%.

.. image:: images/foil_bank_grt.png

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS (fast)
     - notes
   * - placement
     - +51.2 ps
     - -2.2 ps (ideal clocks)
     - 27,972 cells, 3,923.6 um2, 8.2% SLVT; worst path ``decided_slot0`` to the engine credits
   * - clock tree
     - +0.1 ps with ``scan_en`` free
     - +10.0 ps
     - 2,398 hold buffers at the 10 ps margin, 31,789 instances with taps
   * - global route, first
     - +7.0 ps
     - +10 ps
     - no overflow; M2 52%, M3 52%, M4 25%, M5 16%, M6 1.9%

After the tree the flow's worst path is ``scan_en`` into the clock gates' SE pins, which only
exists with ``scan_en`` free; sign-off holds it at 0 in functional mode and times it at 10 ns
in shift mode. The worst functional path after global routing runs from ``decided_slot0[2]``
to the enable of a lane 1 fill gate (+7.0 ps).

First detailed route: stopped
-----------------------------

Detailed routing did not converge at a useful rate::

    [INFO DRT-0199]   Number of violations = 14410.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
    EOL                  0    804      0    197      0    118      0     10      0
    Metal Spacing       55    378      0   1397      0    289      0    114      0
    Short                0   1252     51    469     12    224     31     62      0
    eolKeepOut           0   4269      0    673      0    534      0     54      0
    [INFO DRT-0199]   Number of violations = 2828.
    [INFO DRT-0267] cpu time = 03:33:51, elapsed time = 00:32:18

The first pass took 20 minutes and the second 32; the third stood at 2,347 faults after
30 minutes more, when the run was stopped (90 minutes in all). Most faults were end-of-line and
spacing on M2 and M3. Global routing had left those two layers half full and M6 nearly
empty, so the detailed router worked on the layers that also carry every pin access. The tag
partition, with M2 at 36% and M3 at 42%, routed clean in four passes. In the bank the first
pass slowed down in its last fifth, the north rows beside the register files. Counted by cell
centres on the globally routed database, the cells in front of lane 1's wait queue
(x 72 to 81 um, y 72 to 90 um) fill 95% of the area, with 814 cells, 4,178 pins and 134 hold
buffers, and two other 9 um bins beside the lane 0 macros reach 88% and 97%, against 58% in
the middle of the partition (30 to 60 um square). The ECO regions in front of the count stores
stay at 28% and 32%, as intended. The hold buffers are not the main part of the crowding: 249
of the 2,478 lie within 8 um of a register file's side.

Second detailed route
---------------------

A hook before global routing now lowers the room that global routing counts on M2 to half and
on M3 to 40%, and on M4 to M6 to 85%, so that long wires go up and the lower layers keep
their tracks for pin access. The placement and the tree stay as they were.

.. list-table::
   :header-rows: 1

   * - global route
     - M2 demand
     - M3 demand
     - M4 demand
     - M5 demand
     - M6 demand
     - overflow
     - setup WNS
   * - first
     - 103,805
     - 146,753
     - 54,333
     - 34,447
     - 2,705
     - 0
     - +7.0 ps
   * - second
     - 77,268
     - 125,981
     - 78,395
     - 56,423
     - 5,093
     - 0
     - +1.0 ps

The second detailed route, on the same tree, has fewer faults at each pass but converges at
about the same rate: 11,999 after the first pass (22 minutes) against 14,410, and 2,103 after
the second (30 minutes) against 2,828. The lower layers' share was not the main cause. The local
crowding beside the register files remains, and the next floorplan has to take it out:
room in front of lane 1's wait queue, where the ECO region below it pushes the logic up,
and a density limit on the bins beside the macros' pin edges through the tree and its hold
repair, not only in global placement.

The second pass was stopped at the end of that session, before it finished.

Third pass: routed clean
------------------------

The frozen RTL (``2e6938b``) gave 29,020 cells with 4,316 flops (run bank-synth-3). The die,
the macros and the pins stay as they were. Two changes to the floorplan and legalization take
out the crowding that the first two passes showed:

- The register files' constant pins (write masks and unused data bits, 332 pins) had a tie
  cell each, in the rows in front of the pin edges. They now share 24 tie cells, 16 pins to
  one, taken in order along the edge (flow/common/tie_share.tcl).
- Legalization, the tree and global routing keep one free site on each side of every cell
  (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``), so the clock gates and buffers that the tree
  moves into the side-flop clusters spread out instead of filling the rows.

Counted in 9 um bins after the tree, the densest bin fell from 95% to 84%. Global routing
then used M2 60% and M3 58% of their reduced room with no overflow, and detailed routing
converged:

::

    [INFO DRT-0199]   Number of violations = 11924.
    [INFO DRT-0199]   Number of violations = 2085.
    [INFO DRT-0199]   Number of violations = 1611.
    [INFO DRT-0199]   Number of violations = 81.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing took 1 h 55 min on 8 threads (peak 14.8 GB). The flow's final report reads
setup -6.7 ps at the slow corner (TNS -46.7 ps) from lane 1's count store to
``wake_mark[20]``, the count loop, and 5,083 um2 (60%) with 2,294 hold buffers, 1,832 of
them on scan-in pins. Sign-off's figures are in the sign-off record of this run.

.. image:: images/foil_bank_final.png

Two other runs from the same synthesis were compared up to global route and stopped once this
one converged:

- Padding in global placement as well (one site, placement density 0.70): 2,178 hold
  buffers, the same layer use within 2.5 points, and a first detailed pass of 11,528 faults.
- Hold repair allowed to use the platform's hold buffers HB1xp67 to HB4xp67, which the
  platform bars with the other fractional-drive cells: 326 hold cells in place of 2,294, for
  42 um2 more area and the same layer use. It is the lever if a later pass needs fewer cells
  in the lanes.

Fourth pass: supply straps over the register files, their own clock buffers, and the ECO stage
-----------------------------------------------------------------------------------------------

bank-signoff-1 left three misses, each with a cause in the layout:

- IR (2.69%): the core's M5 straps stop at a register file's halo, so each file's M4 supply bars
  reached M6 through one M5 strap at its edge and two via stacks. In signoff's current map,
  4.06 mA crossed a single M5-M6 via at (87.97, 61.38). The bank's grid now adds M5 pairs every
  1.08 um over each file (flow/foil_bank/pdn.tcl): 12 strap pieces over each count store and 16
  over each wait queue.
- Clock slew (73 ps at TT): the register files' clock pins hung on the nearest register leaf,
  whose BUFx12 then drove a 26 um wire to the file. Each of the eight clock pins (wclk and rclk
  of four files) now gets a twin of that leaf's buffer on the same input net, placed beside the
  file (flow/foil_bank/post_cts.tcl).
- Setup (-6.7 ps in the count loop): SETUP_SLACK_MARGIN = 20 in the flow, and the ECO stage.

Run bank-route-4 is the flow at 6086910 from the floorplan on (synthesis unchanged). After the
tree the flow read setup +15.6 ps and hold +2.2 ps; after global route +16.7 ps with no
overflow (M2 59%, M3 58%). 689 hold buffers went in at the tree and 49 at global route, against
2,294 in all in bank-route-3. Detailed routing::

    8734 1914 1257 33 21 20 20 0 violations, 0 antenna; 2 h 16 min on 8 threads, peak 15.1 GB

on a machine that also ran other jobs. Design area 5,125 um2, 60%.

.. image:: images/foil_bank_route4.png

The timing ECO stage (``make bank-eco``, flow/common/eco.tcl, since renamed the timing repair
stage, ``make bank-repair`` and flow/common/repair.tcl, to keep it apart from the functional ECO) read the routed database with the flow's
extraction at both corners: setup -0.7 ps on one endpoint, hold +5.4 ps, no slew or load
violation. Its Vt swap on the failing paths changed one cell, ``place4735`` BUFx6f from LVT to
SLVT, for +7.1 ps (hold +5.4 ps); no net needed routing, so the wires stand. In a first try the
swap ran after the incremental global route had started, whose callbacks dropped the wires of
that cell's two nets; sign-off's routing and lvs checks found both open, and the swap now runs
before it. Before the Vt swap existed, the
stage's repair sized five cells and the detailed router then took 20 minutes a pass over the
whole block with 1,863 faults after the first; that run was stopped, and repair that needs
routing stays the stage's fallback.
