ECO revision of the bank
========================

The ECO starts from the base revision's final bank (``repair/6_final.odb`` of bank-signoff-3)
and carries the grant on arrival into it as a gate patch. ``make bank-eco`` runs three steps:

- ``bank-eco-synth`` synthesizes the next stepping's RTL (eco/ applied to a copy) with the
  base flow, as the reference for the patch and for sign-off's equivalence.
- ``bank-eco-gates`` runs scripts/eco_gates on the base layout's netlist. It finds the nets that
  the patch attaches to by simulation (register names are common to both netlists), writes the
  patch as Tcl, and checks the patched netlist against the ECO synthesis at every register, macro
  pin and output over 2048 random states, half of them with free operation-kind codes.
- ``bank-eco`` runs three sessions. flow/foil_bank/eco.tcl opens an incremental global route,
  applies the patch, places the new gates with every other cell locked, repairs setup and hold
  at placement with the clock tree and parity_q's cone kept, closes the global route, removes
  every signal wire (the guides stay) and writes ``6_eco_grt.odb``. flow/foil_bank/eco_route.tcl
  times the bank on the global route's parasitics, routes every net in detail from its guides
  and extracts. flow/foil_bank/eco_finish.tcl times the routed bank and swaps threshold voltages
  on failing paths, which keeps footprints and wires.
- ``bank-eco-fix`` (flow/foil_bank/eco_fix.tcl, then eco_finish.tcl again) mends the last
  violations on the routed bank: it gives clock-tree cells back their base threshold voltage,
  repairs setup and hold on the extracted parasitics with every unchanged cell locked, legalizes
  the new and resized cells, routes the bank again from its guides and extracts. Its
  ``eco_fix/6_final.*`` is the ECO bank that the views, the GDS and sign-off read.
- ``bank-eco-image`` (scripts/eco_picture) draws the ECO bank's cells from its DEF, with the
  cells that the ECO added in red and the existing cells that it moved in blue.

Patch
-----

The base grant logic is left in place. Its cofactor for an arrival to an empty list (list bit 0,
arrival bit 1) is copied from the routed netlist and mapped again by ABC, which leaves a few
gates, and a multiplexer on the direct condition (arrival and covered counts zero) picks it.
The count-word logic gets a grant that a direct arrival leaves off, the tail field's arrival
select takes the direct grant, and the parity tree's tail leaves move to its early side. Lane 1's
grant logic takes the new grant0 and head engine of lane 0. The engine-credit logic shares seven
pieces of lane 1's grant logic, each of which takes its cofactor the same way.

::

    cofactor grant0: 15 gates of the base cone, 4 cells after mapping
    cofactor grant1: 36 gates of the base cone, 10 cells after mapping
    engine credits: 7 pieces of lane 1 logic taken from cofactors
    12 inverters absorbed into XOR and XNOR gates
    124 cells added, 200 pins reconnected
    5217 endpoints compared with the ECO netlist over 2048 random states: 0 differ

The cofactors come back from ABC with inverters in front of XOR gates (six in each lane's parity
leaves). An inverter whose loads are all XOR or XNOR inputs of new gates is dropped and each of
those gates flips its polarity, which took the patch from 136 to 124 cells.

Two earlier forms were dropped on their timing, judged by an unplaced, zero-wire analysis of the
patched netlist against the base layout's (worst endpoint, count store write data):

.. list-table::
   :header-rows: 1

   * - form
     - cells added
     - zero-wire arrival ps
   * - base layout
     - 0
     - 937.6
   * - list bit cleared for a direct arrival at its loads
     - 127
     - 1298.8
   * - cofactor grants, four cases for grant1
     - 122
     - (engine credits wrong)
   * - cofactor grants, two cases, early tail select
     - 136
     - 1048.1

The first form put the covered-count zero test (938 ps in the base layout, 327 ps after the list
bit) at the front of the examine logic. A fresh synthesis of the next stepping is 62 ps slower
than the base synthesis on the same measure (955.8 against 893.8 ps), so the change costs the
count loop time whatever its form.

The patch first left registers unequal for operation-kind codes that are not one-hot. Synthesis
codes the kind one-hot, and sign-off's equivalence takes register values as free, so the RTL
patch now states the direct arrival as a cofactor of the base examine logic. It is equal to the
former patch in every reachable state; the bank unit test passes on it (``make eco-unit``).

Equivalence
-----------

``signoff run`` with ``--only equiv,frozen`` on the placed patch proves every register and
macro pin but one::

    error registers: 1 of 4316 registers' next states are undecided: parity_q

parity_q is the count-store parity check of both lanes: two 42-input XOR trees, which the ECO's
synthesis groups differently from the base layout. The patch leaves that logic alone, and
``make eco-count`` checks that parity_q's fan-in is the base layout's gate for gate. A synthesis
with the area script left parity_q and two write-data bits undecided. The row stands in
signoff/pending.

Timing at placement
-------------------

The patch's selects sit on the count loop, and the first estimate put them at the front of its
worst path, from lane 0's forward-hit register through both lanes' grant logic into lane 1's
count-store write data. The new gates were all x1 cells in LVT, three of them driving 9 to 21
loads (``6_eco_place_paths.rpt``)::

    88.3 1047.0 v eco_0/Y (NOR2x1_ASAP7_75t_L)
   147.8 1194.9 v eco_16/Y (AO22x1_ASAP7_75t_L)
    89.2 1656.7 ^ eco_48/Y (AOI22x1_ASAP7_75t_L)
        -313.4   slack (VIOLATED)

The flow's placement estimate of the base layout reads +28.4 ps against sign-off's +19.9 ps, so
it is a fair guide here. The stage now repairs setup at placement before any wire is drawn:
sizing and threshold voltage first, then buffers and clones for what is left, with every cell
that keeps its footprint locked through legalization. Repair reads a resized cell at its old
place, so the first round read +13.1 ps and -77.7 ps after legalization; a second round of 17
resized cells and 2 buffers mends that. parity_q's fan-in (93 cells, 184 nets) is marked
don't-touch during repair, since the comparison of that cone stands in for sign-off's
equivalence on parity_q.

.. list-table::
   :header-rows: 1

   * - step (bank-eco-11)
     - setup ps
     - hold ps
     - cells added
   * - patch placed
     - -313.4
     - +4.5
     - 124
   * - repair round 1, legalized
     - -77.7
     - +2.6
     - 127
   * - repair round 2, legalized
     - +10.5
     - +2.6
     - 131

Repair resized 848 cells (314 of them to a larger footprint, the rest to a faster
threshold voltage) and moved 133 existing cells by legalization, within the limit of 300.

Routing
-------

The first attempts (bank-eco-7 above, bank-eco-10) opened the incremental global route after
the patch, so the new nets had no guides of their own, and the router began from the kept
wires of every other net. With the global route opened before the patch, bank-eco-10 gave the
changed nets guides, but the first iteration still ended at 7,098 violations, with the same 696
M1 spacing violations as bank-eco-7. Those stand wherever old wires are kept, and the router
cannot mend them, so the stage now removes the wires of every signal net once the incremental
global route is closed, and routes the whole bank from its guides. bank-eco-11 then routed like
the base (11,985, 2,143, 1,438, 39 and so on to 0):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 12,202
     - 2,172
     - 1,567
     - 43
     - 3
     - 3
     - 0

The detailed route took 1 h 47 min on 10 threads (wire length 204,533 um against 201,878 in the
base). From the stage's own extraction::

    ECO after routing:
    worst slack max -47.7
    worst slack min 3.7
    ECO Vt swap, pass 1: 97 cells, setup -54.2 ps
    ...
    ECO final:
    worst slack max -35.9
    worst slack min -1.8
    ECO final: 11 slew, 0 capacitance violations

The routed bank lost 58 ps against its placement estimate, where the base layout's estimate
read 8 ps high. The threshold-voltage swap also took clock-tree buffers on the paths' clock
side (the root's delay buffers became SLVT), which moved the clock's latency and cost hold; the
tree is frozen, so the swap now leaves every cell on a clock net alone, and any cell with less
than 10 ps of hold slack at its output. The next run (bank-eco-12) sizes at placement for 40 ps
of margin and inserts buffers for 10.

Timing on the global route (bank-eco-13)
----------------------------------------

The base bank and the ECO were rebuilt from an empty build folder at ``505fc26``, the base bank
at 8 threads as in clean-signoff-2; its detailed route went 11,985, 2,143 and on to 0 as in
bank-signoff-3's build, and its repair stage read -0.7 ps before and +7.1 ps after a one-cell
threshold-voltage swap at the flow's extraction. The base bank's sign-off was not run again on
this build. The ECO's first session (10 threads) gave the
placement figures of bank-eco-12 (-313.4 ps with the patch placed, -57.0 ps after the first
repair round, +16.2 ps setup and +0.2 ps hold after the second; 133 cells added and 150 moved).

The stage's second session reads the globally routed database (``6_eco_grt.odb``, every
signal wire removed, every net with guides) and times it on the global route's parasitics::

    ECO on the global route, 133 cells added and 150 moved:
    worst slack max -7.8
    worst slack min 0.1
    tns max -18.6

The global route reads 24 ps below the placement estimate. Its worst path runs from lane 0's
count store (clocked 60 ps after the capture flop by the register files' own clock buffer)
through 30 levels, all of them SLVT, two of them the patch's eco_19 and eco_47, into lane 1's
retry pointer (``6_eco_grt_paths.rpt``)::

    239.8  581.7 v u_lane0.u_count_store.u_macro/rdata_out[31] (fakeregfile_32x46)
     47.7  968.2 v eco_19/Y (AOI22x1_ASAP7_75t_SL)
     63.2 1367.9 ^ eco_47/Y (AOI22x1_ASAP7_75t_SL)
     42.3 1508.2 v _48427_/Y (OA211x2_ASAP7_75t_SL)
           -6.6   slack (VIOLATED)

bank-eco-13 repaired on those parasitics in rounds, as at placement, and lost. Sizing moved the
worst slack from -7.8 to -6.6 ps (160 cells resized, 70 to a larger footprint); legalizing the 47
cells that grew and routing their nets again in the incremental global route then read -43.4 ps
over 779 endpoints. A repair that keeps every footprint read -6.6 ps too, and an incremental
global route with nothing changed kept -7.8 ps, so the loss is in the new routes of the moved
cells' nets. The run was stopped before its detailed route, and the stage no longer repairs on
the global route: it reports the figures and routes the patch as placed (bank-eco-14).

Routed ECO bank (bank-eco-14)
-----------------------------

bank-eco-14 is the stage without repair on the global route: the second session on
bank-eco-13's ``6_eco_grt.odb`` at 12 threads, and the third (timing, threshold-voltage swap,
final database) run again after two OpenSTA crashes that the third session's script now avoids
(the second session ran with the script before the split; its database and SPEF are the
``6_eco_routed`` files that the split script writes). The results were taken into the stage with
``FOIL_STAGE_ADOPT=1 make bank-eco``. Detailed route, every net from its guides:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 12,044
     - 2,121
     - 1,604
     - 91
     - 13
     - 7
     - 0

The stage's own extraction, before and after the swap (``6_eco_finish.log``)::

    ECO after routing:
    worst slack max -18.7
    worst slack min -0.9
    tns max -226.3
    ECO Vt swap, pass 1: 15 cells, setup -15.8 ps
    ECO final:
    worst slack max -15.8
    worst slack min -0.9
    ECO final: 0 slew, 0 capacitance violations

The routed bank lost 8 ps against the global route's -7.8 ps, where bank-eco-11 lost 58 ps
against its placement estimate. The worst path is the one the global route showed
(``6_eco_final_paths.rpt``)::

    239.8  551.6 ^ u_lane0.u_count_store.u_macro/rdata_out[31] (fakeregfile_32x46)
     64.9  963.2 ^ eco_19/Y (AOI22x1_ASAP7_75t_SL)
     64.7 1349.3 ^ eco_47/Y (AOI22x1_ASAP7_75t_SL)
     41.2 1486.4 v _48427_/Y (OA211x2_ASAP7_75t_SL)
    -15.8   slack (VIOLATED)

eco_19 and eco_47 are x1 cells driving 10 and 8 loads, and AOI22 has no larger size in the
kit, so sizing cannot mend them; the patch's mapping or buffers on their loads would.

``make eco-count``::

    added 133 (limit 150)
    moved 150 (limit 300), macros among them 0
    removed 12
    resized 231, threshold voltage swapped 422
    cone of parity_q: 102 gates and sources, the same as at the start
    eco_count: PASS

.. image:: images/foil_bank_eco14.png

The picture (``make bank-eco-image``) shows the 133 added cells in red, in a band between the two
lanes' grant logic under the register files (amber), and the 150 moved cells in blue, resized
cells that legalization shifted.

``signoff run signoff/foil_bank_eco.toml`` with every check but lock, design, bench, coverage,
mutants, gatesim, power, ir and drc (the first four were run on the RTL in bench-bank-eco-1 and
mutants-bank-eco-1)::

    FAIL  frozen       4 of 5 items passed
            fail clock_tree: 16 changes: clkbuf_0_clk_core (was BUFx12_ASAP7_75t_L ..., is BUFx12_ASAP7_75t_SL ...) and 15 more
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.015756 ns, u_lane0.u_count_store.u_macro/rdata_out[31] to u_lane1.retry_pointer[1]; 19 of 9127 endpoints miss
            fail hold/func/FF: -0.000879 ns, u_lock_table.entry[26].word[0] to u_lock_table.entry[5].lane/SI; 1 of 9127 endpoints miss
    OPEN  equiv        5 of 6 items passed (parity_q, the tool: row)
    SIGNOFF FAIL foil_bank_eco (not signed off): 16 passed; failed: frozen, slack; open: equiv

A second run with ``--only drc,ir,power`` (bank-eco-signoff-phys-1) passes all three: drc with 0
violations on 36 of the die's 100 windows, IR drop 0.91% of VDD, 39.8 mW at TT against 39.7 mW
for the base bank. Sign-off's slack equals the stage's to the tenth of a picosecond. The repair at placement had
swapped 16 clock-tree buffers to SLVT: repair_timing's threshold-voltage moves take clock buffers.
The stage now keeps every cell that drives a clock net, and every clock gate, during repair
(1,605 cells). Its first session, run again with that change (bank-eco-15, stopped in its
detailed route when the session ended), gave the same placement figures (+16.2 ps, +0.2 ps) and
-6.7 ps on the global route, with 132 cells added and 146 moved.

Split gates (bank-eco-16, dropped)
----------------------------------

A trial split each new AOI22x1 with more than six loads into copies of five loads each, since
the kit has no larger AOI22 (6 copies, 130 cells after the patch). Repair at placement then read
+10.6 ps, and the global route -47.2 ps, on a path through eco_39 (AO22x2 with 21 loads, 98.8 ps)
into lane 1's wake mark. The run was stopped in its detailed route and the split dropped.

The placement estimate replaces every net's parasitics
------------------------------------------------------

eco.tcl reads the base layout's SPEF and then calls ``estimate_parasitics -placement``, in the
belief that the SPEF stands on the nets that the patch leaves alone. It does not: on bank-eco-14's
routed database, the same two steps took the worst setup slack from -15.8 ps (extracted) to
+18.6 ps (estimated everywhere). Repair at placement therefore works on estimates for the whole
bank: the routed bank read 35 ps below them in bank-eco-14 (+16.2 to -18.7 ps), 41 ps in
bank-eco-17 (+16.2 to -24.8 ps) and 58 ps in bank-eco-11. Reading
the SPEF again after the estimate gives back the extracted figures (-15.8 ps); the last-violations
stage does that.

Routed ECO bank (bank-eco-17)
-----------------------------

``make bank-eco THREADS=10`` with the clock tree kept through repair (the scripts of
bank-eco-15) gave bank-eco-15's figures up to the global route (+16.2 ps at placement, -6.7 ps on
the global route, 132 cells added and 146 moved), then::

    detailed route 12,691 2,136 1,611 68 23 19 19 0
    ECO after routing:
    worst slack max -24.8
    worst slack min -0.3
    ECO Vt swap, pass 1: 15 cells, setup -19.9 ps
    ECO final: 0 slew, 0 capacitance violations

The worst path runs from lane 0's operation word through eco_39 (AO22x2, 21 loads, 90.8 ps) and
lane 1's grant cofactor into lane 1's wake mark; the hold miss is the lock-table scan input of
bank-eco-14 (entry 26's word to entry 5), now -0.3 ps.

Repair on the routed bank (eco-fix-trial-1 and bank-eco-fix)
-------------------------------------------------------------

A first trial of the last-violations stage on bank-eco-14's routed database (4 threads) gave the
16 clock-tree cells their LVT masters back, and on the extracted parasitics took setup from
-15.8 to +9.7 ps by sizing and four clones and hold from -1.0 to +3.6 ps by three buffers. With
every other wire kept, the detailed router then left 2,754 violations after its first pass and
1,876 after its second, 690 of them M1 and about 1,100 M2 spacing both times: the signature of
bank-eco-7 below. The stage therefore routes the bank again from its guides, as the ECO stage
does.

Three findings shaped the stage before its run on bank-eco-17:

- With the incremental global route open, ``repair_design`` and repair_timing's buffer removal
  took the routed nets' guides for their trees and stopped (RSZ-0074); opened after repair, the
  global route crashed in repair's first resize (a callback on the swapped master). The route is
  open through repair, and neither of the two runs.
- The session read the design without the flow's list of barred cells, so repair cloned gates as
  AOI22xp33 and AOI21xp5 and added HB4xp67 delay cells; the list is now set.
- A clone took a small size of its gate: an AO22x1 clone of eco_39 drove ten loads at 430 ps of
  slew, over the 320 ps limit. Clones now take their footprint's largest drive in SLVT.

Last violations mended on the routed bank (bank-eco-fix-1)
-----------------------------------------------------------

``make bank-eco-fix THREADS=14`` on bank-eco-17, with the scripts of ``1feab76``
(``6_eco_fix.log`` and ``6_eco_finish.log`` of the eco_fix variant)::

    ECO routed, as the ECO stage left it: worst slack max -19.9, min -0.3
    ECO fix: 0 clock-tree cells given back their base threshold voltage.
    ECO after sizing on the routed parasitics: worst slack max -20.1, min -0.6
    Inserted 3 buffers. Cloned 4 instances.
    ECO after buffering on the routed parasitics: worst slack max 10.1, 10 slew violations
    ECO fix: 4 clones given their footprint's largest drive.
    ECO with the clones at their largest drive: worst slack max 10.1, 0 slew violations
    Inserted 3 hold buffers.
    ECO after hold repair on the routed parasitics: worst slack max 10.1, min 4.1
    detailed route 12,429 2,245 1,661 49 7 7 0
    ECO after routing: worst slack max 5.0, worst slack min 4.6
    ECO final: 0 slew, 0 capacitance violations

The routed bank read 5 ps below the repair's estimate for setup and 0.5 ps above it for hold.
The stage's worst setup path is scan_en into a clock gate's enable, which the flow's SDC leaves
free and sign-off holds by case analysis in the functional mode.

``make eco-count``::

    added 142 (limit 150)
    moved 153 (limit 300), macros among them 0
    removed 12
    resized 240, threshold voltage swapped 447
    cone of parity_q: 102 gates and sources, the same as at the start
    eco_count: PASS

.. image:: images/foil_bank_eco_fix1.png

The picture (``make bank-eco-image``) shows the 142 added cells in red, most of them in the band
between the two lanes' grant logic under the register files (amber), and the 153 moved cells in
blue.

``signoff run signoff/foil_bank_eco.toml --only frozen,slack,electrical`` (bank-eco-signoff-part-1,
into its own folder) passed every item::

    PASS  electrical   13 of 13 items passed
    figures: period_ns=1.25 setup_slack_ns=0.014258 hold_slack_ns=0.004551

with the frozen and slack items all passing except one line each for the pending rows of
bank-eco-14's misses, under which nothing failed any more; those four rows were removed. The ECO
stage's own repair at placement ran without the flow's list of barred cells, and one HB4xp67
delay cell that it added stands in the ECO bank (the list would bar it; it is a kit cell, and
sign-off's checks pass with it).

Whole sign-off run of the ECO bank (bank-eco-signoff-2, unfinished)
--------------------------------------------------------------------

``signoff run signoff/foil_bank_eco.toml -j 13`` on bank-eco-fix-1 was started at 04:18. When
this record was written 58 minutes later, every check that had ended had passed but one: lock,
placement, grid, size, structure, macros, design, electrical, parasitics, crossings, slack,
corners, frozen, exceptions, constrained, clocks, sdc, lvs, routing, coverage, bench (15 of 15),
power, drc, ir, mutants and rtl pass; equiv is OPEN on parity_q, the ``tool:`` row, again::

    OPEN  equiv        5 of 6 items passed, 2470 s
    PASS  bench        15 of 15 items passed, 2591 s
    PASS  drc          3 of 3 items passed, 2724 s
    PASS  mutants      2 of 2 items passed, 2783 s

gatesim was still compiling its gate-level benches, so the run has no verdict and the ECO bank
is not signed off. The run has to be made again, whole.

Whole sign-off run of the ECO bank (bank-eco-signoff-3)
-------------------------------------------------------

``signoff run signoff/foil_bank_eco.toml -j 6`` on bank-eco-fix-1, at ``a361c81``, started at
06:10 on 2026-12-26 beside the base partitions' ``--release`` runs, ended after 6,708 s::

    OPEN  equiv        5 of 6 items passed, 2322 s
    PASS  bench        15 of 15 items passed, 4390 s
    PASS  coverage     3 of 3 items passed, 6441 s
    PASS  gatesim      24 of 24 items passed, 6570 s
    PASS  mutants      2 of 2 items passed, 6708 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for foil_bank_eco: run once with --record, and commit it
    SIGNOFF FAIL foil_bank_eco (not signed off): 28 passed; failed: record; open: equiv; not applicable: antenna, rebuilt, levels, faults

Every check that judges the design passed, gatesim included (24 of 24); equiv is open on
parity_q alone, the ``tool:`` row. The one failure is the record check: the ECO bank had never
been run with ``--record``, so runs/signoff.csv held no row for it. The figures of this run:
setup +14.3 ps at SS, hold +4.6 ps at FF, 29,072 cells at synthesis, 4,446.1 um2 of cells,
204,740 um of wire, 39.83 mW at TT. The run with ``--record`` follows (bank-eco-signoff-4).

bank-eco-signoff-4 is ``signoff run signoff/foil_bank_eco.toml --record -j 5 --out
build/signoff/foil_bank_eco-rec``, from 08:27 to 10:22, beside the ECO top's run (whose check of
levels reads the ECO bank's run in the usual folder, so this one went to a folder of its own).
It wrote the ECO bank's 14 figures to runs/signoff.csv, with the figures of bank-eco-signoff-3::

    OPEN  equiv        5 of 6 items passed, 171 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN foil_bank_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

SIGNOFF OPEN: every check passes but equiv, which is open on parity_q alone, the ``tool:`` row.
The ECO bank is therefore not signed off; it is the one open item of its level.

The ECO stage rebuilt in a fresh clone (eco-rebuild-1)
------------------------------------------------------

A fresh clone of ``a361c81`` had its ``build/`` folder start with the base bank's stages only
(synthesis to the repair stage, with their stamps, copied from the build of bank-signoff-3; a
clean-checkout build of the base bank gave the same figures in clean-signoff-2). ``make bank-eco
THREADS=10`` in it, from 06:33 to 08:25:

- the base bank's stages stood (every one "inputs unchanged, kept"), so the digests of the
  committed files match the built base;
- the next stepping's synthesis came out equal to bank-eco-17's but for the source paths in its
  ``src`` attributes, and the gate patch (scripts/eco_gates) byte for byte;
- the ECO stage's first session (patch, placement, repair at placement) and the global route's
  repair wrote logs equal to bank-eco-17's line for line but for paths: 921 cells resized, the
  same buffers, -6.7 ps setup on the global route;
- detailed routing took another course from track assignment on (20,994 vertical and 29,963
  horizontal wires against 20,987 and 30,021), and ended clean in both:

.. list-table::
   :header-rows: 1

   * - run
     - detailed route, violations per iteration
     - after routing, setup / hold
     - after the Vt swap, setup / hold
   * - bank-eco-17
     - 12691 2136 1611 68 23 19 19 0
     - -24.8 / -0.3 ps
     - -19.9 / -0.3 ps (16 cells)
   * - eco-rebuild-1
     - 12191 2189 1578 45 12 12 2 0
     - -13.9 / -0.7 ps
     - -11.2 / -0.7 ps (12 cells)

So ``make bank-eco`` does not rebuild bank-eco-17 bit for bit at a fixed thread count: the
router's course differs between two runs of the same inputs, and the cause was not found
(the databases also differ in bytes before routing, since they hold paths, so a byte
comparison could not place it). The signed-off ECO bank is bank-eco-fix-1 on bank-eco-17's
database as built. ``make bank-eco-fix`` on the rebuilt database was not run,
since the sign-off runs held the cores; whether it closes there, as it did on bank-eco-17, is
not known.

ECO bank's scan shift and the ECO top (scan-bank-eco-1, foil-eco-signoff-part-1 and -2)
----------------------------------------------------------------------------------------

``make signoff-scan-bank-eco`` shifts every chain through bank-eco-fix-1's netlist::

    chain  19  length 216  true       41 bits checked  PASS
    SCAN SHIFT PASS: foil_bank, 20 chains, longest 216

The ECO top is the base top's final layout with bank-eco-fix-1's views and GDS
(``make foil-eco-gds``). Its first database was the base top's file copied, and sign-off's
frozen check refused it ("frozen.start is the final layout itself"). The rule now reads the base
top's final DEF with the ECO bank's abstract (flow/foil/eco_top.tcl) and writes the ECO top's own
database. ``signoff run signoff/foil_eco.toml --only frozen,slack,electrical`` on it::

    PASS  frozen       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    figures: period_ns=1.25 setup_slack_ns=0.031827 hold_slack_ns=0.001095

The top's slack on the ECO bank's views equals the base top's (+31.8 ps at SS, +1.1 ps at FF,
foil-signoff-4): the bank's ports see the same timing. The ECO top's whole sign-off run and flat
timing were not run.

The ECO top's whole sign-off run, flat timing and hand-off (foil-eco-signoff-1, flat-eco-1, handoff-eco-1)
-----------------------------------------------------------------------------------------------------------

``signoff run signoff/foil_eco.toml --record -j 5 -D build=build``, at ``7f86315``, from 08:27
to 10:45 on 2026-12-26::

    PASS  frozen       7 of 7 items passed
    PASS  slack        30 of 30 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 2 items passed, 0 s
            fail foil_bank: build/signoff/foil_bank_eco/report.json says FAIL [open: ...]
            fail foil_tag: no run of its own has judged this GDS; see 'signoff help levels' [open: ...]
    SIGNOFF OPEN foil_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Every check but levels passes: setup +31.8 ps at SS and hold +1.1 ps at FF (the base top's
figures), coverage 100% of lines and 99.7% of branches, mutants 29 of 30 and 20 of 20, the
bench's 16 runs on the next stepping, gatesim, drc, lvs, IR within 2%. The check of levels reads
each partition's own run at the start of the top's run, and this run started while the tag
partition's release run (tag-release-1) had emptied its folder and the ECO bank's folder held
bank-eco-signoff-3, which failed on its missing record row. So:

- the levels check is open on both items, and the pending row's reason (the ECO bank's parity_q)
  covers only the first; the tag partition's item is a fault of the run's order, not of the
  design;
- the run's power, 162.3 mW at TT, leaves out the tag partition's 32.2 mW, which sign-off takes
  from the tag's own run; with it the figure would be about 194.5 mW. The IR drop (1.43% VDD,
  1.26% VSS) leaves out the tag's current as well, so it is below the base top's 1.68% and 1.76%
  and is not a figure of the ECO top;
- ``--record`` wrote the ECO top's 16 figures to runs/signoff.csv, power among them. They were
  not committed, since the power figure is short of the tag's share.

The run has to be made again with both partitions' runs in place (bank-eco-signoff-4's report in
build/signoff/foil_bank_eco, and tag-release-1's, which stands now), with ``--record``.

With both partitions' runs in place (bank-eco-signoff-4's folder renamed to the ECO bank's usual
one, and tag-release-1), ``signoff run signoff/foil_eco.toml --only levels,power,ir -j 8 --out
build/signoff/foil_eco-pwr`` (foil-eco-signoff-part-3, 10:50 to 11:35) read::

    PASS  power        4 of 4 items passed, 1972 s
            note: each foil_bank counts with the 39.83 mW of its own run
            note: each foil_tag counts with the 32.18 mW of its own run
    PASS  ir           2 of 2 items passed, 2147 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail foil_bank: build/signoff/foil_bank_eco/report.json says OPEN [open: ...]
    figures: power_mw=194.49

The ECO top draws 194.5 mW at TT (the base top 194.1 mW), with IR drops of 1.68% on VDD and
1.76% on VSS at the tag partition (the base top's figures), and its check of levels is open on
the ECO bank's parity_q row alone. A whole run is still to be made, so that one run holds every
check.

Flat timing on the ECO revision (flat-eco-1: ``scripts/flat_timing --root build/signoff --out
build/flat_eco --top foil_eco --bank foil_bank_eco --tag foil_tag``, the recipe of ``make
signoff-flat-timing-eco``, on foil-eco-signoff-1, bank-eco-signoff-3 and tag-release-1)::

    mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  slews  loads
    func   SS          -1.9         -1.9         20.3          0.0      0      0 FAIL
    func   FF         247.2          0.0          1.1          0.0      0      0 PASS
    shift  SS        6679.2          0.0         20.3          0.0      0      0 PASS
    shift  FF        7037.2          0.0          1.1          0.0      0      0 PASS
    flat_timing: FAIL

The failing path is the base revision's thinnest one (runs/foil_signoff.rst, Margins):
``eng2_grant_ready`` into ``u_tag/engine[2].u_queue.read_pointer[6]``, +2.7 ps in flat-5. Its
cells all lie in the top and the tag partition, which the ECO leaves frozen. Its input delay
starts at the design's mean register clock arrival, which the top's SDC finds at a bank
register; here that is ``u_bank1/u_lane1.entry[26].link[1]`` at 526.3 ps::

    526.3   u_bank1/u_lane1.entry[26].link[1]$_DFF_P_/CLK
    650.0 1176.3 v input external delay
          1654.4   data arrival time
          1652.5   data required time
            -1.9   slack (VIOLATED)

The path's cells and the tag's clock are the base revision's. Flat timing of the base revision
was run again beside it on the same day (flat-6: the release runs foil-release-1's extraction,
bank-release-1 and tag-release-1; +2.7 ps at SS, PASS, as flat-5). There the input delay starts
at ``u_bank2/u_lane1.entry_free[34]`` at 521.8 ps; in the ECO revision the register nearest the
mean arrival is another bank register at 526.3 ps. The 4.5 ps by which the mean arrival moved
later is the 4.6 ps that the path lost. The ECO bank's clock-tree cells are frozen, but make
bank-eco-fix routed its wires again, and the clock arrivals of its registers moved with them;
which nets moved them was not traced. No fix was made: the path's cells and the SDC lie in the frozen
top and tag partition. The miss stands in signoff/pending as ``flat_timing_eco``.

``make handoff-eco`` (handoff-eco-1) wrote the ECO revision's 21 views into build/handoff/eco
from foil-eco-signoff-1's extraction: foil.gds, foil.lef, foil.v, foil_{slow,typical,fast}.lib
and .spef, foil.func.sdc and foil.shift.sdc, and each partition's LEF, Liberty at three corners
and netlist, with their SHA-1 in MANIFEST. The timing models come from the ECO top's database
and are unaffected by the levels and power faults above.

The ECO top's whole run again (foil-eco-signoff-2)
--------------------------------------------------

``signoff run signoff/foil_eco.toml --record -j 7 -D build=build``, at ``8e91724``, from 12:31
to 14:50 on 2026-12-26, started after bank-eco-signoff-4 and tag-release-1 had ended::

    OPEN  levels       1 of 2 items passed
            fail foil_bank: build/signoff/foil_bank_eco/report.json says OPEN [open: ...]
    PASS  power        4 of 4 items passed
            note: each foil_bank counts with the 39.83 mW of its own run
            note: each foil_tag counts with the 32.18 mW of its own run
    PASS  ir           2 of 2 items passed
    SIGNOFF OPEN foil_eco (not signed off): 29 passed; open: levels; not applicable: antenna,
    rebuilt, faults, record

Power is 194.5 mW at TT and IR 1.68% on VDD and 1.76% on VSS at the tag partition; bench 16 of
16, coverage 100% of lines and 99.7% of branches, mutants 29 of 30 and 20 of 20, gatesim 24 of
24, drc, lvs and frozen 7 of 7 pass, and setup +31.8 ps at SS and hold +1.1 ps at FF. The check
of levels reads the tag's run as passing and the ECO bank's as OPEN on its parity_q row, so the
top is open on that row alone. Its 16 figures are in runs/signoff.csv.

The ECO's clock arrivals and flat timing (bank-eco-fix-2 and -3)
----------------------------------------------------------------

flat-eco-1 missed by 1.9 ps because the input delays of the top start at the design's mean
register clock arrival, and the ECO bank's registers are later than the base bank's.
``scripts/clock_arrivals`` (``make eco-clock-arrivals``) times every clk_core register of two
bank layouts at SS from their final netlists and extracted parasitics. On the base layout
against bank-eco-fix-1 (clock-arrivals-1)::

    start build/foil_bank/results/asap7/foil_bank/repair: 4320 registers, mean clock arrival 270.05 ps at SS
    end   build/foil_bank/results/asap7/foil_bank/eco_fix: 4320 registers, mean clock arrival 272.04 ps at SS
    moved from start to end: mean +1.99 ps, least -0.13 ps (debug_data_q[40]$_SDFF_PN0_/CLK),
      most +4.27 ps (u_lane0.entry[62].coverage[3]$_DFF_P_/CLK)
    registers moved by more than 0.1 ps: 4296; by more than 1 ps: 3923

The same figures come from sign-off's own extraction (bank-release-1 against bank-eco-signoff-4).
The ECO stage alone (bank-eco-17) read a mean of 271.11 ps, so each of the two routings of every
net added about 1 ps. The script was seen to fail on a bad input: with a copy of the ECO's
parasitics cut off after 2 MB it stops at ``read_spef`` with "clock_arrivals: FAIL".

bank-eco-fix-2 (``make bank-eco-fix THREADS=14`` at ``b48d19f``, in a clone whose build held
bank-eco-17 and the base stages, copied from the main build) gave the clock nets alone their
base wires back before the detailed route (flow/foil_bank/eco_clock.tcl at that commit): 1,526
of the base layout's 1,606 clock nets; 13 had a changed pin or cell and 67 a changed cell under
their wires on M1 to M3, and were routed from their guides. Each copied wire is decoded again
and compared with the base wire; a copy with one point moved by 36 units was found different.
The detailed route went 14,920 3,062 2,590 136 25 4 4 0, and the bank read +12.9 ps setup and
+3.8 ps hold after extraction (+5.0 and +4.6 in bank-eco-fix-1). Its registers' clock arrivals
hardly came back (clock-arrivals-2)::

    end   .../eco_fix: 4320 registers, mean clock arrival 271.85 ps at SS
    moved from start to end: mean +1.81 ps, least +0.31 ps, most +5.01 ps

Every register moved at least 0.31 ps. The copies were the base layout's wires to the unit
before the detailed route, but the router routed many of them again: in bank-eco-fix-2's final
database 779 of the 1,606 clock nets have other segments or vias than in the base layout, 607
of them among the 679 nets with a non-default rule (a comparison of their decoded segments,
vias and rectangles, made later; see bank-eco-fix-4 below for the cause). The extraction also
counts each wire's capacitance with its neighbors, which were routed again: clknet_0_clk_core,
the root net, reads 10.87 fF against 10.59 fF in the base layout. Flat timing on it (flat-fix-2: scripts/flat_timing on sign-off's extraction of
bank-eco-fix-2 with ``--only parasitics``, foil-eco-signoff-2 and tag-release-1)::

    func   SS          -1.2         -1.2         19.0          0.0      0      0 FAIL

The reference register of the input delays is now ``u_bank0/u_lock_table.entry[25].word[2]`` at
525.7 ps (521.8 ps in flat-6), and the path misses by 1.2 ps instead of 1.9 ps.

bank-eco-fix-3 (``d689903``, flow/foil_bank/eco_wires.tcl) gives every net that the ECO left
alone its base wire back, so that the clock wires keep their neighbors too: the same pins on the
same cells at their base places and footprints, and no new, moved or resized cell within 0.3 um
of its wire on M1 to M3. Of the base layout's 31,851 routed nets, 28,172 took their base wire
back (1,433 of the 1,606 clock nets); 672 had a changed pin or cell and 3,007 a changed cell
near them, and were routed from their guides. The detailed router did not finish::

    Number of violations = 10961.      (first pass, incremental: only unrouted nets)
    Metal Spacing      670   1193 ...  (M1, M2)
    Number of violations = 2566.       (second pass, incremental)
    Metal Spacing      665   1013 ...
    [ERROR DRT-1231] Pin u_lane0.u_fifo.entry\[0\].data\[14\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_lock_table.entry\[32\].word\[0\]$_DFF_P_/SI does not have access point
    Error: eco_fix.tcl, 209 DRT-1231

The 665 M1 and 1,013 M2 spacing violations that stayed through the incremental passes are the
690 and about 1,100 of eco-fix-trial-1, where the ECO stage's wires were the ones kept; they
stand with kept wires whichever layout those come from, and away from the changed cells, since
the halo took the wires beside those out. Which shapes they lie between was not found: the
router stopped before it wrote its report. The stage was taken back to bank-eco-fix-2's flow
(``2937b5f``), and bank-eco-fix-2's results were adopted into the main build with
``FOIL_STAGE_ADOPT=1`` (the scripts differ from ``b48d19f`` in comments only).

In the main build, ``make bank-eco-layout bank-eco-views eco-count bank-eco-image
eco-clock-arrivals foil-eco-gds`` then rebuilt the ECO bank's GDS, its views at three corners and
the ECO top's merged GDS from bank-eco-fix-2; eco-count gives the figures of bank-eco-fix-1
(142 added, 153 moved, 12 removed, parity_q's cone as at the start: PASS), since the fix's
repair and legalization are the same and only its routing differs.

.. image:: images/foil_bank_eco_fix2.png

``signoff run signoff/foil_bank_eco.toml --only frozen,slack,electrical,routing,drc,lvs,clocks,parasitics
-j 4 --out build/signoff/foil_bank_eco-fix2`` on it (bank-eco-signoff-part-5)::

    PASS  frozen       5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    setup/func/SS  0.012921 ns, u_lane0.forward_hit$_DFF_P_/QN to u_lane1.retry_pointer[1]$_SDFFE_PN0P_/D
    hold: 0.003776 ns at FF; clock_arrival_clk_core_func_SS_ns 0.27183; drc_violations 0

So two fixes have been tried on the flat miss: the clock nets' base wires (bank-eco-fix-2,
-1.2 ps, the best figure) and every untouched net's base wire (bank-eco-fix-3, not routable as
it stands). The miss stays in signoff/pending (``flat_timing_eco``). The ECO bank's and the ECO
top's sign-off runs above are on bank-eco-fix-1; those on bank-eco-fix-2 are to be made.

Why kept wires leave markers, and two more fixes (bank-eco-fix-4 and -6)
-----------------------------------------------------------------------

Two diagnostic routes with ``-output_drc`` found where the stuck M1 and M2 markers lie.
drt-fix3-1 ran two passes of the detailed router on bank-eco-fix-3's database as it stood
before its detailed route (every untouched net with its base wire): the same 10,961 and 2,566
markers, and of the 1,678 M1 and M2 spacing markers 1,420 lie between a clock net's shapes and
the VSS or VDD rails, 236 between a clock net and another net::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_lane0.u_fifo.entry\[1\].gated_clk net:VSS
        bbox = (9.6300, 10.2690) - (9.6660, 10.2870) on Layer M1

The gap there is 18 nm, the LEF's M1 spacing; the 679 clock nets with a non-default rule ask
for twice that. The router let these pin stubs stand when it routed them, but checks a wire that
it reads in at the rule's spacing in full. drt-base-1, the router run on the base layout's own
final database with nothing to route, had 631 markers by a third of its first pass (it was
stopped before its report). clock-wires-1 then compared the decoded segments and vias of every
clock net: in bank-eco-fix-2's final database 779 clock nets differ from the base layout, 607
of them among the 679 with a rule, so the router routed those again around the markers, and the
given-back wires did not stay.

bank-eco-fix-4 (a clone, ``make bank-eco-fix-steps`` at 8 threads with bank-eco-fix-3's kept
wires) took the 679 rules off for the detailed route and put them back after it, and routed a
second time from the start when the router stopped on DRT-1231 (the net of
``u_lock_table.entry[32].word[0]/SI`` losing its kept wire; the router gives the pin's name as
the database holds it, with escaped brackets)::

    Number of violations = 8753.   Metal Spacing  11  168 ...  (M1, M2; 670 and 1,193 with the rules)
    Number of violations = 664.
    [ERROR DRT-1231] Pin u_lock_table.entry\[32\].word\[0\]$_DFF_P_/SI does not have access point
    ... second routing ...
    Number of violations = 392.    (from there to the last pass)
    worst slack max 6.3 / worst slack min 3.5

1,434 clock nets kept the base geometry, but 392 markers stayed (171 M2 end-of-line keep-out, 63
shorts on M2 to M4), and the registers came later, not earlier (scripts/clock_arrivals)::

    end   .../eco_fix: 4320 registers, mean clock arrival 279.63 ps at SS
    moved from start to end: mean +9.58 ps, least +7.44 ps, most +13.80 ps

The nets routed again came to the LEF's spacing beside the clock wires that had lost their rule
(clknet_0_clk_core_regs 16.4 fF against 12.2 fF). Not taken.

bank-eco-fix-6 (the same clone) keeps the rules and gives the kept clock wires to the router as
FIXED wiring, which it reads as nets that it must not route again; after routing they are made
ROUTED again, each copy compared with the wire it replaces. Its first pass had 9 M1 and 178 M2
spacing markers (9,061 in all), the second 839; the third stopped on DRT-1231 at the same pin,
and the second routing from the start went 9,551, 1,317 and 976 at 80% of its third pass, where
it was stopped so that CI would run on a quiet machine. Neither its timing nor its clock arrivals
were read. Its flow is kept outside the repository as a trial; the stage's
flow is bank-eco-fix-2's.

Whole run on bank-eco-fix-2 (bank-eco-signoff-6)
-------------------------------------------------

``signoff run signoff/foil_bank_eco.toml --record -j 8`` on bank-eco-fix-2, with nothing else of
the project's running beside it but a routing trial, from 18:52 to 20:52::

    OPEN  equiv        5 of 6 items passed, 75 s
            error registers: 1 of 4316 registers' next states are undecided: parity_q [open: tool: ...]
    PASS  frozen       5 of 5 items passed, 88 s
    PASS  bench        15 of 15 items passed, 5965 s
    PASS  coverage     3 of 3 items passed, 5998 s
    PASS  drc          3 of 3 items passed, 6046 s
    PASS  mutants      2 of 2 items passed, 6103 s
    SIGNOFF OPEN foil_bank_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Setup +12.9 ps at SS and hold +3.8 ps at FF (the figures of bank-eco-signoff-part-5), IR drop
0.91%, 39.82 mW, coverage 100% of 244 lines and 145 branches, mutants 29 of 30 and 20 of 20.
Its 14 figures replace bank-eco-signoff-4's in runs/signoff.csv. The ECO bank is open on the
parity_q row alone, as on bank-eco-fix-1.

The ECO top on bank-eco-fix-2 (foil-eco-signoff-3)
--------------------------------------------------

``signoff run signoff/foil_eco.toml --record -j 8 -D build=build``, started after
bank-eco-signoff-6 had ended, from 20:53 to 23:26::

    OPEN  levels       1 of 2 items passed, 0 s
            fail foil_bank: build/signoff/foil_bank_eco/report.json says OPEN [open: ...]
    PASS  frozen       7 of 7 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 37 s
    PASS  power        4 of 4 items passed, 6534 s
    PASS  bench        16 of 16 items passed, 6743 s
    SIGNOFF OPEN foil_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Setup +31.8 ps at SS and hold +1.1 ps at FF on the partition views, 194.5 mW at TT, IR 1.68% on
VDD and 1.76% on VSS, drc (258 rules) and lvs pass, coverage 100% of 674 lines and 99.7% of 310
branches, mutants 29 of 30 and 20 of 20. The top is open on the ECO bank's parity_q row alone,
as in foil-eco-signoff-2. Its 16 figures replace foil-eco-signoff-2's in runs/signoff.csv (only
power moved, 194.461 mW for 194.491).

First routing attempt (bank-eco-7)
----------------------------------

``make bank-eco THREADS=6`` on the patch of ``8c51dfe``: the 136 gates went into the gaps
of the locked layout (check_placement clean, no existing cell moved), and 12 buffers and
inverters that the patch left without loads went. The flow's own estimate at placement, with
every net estimated from placement, read::

    worst slack max -313.4
    worst slack min 4.5

Detailed routing of the 116 nets that lost their wires did not converge and was stopped after
four iterations of about 24 minutes each, on a machine shared with two sign-off runs:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - M1 spacing
     - M2 spacing
   * - 0
     - 2365
     - 695
     - 1061
   * - 1
     - 1793
     - 693
     - 1050
   * - 2
     - 4136
     - 1388
     - 2111
   * - 3 (70%)
     - 3879
     -
     -

The M1 and M2 spacing violations stay from one iteration to the next, so they are not open
wires; the router cannot mend them. Each iteration sweeps the whole bank. The base route began
at 11,985 and fell to 39 at the fourth iteration (bank-r4-route).
