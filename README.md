# Kendal-CSI engine

Kendal-CSI is the CSI engine of an LTE/NR handset modem: one engine per
20 MHz component carrier (100 resource blocks, four receive antennas) that
turns a subframe into a CSI report (RI, PMI, CQI). It first removes the
dominant neighbor cell, its CRS and its data layer, and measures the
interference that is left. It is built as an ASAP7 hard macro at
1105.92 MHz, `csi_engine`, with its scoring lanes hardened once as
`csi_lane` and placed `N_LANES` = 2 times, and nine SRAM macros.

![Routed engine, run r19](runs/csi_engine_final.png)

**Status: the lane is signed off. The engine is not: its sign-off fails
only the electrical check, on two loads of one net at 378.8 ps of slew
against 320 ps.** r19 (`runs/r19_clean_run.rst`) is one `make -j2 signoff`
in a fresh clone with an empty build folder, started at 8fb37c6 with the
RTL of 0adba9c. 3b2c3bf, which changes only the eco stage, was pulled in
during the engine's detailed route; the lane's eco stage had already run
and passed its database on before any changed line. Both levels ran from
synthesis to GDS in 2 h 25 min. `signoff run --release` gives the lane
SIGNOFF PASS on 27 checks (setup +48.8 ps at SS, hold +11.8 ps at FF). The
engine passes 29 checks, among them setup (+3.1 ps at SS) and hold
(+3.4 ps at FF) in both modes at every corner, clocks (clock slew 30.6 ps
at TT), DRC, LVS, routing, IR drop (1.72%), equivalence, the rtl check,
size and the outline goal. The eco stage met hold by 57 Vt swaps, with no
wire changed. The slew miss is one 123 um net from a placement buffer,
whose wire alone gives about 350 ps at SS; no swap mends it. The eco stage
buffers each net with a pin over its limit (f0fbcb3), and its reroute now
routes only the nets that a repair unwired and holds every other wire, which on a lane test eco took 1,010 s where the
whole-die reroute stopped with DRT-1231 (`runs/r20_clean_run.rst`). r20,
the next full run, on a new machine, stopped at the engine's global route
three times while fixes for long nets were tried there and withdrawn,
and has no engine sign-off figure; its lane passed `signoff run
--release` in each attempt. The own checks on r19's layouts pass (scan shift through
every chain, reset, layout figures, flat timing in both modes at SS and
FF), except the clock figures: the `clk` registers spread over 67.5 ps at
SS against a 50 ps goal (146.4 ps in r17). Idle power was not measured on
r19; the figures below are r17's. The hand-off views of r19 pass all 42
checks of the model check.

RTL freeze: the RTL is frozen at 0adba9c. Its changes each answer a
report: 24 report-register bits behind `rpt_ready` and 21 whitening issue
registers missed setup in r12, and a review of the last runs found dead
logic and a duplicated compressor. The same commit changed the synthesis
script so that register arrays stay flops with their RTL names and state
machines keep their encoding, which the engine's rtl check needs. The
engine bench passes 10 of 10 runs, coverage is 99.3% of lines and 97.6%
of branches, and mutants 29 of 30 are caught (the one survivor is
explained in doc/verification.rst). A later RTL change needs a reason
from a report, a review or a failing test, written in its commit.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup with OCV | 904.2 ps, WNS >= 0 at sign-off | lane +48.8 ps SS, TNS 0 (func and shift); engine func +3.1 ps SS, +152.8 TT, +217.4 FF, shift +188.4 ps SS | lane and engine r19 (`signoff run --release`) |
| Hold with OCV | >= 0 at every corner | lane +11.8 ps FF (func and shift); engine +3.4 ps FF, +14.3 TT, +26.2 SS, in func and shift, after 57 Vt swaps in the eco stage (-10.6 ps FF on its extraction before them) | lane and engine r19 (`signoff run --release`) |
| Fabric clock | 2.5 ns | engine hclk paths +679.2 ps at SS (worst of the hclk group) | r12 (sign-off) |
| Modes | func and 100 MHz shift | both levels timed in both modes by sign-off, figures above | r19 |
| Port budgets | 410, 450 ps; AHB 1.25 / 1.1 ns | in the SDC; sign-off's port skew 17.3 ps in the engine and 15.5 ps in the lane, both within its clocks check | r19 (`signoff run --release`) |
| DRC, LVS, antenna | clean | lane 0 DRC, LVS pass; engine 0 judged DRC markers (the deck ran on 131 of 651 windows; 50,400 markers in 21 rules that stock blocks break too are not judged), LVS pass, router 0 violations; no antenna rules in the kit | lane and engine r19 (`signoff run --release`) |
| Clock slew | <= 60 ps at TT (ASAP7) | lane 20.5 ps; engine 30.6 ps | lane and engine r19 (`signoff run --release`) |
| Electrical | Liberty slew and capacitance, a buffer at each port | lane passes; engine: every port buffered and capacitance within limits, but 2 pins over the 320 ps slew limit at every corner, both loads of `net8629`: `report/_5021_/A2` 378.8 ps and `place8628/A` 378.0 ps at SS | lane and engine r19 (`signoff run --release`) |
| Outline, starting utilization | about 1.5:1 at 54% | engine 299.86 x 200.07 um core at 54.0%; lane 104.11 x 59.94 um at 60.0% | `scripts/layout_figures.py`, r19 |
| Layers | signals M1 to M7, power M8 and M9 | engine signals M2 to M7 (no wire on M8 or M9), power grid up to M9; lane signals M2 to M5, supply pins M6 | r19 (sign-off) |
| Static IR drop | 3% (engine 2.5%, lane 0.5%) | engine 1.72% (12.07 mV); lane 0.30% (2.09 mV) | lane and engine r19 (`signoff run --release`) |
| Power | | engine 92.44 mW on the workload, typical, of which 84.34 mW in the lanes (from the lane's run) and the SRAMs (estimates); lane 13.70 mW | lane and engine r19 (`signoff run --release`) |
| SLVT share | <= 35% of cells over all levels | 28.4% (41,153 of 144,937 cells, routed engine and lanes) | `scripts/layout_figures.py`, r19 |
| Idle lane power | <= 12% of its full load | 1.23% of a full load of 13.677 mW at TT (routed lane); not measured on r19 | `scripts/idle_power.py`, r17 |
| Idle power | <= 12% of full load | 8.64% (4.506 of 52.142 mW) on the routed engine and lanes of r17 with their SPEF; not measured on r19 | `scripts/idle_power.py`, r17 |
| Flops behind clock gates | >= 92% | 96.9% (18,764 of 19,359, routed engine and lanes) | `scripts/layout_figures.py`, r19 |
| Scan chains | every chain shifts | lane 2 chains (1,871 and 1,870 flops) and engine 8 chains pass on the routed netlists (`final.v`); engine chains 0 to 5 are 2,734 flops long, 6 2,728, 7 (`hclk`) 227 | `scripts/scan_shift.py`, r19 |
| Flat timing | both levels' routed netlists and SPEF, SS and FF, both modes | all four sessions pass: func setup +3.1 ps SS, hold +1.9 ps FF, across the lane pins setup +67.4 ps SS and hold +13.8 ps FF; shift setup +188.4 ps SS, hold +3.4 ps FF (scan_en left free, so its own paths are not timed) | `scripts/flat_sta.sh`, r19 |
| Clock spread | `clk` registers within 50 ps at SS (closure goal) | lane 28.5 ps; engine 67.5 ps at SS (703.2 to 770.6 ps), 74.3 TT, 76.9 FF: fails | `scripts/clock_figures.sh`, r19 |
| Reset to known outputs | no unknown control output | pass on the synthesized netlists | `scripts/xcheck.sh`, r19 |
| Gate-level bench | the bench on synthesized and routed netlists | engine 20 of 20 runs pass; lane 8 of 8 | r19 (`signoff run --release`) |
| Equivalence | routed netlist equal to the synthesized one and to the RTL | lane passes; engine passes against the synthesized netlist and against the RTL (2 of 37,259 compare points rest on 20,000 random cycles, not on a proof) | r19 (`signoff run --release`) |
| Crossings | every clk/hclk crossing listed and of a known scheme | engine 9 of 9 items pass | r19 (`signoff run --release`) |
| Cells | 133,000 over all levels (planned size corrected after the first synthesis) | 122,947 over all levels (engine 75,163 and two lanes of 23,892, buffers and ties aside); engine 90,677 placed cells | r19 (`signoff run --release`) |
| Engine cell ceiling (locked) | 164,000, synthesis at most 246,000 | 75,163 routed, 81,443 synthesized: passes sign-off's size check | r19 (`signoff run --release`) |
| Lane cell ceiling (locked) | 51,000, synthesis at most 76,500 | 25,265 synthesized, 23,892 routed: passes sign-off's size check | r19 (`signoff run --release`) |
| Area | | engine die 61,078 um2 (goal at most 61,600), cells 13,012 um2 and macros 20,602 um2 (56.4%); lane die 6,419 um2, cells 3,982 um2 (64.2%) | r19 (`signoff run --release`) |
| Throughput | report_cycles x lanes <= 28,800 | 12,830 x 2 = 25,660 | r19 (sign-off bench) |
| Coverage | 90% of lines and branches | lane 99.8% and 99.0%; engine 99.3% and 97.6% | r19 (`signoff run --release`) |
| Mutants | 85% and 70% | lane 100%, control 95%; engine 96.7% (29 of 30), control 100% | r19 (`signoff run --release`) |

Sign-off verdicts (r19, `signoff run --release`, commit 3b2c3bf in the
run's clone): `csi_lane` SIGNOFF PASS, 27 checks pass, 7 do not apply.
`csi_engine` SIGNOFF FAIL: 29 checks pass, electrical fails on the two
slew pins above, 4 do not apply. `make signoff`'s own `--record` run of
the engine was killed by the out-of-memory killer beside the release run;
the recorded figures in `runs/signoff.csv` are the lane's of r19 and the
engine's of r17.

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
| `make views` | the engine's hand-off views from its routed database: LEF abstract, netlists, SPEF, func and shift SDC, Liberty models at SS, TT and FF, each with an early model for min analysis (`doc/integration.rst`) |
| `bash scripts/check_engine_model.sh` | each engine Liberty model, late for setup and early for hold, against flat timing of the routed engine, per port group (`doc/integration.rst`) |
| `python3 scripts/stage_times.py` | wall time, peak memory and hold buffers of every flow stage of both levels, as a table for run records |
| `bash scripts/clock_figures.sh` | insertion, spread and clock pin slew of both routed levels at SS, TT and FF (`doc/checks.rst`) |
| `make runs/csi_lane_final.png` | the layout picture above |
| `python3 scripts/scan_shift.py LEVEL` | scan shift simulation through every chain of the routed netlist (`doc/dft.rst`) |
| `python3 scripts/layout_figures.py` | starting utilization, SLVT share and flops behind clock gates over all levels (`doc/checks.rst`) |
| `bash scripts/flat_sta.sh` | flat timing of the engine with its lanes' netlists and SPEF, both modes at SS and FF (`doc/checks.rst`) |
| `python3 scripts/idle_power.py --target both` | idle engine and idle lane power against full load, and full-load power at TT and SS by group (`doc/power.rst`) |
| `sh scripts/xcheck.sh` | four-state reset check in Icarus (`doc/verification.rst`) |
| `python3 tests/gen_cases.py` | regenerates the test cases from the model |

Builds go to `build/`, which may be a link to a cache folder. Every stage
saves its database and reruns only when the content of its inputs changes.
`make ci` builds from an empty `build/`. CI's run of the previous landing
took 874 s. r19 ran `make -j2 signoff` in a fresh clone from an empty
`build/`: the lane's stages took 1,160 s, the engine's 8,278 s (global placement
624 s, tree 674 s, global route 957 s, detailed route 5,476 s at 35.6 GB,
eco 147 s), and both GDS were written 2 h 25 min after the start. The
engine's `signoff run --release` took 1,839 s at 16.1 GB, `make views`
811 s and the model check 337 s (`runs/r19_clean_run.rst`). Each stage writes its
wall time and peak memory to `build/LEVEL/STAGE.time`.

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
