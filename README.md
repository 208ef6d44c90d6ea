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
off.** Every level has a GDS and a whole sign-off run in both modes at SS and FF
(bank-signoff-1, tag-signoff-3, foil-signoff-2), and flat timing has been run across the
hierarchy (flat-1). RTL freeze is declared at commit `2e6938b` (Kriens-FOIL specification, RTL
freeze). The figures below come from the runs named in the table; runs/runs.csv gives each
run's commit, and runs/signoff.csv the recorded sign-off figures. The latest figures are from
commits `dc22dd4` (bank-signoff-1), `cfa3c05` (tag-signoff-3) and `f426482` (foil-signoff-2,
flat-1).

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
| foil_bank timing, signed-off extraction | slack >= 0 | setup -6.7 ps at SS (14 endpoints), hold +6.1 ps at FF | bank-signoff-1 |
| foil_bank clock-pin slew at TT | 60 ps | 73.0 ps at 5 pins | bank-signoff-1 |
| foil_bank IR drop | 1% | 2.69% VDD, 2.57% VSS | bank-signoff-1 |
| foil_bank detailed route | 0 faults | 0 faults, 0 antenna | bank-route-3 |
| foil timing, signed-off extraction on the partition views | slack >= 0 | setup +70.2 ps at SS, hold -10.3 ps at FF (scan and engine port paths into the tag partition) | foil-signoff-2 |
| foil slew | 320 ps | 408 ps at SS on one pin (test_mode net) | foil-signoff-2 |
| foil IR drop, from the modelled bumps | 2% | 3.88% VDD, 4.34% VSS | foil-signoff-2 |
| foil drc and lvs | clean | both pass (lvs traces metal to the cells' pins; the kit has no LVS deck) | foil-signoff-2 |
| flat timing across the hierarchy | slack >= 0 | setup -6.7 ps at SS (the banks' count loop), hold -4.6 ps at FF into the tag partition | flat-1 |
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
- foil_bank: routed clean to GDS (bank-route-3); its whole run passed 22 checks, drc, lvs,
  equiv, gatesim, bench, coverage and mutants among them.
- foil: routed clean on the final bank views with both partitions' GDS merged (foil-final-2);
  its whole run passed 23 checks, drc and lvs among them.

## What is open

Every open sign-off item stands in signoff/pending with its figure and run. In short:

- foil_bank misses setup by 6.7 ps at SS in the count loop, five clock pins at 73 ps of slew at
  TT, and IR drop at the register files (bank-signoff-1). The fixes are in the flow from
  `6086910`: M5 straps over each register file, a clock buffer for each register file's clock
  pin, a setup margin of 20 ps, and a scripted ECO stage on the routed database
  (flow/common/eco.tcl). The bank's layout with them is being built.
- foil misses hold by up to 10.3 ps on port paths into the tag partition, slew on the
  unbuffered test_mode net, and IR drop with the thin M8/M9 mesh (foil-signoff-2). Its flow now
  buffers held inputs, and the top's ECO stage repairs hold; the mesh is being widened. The
  top's run has no record row yet, and its levels check waits for the bank.
- Flat timing (flat-1) shows the bank's setup miss and 4.6 ps of hold at FF on port paths into
  the tag partition.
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
| `make check` | the test command run by `.ci/run`: sign-off's lock, design, bench, coverage and mutants on every level, the bank through global placement with its flow check, the top through placement on partition views, `signoff run --early` on every level, and the floorplan check |
| `make tb-all` | the twelve bench runs on the RTL in Verilator |
| `make model` | the two Murphi models |
| `make fourstate` | four-state simulation of the top in Icarus |
| `make bank-gds`, `make tag-gds`, `make foil-final` | the levels to GDS, stage by stage |
| `make bank-eco-gds`, `make foil-eco` | the timing ECO on the routed database, and its GDS |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, then the own checks |

`build/` is a link to a folder under /var/cache on a workstation; CI builds inside its clone.
