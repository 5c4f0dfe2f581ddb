# Kendal-CSI engine

Kendal-CSI is the CSI engine of an LTE/NR handset modem: one engine per
20 MHz component carrier (100 resource blocks, four receive antennas) that
turns a subframe into a CSI report (RI, PMI, CQI). It first removes the
dominant neighbor cell, its CRS and its data layer, and measures the
interference that is left. It is built as an ASAP7 hard macro at
1105.92 MHz, `csi_engine`, with its scoring lanes hardened once as
`csi_lane` and placed `N_LANES` = 2 times, and nine SRAM macros.

![Routed engine, run r26](runs/csi_engine_final.png)

**Status: release 1.0 is signed off at both levels; the mended RTL of
a4a686d is signed off at both levels (r26 and r27, see below).** r22, the release
rehearsal, is one `make -j3 signoff` in a fresh clone with an empty build
folder (`runs/r22_clean_run.rst`): both levels reached GDS in 4 h 2 min,
and its sign-off runs give SIGNOFF PASS to `csi_lane` (25 checks, setup
+48.8 ps at SS, hold +11.8 ps at FF) and to `csi_engine` (28
checks, setup +3.1 ps at SS, hold +3.4 ps at FF, in both modes at every
corner, where shift mode timed only the flops that no clock gate drives). r22's netlists and DEF are byte for byte those of r21
(`runs/r21_engine_eco.rst`), on which `signoff run --release` gives
SIGNOFF PASS at both levels. The own checks on r22's layouts pass (scan
shift through every chain, reset, layout figures, flat timing in both modes
at SS and FF, idle power) except the clock spread: the `clk` registers
spread over 67.5 ps at SS against a 50 ps goal, so `make signoff` ends
failed on that own check. `make views` (727 s) and the model check (370 s)
in r22's clone pass all 42 checks.

After release 1.0 three RTL defects and a gap in the shift constraints were
found, and each has a test in the engine bench that failed on the released
RTL and passes now (46fd00c): `ch_ready` and `rpt_valid` fell one `clk`
edge late after `rst_n` fell, beat 3 and DROPPED of one report differed
when REs kept arriving, and a write in the first cycle after a
minimum-length `hresetn` pulse under a waiting debug read ended OKAY
without being performed. In shift mode sign-off timed only the flops that
no clock gate drives, because the constraints held `scan_en` at 1 and
OpenSTA then passes no clock through a gate. Sign-off 1.6d times the
registers behind a gate held open, so the shift constraints hold `scan_en`
at 1 again (3fe3129) and every flop is timed in shift; the project's flat
timing, which is plain OpenSTA, frees `scan_en` at the gates in its own
shift sessions (`doc/checks.rst`, Shift mode). The lane's shift
constraints hold the SE pins of its scan flops and leave `scan_en` free as
a tester input, and its global
route stage buffers `scan_en` at its port, which sign-off judges (an
eco-stage buffer that r25 tried first is at 2abaa7a and is no longer part
of the flow). The
eco stage also trims the `clk` register spread by Vt swaps of clock cells
(043ffa8, `runs/r23_clock_trim.rst`).

**The layout of the mended RTL (r26) is signed off at both levels.** In
r26 (`runs/r26_gate_skew.rst`) `csi_lane` gives SIGNOFF PASS (25 checks,
setup +52.4 ps at SS and hold +12.3 ps at FF in function; in shift, with
every flop timed, setup +4,575.0 ps at SS and hold +12.3 ps at FF). The
engine is routed with 0 violations: the global route stage delays a clock
gate whose enable misses by buffers ahead of its clock pin (478c8e2). Its
own checks pass (scan shift, reset, layout figures, idle power 8.93%, and
the `clk` spread, 44.7 ps at SS, 43.2 at TT, 48.5 at FF). Its sign-off
with the shift constraints of 3fe3129 (r27, `runs/r27_shift_case.rst`)
gives SIGNOFF PASS (28 checks; lock, frozen, antenna, rebuilt, faults and
record not applicable in that clone): setup +13.2 ps at SS and hold
+5.8 ps at FF, in both modes at every corner, with every flop timed in
shift. The layout stages of r26 ran in a clone with reused stage
databases (`runs/r26_gate_skew.rst`, How it ran), not from an empty build
folder as r22 did. Flat timing was not rerun with the shift commands now
in `scripts/flat_sta.tcl`. The targets table gives r26's and r27's
figures.

RTL freeze: the RTL is frozen at a4a686d. Its changes since 0adba9c are
the three mends above, each answering a failing test. Earlier changes
answered timing reports of r12 and a review of dead logic. The engine
bench passes 10 of 10 runs, coverage is 99.3% of lines and 97.5% of
branches, and mutants 29 of 30 are caught, 20 of 20 in control logic
(the one survivor is explained in doc/verification.rst), in sign-off's
function checks on a4a686d. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup with OCV | 904.2 ps, WNS >= 0 at sign-off | lane +52.4 ps SS, TNS 0 (func); engine func +13.2 ps SS, +175.5 TT, +234.9 FF; shift +212.4 ps SS, +356.6 TT, +432.3 FF with every flop timed | lane r26, engine r27 (sign-off of r26's layout at 3fe3129) |
| Hold with OCV | >= 0 at every corner | lane +12.3 ps FF (func and shift); engine +5.8 ps FF, +12.0 TT, +11.0 SS, the same in func and shift | lane r26, engine r27 |
| Fabric clock | 2.5 ns | engine hclk paths +679.2 ps at SS (worst of the hclk group) | r12 (sign-off) |
| Modes | func and 100 MHz shift | both levels timed in both modes by sign-off with every flop timed in shift: the engine holds `scan_en` at 1 (50,085 timed endpoints over both modes), the lane leaves it free as a tester input (shift setup +4,575.0 ps SS) | lane r26, engine r27 |
| Port budgets | 410, 450 ps; AHB 1.25 / 1.1 ns | in the SDC; sign-off's engine port skew at most 18.2 ps (`clk`, FF) and 6.0 ps (`hclk`), within its clocks check | engine r27 |
| DRC, LVS, antenna | clean | engine: sign-off's deck ran 258 rules with no failing item, LVS pass, routing check pass; lane as in r26; no antenna rules in the kit | lane r26, engine r27 |
| Clock slew | <= 60 ps at TT (ASAP7) | engine 56.9 ps at TT (`whiten/chan_re[4][3]`); lane within the limit in its r26 sign-off | lane r26, engine r27 |
| Electrical | Liberty slew and capacitance, a buffer at each port | both levels pass. r19's two pins over 320 ps (both loads of the 123 um `net8629`, 378.8 ps at SS) are driven by the eco stage's `eco_limit_0` | lane and engine r22 (`make signoff`) |
| Outline, starting utilization | about 1.5:1 at 54% | engine 299.86 x 200.07 um core at 54.0%; lane 104.11 x 59.94 um at 60.0% | `scripts/layout_figures.py`, r22 |
| Layers | signals M1 to M7, power M8 and M9 | engine signals M2 to M7 (no wire on M8 or M9), power grid up to M9; lane signals M2 to M5, supply pins M6 | r22 (sign-off) |
| Static IR drop | 3% (engine 2.5%, lane 0.5%) | engine 1.73% VDD (12.1 mV), 1.64% VSS; lane 0.30% (2.09 mV) | engine r27; lane r22 |
| Power | | engine 92.78 mW on the workload, func, TT, with the lanes from the lane's run and the SRAMs at the specification's estimates; lane 13.70 mW | engine r27; lane r22 |
| SLVT share | <= 35% of cells over all levels | 29.4% (routed engine and lanes) | `scripts/layout_figures.py`, r26 |
| Idle lane power | <= 12% of its full load | 1.23% of a full load of 13.678 mW at TT (routed lane) | `scripts/idle_power.py`, r22 |
| Idle power | <= 12% of full load | 8.93% (4.794 of 53.684 mW) on the routed engine and lanes with their SPEF | `scripts/idle_power.py`, r26 |
| Flops behind clock gates | >= 92% | 96.9% (routed engine and lanes) | `scripts/layout_figures.py`, r26 |
| Scan chains | every chain shifts | lane 2 chains and engine 8 chains pass on the routed netlists (`final.v`) | `scripts/scan_shift.py`, r26 |
| Flat timing | both levels' routed netlists and SPEF, SS and FF, both modes | all four sessions pass: func setup +13.2 ps SS, hold +5.8 ps FF, across the lane pins setup +86.4 ps SS and hold +10.6 ps FF; shift setup +212.4 ps SS, hold +5.8 ps FF | `scripts/flat_sta.sh` at d7cf10a, r26 |
| Clock spread | `clk` registers within 50 ps at SS (closure goal) | engine 44.7 ps at SS, 43.2 TT, 48.5 FF: passes | `scripts/clock_figures.sh`, r26 |
| Reset to known outputs | no unknown control output | pass | `scripts/xcheck.sh`, r26 |
| Gate-level bench | the bench on synthesized and routed netlists | engine 20 of 20 runs pass; lane 8 of 8 | r22 (`make signoff`) |
| Equivalence | routed netlist equal to the synthesized one and to the RTL | lane passes; engine passes against the synthesized netlist and against the RTL (2 of 37,259 compare points rest on 20,000 random cycles, not on a proof) | r22 (`make signoff`) |
| Crossings | every clk/hclk crossing listed and of a known scheme | engine 9 of 9 items pass | r22 (`make signoff`) |
| Cells | 133,000 over all levels (planned size corrected after the first synthesis) | 122,947 over all levels (engine 75,163 and two lanes of 23,892, buffers and ties aside); engine 90,678 placed cells | r22 (`make signoff`) |
| Engine cell ceiling (locked) | 164,000, synthesis at most 246,000 | 75,163 routed, 81,443 synthesized: passes sign-off's size check | r22 (`make signoff`) |
| Lane cell ceiling (locked) | 51,000, synthesis at most 76,500 | 25,265 synthesized, 23,892 routed: passes sign-off's size check | r22 (`make signoff`) |
| Area | | engine die 61,078 um2 (goal at most 61,600), cells 13,012 um2 and macros 20,602 um2 (56.4%); lane die 6,419 um2, cells 3,982 um2 (64.2%) | r22 (`make signoff`) |
| Throughput | report_cycles x lanes <= 28,800 | 12,830 x 2 = 25,660 | r22 (sign-off bench) |
| Coverage | 90% of lines and branches | lane 99.8% and 99.0%; engine 99.3% and 97.6% | r22 (`make signoff`) |
| Mutants | 85% and 70% | lane 100%, control 95%; engine 96.7% (29 of 30), control 100% | r22 (`make signoff`) |

Sign-off verdicts (r22, `make -j3 signoff`, whose runs use `--record`,
in the run's clone at d0909a1): `csi_lane` SIGNOFF PASS, 25 checks pass,
9 do not apply; `csi_engine` SIGNOFF PASS, 28 checks pass, 6 do not
apply (the lock check does not apply in a clone, and a `--record` run
does not compare with the record that it writes). Every figure of the
engine's run equals that of r21's `signoff run --release` (SIGNOFF PASS,
29 checks) on the same netlist and DEF, but for the RTL simulation's
time. `runs/signoff.csv` holds r22's figures of both levels.

Runs are described in `runs/`. Open items stand in `signoff/pending`.

## Using it

The project needs these installed tools: OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Python 3 with pytest and NumPy, and the sign-off command `signoff`, which is
the project's sign-off and judges every level.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI sets `NUM_CORES=12`): model tests, sign-off's lock, design, bench, coverage and mutant checks at both levels, the lane through placement with the floorplan check and sign-off's early checks, and sign-off's constraint checks on the engine's synthesized netlist. The engine's layout is left to `make signoff` |
| `make -j3 signoff` | both levels from synthesis to GDS, the lane first; a full sign-off run of each level (`--record`) as soon as its GDS exists; then the own checks below, side by side, each with its log, wall time and memory in `build/checks/`; fails if any of them fails |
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
`make ci` builds from an empty `build/`; CI's run of the previous landing
took 769 s. In r22, from an empty build folder, both levels reached GDS
in 4 h 2 min (engine detailed route 8,084 s at 35.4 GB), the engine's
sign-off run took about 52 min beside the own checks, `make views` 727 s
and the model check 370 s (`runs/r22_clean_run.rst`). Each stage writes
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
