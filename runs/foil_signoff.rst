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

Test signal trees and the transition limit at the partition pins
----------------------------------------------------------------

foil-quick-4 left one pin over the slew limit, on ``test_mode``: its single port buffer drove
about 290 um of wire to the five partitions. flow/foil/test_distribution.tcl now builds a tree
for ``test_mode`` and for ``scan_en`` at the start of the clock tree stage: a BUFx6f at the
south pin, repeaters at most 60 um apart along the spine and the middle channel, and one
buffer for each partition pin group, found by query (run foil-final-4, ``f96f27f``)::

    [INFO FLW-0978] test_mode: 6 loads in 2 groups, 3 repeaters.
    [INFO FLW-0978] scan_en: 5 loads in 3 groups, 3 repeaters.

The top's own loads of ``scan_en`` stay on the tree that repair built for them. The slew check
then passed at every corner (foil-quick-5), with setup +53.9 ps and hold +1.2 ps.

Every other net of the top with eight or more loads, or longer than 150 um, was then listed
from foil-quick-5's SS timing with the slew at its loads (223 nets). None of the top's cells
was over 320 ps, but the single-load channel wires into the partitions read up to 554 ps at
the partition pin, for example ``gnt_data_q[13]`` (INVx3, 197 um) at 444 ps into the tag
partition. The partitions' views carry no transition limit on their pins, so neither the
flow's repair nor sign-off's electrical check held those wires to the kit's limit. Flat timing
now counts slew and load violations behind the boundaries. On foil-final-4 it fails (flat-3)::

    mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  slews  loads
    func   SS           5.4          0.0         24.2          0.0     69      0 FAIL
    func   FF         236.6          0.0          5.4          0.0     43      0 FAIL

The top's SDC now sets the kit's 320 ps on the whole design (``set_max_transition 320
[current_design]``), and the top was built again (foil-final-5, ``b57db13``). Repair at
placement found 170 slew violations (84 before) and put in 389 buffers on 230 nets; global
route had no overflow and detailed routing ended clean (``2831 460 260 6 0``).

.. image:: images/foil_final5_route.png

=========================  ==============  ==============
figure                     foil-final-4    foil-final-5
=========================  ==============  ==============
setup, sign-off, SS        +53.9 ps        +31.8 ps
hold, sign-off, FF         +1.2 ps         +1.1 ps
slew over the limit        0 (top cells)   0
flat setup, SS             +5.4 ps         +2.7 ps
flat hold, FF              +5.4 ps         +1.1 ps
flat slews over 320 ps     69              0
=========================  ==============  ==============

Timing repair on the routed top
-------------------------------

On foil-final-4 the repair stage read hold -11.3 ps (``u_tag/scan_in[5]``) and setup
+70.5 ps with the flow's extraction. Its 213 hold buffers, put in with setup violations
allowed, left setup at -40.3 ps, and the stage kept the base layout::

    [INFO FLW-0981] Repair after:
    worst slack max -40.3
    worst slack min 17.3
    [WARNING FLW-0989] Repair: the repaired layout misses more than the base layout; the base layout stands.

A trial of the same stage on sign-off's SPEF of that layout read the same -11.3 ps, so the gap
to sign-off's +1.2 ps lies in the constraints that the flow times with (``scan_en`` free), not in
the extraction. The top is therefore signed off on its routed database, and the timing repair
stage is not used at the top. It stays in the flow for the bank.

Margins
-------

Flat setup is +2.7 ps at SS on ``eng2_grant_ready`` into ``u_tag/engine[2].u_queue.read_pointer``
(flat-4). The path, in flat-2's report::

    650.0 1164.8 v input external delay
     29.9 1196.3 v hold2370/Y (BUFx2_ASAP7_75t_R)
     25.5 1221.8 v input40/Y (BUFx2_ASAP7_75t_L)
     33.0 1254.8 v u_tag/hold1673/Y (BUFx2_ASAP7_75t_R)
     34.9 1289.8 v u_tag/input291/Y (BUFx2_ASAP7_75t_L)
    ...
          1643.1   data arrival time
          1646.7   data required time

The input delay starts at the mean clock arrival of the design's registers, which flat timing
finds at a bank register (515 ps at SS). The tag partition's engine port registers see the
clock at 451 ps, since the top balances each partition to the midpoint of its view's latency
range, and the tag's port registers sit at the low end of it. That costs 64 ps. Two hold
buffers, one at each level, add 63 ps more: both levels repair hold on the same port against a
minimum input delay of 0. The top's own view-based timing of the same path reads +31.8 ps,
because it knows only the top's registers' mean arrival.

The top's hold of +1.1 ps at FF is on the AXI to core crossing inside the top
(``u_axi_regs.dbg_index_q[2]`` to ``u_core_regs.pending_index[2]``). Fixes that were judged
but not made in this revision, since each moves the tag partition's or the banks' signed-off
budgets: balancing the tag partition's branch to its port registers' latency rather than the
midpoint of its view, and one hold buffer for the engine ports across both levels instead of
two.

Whole run on foil-final-5
-------------------------

``signoff run signoff/foil.toml -j 8 --record`` on foil-final-5 (foil-signoff-4, ``5bb5413``),
about 78 minutes::

    PASS  slack        30 of 30 items passed
    PASS  ir           drop/VDD 1.6786 % (at most 2), drop/VSS 1.7617 %
    PASS  drc          ran 258 rules
    PASS  lvs          7 of 7 items passed
    PASS  mutants      all 29 of 30 caught, control 20 of 20
    PASS  levels       foil_bank and foil_tag say PASS
    PASS  goals        die_area_um2 68113 (at most 68114), aspect_ratio 1.5556
    figures: synth_cells=4081 power_mw=194.11 setup_slack_ns=0.031827 hold_slack_ns=0.001095
    SIGNOFF PASS foil: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

runs/signoff.csv holds its 16 figures. The run before it (foil-signoff-3, on foil-final-4) was
stopped when the SDC changed under it; its exceptions check had read line numbers from the old
file and comments from the new one.

The project's own checks on the same layouts all pass: scan shift on the bank (20 chains,
longest 216), the tag partition (6, longest 254) and the top (94, longest 254), four-state,
flat timing (flat-4), check_targets (SLVT share 8.1% of 143,363 cells) and check_floorplan
(78 items, on the placed top). Two of them had not run on a routed top before and failed there:
check_targets and the bank's scan shift looked for the chain list beside the final database,
which the repair variant does not hold, and check_floorplan stopped on the routed signal wires.
make signoff now names the bank's placement folder, and runs the floorplan check on the placed
top, since check_targets covers routed wires in the keep-out.
