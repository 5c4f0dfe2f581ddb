# Kendal-CSI engine

Kendal-CSI is the CSI engine of an LTE/NR handset modem: one engine per
20 MHz component carrier (100 resource blocks, four receive antennas) that
turns a subframe into a CSI report (RI, PMI, CQI). It first removes the
dominant neighbor cell, its CRS and its data layer, and measures the
interference that is left. It is built as an ASAP7 hard macro at
1105.92 MHz, `csi_engine`, with its scoring lanes hardened once as
`csi_lane` and placed `N_LANES` = 2 times, and nine SRAM macros.

![Placed engine, run r07](runs/csi_engine_place.png)

**Status: trial netlist, placed at both levels, not signed off.** The
design has not yet been through clock tree, routing, GDS or a full sign-off
run, and both levels are over their cell ceilings (see below).

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV, placed | 904.2 ps, WNS >= -45 ps | lane +81 ps worst slack, WNS 0; engine +1.3 ps worst slack, WNS 0 | r05 at 42ace73, r07 at aaf10db |
| Fabric clock | 2.5 ns | +775.0 ps worst slack | r07 at aaf10db |
| Hold at FF | >= 0 after the tree | not judged: no clock tree yet (lane -9.9 ps ideal) | r05 at 42ace73 |
| Modes | func and 100 MHz shift | both SDCs pass sign-off's sdc, constrained and exceptions checks on the placed lane and the engine's global placement | sign-off early runs at 63f9d2c |
| Port budgets | 410, 450 ps; AHB 1.25 / 1.1 ns | in the SDC, sign-off sdc check passes | sign-off early runs at 63f9d2c |
| Outline, starting utilization | about 1.5:1 at 54% | engine 299.38 x 200.07 um core at 54.0% | r07 at aaf10db |
| Layers | signals M1 to M7, power M8 and M9 | held by `scripts/check_floorplan.py` | r07 at aaf10db |
| Static IR drop | 3% (engine 2.5%, lane 0.5%) | not measured | |
| SLVT share | <= 35% of cells | lane 27.8%; engine 27.1% | r05 at 42ace73, r07 at aaf10db |
| Idle power, idle lane power | <= 12% of full load | not measured | |
| Flops behind clock gates | >= 92% | not measured | |
| Cells | about 50,000 over all levels | lane 25,449; engine 82,436 (after scan); total 133,334 | r05 at 42ace73, r07 at aaf10db |
| Engine cell ceiling (locked) | 46,000, synthesis at most 69,000 | 82,455 synthesized: over | synthesis of the RTL at 5f6ba9e |
| Lane cell ceiling (locked) | 18,000, synthesis at most 27,000 | 25,449: over the ceiling, within the allowance | r05 at 42ace73 |
| Throughput | report_cycles x lanes <= 28,800 | 12,830 x 2 = 25,660 | sign-off bench at 63f9d2c |
| Testbench | sign-off bench at both levels | pass: 9 engine runs, 4 lane runs | sign-off bench at 63f9d2c |
| Mutants | 85% and 70% | lane pass (one control survivor, see `doc/verification.rst`); engine pass (three survivors listed in `doc/verification.rst`) | sign-off mutants at c8ec178 |

Runs are described in `runs/`. Open items stand in `signoff/pending`.

## Using it

The project needs these installed tools: OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Python 3 with pytest and NumPy, and the sign-off command `signoff`, which is
the project's sign-off and judges every level.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI sets `NUM_CORES=12`): model tests, sign-off's lock, design, bench and mutant checks at both levels, the lane through placement and the engine through global placement with the floorplan check, and sign-off's early checks |
| `make place-csi_engine` | the engine through detailed placement, the lane first |
| `make runs/csi_engine_place.png` | the layout picture above |
| `python3 tests/gen_cases.py` | regenerates the test cases from the model |

Builds go to `build/`, which may be a link to a cache folder. Every stage
saves its database and reruns only when the content of its inputs changes.
`make ci` builds both levels from an empty `build/`. In a fresh clone on
this machine it took 51 minutes with `NUM_CORES=12`, most of it in the
engine's global placement.

## Documents

- `doc/specification.rst`: the engine, its data flow, numerics, memories, size and lane count
- `doc/interface.rst`: ports, registers, AHB behaviour, report format
- `doc/units/`: one chapter per unit, the flow and its floorplan
- `doc/verification.rst`: testbenches and runs
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: notes for chip integration
