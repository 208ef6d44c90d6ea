Whole sign-off of the top and flat timing
=========================================

Run foil-signoff-2 is ``signoff run signoff/foil.toml -j 6 -D build=build``, whole and without
``--record``, on the top of foil-final-2 (routed on the bank's final views of bank-route-3 and
the tag partition's of tag-signoff-3). Run flat-1 is ``make flat-timing`` on the netlists and
SPEF of bank-signoff-1, tag-signoff-3 and foil-signoff-2.

GDS merge
---------

The first attempt stopped at lvs::

    fail gds/cells: 6 cells differ between the GDS and the database: u_bank0 (foil_bank) is not
    at its place in the GDS, ... only the GDS has a foil_bank at 124.512 101.790 um

The merged GDS placed the three mirrored banks 3.186 um (x) and 3.24 um (y) off. The flow makes
its layout tech file once and keeps it; the top's had been made in an early run with the
estimated bank LEF (94.608 x 100.71 um), and the merge flips a mirrored block about that LEF's
size. The top's final stage now deletes the tech file first (f426482), and the GDS was merged
again before the run below.

Verdict
-------

::

    SIGNOFF FAIL foil (not signed off): 23 passed; failed: ir, drc, lvs, slack, electrical,
    record; open: levels; not applicable: frozen, antenna, rebuilt, faults

drc and lvs failed only on their pending rows, which nothing failed under any more; the rows
went. The misses:

::

    fail hold/func/FF: -0.010326 ns (at least 0), scan_in[80] to u_tag/scan_in[0]; 14 of 2533
    fail hold/func/SS: -0.003417 ns (at least 0), scan_in[85] to u_tag/scan_in[5]; 1 of 2533
    fail slew/func/SS: 1 pins over; worst _4212_/A 0.4084 ns (at most 0.32)
    fail drop/VDD: 3.8809 % (at most 2), 27.2 mV at u_bank1 (170.223, 158.427)
    fail drop/VSS: 4.3431 % (at most 2), 30.4 mV at u_tag (298.581, 158.229)
    figures: ... power_mw=193.01 period_ns=1.25 setup_slack_ns=0.070241 hold_slack_ns=-0.010326

- Hold: input ports whose paths end in the tag partition. At SS, ``scan_in[85]`` launches at
  the top's mean register arrival (433.5 ps) and reaches ``u_tag/scan_in[5]`` at 470.7 ps; the
  tag partition's clock pin sees the edge at 354.3 ps, and its view asks 109.8 ps of hold
  there, so 474.1 ps is required.
- Slew: ``_4212_/A`` is on the ``test_mode`` net, which drove the five partitions and one
  inverter straight from its pin. The flow's port buffering leaves out inputs under case
  analysis. The top's tree stage now puts a BUFx6f on every such input that something reads;
  a trial run of the tree stage buffered ``test_mode`` (6 loads) and nothing else after the fix.
- IR: the M9 straps were 1.6 um wide every 20 um and M7 every 10.8 um, with each bump feeding
  its strap at three points.

IR trial
--------

signoff's own drop script (ir/VDD.tcl, ir/VSS.tcl of foil-signoff-2) was run again on trial
floorplans of the top with other grids, the same instance powers, and the top's own cells left
out (about 8% of the current), so these figures read low:

============================================  ========  ========
grid                                          VDD       VSS
============================================  ========  ========
M8/M9 2.0 um every 10 um, M7 every 10.8 um     2.74%     2.75%
as above, M7 every 5.4 um                      1.91%     2.01%
as above, bumps feed 15 um of strap            1.70%     1.93%
M8/M9 2.0 um every 8 um, M7 every 5.4 um       1.68%     1.76%
============================================  ========  ========

The layers' widest M8 and M9 strap is 2.0 um (PDN-0107 at 4.0). The last grid is in the flow
from 68e5015. A bump's 16 um pad now feeds its strap at seven points 2.5 um apart; the bumps
stay 40 um apart on each rail.

Flat timing
-----------

::

    mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps
    func   SS          -6.7       -186.8          7.2          0.0 FAIL
    func   FF         212.8          0.0         -4.6        -27.8 FAIL
    shift  SS        6738.5          0.0          7.2          0.0 PASS
    shift  FF        7024.4          0.0         -4.6        -27.8 FAIL

Setup: each bank's count loop (``u_lane1.u_count_store.u_macro`` to ``wake_mark[20]``), as
in bank-signoff-1. Hold at FF: ``eng2_grant_ready`` to
``u_tag/engine[2].u_queue.ready_seen`` (-4.6 ps), ``eng0_unlock_data[10]`` and ``[11]`` to the
unlock port's second data register, and ``scan_in[85]`` and ``[80]`` into the tag partition's
registers, the paths that the top's run shows at its ports.

Top rebuilt on the bank's fourth pass
-------------------------------------

Run foil-final-3 is the top from synthesis to GDS on the views of bank-eco-4, with the wider
mesh (68e5015) and the held-input buffer: ``test_mode`` alone got one (6 loads). 1,337 hold
buffers at the tree and 53 at global route; no overflow; detailed routing
``2076 464 316 6 1 0`` in 14 minutes on 6 threads. The ECO stage read setup +44.8 ps, hold
-10.0 ps and one slew violation from the flow's extraction at both corners.

.. image:: images/foil_final3_route.png

Its repair (foil-eco-1) made things worse. repair_design found 80 slew violations where the
extraction had one, because it judged the nets it changed by wire-load models (EST-0027), and
put in 25 buffers; hold repair put in 192 buffers at a 20 ps margin, some on port paths with
little setup to spare. The 458 nets rerouted clean, but sign-off's slack and electrical alone
(foil-quick-3) then read setup -62.3 ps (``eng2_grant_ready`` into the tag partition), hold
-1.0 ps, 27 pins over the slew limit and 6 over capacitance. The stage now compares its
extracted result with the base layout's and keeps the base layout when the result misses more;
foil-eco-2 did so.

Sign-off's slack and electrical on the kept layout (foil-quick-4)::

    fail slew/func/SS: 1 pins over; worst _4212_/A 0.3503 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst _4212_/A 0.3295 ns (at most 0.32)
    figures: period_ns=1.25 setup_slack_ns=0.054385 hold_slack_ns=0.001252

Hold passes in both modes at every corner, though the flow's own extraction read -10.0 ps.
``test_mode``'s one port buffer still drives the net across the die to five partitions.

Flat timing on these layouts (flat-2, the bank from bank-signoff-3)::

    mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps
    func   SS           3.5          0.0         24.7          0.0 PASS
    func   FF         219.0          0.0          5.4          0.0 PASS
    shift  SS        6683.7          0.0         24.7          0.0 PASS
    shift  FF        7018.8          0.0          5.4          0.0 PASS

The closest setup path is ``eng2_grant_ready`` to ``u_tag/engine[2].u_queue.read_pointer[6]``.

sign-off's drop analysis alone on foil-final-3 (foil-ir-5), fed at 280 points a rail::

    VDD  Worstcase IR drop: 1.17e-02 V  Percentage drop  : 1.68 %
    VSS  Worstcase IR drop: 1.23e-02 V  Percentage drop  : 1.76 %

within the 2% limit, and equal to the trial floorplan's figures for VDD and VSS.
