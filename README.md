# Kriens-FOIL

Kriens-FOIL is the fragment-order interlock of one GPU shader core: overlapping fragments of a
32 x 32 pixel tile enter their blend critical sections in primitive order. It takes two
rasterizer quad ports, grants fragments to four execution engines and takes their unlocks, in
ASAP7 at 800 MHz. The top level `foil` holds the intake, the channel stages and an AXI4-Lite
slave; four hardened `foil_bank` partitions keep the pending counts, wait lists and lock tables,
and one `foil_tag` partition carries the grant queues and the engine ports. The design is
specified in doc/ (specification, interface note, design review, integration notes).

![Top level after detailed routing, run foil-final-3](runs/images/foil_final3_route.png)

The picture is the top of run foil-final-3, routed on the bank's final views; the M8/M9 supply
mesh covers most of it.

**Status: foil_tag and foil_bank signed off (SIGNOFF PASS, runs tag-signoff-3 and
bank-signoff-3); foil not signed off.** Every level has a GDS and a whole sign-off
run in both modes at SS and FF (bank-signoff-3, tag-signoff-3, foil-signoff-2); the top has been
rebuilt since (foil-final-3) and has had slack and electrical only (foil-quick-4). Flat timing
across the hierarchy passes on the final layouts (flat-2). RTL freeze is declared at commit
`2e6938b` (Kriens-FOIL specification, RTL freeze). runs/runs.csv gives each run's commit, and
runs/signoff.csv the recorded sign-off figures. The latest figures are from commits `3819009`
(bank-signoff-2 and -3, same layout), `cfa3c05` (tag-signoff-3) and `1bc0f20` (foil-quick-4, flat-2).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| cells, whole design | about 108,000 | 127,681 at the freeze (4 x 29,020 + 7,515 + 4,086) | bank-synth-3, tag-signoff-1, foil-ci-4 |
| cells, foil_bank | estimate 20,000 | 29,020 at N_LOCK = 48 | bank-synth-3 |
| cells, foil_tag | estimate 18,000 | 7,515 | tag-signoff-1 |
| cells, top's own logic | estimate 10,000 | 4,086 (4,081 in foil-signoff-2's synthesis) | foil-ci-4, foil-signoff-2 |
| N_LOCK | 48 to 96, nearest 108,000 cells | 48 | Kriens-FOIL specification, Sizing |
| rated throughput | 2.0 quads per cycle | 2.000 (seeds 1 and 2) | bench +test=workload |
| unlock to next grant | 11 cycles at most | 10 on every bank | bench +test=directed |
| bench coverage, top | 90% lines and branches | 100% lines, 99.7% branches | signoff --only coverage |
| mutants, top / bank / tag | 26 of 30 and 14 of 20 | 29/30 and 20/20; 27/30 and 16/20; 27/30 and 18/20 | signoff --only mutants |
| foil_tag timing, signed-off extraction | slack >= 0 | setup +33.7 ps at SS, hold +7.5 ps at FF, both modes | tag-signoff-3 |
| foil_tag IR drop | 1% | 0.76% | tag-signoff-1 |
| foil_bank timing, signed-off extraction | slack >= 0 | setup +19.9 ps at SS, hold +5.4 ps at FF, both modes | bank-signoff-2 |
| foil_bank clock-pin slew at TT | 60 ps | within the limit at every clock pin | bank-signoff-3 |
| foil_bank IR drop | 1% | 0.91% VDD, 0.84% VSS | bank-signoff-2 |
| foil_bank detailed route | 0 faults | 0 faults, 0 antenna | bank-route-4 |
| foil timing, signed-off extraction on the partition views | slack >= 0 | setup +54.4 ps at SS, hold +1.3 ps, both modes | foil-quick-4 |
| foil slew | 320 ps | 350 ps at SS on one pin (test_mode net) | foil-quick-4 |
| foil IR drop, from the modelled bumps | 2% | 1.68% VDD, 1.76% VSS (3.88% and 4.34% on the old mesh in foil-signoff-2) | foil-ir-5 |
| foil drc and lvs | clean | both pass on foil-final-2 (lvs traces metal to the cells' pins; the kit has no LVS deck) | foil-signoff-2 |
| flat timing across the hierarchy | slack >= 0 | setup +3.5 ps at SS, hold +5.4 ps at FF, both modes | flat-2 |
| chain length | 350 (planned 330) | bank 216, tag 254, top 149 | scripts/check_targets |
| SLVT share | 32% of cells | 7.7% over the design | scripts/check_targets |
| die outline | 1.6:1, channels 12 um | 325.512 x 209.25 um (68,113 um2), 1.56:1, channels 12.00 um | foil-final-1 |

## What is closed

- Specification, interface note, integration notes and the design review table (DR-1 to DR-11).
- Both Murphi protocol models pass (`make model`, outside CI), and each of five broken variants
  fails; their counterexamples are directed bench tests.
- The RTL of every level at full size, frozen at `2e6938b`; all twelve bench runs pass on the
  RTL, with mutants and coverage in CI; the four-state simulation in Icarus passes
  (`make fourstate`).
- foil_tag: SIGNOFF PASS (tag-signoff-3).
- foil_bank: routed clean (bank-route-4) with M5 straps over the register files and their own
  clock buffers, closed by the scripted timing repair stage with one Vt swap (bank-eco-4): SIGNOFF PASS
  (bank-signoff-3, 28 checks).
- Flat timing passes in both modes at SS and FF (flat-2).
- The timing repair stage on the routed database (flow/common/repair.tcl, `make bank-repair`,
  `make foil-repair`): Vt swap first, which needs no routing; repair and incremental routing only
  where that is not enough; the base layout kept when the repaired one misses more.

## What is open

Every open sign-off item stands in signoff/pending with its figure and run. In short:

- foil: the whole run on foil-final-3 (drc and lvs on the new mesh, record, levels); its drop
  with the new mesh passes alone (foil-ir-5). One pin
  on the test_mode net is at 350 ps of slew against 320: its single port buffer drives the net
  across the die. The top's ECO repair judged changed nets by wire-load estimates and lost
  93 ps of setup (foil-eco-1), so it was rejected; the stage needs parasitics for the nets it
  changes before it can mend the top.
- The retry fairness check covers one pair of quads only (see signoff/pending).
- The locked cell counts (foil 20,000, foil_bank 40,000, foil_tag 36,000) are twice the
  requirements' estimates; sign-off's size check allows 1.5 times them.
- The ECO revision is not built. CI takes about 45 minutes, against an aim of 20.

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
| `make bank-repair-gds`, `make foil-repair` | the timing repair on the routed database, and its GDS |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, then the own checks |

`build/` is a link to a folder under /var/cache on a workstation; CI builds inside its clone.

The partitions' stages redo a stage only when the content of its inputs changes. The digest
names the repository and the build folder by role, so another clone or `BUILD=build/ci` keeps
the stages that stand. The top's stages follow a digest of its RTL, SDC, flow scripts and the
partitions' views. A stamp written before paths were taken out of the digest is renewed on the
next run if its inputs are unchanged. Results built elsewhere, or before the stamps, are taken
as they stand with `FOIL_STAGE_ADOPT=1` (for example `FOIL_STAGE_ADOPT=1 make bank-layout
tag-layout foil-route`).

CI runs the steps of `make check` side by side on 12 cores and prints each one's wall time
(also kept in build/ci-times). The sign-off runs are the longest steps. Each builds the bench
three times, and each build waits on one compile of the bench's main process, which Verilator
emits as a single 13.8 MB function. Times in a fresh clone of `db27422`, on a machine that other
jobs loaded to 13 to 19:

| step | start, s | end, s | wall, s |
|---|---|---|---|
| signoff --only lock,design,bench,coverage,mutants, foil | 0 | 1267 | 1267 |
| the same, foil_bank | 0 | 1178 | 1178 |
| the same, foil_tag | 0 | 1037 | 1037 |
| foil_bank synthesis, floorplan and global placement | 0 | 559 | 559 |
| foil_tag synthesis, floorplan and global placement | 0 | 362 | 362 |
| flow check, `--early` and views of each partition, side by side | 362, 559 | 406, 601 | 44, 42 |
| foil synthesis, floorplan and placement | 600 | 1187 | 587 |
| foil flow check | 1187 | 1300 | 113 |
| foil `--early` | 1187 | 1221 | 34 |
| floorplan check | 1187 | 1200 | 13 |
| make check | 0 | 1300 | 1300 |

The same checks took 2906 s before the steps ran side by side, with 2 cores for each sign-off
run.
