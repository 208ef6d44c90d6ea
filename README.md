# Kriens-FOIL

Kriens-FOIL is the fragment-order interlock of one GPU shader core: overlapping fragments of a
32 x 32 pixel tile enter their blend critical sections in primitive order. It takes two
rasterizer quad ports, grants fragments to four execution engines and takes their unlocks, in
ASAP7 at 800 MHz. The top level `foil` holds the intake, the channel stages and an AXI4-Lite
slave; four hardened `foil_bank` partitions keep the pending counts, wait lists and lock tables,
and one `foil_tag` partition carries the grant queues and the engine ports. The design is
specified in doc/ (specification, interface note, design review, integration notes).

![Floorplan of the signed-off top, foil-final-5](runs/images/foil_final5_floorplan.png)

The picture is drawn from the final databases of foil-final-5 and the partitions (`make
foil-picture`): the four banks (blue) with their register-file macros (amber) on their side
edges, the tag partition in the north-east corner with its four SRAMs, the top's own logic in
the spine and the middle channel (green shading), and the monitor keep-out (red hatch). The
supply mesh and the wiring are left out.

**Status.** Two targets of the requirements are missed in both revisions and listed in
signoff/pending with their figures: the plain channel from bank 1 to the tag partition is
61.07 um wide against 12 um, and a fragment that waits behind another waiting fragment of its
quad has no bound on its unlock-to-grant latency against 11 cycles (What is open). The sign-off
command does not measure either, so its verdicts below stand beside them. Those sign-off runs
were made with the bench before it checked the unlock latency as the requirement words it. With
that check the sign-off configurations' bench runs pass on the RTL (bench-seeds-1), and no whole
sign-off run has been made since. The base revision is signed off at every level (SIGNOFF PASS:
foil_bank in bank-signoff-3, foil_tag in tag-signoff-3 and tag-signoff-4, foil in
foil-signoff-4), every own check passes on those layouts but for the channel to the tag
partition, which the target and floorplan checks report as a listed miss, and `signoff run
--release` passes at every level: foil_bank (bank-release-1), foil_tag (tag-release-1) and foil
(foil-release-2, run after its partitions' runs had ended; runs/release.rst). The ECO revision (the next stepping, grant on arrival) is
built and run whole at both levels on the stage's result bank-eco-fix-8, and is SIGNOFF OPEN on
one `tool:` row:

- ECO bank, bank-eco-signoff-7 (with `--record`): SIGNOFF OPEN. Every check passes (bench,
  coverage, mutants, gatesim, drc, lvs, IR, frozen, slack +19.4 ps setup at SS and +3.5 ps hold
  at FF) but equiv, which leaves parity_q undecided at sign-off's conflict limit (a `tool:` row,
  undecided in eight runs).
- ECO top, foil-eco-signoff-4 (with `--record`, after the bank's run had ended): SIGNOFF OPEN on
  levels alone, which reads the ECO bank's OPEN; every other check passes (setup +31.8 ps, hold
  +1.1 ps, 194.4 mW, IR 1.68% and 1.76%).
- Flat timing on those whole runs passes: setup +3.7 ps at SS on the base's thinnest path (+2.7 ps
  in the base), hold +1.1 ps at FF, no slew over (flat-eco-3). The earlier miss (-1.2 ps on
  bank-eco-fix-2, flat-eco-2) came from new ECO nets beside the kept clock trunks; bank-eco-fix-8
  keeps newly routed nets off the trunks' next four tracks (runs/bank_eco.rst).
- The hand-off views of both revisions are built by make (`make handoff-base`, `make
  handoff-eco`; handoff-base-3, and handoff-eco-3 on bank-eco-fix-8).
- From a clean checkout (clean-signoff-3, runs/clean_signoff.rst): the base revision's bank, tag
  and top were rebuilt to GDS with the main build's DEF and netlists, and the ECO stage, fix,
  views and ECO top's GDS were rebuilt (143 cells added, 152 moved). `make bank-eco` is not
  bit-reproducible, so the clone's ECO bank is a layout of its own; its whole sign-off run is
  SIGNOFF OPEN on the same parity_q row alone with +19.4 ps and +5.5 ps
  (clean-signoff-3-bank-eco), and flat timing on it passes with +3.6 ps and +1.1 ps
  (flat-clean-3). The clone's `make signoff` of both revisions in one run has not been made.
- `signoff run --release` on foil_bank_eco and foil_eco: started, stopped with no verdict (What
  is open).

**Release 1.0 is not declared** (What is open). The base figures come from commit `5bb5413`
(foil-signoff-4, flat-5), `3819009` (bank-signoff-3) and `cfa3c05` (tag-signoff-3); the
clean-checkout run clean-signoff-2 at `379eec4` gave each of them again, tag-signoff-4 at
`505fc26` the tag's, the partitions' release runs at `a361c81`, foil-release-2 at `8e91724` and
the base hand-off views (handoff-base-3) at `58a1e4f`. The ECO column's figures come from
`616cf84` (bank-eco-signoff-7, foil-eco-signoff-4, clean-signoff-3-fix and
clean-signoff-3-bank-eco), `4788b89` (flat-eco-3, flat-clean-3, handoff-eco-3, scan-bank-eco-2), `d4b67ae`
(bank-eco-fix-8, clock-arrivals-8, flat-fix-8) and `672378d` (bench-steppings-1); the runs on
the earlier ECO fixes (bank-eco-fix-1 to -7, bank-eco-signoff-2 to -6, foil-eco-signoff-1 to -3,
flat-eco-1 and -2, handoff-eco-1 and -2) are in runs/runs.csv and runs/bank_eco.rst. The two
missed targets' figures come from `d364488` (channel-trial-1, on the floorplan of foil-final-5),
`27d37c1` (bench-steppings-2) and `c4ac658` (bench-seeds-1, ci-floorplan-1). runs/runs.csv
gives each run's commit, runs/signoff.csv the recorded sign-off figures, runs/release.rst the
release runs and runs/bank_eco.rst the ECO. RTL freeze is at `2e6938b`. A `make signoff` from a
clean checkout of `379eec4` (clean-signoff-2, runs/clean_signoff.rst) rebuilt every level of the
base revision from RTL to GDS and gave SIGNOFF PASS at foil_bank, foil_tag and foil, with flat
timing, the scan shift simulations, the four-state simulation, check_targets and check_floorplan
passing, all with the figures of the signed-off runs, in 5 h 9 min. Those two checks then left
the gap to the tag partition out of the 12 um limit, which they now hold it to.

## Targets and results

| target | limit | base revision | run | ECO revision |
|---|---|---|---|---|
| cells, whole design | about 108,000 (estimate) | 127,681 at synthesis (4 x 29,020 + 7,515 + 4,086); 143,363 placed | bank-synth-3, tag-signoff-1, check_targets | 127,884 at synthesis (4 x 29,072 + 7,515 + 4,081; bank-eco-signoff-7, tag-release-1, foil-eco-signoff-4) |
| cells, each level | sign-off ceilings 40,000, 36,000, 20,000 (twice the estimates of 20,000, 18,000, 10,000) | 29,020, 7,515, 4,081 | bank-synth-3, tag-signoff-1, foil-signoff-4 | bank 29,072 at the next stepping's synthesis (bank-eco-signoff-7); no flop added; tag and top as the base |
| cells added / moved per bank by the ECO | 150 / 300 | | | 142 added, 153 moved, 12 removed (`make eco-count` on bank-eco-fix-8); 143 and 152 on the clean clone's own ECO bank (clean-signoff-3-fix) |
| N_LOCK | 48 to 96, nearest 108,000 cells | 48 | Kriens-FOIL specification, Sizing | 48 |
| rated throughput | 2.0 quads per cycle | 2.000 | foil-signoff-4 | 2.000 (foil-eco-signoff-4, bench on stepping 1) |
| unlock to next grant | 11 cycles at most from an unlock accepted at an engine port to the grant of the next fragment waiting on that pixel, without contention | **missed**: 10 on every bank where that fragment is the first waiting fragment of its quad; no bound for a fragment behind a waiting fragment of its quad that is blocked on another pixel (in `eco_latency_behind_head` seed 17, a listed failing run, B is presented 313 edges after A's unlock, once L has been unlocked 300 cycles later) | bench-steppings-2 (+test=chains, +test=eco_latency_behind_head) | **missed** in the same way (the same run fails on stepping 1) |
| arrival to grant, nothing competing | Kriens-FOIL interface, Steppings: 10 edges at the top, 5 at the bank | | | 10 edges on the top bench (`+test=arrival_grant +stepping=1`), 5 at the bank ports (`make eco-unit`) |
| bench coverage, top | 90% lines and branches | 100% lines, 99.7% branches | foil-signoff-4 | top 100% lines, 99.7% branches (foil-eco-signoff-4); bank 100% lines and branches (bank-eco-signoff-7) |
| mutants, top / bank / tag | 85% and 70% | 29/30 and 20/20; 29/30 and 20/20; 29/30 and 18/20 (survivors argued in doc/test_plan.rst) | foil-signoff-4, mutants-bank-5, mutants-tag-5 | top 29/30 and 20/20 (foil-eco-signoff-4); bank 29/30 and 20/20 (bank-eco-signoff-7; survivor 7 argued) |
| foil_bank timing | slack >= 0 | setup +19.9 ps at SS, hold +5.4 ps at FF, both modes | bank-signoff-3, clean-signoff-2 | setup +19.4 ps at SS, hold +3.5 ps at FF, 0 slews over (bank-eco-signoff-7, whole run, SIGNOFF OPEN on parity_q's equivalence); the clean clone's own ECO bank +19.4 and +5.5 ps (clean-signoff-3-bank-eco) |
| foil_tag timing | slack >= 0 | setup +33.7 ps at SS, hold +7.5 ps at FF | tag-signoff-3, clean-signoff-2, tag-signoff-4 | frozen |
| foil timing on the partition views | slack >= 0 | setup +31.8 ps at SS, hold +1.1 ps at FF | foil-signoff-4, clean-signoff-2, foil-release-2 | setup +31.8 ps at SS, hold +1.1 ps at FF (foil-eco-signoff-4, whole run, SIGNOFF OPEN on levels) |
| flat timing across the hierarchy | slack >= 0, slews within 320 ps | setup +2.7 ps at SS, hold +1.1 ps at FF, 0 slews over | flat-5, clean-signoff-2, flat-6 | setup +3.7 ps at SS, hold +1.1 ps at FF, 0 slews over (flat-eco-3 on bank-eco-signoff-7 and foil-eco-signoff-4); +3.6 and +1.1 ps on the clean clone's ECO bank (flat-clean-3); -1.2 ps on the earlier bank-eco-fix-2 (flat-eco-2) |
| slew | 320 ps | within at every pin, partition pins included | foil-signoff-4, flat-5 | within at every pin (bank-eco-signoff-7, foil-eco-signoff-4, flat-eco-3) |
| IR drop | 1% a partition, 2% the top | bank 0.91%, tag 0.76%, top 1.68% VDD and 1.76% VSS | bank-signoff-3, tag-signoff-1, foil-signoff-4, foil-release-2 | bank 0.91% VDD (bank-eco-signoff-7); top 1.68% VDD and 1.76% VSS (foil-eco-signoff-4) |
| power, workload at TT | | top 194.1 mW (bank 39.7 mW, tag 32.2 mW each in it) | foil-signoff-4, foil-release-2 | bank 39.81 mW on the next stepping's workload (bank-eco-signoff-7); top 194.4 mW (foil-eco-signoff-4) |
| drc and lvs | clean | pass at every level (lvs traces metal to the cells' pins; the kit has no LVS deck) | foil-signoff-4 | pass at the bank and the top (bank-eco-signoff-7, foil-eco-signoff-4) |
| chain length | 350 (planned 330) | bank 216, tag 254, top 149 | check_targets | |
| SLVT share | 32% of cells | 8.1% over the design | check_targets | |
| plain channels between partitions | 12 um at most | **missed**: 61.07 um from bank 1 to the tag partition; the middle channels 12.00 um | foil-final-5, channel-trial-1 (check_floorplan) | same (top frozen) |
| die outline | at most 68,114 um2, aspect 1.5 to 1.7 | 325.512 x 209.25 um, 68,113 um2, 1.556 | foil-signoff-4 | same |
| partition outlines | at most 8,911 and 4,194 um2 | 8,910.9 and 4,193.8 um2 | bank-signoff-3, tag-signoff-3 | same |

Figures that rest on the SRAMs' typical-only timing views (every slack and the Liberty
hand-off) are estimates.

## What is closed

- Specification, interface note, integration notes and the design review (DR-1 to DR-11, and
  ECO-1 to ECO-5 for the next stepping).
- Both Murphi models pass on both steppings (`make model`, outside CI), and each of six broken
  variants fails.
- The RTL of every level at full size, frozen at `2e6938b`; the twelve bench runs, mutants and
  coverage pass; the four-state simulation passes.
- SIGNOFF PASS at foil_bank (bank-signoff-3), foil_tag (tag-signoff-3) and foil (foil-signoff-4,
  with --record).
- Own checks on the signed-off layouts: scan shift on every level, four-state, flat timing
  (flat-5, slack and cross-boundary slew), check_targets and check_floorplan but for their
  listed channel miss.
- A clean-checkout `make signoff` of the base revision (clean-signoff-2): every level to GDS and
  SIGNOFF PASS, with every own check of that commit passing.
- Hand-off views of the base revision (`make handoff-base`, listed in the integration notes).
- `signoff run --release` on every level of the base revision: SIGNOFF PASS at foil_bank
  (bank-release-1), foil_tag (tag-release-1) and foil (foil-release-2), with the figures of
  their signed-off runs (runs/release.rst).
- The ECO bank's whole sign-off run on bank-eco-fix-8, the stage's result, with `--record`
  (bank-eco-signoff-7): every check passes but equiv, open on its `tool:` row; its figures are
  in runs/signoff.csv.
- The ECO top's whole sign-off run on that bank, with `--record` (foil-eco-signoff-4): every
  check passes but levels, open on the ECO bank's row; its figures are in runs/signoff.csv.
- Flat timing of the ECO revision on those whole runs (flat-eco-3): setup +3.7 ps at SS, hold
  +1.1 ps at FF, no slew or load over its limit.
- The ECO's cells added and moved, counted from the databases within their limits: 142 and 153
  (bank-eco-fix-8), 143 and 152 on the clean clone's own ECO bank; scan shift simulation
  through the ECO bank's chains.
- Hand-off views of both revisions (`make handoff-base`, `make handoff-eco`: handoff-base-3 and
  handoff-eco-3, from bank-eco-fix-8), with the top's timing models written one corner a session
  and without the input driving cell (handoff-drive-1: it had added 7.6 ps to each
  clock-to-output arc).
- The top's test signals reach the partitions through planned trees, and the top's SDC holds
  every pin, partition pins included, to the kit's 320 ps (runs/foil_signoff.rst).
- CI runs its steps side by side, with the sign-off levels two at a time.
- The bench on both steppings: every run, with a directed run of the grant on arrival (10 edges
  from transfer to grant) and one for each review finding ECO-1 to ECO-5, passes on both but
  the ECO-3 run `eco_latency_behind_head`, the listed miss of the unlock latency
  (bench-steppings-2), and each new check fails on a broken stepping-1 copy or the swapped
  stepping (doc/test_plan.rst, Steppings). The sign-off configurations' 56 bench runs and 240 runs
  on other seeds pass with the latency check at the requirement's wording (bench-seeds-1).
- Retry fairness: the turn-taking rule is checked in every lane of every bank, behind a full
  table and behind the credit limit (`tablefull`); the lane before its fix fails both
  (`tb/broken.sh retry_turn retry_turn_credit`).

## What is open

- Plain channels between partitions (at most 12 um): the channel from bank 1 to the tag partition
  is 61.07 um (foil-final-5; `check_targets` and `check_floorplan` report it as a listed miss).
  The keep-out at W/3 sets the die width at 325.5 um, of which the partitions' columns need
  276.5 um, and the tag partition abuts the east edge so that the engine ports land on its port
  registers. Moved west to a 12 um channel, it costs 30.0 ps at placement on eng2_grant_ready
  into the tag partition (channel-trial-1, runs/foil_channel_trial.rst), the path that has
  +2.7 ps in flat timing; closing that needs a change of the tag partition and a new layout of
  both revisions, which has not been made.
- Unlock to next grant (at most 11 cycles): met at 10 cycles where the next fragment waiting on
  the pixel is the first waiting fragment of its quad, and missed with no bound for a fragment
  behind a waiting fragment of its quad that is blocked on another pixel, since only the head of
  a quad's wait list is examined (Kriens-FOIL specification, Bank lane). The bench checks the
  requirement as worded, and `eco_latency_behind_head` seed 17 fails on both steppings, a listed
  failing run (B presented 313 edges after A's unlock). Meeting it needs a change of the bank
  lane in both steppings, which has not been made.
- The ECO revision's sign-off (runs/bank_eco.rst). `make bank-eco` derives a 124-cell gate
  patch from the next stepping's synthesis (scripts/eco_gates), places it in the routed bank,
  repairs at placement with the clock tree kept, routes every net again from the global route's
  guides, and swaps threshold voltages on the routed database (bank-eco-17: -19.9 ps setup,
  -0.3 ps hold). `make bank-eco-fix` repairs on the extracted parasitics, gives every net that
  the ECO left alone the base layout's wire, the clock nets' as FIXED wiring, puts obstructions
  beside the clock tree's kept trunks, and routes the other nets again (bank-eco-fix-8). Open
  on it:
  - foil_bank_eco is SIGNOFF OPEN (bank-eco-signoff-7, and clean-signoff-3-bank-eco on the
    clean clone's own ECO bank): sign-off's equivalence leaves parity_q undecided at its
    conflict limit, in eight runs (a `tool:` row; `make eco-count` finds its gates the base
    layout's, and the patch changes none of its RTL).
  - foil_eco is SIGNOFF OPEN on levels alone (foil-eco-signoff-4), which reads the ECO bank's
    OPEN.
  - `make bank-eco` is not bit-reproducible: in a fresh clone (eco-rebuild-1) it matched
    bank-eco-17 through global routing, then detailed routing took another course, and the
    clean clone's ECO stage ended at -14.4 ps before its fix against -19.9 ps in the main
    build. After the fix both sign off alike (+19.4 ps setup in both; flat +3.7 and +3.6 ps).
  - The clean clone's `make signoff` of both revisions in one run (clean-signoff-3) has not been
    made: its builds of both revisions stand and its ECO bank was signed off by hand, outside
    make signoff (clean-signoff-3-bank-eco); the whole
    chain of sign-off runs and own checks takes about five hours on a quiet machine.
  - `signoff run --release` on foil_bank_eco and foil_eco: both were started at 10:22 on
    2026-12-27 (into their own folders) and stopped at 12:35 with no verdict, after over an hour
    on single-threaded bench compiles (bank-eco-release-1, foil-eco-release-1; runs/release.rst).
    Every check that had printed passed; the bank's equiv had ended with parity_q undecided.
    Under the release bars an open row fails, so the bank's parity_q row and the top's levels
    row fail them.
  - The placement estimate of the ECO stage replaces every net's parasitics, so its repair at
    placement works on estimates; the stage's one HB4xp67 delay cell comes from a repair that
    ran without the flow's list of barred cells (a kit cell; sign-off's checks pass with it).
- The patch still writes the fragment's tag to a wait-queue entry that it frees a cycle after the
  grant, and needs an engine credit, where the requirement names neither (design review, ECO-1
  and ECO-2); the reading must be accepted before the ECO revision is handed over.
- Margins: flat setup +2.7 ps on the engine ports into the tag partition and hold +1.1 ps at FF;
  the causes are in runs/foil_signoff.rst, Margins. No fix was made in this revision.
- On the next stepping's RTL, sign-off's mutant check gives 29 of 30 and 20 of 20
  (mutants-bank-eco-1); survivor 7 is the clock-gate case argued in doc/test_plan.rst.
- Four mutants survive the new checks: two are argued equivalent and two change a 32-bit event
  counter only after 2^21 events (doc/test_plan.rst).
- signoff/pending holds two `tool:` rows, the ECO top's levels row and the three rows of the two
  missed targets (`check_targets`, `check_floorplan`, `unlock_to_grant`). The netlist that sign-off
  writes for the bank's mutant runs mis-simulates a variable part-select write (Verilator reads a
  negative start index as 0; the same selects stand in bank-eco-signoff-7's); nothing fails on
  it, since the bench's engine choices allow for it, and the RTL and the mapped netlist are not
  affected. The ECO bank's parity_q is undecided in equivalence (above).
- The workstation's build folder was found empty. Only the tag partition has been rebuilt
  since, to GDS with its earlier flow figures (machine-rebuild-1). The bank's detailed route was
  stopped so that CI could be rehearsed, and no layout of the bank, the top or the ECO stands.
- Release 1.0 has not been declared: the clean-checkout `make signoff` of both revisions has not
  run in one piece, the ECO revision's levels are open on the parity_q `tool:` row, which stays
  listed, and the two targets above are missed.

## Building and testing

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, and rumur from
Debian for `make model`.

| command | what it does |
|---|---|
| `make check` | the test command run by `.ci/run`: sign-off's lock, design, bench, coverage and mutants on every level, both partitions through global placement with their flow checks, the top through placement on partition views, `signoff run --early` on every level, and the floorplan check |
| `make tb-all` | the twelve bench runs on the RTL in Verilator |
| `make model` | the two Murphi models |
| `make fourstate` | four-state simulation of the top in Icarus |
| `make bank-gds`, `make tag-gds`, `make foil-final` | the levels to GDS, stage by stage |
| `make bank-repair-gds` | the timing repair on the bank's routed database, and its GDS (the top takes none) |
| `make eco-rtl`, `make eco-lint`, `make eco-unit` | the next stepping's patch applied to a copy of the RTL, its lint and the bank unit test on it |
| `make tb-steppings` | every bench run on both steppings (also a CI step) |
| `make bank-eco`, `make bank-eco-fix`, `make bank-eco-layout`, `make eco-count`, `make bank-eco-image`, `make eco-clock-arrivals` | the ECO on the routed bank: synthesis of the next stepping, gate patch, placement, routing and threshold-voltage swap; the last violations repaired on the routed bank's extracted parasitics, every untouched net given its base wire, obstructions beside the kept clock trunks, and the rest routed again; GDS; cells added and moved; a picture of the added and moved cells; the registers' clock arrivals against the base bank |
| `make handoff-eco` | the hand-off views of the ECO revision, after its top's sign-off run |
| `make handoff-base` | the hand-off views of the base revision, after the top's sign-off run |
| `make foil-picture` | the floorplan picture above |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, then the own checks; `make -j3 signoff` runs three steps side by side, `SIGNOFF_CORES` sets each sign-off run's cores (4), `SIGNOFF_BASE_FLAGS=--release` runs the base revision's configurations against the release bars, and `SIGNOFF_ECO_FLAGS=--record` renews the ECO revision's figures in runs/signoff.csv |

`build/` is a link to a folder under /var/cache on a workstation; CI builds inside its clone.

The partitions' stages redo a stage only when the content of its inputs changes. The digest
names the repository and the build folder by role, so another clone or `BUILD=build/ci` keeps
the stages that stand. The top's stages follow a digest of its RTL, SDC, flow scripts and the
partitions' views. A stamp written before paths were taken out of the digest is renewed on the
next run if its inputs are unchanged. Results built elsewhere, or before the stamps, are taken
as they stand with `FOIL_STAGE_ADOPT=1` (for example `FOIL_STAGE_ADOPT=1 make bank-layout
tag-layout foil-route`). Under `make -n` a stage says so and runs nothing: make runs every line
that names `$(MAKE)` even then, and a stage would have stamped outputs that it never built.

CI runs the steps of `make check` side by side on 12 cores and prints each one's wall time
(also kept in build/ci-times). The sign-off runs are the longest steps. Each builds the bench
three times, and each build waits on one compile of the bench's main process, which Verilator
emits as a single 13.8 MB function in a 33 MB file. The sign-off runs go two levels at a time
(foil_bank and foil_tag, then foil and foil_bank_eco with the bench on both steppings), six
compiles of about 1.8 GB at once. With the file grown to 53 MB, twelve compiles of 3.7 GB at
once thrashed a 48 GB machine past sign-off's 60-minute compile time-out (ci-fresh-11). On a
quiet machine the 33 MB file took about 50 minutes at -O1 (ci-fresh-13), so every
configuration sets patience = 3, which triples sign-off's time-outs, as the top's already did. Times in a fresh clone of `4b7d4c5` (ci-fresh-5), on a
machine that the top's sign-off run and an ECO routing trial loaded at the same time:

| step | start, s | end, s | wall, s |
|---|---|---|---|
| signoff --only lock,design,bench,coverage,mutants, foil | 1 | 3415 | 3414 |
| the same, foil_bank | 1 | 3376 | 3375 |
| the same, foil_tag | 1 | 3400 | 3399 |
| the same, foil_bank_eco (the next stepping's RTL) | 1 | 3327 | 3326 |
| every bench run on both steppings (`tb-steppings`) | 1 | 499 | 498 |
| foil_bank synthesis, floorplan and global placement | 1 | 606 | 605 |
| foil_tag synthesis, floorplan and global placement | 1 | 343 | 342 |
| flow check, `--early` and views of each partition, side by side | 343, 606 | 401, 678 | 58, 72 |
| foil synthesis, floorplan and placement | 672 | 1403 | 731 |
| foil flow check, `--early` and the floorplan check | 1403 | 1560 | 157 |
| make check | 1 | 3415 | 3415 |

In the fresh clone of `db27422`, on a machine loaded only by one other run, make check took
1300 s with one sign-off run fewer and no bench step.
The same checks took 2906 s before the steps ran side by side, with 2 cores for each sign-off
run.
