# Kendal-CSI engine

Kendal-CSI is the CSI engine of an LTE/NR handset modem: one engine per
20 MHz component carrier (100 resource blocks, four receive antennas) that
turns a subframe into a CSI report (RI, PMI, CQI). It first removes the
dominant neighbor cell, its CRS and its data layer, and measures the
interference that is left. It is built as an ASAP7 hard macro at
1105.92 MHz, `csi_engine`, with its scoring lanes hardened once as
`csi_lane` and placed `N_LANES` = 2 times, and nine SRAM macros.

![Routed engine, run r28](runs/csi_engine_final.png)

**Status: the mended RTL of a4a686d is signed off at both levels from a clean build (r28).** r28 is one `make -j3 signoff` in a fresh clone of
238b54d with an empty build folder, followed by `make views` and the
model check in the same clone (`runs/r28_clean_run.rst`). Both levels
reached GDS in 4 h 45 min. `csi_lane` gives SIGNOFF PASS (26 checks; setup
+52.4 ps at SS and hold +12.3 ps at FF) and `csi_engine` gives SIGNOFF PASS (29 checks; setup +13.2 ps at SS and hold +5.8 ps at FF in both modes at every corner, with every flop timed in shift).
The run was stopped at 22:09 UTC while two of its seven own checks, the engine's scan shift and idle power, were still running. `make own-checks` then ran all seven again in the same clone and build folder, checked out at d686b09, which differs from 238b54d only in documents and `signoff/pending`, and rebuilt no stage. All seven pass: scan shift through every chain of both levels, reset, layout figures, flat timing in both modes at SS and FF, clock figures with a `clk` spread of 44.7 ps at SS, and idle power at 8.93% (engine) and 1.23% (lane) of full load. `make views` (677 s) and the model check (469 s) in r28's clone pass all 42 checks. `signoff/pending` is empty.

The RTL is frozen at a4a686d. It mends three defects found after release
1.0, each with a test in the engine bench that failed on the released RTL
(46fd00c): `ch_ready` and `rpt_valid` fell one `clk` edge late after
`rst_n` fell, beat 3 and DROPPED of one report differed when REs kept
arriving, and a write in the first cycle after a minimum-length `hresetn`
pulse under a waiting debug read ended OKAY without being performed.
Earlier changes answered timing reports of r12 and a review of dead
logic. Release 1.0 (tag `v1.0`, the RTL of 0adba9c) was signed off in
r22 (`doc/release.rst`). A later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

In shift mode the engine's constraints hold `scan_en` at 1 on its port,
and sign-off times every flop, those behind the clock gates included.
Plain OpenSTA passes no clock through a gate whose SE pin is held at 1, so
the project's flat timing frees `scan_en` at the gates in its own shift
sessions (`doc/checks.rst`, Shift mode). The lane's shift constraints
hold the SE pins of its scan flops and leave `scan_en` free as a tester
input. The global route stage delays a clock gate whose enable misses by
buffers ahead of its clock pin and buffers the lane's `scan_en` at its
port, and the eco stage trims the `clk` register spread by Vt swaps of
clock cells. The eco stage of 2abaa7a, which the flow no longer uses,
buffers the lane's `scan_en` at its port instead.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup with OCV | 904.2 ps, WNS >= 0 at sign-off | lane +52.4 ps SS, TNS 0 (func); engine func +13.2 ps SS, +175.5 TT, +234.9 FF; shift +212.4 ps SS, +356.6 TT, +432.3 FF with every flop timed | r28 (sign-off) |
| Hold with OCV | >= 0 at every corner | lane +12.3 ps FF (func and shift); engine +5.8 ps FF, +12.0 TT, +11.0 SS, the same in func and shift | r28 (sign-off) |
| Fabric clock | 2.5 ns | engine `hclk` group setup +678.9 ps at SS, hold +12.9 ps at FF (func) | r28 (sign-off) |
| Modes | func and 100 MHz shift | both levels timed in both modes by sign-off with every flop timed in shift: the engine holds `scan_en` at 1 (50,085 timed endpoints over both modes), the lane leaves it free as a tester input (shift setup +4,575.0 ps SS) | r28 (sign-off) |
| Port budgets | 410, 450 ps; AHB 1.25 / 1.1 ns | in the SDC; sign-off's engine port skew at most 18.2 ps (`clk`, FF) and 6.0 ps (`hclk`), within its clocks check | r28 (sign-off) |
| DRC, LVS, antenna | clean | both levels: sign-off's deck with no failing item, LVS and routing checks pass; no antenna rules in the kit | r28 (sign-off) |
| Clock slew | <= 60 ps at TT (ASAP7) | engine 56.9 ps at TT (`whiten/chan_re[4][3]`); lane 21.0 ps | r28 (sign-off) |
| Electrical | Liberty slew and capacitance, a buffer at each port | both levels pass; engine worst slew 311.3 ps at FF against 320 | r28 (sign-off) |
| Outline, starting utilization | about 1.5:1 at 54% | engine 299.75 x 200.07 um core at 54.0%; lane 104.11 x 59.94 um at 60.0% | r28 (floorplan stage) |
| Layers | signals M1 to M7, power M8 and M9 | engine signals M2 to M7 (no wire on M8 or M9), power grid up to M9; lane signals M2 to M5, supply pins M6 | r28 (sign-off) |
| Static IR drop | 3% (engine 2.5%, lane 0.5%) | engine 1.73% VDD (12.1 mV), 1.64% VSS; lane 0.30% (2.09 mV) | r28 (sign-off) |
| Power | | engine 92.78 mW on the workload, func, TT, with the lanes from the lane's run and the SRAMs at the specification's estimates; lane 13.70 mW | r28 (sign-off) |
| SLVT share | <= 35% of cells over all levels | 29.4% (43,461 of 147,854 cells, routed engine and lanes) | `scripts/layout_figures.py`, r28 |
| Idle lane power | <= 12% of its full load | 1.23% (0.168 of 13.679 mW at TT) on r28's routed lane with its SPEF | `scripts/idle_power.py`, r28 |
| Idle power | <= 12% of full load | 8.93% (4.794 of 53.684 mW at TT, SRAMs left out of both) on r28's routed engine and lanes with their SPEF | `scripts/idle_power.py`, r28 |
| Flops behind clock gates | >= 92% | 96.9% (18,764 of 19,360, routed engine and lanes) | `scripts/layout_figures.py`, r28 |
| Scan chains | every chain shifts | lane 2 chains and engine 8 chains (5,532 shift cycles) pass on r28's routed netlists | `scripts/scan_shift.py`, r28 |
| Flat timing | both levels' routed netlists and SPEF, SS and FF, both modes | all four sessions pass: func setup +13.2 ps SS, hold +5.8 ps FF, across the lane pins setup +86.4 ps SS and hold +10.6 ps FF; shift setup +212.4 ps SS, hold +5.8 ps FF | `scripts/flat_sta.sh`, r28 |
| Clock spread | `clk` registers within 50 ps at SS (closure goal) | engine 44.7 ps at SS, 43.2 TT, 48.5 FF: passes | `scripts/clock_figures.sh`, r28 |
| Reset to known outputs | no unknown control output | pass | `scripts/xcheck.sh`, r28 |
| Gate-level bench | the bench on synthesized and routed netlists | engine 20 of 20 runs pass; lane 8 of 8 | r28 (sign-off) |
| Equivalence | routed netlist equal to the synthesized one and to the RTL | lane passes; engine passes against the synthesized netlist and against the RTL (2 of 37,262 compare points rest on 20,000 random cycles, not on a proof) | r28 (sign-off) |
| Crossings | every clk/hclk crossing listed and of a known scheme | engine 9 of 9 items pass (317 crossings) | r28 (sign-off) |
| Cells | 133,000 over all levels (planned size corrected after the first synthesis) | 122,578 over all levels (engine 74,794 and two lanes of 23,892, buffers and ties aside); engine 93,660 placed cells | r28 (sign-off) |
| Engine cell ceiling (locked) | 164,000, synthesis at most 246,000 | 74,794 routed, 81,089 synthesized: passes sign-off's size check | r28 (sign-off) |
| Lane cell ceiling (locked) | 51,000, synthesis at most 76,500 | 25,265 synthesized, 23,892 routed: passes sign-off's size check | r28 (sign-off) |
| Area | | engine die 61,056 um2 (goal at most 61,600), cells 13,272 um2 and macros 20,602 um2 (56.9%); lane die 6,419 um2, cells 3,979 um2 (64.2%) | r28 (sign-off) |
| Throughput | report_cycles x lanes <= 28,800 | 12,830 x 2 = 25,660 | r28 (sign-off bench) |
| Coverage | 90% of lines and branches | lane 99.8% and 99.0%; engine 99.3% and 97.5% | r28 (sign-off) |
| Mutants | 85% and 70% | lane 100%, control 95%; engine 96.7% (29 of 30), control 100% | r28 (sign-off) |

Sign-off verdicts (r28, `make -j3 signoff`, whose runs use `--record`):
`csi_lane` SIGNOFF PASS, 26 checks pass, 8 do not apply; `csi_engine` SIGNOFF PASS, 29 checks pass, 5 do not apply (frozen, antenna, rebuilt, faults, and record, since a `--record` run does not compare with the record that it writes). Every figure of the engine's run equals that of r27 on r26's layout but the RTL simulation's time. `runs/signoff.csv` holds r28's figures of both levels.

Runs are described in `runs/`. Open items stand in `signoff/pending`.

## Using it

The project needs these installed tools: OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Python 3 with pytest and NumPy, and the sign-off command `signoff`, which is
the project's sign-off and judges every level.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI sets `NUM_CORES=12`): model tests, sign-off's lock, design, bench, coverage and mutant checks at both levels, the lane through placement with the floorplan check and sign-off's early checks, and sign-off's constraint checks on the engine's synthesized netlist. The engine's layout is left to `make signoff` |
| `make -j3 signoff` | both levels from synthesis to GDS, the lane first; a full sign-off run of each level (`--record`) as soon as its GDS exists; once both have ended, the own checks below, side by side, each with its log, wall time and memory in `build/checks/`; fails if any of them fails |
| `make gds-csi_lane`, `make gds-csi_engine` | a level through routing, extraction and GDS |
| `make views` | the engine's hand-off views from its routed database: LEF abstract, netlists, SPEF, func and shift SDC, Liberty models at SS, TT and FF, each with an early model for min analysis (`doc/integration.rst`) |
| `bash scripts/check_engine_model.sh` | each engine Liberty model, late for setup and early for hold, against flat timing of the routed engine, per port group (`doc/integration.rst`) |
| `python3 scripts/stage_times.py` | wall time, peak memory and hold buffers of every flow stage of both levels, as a table for run records |
| `bash scripts/clock_figures.sh` | insertion, spread and clock pin slew of both routed levels at SS, TT and FF (`doc/checks.rst`) |
| `make runs/csi_engine_final.png`, `make runs/csi_lane_final.png` | the layout picture above, and the routed lane |
| `python3 scripts/scan_shift.py LEVEL` | scan shift simulation through every chain of the routed netlist (`doc/dft.rst`) |
| `python3 scripts/layout_figures.py` | starting utilization, SLVT share and flops behind clock gates over all levels (`doc/checks.rst`) |
| `bash scripts/flat_sta.sh` | flat timing of the engine with its lanes' netlists and SPEF, both modes at SS and FF (`doc/checks.rst`) |
| `python3 scripts/idle_power.py --target both` | idle engine and idle lane power against full load, and full-load power at TT and SS by group (`doc/power.rst`) |
| `sh scripts/xcheck.sh` | four-state reset check in Icarus (`doc/verification.rst`) |
| `python3 tests/gen_cases.py` | regenerates the test cases from the model |

Builds go to `build/`, which may be a link to a cache folder. Every stage
saves its database and reruns only when the content of its inputs changes.
`make ci` builds from an empty `build/`; CI's run of the previous landing
took 923 s. In r28, from an empty build folder, both levels reached GDS
in 4 h 45 min (engine detailed route 9,913 s at 37.4 GB), the engine's
sign-off run took 40 min, with at most 24.8 GB in use on the machine
beside `make views`,
`make views` 677 s and the model check 469 s, and the seven own checks
55 min side by side, with at most 32.6 GB in use (`runs/r28_clean_run.rst`). Each stage writes
its wall time and peak memory to `build/LEVEL/STAGE.time`.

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
- `doc/release.rst`: release notes 1.0
