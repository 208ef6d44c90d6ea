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
brought to ``8115318``, whose ECO fix is bank-eco-fix-8's flow.

On 2026-12-27 the clone was brought to ``616cf84`` and ``make -j1 THREADS=8 bank-eco-views`` and
``make -j1 THREADS=8 foil-eco-gds`` ran from 07:42 to 09:13 (clean-signoff-3-fix). Every stage up
to the ECO stage was kept by the content of its inputs; the ECO fix, its views at each corner in a
session of its own, and the ECO top's GDS were built::

    [INFO FLW-0996] ECO wires: 31851 routed nets in the base layout, 1606 of them clock nets;
                    28165 given their base wire back, 1438 of them clock nets ...
    [INFO FLW-0959] ECO shield: 31 kept trunk clock nets, 310 obstructions over 1437.7 um,
                    530 kept signal wires in them routed again.
    Number of violations = 11677.  1067.  590.  30.  3.  0.
    worst slack max 12.5 / worst slack min 5.5       (the flow's timing after extraction)

The main build's bank-eco-fix-8 gave +9.5 ps and +3.5 ps in the flow. The clone's ECO bank is its
own layout, since its ECO stage was (see above). Read from the clone's databases:

- ``make eco-count``: 143 cells added (limit 150) and 152 moved (limit 300), 12 removed,
  parity_q's cone the base layout's: PASS.
- ``make eco-clock-arrivals``: mean clock arrival 265.85 ps at SS against the base's 270.05 ps
  (-4.19 ps; bank-eco-fix-8 in the main build: -4.11 ps).
- Flat timing on the clone's ECO bank (sign-off's extraction from the clone's own whole run of
  foil_bank_eco, below) with the main build's foil-eco-signoff-4 top and tag-release-1, by
  ``scripts/flat_timing --root`` on a folder that links the three runs (flat-clean-3): PASS,
  setup +3.6 ps at SS on the base's thinnest path (eng2_grant_ready into the tag's read
  pointer) and hold +1.1 ps at FF, no slew or load over its limit. The frozen top and tag are
  the same files in the clone and the main build (the MD5 sums above).

The clone's whole sign-off run of foil_bank_eco was started at 09:33 with ``signoff run
signoff/foil_bank_eco.toml --record -j 5`` on its own, not as a step of ``make signoff``
(clean-signoff-3-bank-eco), and ended at 11:44::

    OPEN  equiv        5 of 6 items passed, 2336 s
    PASS  bench        15 of 15 items passed, 5716 s
    PASS  drc          3 of 3 items passed, 6924 s
    PASS  mutants      2 of 2 items passed, 7870 s
    figures: ... power_mw=39.812 period_ns=1.25 setup_slack_ns=0.019369 hold_slack_ns=0.00548 ...
    SIGNOFF OPEN foil_bank_eco (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

It is open on the parity_q row alone, as in the main build (bank-eco-signoff-7: +19.4 ps and
+3.5 ps). So the ECO stage, rebuilt from a clean checkout with another detailed route, signs off
as the main build's does, with flat timing passing on it (flat-clean-3, above). The clone's own
``make -j3 signoff`` of both revisions, with the builds all standing, is still to be run.
