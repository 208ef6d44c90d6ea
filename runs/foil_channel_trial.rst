Channel to the tag partition (channel-trial-1)
==============================================

The plain channels between partitions must be at most 12 um wide. The two middle channels are
12.00 um, but 61.07 um lie between the bank 1 and 3 column and the tag partition (foil-final-5):
the 12 um channel and 49 um of top logic (289 cells). The die width is set by the keep-out, whose
centre must lie at W/3 with bank 0 on the west core edge, so 3 x (1.08 + 91.422 + 16) = 325.5 um.
The banks' column, the spine and the tag partition need only 276.5 um of it, and the tag
partition stands at the east edge so that the engine ports land on its port registers. The
remaining 49 um fall between the banks and the tag partition.

We moved the tag partition west to a 12 um channel and compared the engine ports' paths at
placement. Run channel-trial-1 is a fresh clone of ``d364488`` with the partitions' views as
globally placed (``make ci-views THREADS=4``), then ``make foil-place THREADS=4`` twice: once as
committed and once with ``runs/trials/channel-trial-1.patch``, which puts the tag partition's
west edge 12 um east of bank 1. ``runs/trials/channel-trial-1.tcl`` reported the paths through
the engine ports on each placed database, with parasitics estimated from placement and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - tag partition at the east edge
     - moved west
   * - channel from bank 1 to the tag partition (check_floorplan)
     - 61.07 um (FAIL)
     - 11.97 um (PASS)
   * - tag partition from the east edge
     - 5.36 um
     - 54.46 um
   * - setup slack, eng2_grant_ready into the tag partition, SS
     - +144.0 ps
     - +114.0 ps
   * - setup slack, tag partition to eng0_grant_valid, SS
     - +362.3 ps
     - +336.9 ps
   * - worst setup slack of the top, SS
     - +144.0 ps
     - +114.0 ps
   * - worst hold slack, FF
     - +11.8 ps
     - +11.8 ps

The input path loses 30.0 ps, all of it in the 49 um of wire from the pin to the tag partition::

    base   650.0 v input external delay    1.6  651.6 v eng2_grant_ready (in)
                                           29.4  680.9 v input40/Y (BUFx2_ASAP7_75t_L)
    west   650.0 v input external delay   23.3  673.3 v eng2_grant_ready (in)
                                           37.7  711.0 v input40/Y (BUFx2_ASAP7_75t_L)

This path is the design's thinnest in flat timing, +2.7 ps at SS on the final layouts (flat-5),
so the move alone would leave it about 27 ps short. Meeting the channel limit needs that margin
back inside the tag partition, from the grant_ready pins to the read pointer, which is a change
of the tag partition and a new layout of both revisions. We have not made it. The channel stays
a listed miss, with its figure, in signoff/pending (check_targets and check_floorplan).

.. image:: images/channel_trial1_west_placed.png

The picture shows the placed top of the moved variant (tag partition beside bank 1). The views
were those of global placement, so the slacks are for comparison only; the flat figure comes from
the final layouts.

Checks
------

``scripts/check_targets`` and ``scripts/check_floorplan`` now hold the gap to the tag partition
to 12 um like every other plain channel, and read the misses that signoff/pending lists under
their names. Each was run on the trial's placed databases (the target check's keep-out wire and
SLVT items fail there by design, since a placed top has no wires and only the top was given)::

    check_floorplan, committed floorplan, no list:
      FAIL foil channel from bank 1 to the tag partition: 61.07 um, at most 12        exit 1
    the same with the gap listed:
      OPEN foil channel from bank 1 to the tag partition: 61.07 um, at most 12 (a listed miss, signoff/pending)
      check_floorplan: 34 passed, 0 failed, 1 open                                    exit 3
    a listed item that no check names:
      FAIL foil channel that does not exist: listed in signoff/pending, but no such check ran
    check_targets, committed floorplan, no list:
      FAIL foil plain channel u_bank1 to u_tag: 215.93 to 277.01 um in x, 61.07 um, at most 12
    the same with the gap listed:
      OPEN foil plain channel u_bank1 to u_tag: ... 61.07 um, at most 12 (a listed miss, signoff/pending)
    moved variant with the gap listed:
      FAIL foil plain channel u_bank1 to u_tag: 215.93 to 227.90 um in x, 11.97 um, at most 12,
           listed as a miss in signoff/pending but met
