Whole sign-off run of the tag partition
=======================================

``signoff run signoff/foil_tag.toml -j 4`` ran whole on the first routed tag partition
(flow and configuration at 2413538, RTL 58ab1b3), into ``build/signoff/foil_tag``. It took
83 minutes on a loaded machine, most of it in the bench and its gate-level runs. The verdict::

    SIGNOFF FAIL foil_tag (not signed off): 26 passed; failed: structure, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Timing passed in both modes at both corners, with the port budgets counted from the tree's
mean arrival:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - worst setup endpoint
   * - func, SS
     - +33.7 ps
     - +22.8 ps
     - ``engine[2].u_queue.read_pointer[6]`` from ``eng2_grant_ready``
   * - func, FF
     - +263.3 ps
     - +7.5 ps
     - the same
   * - shift, SS
     - +3.48 ns
     - +22.8 ps
     - the same
   * - shift, FF
     - +3.71 ns
     - +7.5 ps
     - the same

TNS is 0 everywhere. The worst hold is ``bank3_gnt_data[18]`` into its FIFO entry at FF, where
the port's minimum delay is 0. Other figures: 7,515 cells in synthesis, 1,258.8 um2 of cells in
a core of 3,895.3 um2, 47,160 um of wire, 32.2 mW on the workload, no router fault, DRC clean
apart from the 13 rules that stock blocks break too.

Failures
--------

``structure`` failed on one unread input::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

The tag partition declares ``test_mode`` with the other scan ports, and has nothing for it to
control: its reset comes registered from the top and its clock gates take ``scan_en``. The
configuration now allows it with that reason, and ``signoff run --only structure`` passes
(7 of 7 items, into ``build/signoff/foil_tag-structure``).

``record`` failed because ``runs/signoff.csv`` has no row for ``foil_tag`` yet. The next whole
run takes ``--record``. Both the bank's and this item stand in ``signoff/pending``.

Mutants passed with four survivors, among them the reset value of ``ready_seen`` in engine 2's
grant queue and two bits of the event counters' increment, which no short run reaches.
