make signoff from a clean checkout
==================================

Run clean-signoff-2 is ``make -j2 signoff THREADS=8 SIGNOFF_CORES=4`` in a fresh clone of
``379eec4`` with an empty ``build/``, started at 06:47 on 2026-12-25. It builds every level of the base revision
from RTL to GDS, signs each off whole and runs the own checks. The clone lies outside the
workspace, so sign-off's lock check had no lock folder to compare and reads N/A there; CI runs it
in place. The ECO steps of make signoff were added after this commit and are not part of it.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - build/foil_tag, build/foil_bank, build/foil
     - RTL to GDS, exit 0
   * - signoff/foil_tag
     - SIGNOFF PASS, setup +33.7 ps, hold +7.5 ps, 32.18 mW (the figures of tag-signoff-3)
   * - signoff/foil_bank
     - SIGNOFF PASS, setup +19.9 ps, hold +5.4 ps, 39.73 mW (the figures of bank-signoff-3)
   * - fourstate
     - FOURSTATE PASS
   * - scan_shift_sim on foil_tag, foil_bank, foil
     - PASS: 6 chains (longest 254), 20 (216), 94 (254)
   * - check_targets, check_floorplan
     - PASS, 78 floorplan items
   * - signoff/foil
     - SIGNOFF PASS, 29 checks, setup +31.8 ps, hold +1.1 ps, 194.11 mW (the figures of
       foil-signoff-4)
   * - flat_timing
     - PASS, setup +2.7 ps at SS, hold +1.1 ps at FF, no slew or load over its limit (the
       figures of flat-5)

Both partitions came out of the clean build with the figures of their signed-off runs to the
tenth of a picosecond, so the stage-by-stage builds that they were signed off from are the ones
that make rebuilds.

The top was built from RTL to GDS in 33 minutes of the run. Its whole sign-off, with drc as its
longest check, had not finished when the session ended, and that run died with it. The top's
sign-off and flat timing were then run again on the same build in the clone, with the builds and
the partitions' sign-off runs taken as done::

    make -o signoff-run-bank -o signoff-run-tag -o signoff-build-top -o signoff-build-bank \
        -o signoff-build-tag signoff-run-top signoff-flat-timing SIGNOFF_CORES=6 THREADS=8

The summary of ``make signoff-summary`` on that build::

    signoff/foil_bank          PASS     SIGNOFF PASS foil_bank: 28 passed; not applicable: lock, frozen, anten
    signoff/foil_tag           PASS     SIGNOFF PASS foil_tag: 28 passed; not applicable: lock, frozen, antenn
    signoff/foil               PASS     SIGNOFF PASS foil: 29 passed; not applicable: lock, frozen, antenna, r
    flat_timing                PASS     flat_timing: PASS
    make signoff: PASS at every level and in every own check

Wall time, from the step logs' times: 3 h 55 min from the start to the bank's sign-off (10:42),
and 1 h 14 min for the top's sign-off and flat timing (13:02 to 14:16), so 5 h 9 min in all on
the machine's 15 cores, shared with other runs. The top's sign-off alone took 72 minutes.

Every level and every own check came out of the clean build with the figures of the signed-off
runs (bank-signoff-3, tag-signoff-3, foil-signoff-4, flat-5) to the tenth of a picosecond.

Both revisions from a clean checkout (clean-signoff-3, in progress)
------------------------------------------------------------------

clean-signoff-3 is a fresh clone with an empty ``build/``, first at ``d689903``. Its first
``make -j2 signoff THREADS=8 SIGNOFF_CORES=4`` on 2026-12-26 built the tag partition to GDS and
passed four-state simulation and the tag's scan shift simulation; the bank's detailed route was
killed by the kernel's out-of-memory killer beside two other routing sessions, and the run was
stopped with no verdict.

On 2026-12-27 the clone was brought to ``5ec91ce`` and the build steps of ``make signoff`` were
run one after another with THREADS=8, so that the whole sign-off can later run on finished
builds: ``bank-layout``, ``bank-views VIEW_STAGE=6_final``, ``tag-layout``, ``tag-views`` and
``foil-final``, from 01:17 to 03:34. Every stage through the bank's global route and the tag to
GDS was kept by the content of its inputs; the bank's detailed route (1 h 43 min), fill, repair
and views and the top from synthesis to GDS were built. The results match the main build:

.. list-table::
   :header-rows: 1

   * - file
     - against the main build
   * - foil_bank base 6_final.def, repair 6_final.def and 6_final.v
     - the same MD5 sums
   * - foil_tag base 6_final.def
     - the same MD5 sum
   * - foil base 6_final.def and 6_final.v
     - the same MD5 sums
   * - the repaired bank's and the top's 6_final.gds
     - the same records; only the dates in the library and structure headers differ

``make bank-eco THREADS=8`` then rebuilt the ECO stage from 03:36 to 05:27 (the next
stepping's synthesis, the gate patch, placement and the stage's detailed route at its 10 threads,
12,208 markers down to 0 in nine passes). It ended at -14.4 ps setup and -1.0 ps hold with 21
slews over, which the ECO fix repairs; bank-eco-17 in the main build ended at -19.9 ps and
-0.3 ps, since ``make bank-eco`` is not bit-reproducible (eco-rebuild-1). The clone was then
brought to ``8115318``, whose ECO fix is bank-eco-fix-8's flow. The ECO fix (about 1 h 40 min at
its 8 threads), the ECO views and GDS, and every sign-off run of the clone are still to be made.
