# Kendal-CSI engine

Kendal-CSI is the CSI engine of an LTE/NR handset modem: one engine per
20 MHz component carrier (100 resource blocks, four receive antennas) that
turns a subframe into a CSI report (RI, PMI, CQI). It first removes the
dominant neighbor cell, its CRS and its data layer, and measures the
interference that is left. It is built as an ASAP7 hard macro at
1105.92 MHz, `csi_engine`, with its scoring lanes hardened once as
`csi_lane` and placed `N_LANES` = 2 times, and nine SRAM macros.

![Routed lane, run r08](runs/csi_lane_final.png)

**Status: the lane is signed off, the engine is not.** `csi_lane` has been
through scan stitching, clock tree, routing and GDS, and its full sign-off
run gives SIGNOFF PASS (run r08, and again from an empty build folder in
r11). The engine has been placed, given its clock tree and routed globally
(r11), with setup still short by 280.5 ps on its `re_data` input paths, and
has no full sign-off run yet. The engine is also over its cell ceiling
(see below). The engine's placed layout of r11 is in
`runs/csi_engine_place.png`.

RTL freeze: the RTL is frozen at 5f6ba9e, the last commit that changed
`rtl/`. Coverage is above 90% of lines and branches at both levels, and the
engine's layout runs so far have called for no RTL change. A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 904.2 ps, WNS >= 0 at sign-off | lane +47.3 ps (sign-off, extracted); engine -280.5 ps after global route, all on `re_data` port paths | lane r08 at 6647ea1 and r11 at 37faaa5; engine r11 at 37faaa5 |
| Fabric clock | 2.5 ns | engine +775.0 ps placed, ideal clocks | r07 at aaf10db |
| Hold at FF | >= 0 | lane +5.7 ps (sign-off); engine -1.6 ps after global route, with about 11,600 hold buffers | r08, r11 at 37faaa5 |
| Modes | func and 100 MHz shift | lane passes both in sign-off (shift setup +5,720 ps); engine SDCs pass sign-off's early checks | r08, early run at abed719 |
| Port budgets | 410, 450 ps; AHB 1.25 / 1.1 ns | in the SDC; lane port skew 9.6 ps | r08 at 6647ea1 |
| DRC, LVS, antenna | clean | lane 0 DRC, LVS pass, no antenna rules in the kit; engine not routed | r08 at 6647ea1 |
| Outline, starting utilization | about 1.5:1 at 54% | engine 299.38 x 200.07 um core at 54.0%; lane 60.0% | `scripts/layout_figures.py` at 6205617 |
| Layers | signals M1 to M7, power M8 and M9 | lane signals M2 to M5, supply pins M6 | r08 at 6647ea1 |
| Static IR drop | 3% (engine 2.5%, lane 0.5%) | lane 0.32% (2.21 mV); engine not measured | r08 at 6647ea1 |
| Power | | lane 13.84 mW on the workload, typical | r08 at 6647ea1 |
| SLVT share | <= 35% of cells over all levels | 25.8% (engine after global route, lane routed) | `scripts/layout_figures.py` at 6205617 |
| Idle lane power | <= 12% of its full load | 1.20% (routed lane of the run before r08) | `scripts/idle_power.py` at 6647ea1 |
| Idle power | <= 12% of full load | 8.08% (1.476 of 18.276 mW) on the synthesized netlists, no clock tree or wires | `scripts/idle_power.py` at d0ea455 |
| Flops behind clock gates | >= 92% | 96.9% (engine after global route, lane routed) | `scripts/layout_figures.py` at 6205617 |
| Scan chains | every chain shifts | lane 2 chains pass on the routed netlist; engine 8 chains pass on the placed netlist (r10) | `scripts/scan_shift.py` at 6647ea1 |
| Reset to known outputs | no unknown control output | pass on the synthesized netlists | `scripts/xcheck.sh` at 6647ea1 |
| Cells | about 50,000 over all levels | lane 25,456 synthesized, 27,824 placed; engine 82,436 after scan; total about 133,000 | r08, r07 |
| Engine cell ceiling (locked) | 46,000, synthesis at most 69,000 | 82,455 synthesized: over | synthesis of the RTL at 5f6ba9e |
| Lane cell ceiling (locked) | 18,000, synthesis at most 27,000 | 25,456: passes sign-off's size check | r08 at 6647ea1 |
| Throughput | report_cycles x lanes <= 28,800 | 12,830 x 2 = 25,660 | sign-off bench at 63f9d2c |
| Coverage | 90% of lines and branches | lane 99.8% and 99.0%; engine 99.2% and 97.4% | sign-off coverage at 5f53337 |
| Mutants | 85% and 70% | lane 100%, control 95%; engine pass (three survivors in `doc/verification.rst`) | r08, sign-off mutants at c8ec178 |

Runs are described in `runs/`. Open items stand in `signoff/pending`.

## Using it

The project needs these installed tools: OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Python 3 with pytest and NumPy, and the sign-off command `signoff`, which is
the project's sign-off and judges every level.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI sets `NUM_CORES=12`): model tests, sign-off's lock, design, bench, coverage and mutant checks at both levels, the lane through placement with the floorplan check and sign-off's early checks, and sign-off's constraint checks on the engine's synthesized netlist. The engine's layout is left to `make signoff` |
| `make signoff` | both levels from synthesis to GDS, the lane first, then a full sign-off run of each (`--record`), then the own checks below; fails if any of them fails |
| `make gds-csi_lane`, `make gds-csi_engine` | a level through routing, extraction and GDS |
| `make runs/csi_lane_final.png` | the layout picture above |
| `python3 scripts/scan_shift.py LEVEL` | scan shift simulation through every chain of the routed netlist (`doc/dft.rst`) |
| `python3 scripts/layout_figures.py` | starting utilization, SLVT share and flops behind clock gates over all levels (`doc/checks.rst`) |
| `bash scripts/flat_sta.sh` | flat timing of the engine with its lanes' netlists and SPEF, both modes at SS and FF (`doc/checks.rst`) |
| `python3 scripts/idle_power.py --target both` | idle engine and idle lane power against full load (`doc/power.rst`) |
| `sh scripts/xcheck.sh` | four-state reset check in Icarus (`doc/verification.rst`) |
| `python3 tests/gen_cases.py` | regenerates the test cases from the model |

Builds go to `build/`, which may be a link to a cache folder. Every stage
saves its database and reruns only when the content of its inputs changes.
`make ci` builds from an empty `build/`. CI's run of the previous landing
took 818 s. `make early` now also synthesizes the engine and runs
sign-off's constraint checks on it, which adds a few minutes that have not
been timed in CI yet. `make signoff` from an empty `build/` has not been
run in one piece. r11 started from an empty build folder and ran every
stage through make, except the engine's clock tree, global route and
detailed route, which ran the Makefile's own commands directly while make
rebuilt the lane.

## Documents

- `doc/specification.rst`: the engine, its data flow, numerics, memories, size and lane count
- `doc/interface.rst`: ports, registers, AHB behaviour, report format
- `doc/units/`: one chapter per unit, the flow and its floorplan
- `doc/verification.rst`: testbenches, runs, coverage and the four-state reset check
- `doc/dft.rst`: scan chains and the scan shift simulation
- `doc/checks.rst`: layout figures and flat timing
- `doc/power.rst`: idle power
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: notes for chip integration
