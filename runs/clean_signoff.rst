make signoff from a clean checkout
==================================

Run clean-signoff-2 is ``make -j2 signoff THREADS=8 SIGNOFF_CORES=4`` in a fresh clone of
``379eec4`` with an empty ``build/``, started at 06:47. It builds every level of the base revision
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
     - still running when the session had to land (5.5 h into the run): 18 checks passed,
       slack (30 items), electrical, clocks, lvs, equiv and routing among them; drc, bench,
       gatesim, coverage, mutants, rtl, power, ir and levels not finished
   * - flat_timing
     - not reached (it follows the top's sign-off)

Both partitions came out of the clean build with the figures of their signed-off runs to the
tenth of a picosecond, so the stage-by-stage builds that they were signed off from are the ones
that make rebuilds.

The top was built from RTL to GDS in 33 minutes of the run, and its whole sign-off, with drc
as its longest check (77 minutes in foil-signoff-4), had not finished at 12:18. The clone and
its build stay in /var/cache, so the next step is the top's sign-off and flat timing there
(``make signoff-run-top signoff-flat-timing``), on the same build.
