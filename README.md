# Kriens-FOIL

Kriens-FOIL is the fragment-order interlock of one GPU shader core: overlapping fragments of a
32 x 32 pixel tile enter their blend critical sections in primitive order. It takes two
rasterizer quad ports, grants fragments to four execution engines and takes their unlocks, in
ASAP7 at 800 MHz. The top level `foil` holds the intake, the channel stages and an AXI4-Lite
slave; four hardened `foil_bank` partitions keep the pending counts, wait lists and lock tables,
and one `foil_tag` partition carries the grant queues and the engine ports. The design is
specified in doc/ (specification, interface note, design review, integration notes).

![Top level after detailed routing, run foil-final-2](runs/images/foil_final_route.png)

The picture is the top of run foil-final-2, routed on the partitions' final views.

**Status: foil_tag signed off (SIGNOFF PASS, run tag-signoff-3); foil_bank and foil not signed
off.** RTL freeze is declared at commit `2e6938b` (Kriens-FOIL specification, RTL freeze). The
figures below come from the runs named in the table; runs/runs.csv gives each run's commit, and
runs/signoff.csv the recorded sign-off figures. The bank's and the top's latest figures are from
commits `dc22dd4` (bank-signoff-1) and `10bf4ff` (foil-final-2).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| cells, whole design | about 108,000 | 127,869 at N_LOCK = 48 (4 x 29,067 + 7,515 + 4,086) | bank-synth-2, tag-signoff-1, foil-ci-4 |
| cells, foil_bank | estimate 20,000 | 29,067 at N_LOCK = 48 (31,842 at 64) | bank-synth-2, bank-synth-1 |
| cells, foil_tag | estimate 18,000 | 7,515 | tag-signoff-1 |
| cells, top's own logic | estimate 10,000 | 4,086 | foil-ci-4 |
| N_LOCK | 48 to 96, nearest 108,000 cells | 48 | doc/specification.rst, Sizing |
| placed setup WNS at SS, foil_bank | -62 ps or better | +51.2 ps | bank-route-2 (placement) |
| placed setup WNS at SS, foil_tag | -62 ps or better | +89.5 ps | tag-route-1 (placement) |
| placed setup WNS at SS, foil | -62 ps or better | +144.0 ps, hold +11.8 ps (partition views from global placement) | foil-ci-4 |
| rated throughput | 2.0 quads per cycle | 2.000 (seeds 1 and 2) | bench +test=workload |
| unlock to next grant | 11 cycles at most | 10 on every bank | bench +test=directed |
| bench coverage, top | 90% lines and branches | 100% lines, 99.7% branches | signoff --only coverage |
| mutants, top / bank / tag | 26 of 30 and 14 of 20 | 29/30 and 20/20; 27/30 and 16/20; 27/30 and 18/20 | signoff --only mutants |
| foil_tag timing, signed-off extraction | slack >= 0 | setup +33.7 ps at SS, hold +7.5 ps at FF, both modes | tag-signoff-1 |
| foil_tag IR drop | 1% | 0.76% | tag-signoff-1 |
| foil_bank timing, signed-off extraction | slack >= 0 | setup -6.7 ps at SS (14 endpoints), hold +6.1 ps at FF | bank-signoff-1 |
| foil_bank IR drop | 1% | 2.69% | bank-signoff-1 |
| foil_bank detailed route | 0 faults | 0 faults, 0 antenna | bank-route-3 |
| foil timing on the partition views | slack >= 0 | setup +37.6 ps at SS, hold +13.9 ps at FF, both modes | foil-signoff-1 |
| chain length | 350 (planned 330) | bank 216, tag 254, top 149 | scripts/check_targets |
| SLVT share | 32% of cells | 7.7% over the design | scripts/check_targets |
| die outline | 1.6:1, channels 12 um | 325.512 x 209.25 um (68,113 um2), 1.56:1, channels 12.00 um | foil-final-1 |

## What is closed

- Specification, interface note, integration notes and the design review table (DR-1 to DR-11).
- Both Murphi protocol models pass (`make model`, outside CI), and each of five broken variants
  fails; their counterexamples are directed bench tests.
- The RTL of every level at full size; all twelve bench runs pass on the RTL, with mutants and
  coverage in CI; the four-state simulation in Icarus passes (`make fourstate`).
- Every level placed on its designed floorplan with positive slack at SS; `signoff run --early`
  passes on every level.
- foil_tag: routed clean, GDS and views; its first whole sign-off run passed 26 checks.
- The top: routed clean on the partitions' views; its first whole sign-off run passed slack in
  both modes at SS and FF.

## What is open

Every open sign-off item stands in signoff/pending with its figure and run. In short:

- foil_bank is routed clean to GDS (bank-route-3, 0 faults, 0 antenna) and its first whole
  sign-off run (bank-signoff-1) passed 22 checks, with drc, lvs, equiv, gatesim, bench,
  coverage and mutants. It misses setup by 6.7 ps at SS in the count loop, five clock pins
  at 73 ps of slew at TT against 60, and IR drop (2.69% against 1%) at lane 1's count store.
  The setup miss is for a scripted ECO on the routed database; the IR miss needs more of the
  bank's M6 supply pins or straps over the register files.
- foil: rebuilt on the final bank views and routed clean with both partitions' GDS merged
  (foil-final-2). Only slack and electrical have been run on it (foil-quick-2): setup +70.2 ps
  at SS, hold -3.4 ps on one scan port path into the tag partition, and one pin at 408 ps of
  slew against 320. The top's whole sign-off run, its drc and lvs, and flat timing on the final
  layouts have not been run.
- The retry fairness check covers one pair of quads only (see signoff/pending).
- The locked cell counts (foil 20,000, foil_bank 40,000, foil_tag 36,000) are twice the
  requirements' estimates; sign-off's size check allows 1.5 times them.
- The ECO revision is not built. CI takes about 50 minutes, against an aim of 20.

## Building and testing

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, and rumur from
Debian for `make model`.

| command | what it does |
|---|---|
| `make check` | the test command run by `.ci/run`: sign-off's lock, design, bench, coverage and mutants on every level, the bank through global placement with its flow check, the top through placement on partition views, `signoff run --early` on every level, and the floorplan check |
| `make tb-all` | the twelve bench runs on the RTL in Verilator |
| `make model` | the two Murphi models |
| `make fourstate` | four-state simulation of the top in Icarus |
| `make bank-gds`, `make tag-gds`, `make foil-final` | the levels to GDS, stage by stage |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, then the own checks |

`build/` is a link to a folder under /var/cache on a workstation; CI builds inside its clone.
