Release runs
============

``signoff run --release`` applies the release bars: an item on the pending list fails rather
than stays open. Each run below is whole, on the database that the level's sign-off named, at
``a361c81`` unless the row says otherwise, on 2026-12-26, with other sign-off runs on the
machine's 15 cores at the same time.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
     - figures
   * - bank-release-1
     - ``signoff run signoff/foil_bank.toml --release -j 4``, 06:10 to 09:37
     - SIGNOFF PASS foil_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults
     - setup +19.9 ps at SS, hold +5.4 ps at FF, 39.73 mW at TT, IR 0.91% VDD, bench 13 of 13,
       coverage 100% lines and branches, mutants 29 of 30 and 20 of 20, gatesim 20 of 20, record
       16 of 16 (the figures of bank-signoff-3)
   * - tag-release-1
     - ``signoff run signoff/foil_tag.toml --release -j 4``, 06:10 to 09:33
     - SIGNOFF PASS foil_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - setup +33.7 ps at SS, hold +7.5 ps at FF, 32.18 mW at TT, IR 0.76% VDD, bench 13 of 13,
       coverage 100% lines and branches, mutants 29 of 30 and 18 of 20, gatesim 20 of 20, record
       16 of 16 (the figures of tag-signoff-3)

   * - foil-release-1
     - ``signoff run signoff/foil.toml --release -j 5 -D build=build``, 09:27 to 11:42, at
       ``7f86315``
     - SIGNOFF FAIL foil: 28 passed; failed: levels, record
     - every other check passes with the figures of foil-signoff-4: setup +31.8 ps at SS, hold
       +1.1 ps at FF, bench 16 of 16, coverage, mutants, gatesim 24 of 24, drc, lvs

foil-release-1 started before bank-release-1 and tag-release-1 had ended, and sign-off reads
the partitions' runs for the check of levels at the start of the top's run. Both partitions'
folders were empty then (each run empties its folder first), so levels failed ("no run of its
own has judged this GDS") on both, and power counted the top's own 3.0 mW without the
partitions, which failed the record check against foil-signoff-4's 194.11 mW. Both failures are
of the run's order, not of the design: the partitions' runs pass (above), and the base top's
levels and power passed in foil-signoff-4 and clean-signoff-2.

foil-release-2 is the top's release run again, started after bank-release-1 and tag-release-1
had ended, with their folders in place:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
     - figures
   * - foil-release-2
     - ``signoff run signoff/foil.toml --release -j 6 -D build=build``, 12:31 to 15:00, at
       ``8e91724``, beside the ECO top's run and an ECO routing trial
     - SIGNOFF PASS foil: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - setup +31.8 ps at SS, hold +1.1 ps at FF, 194.11 mW at TT (each bank counted with the
       39.73 mW of bank-release-1, the tag with the 32.18 mW of tag-release-1), IR 1.68% VDD and
       1.76% VSS, bench 16 of 16, gatesim 24 of 24, mutants, drc, lvs, levels 2 of 2, record 18
       of 18 (the figures of foil-signoff-4)

With it, every level of the base revision passes ``signoff run --release``.

The pending row ``mutant_netlist`` names a fault of the netlist that sign-off writes for the
bank's mutant runs; no item of the base bank fails on it, so the release bars pass.

ECO revision
------------

Both ECO configurations were started with ``--release`` on 2026-12-27 at 10:22, at ``616cf84``,
into folders of their own (``--out``), on bank-eco-fix-8 and on the ECO top with its views and
GDS, after bank-eco-signoff-7 had ended and beside foil-eco-signoff-4 and the clean clone's bank
run. Neither ended: both waited over an hour on single-threaded compiles of the bench (the
Verilator model's 13.8 MB function, one compile in each run at a time), and both were stopped at
12:35 so that the session could land. Neither gave a verdict.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - state at 12:35
   * - bank-eco-release-1
     - ``signoff run signoff/foil_bank_eco.toml --release -j 4 --out
       build/signoff/foil_bank_eco-release``
     - stopped after 2 h 13 min; 18 checks had printed PASS (placement, size, design, structure,
       frozen, parasitics, electrical, slack, corners, lvs, crossings, routing, exceptions,
       clocks, constrained, sdc, grid, lock). equiv had ended but not printed: its points.txt
       lists parity_q undecided, which fails under the release bars; bench, coverage, gatesim,
       mutants, drc, power, ir and rtl had not ended
   * - foil-eco-release-1
     - ``signoff run signoff/foil_eco.toml --release -j 4 -D build=build --out
       build/signoff/foil_eco-release``
     - stopped after 2 h 13 min; 14 checks had printed PASS (lock, placement, size, structure,
       design, frozen, crossings, grid, equiv, lvs, electrical, parasitics, slack, corners);
       levels reads the ECO bank's OPEN run (bank-eco-signoff-7), and an open item fails under
       the release bars

Under the release bars an open item fails, so on this design the ECO bank's release run fails
on the parity_q ``tool:`` row, and the ECO top's on levels, which reads that row. Both are to be
run again, whole, on a machine with the cores for them.
