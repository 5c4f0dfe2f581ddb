# Kendal-CSI engine

Kendal-CSI is the CSI engine of an LTE/NR handset modem: one engine per
20 MHz component carrier (100 resource blocks, four receive antennas) that
turns a subframe into a CSI report (RI, PMI, CQI). It first removes the
dominant neighbor cell, its CRS and its data layer, and measures the
interference that is left. It is built as an ASAP7 hard macro at
1105.92 MHz, `csi_engine`, with its scoring lanes hardened once as
`csi_lane` and placed `N_LANES` = 2 times, and nine SRAM macros.

![Routed engine, run r17](runs/csi_engine_final.png)

**Status: the lane is signed off; the engine's only sign-off miss is
electrical slew on 16 pins.** r17 (`runs/r17_tree_and_eco.rst`) ran
`make -j2 signoff` on r16's build folder from the tree stage on, with the
RTL of 0adba9c and the flow of a95829a to f784cfe: fine clock gates moved
to their loads, scan chains in tree order, and an eco stage that mends
hold by Vt swaps. Its lane gives SIGNOFF PASS on all 26 checks that apply
(setup +57.1 ps at SS, hold +11.5 ps at FF). Its engine's sign-off run
passes setup (+2.0 ps at SS) and hold (+1.8 ps at FF) in both modes at
every corner, DRC, LVS, routing, clocks (clock slew 43.6 ps at TT), IR
drop (1.72%), equivalence, the rtl check and size. It fails only the
electrical slew limit: 16 pins at SS, 3 at TT and 1 at FF over 320 ps, the
worst `regen/_4307_/ENA` at 346.3 ps, which the global route stage's
repair had left; the stage now repairs with 15% to spare, which no run has
used yet. The first sign-off run also failed size, equiv, rtl, routing,
drc, slack and clocks, but only on pending rows that found nothing to
fail, since removed. The tree's insertion fell by 109.5 ps at SS against
r16 and its hold buffers from 15,023 to 4,791, and detailed routing took
5,368 s instead of 6,827 s. The eco stage needed no new wire (54 Vt
swaps). The `clk` registers still spread over 146.4 ps at SS on extracted
parasitics, against a 50 ps goal, because the balance on global routes did
nothing in r17; that fault is mended in the flow after r17 (in a scratch
session the same tree ended within 34.9 ps). The own checks on r17's layouts pass (scan shift through every chain,
reset, layout figures, flat timing in both modes at SS and FF, idle
engine and idle lane power), except the clock figures on that spread. `make views` built the engine's hand-off
views from r17, and the model check fails on them: the Liberty models give
59.0 to 95.6 ps more hold at the `rpt_*` outputs than the flat timing at
every corner (`doc/integration.rst`). r17 is not a run from an empty build
folder, and the next one is.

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
| Core clock, setup with OCV | 904.2 ps, WNS >= 0 at sign-off | lane +57.1 ps SS, TNS 0 (func and shift); engine func +2.0 ps SS, +166.9 TT, +229.4 FF, shift +204.6 ps SS | lane and engine r17 (sign-off) |
| Hold with OCV | >= 0 at every corner | lane +11.5 ps FF (func and shift); engine +1.8 ps FF, +15.1 TT, +23.0 SS, in func and shift, after 54 Vt swaps in the eco stage (-7.9 ps FF on its extraction before them) | lane and engine r17 (sign-off) |
| Fabric clock | 2.5 ns | engine hclk paths +679.2 ps at SS (worst of the hclk group) | r12 (sign-off) |
| Modes | func and 100 MHz shift | both levels timed in both modes by sign-off, figures above | r17 |
| Port budgets | 410, 450 ps; AHB 1.25 / 1.1 ns | in the SDC; sign-off's port skew 28.4 ps in the engine and 15.6 ps in the lane, both within its clocks check | r17 (sign-off) |
| DRC, LVS, antenna | clean | lane 0 DRC, LVS pass; engine 0 judged DRC markers (the deck ran on 131 of 651 windows; 50,283 markers in 21 rules that stock blocks break too are not judged), LVS pass, router 0 violations; no antenna rules in the kit | lane and engine r17 (sign-off) |
| Clock slew | <= 60 ps at TT (ASAP7) | lane 21.4 ps; engine 43.6 ps | lane and engine r17 (sign-off) |
| Electrical | Liberty slew and capacitance, a buffer at each port | lane passes; engine: every port buffered and capacitance within limits, but 16 pins over the 320 ps slew limit at SS (3 at TT, 1 at FF), worst `regen/_4307_/ENA` 346.3 ps | lane and engine r17 (sign-off) |
| Outline, starting utilization | about 1.5:1 at 54% | engine 299.86 x 200.07 um core at 54.0%; lane 104.11 x 59.94 um at 60.0% | `scripts/layout_figures.py`, r17 |
| Layers | signals M1 to M7, power M8 and M9 | engine signals M2 to M7 (no wire on M8 or M9), power grid up to M9; lane signals M2 to M5, supply pins M6 | r17 (sign-off) |
| Static IR drop | 3% (engine 2.5%, lane 0.5%) | engine 1.72% (12.1 mV); lane 0.30% (2.09 mV) | lane and engine r17 (sign-off) |
| Power | | engine 92.28 mW on the workload, typical, of which 84.34 mW in the lanes (from the lane's run) and the SRAMs; lane 13.70 mW | lane and engine r17 (sign-off) |
| SLVT share | <= 35% of cells over all levels | 28.5% (41,616 of 146,099 cells, routed engine and lanes) | `scripts/layout_figures.py`, r17 |
| Idle lane power | <= 12% of its full load | 1.23% of a full load of 13.677 mW at TT (routed lane) | `scripts/idle_power.py`, r17 |
| Idle power | <= 12% of full load | 8.64% (4.506 of 52.142 mW) on the routed engine and lanes of r17 with their SPEF | `scripts/idle_power.py`, r17 |
| Flops behind clock gates | >= 92% | 96.9% (18,764 of 19,359, routed engine and lanes) | `scripts/layout_figures.py`, r17 |
| Scan chains | every chain shifts | lane 2 chains (1,871 and 1,870 flops) and engine 8 chains pass on the routed netlists (`final.v`); engine chains 0 to 5 are 2,734 flops long, 6 2,728, 7 (`hclk`) 227 | `scripts/scan_shift.py`, r17 |
| Flat timing | both levels' routed netlists and SPEF, SS and FF, both modes | all four sessions pass: func setup +2.0 ps SS, hold +1.8 ps FF, across the lane pins setup +101.0 ps SS and hold +17.2 ps FF; shift setup +204.6 ps SS, hold +1.8 ps FF, across the lane pins setup +5,484.9 ps SS and hold +17.2 ps FF (scan_en left free, so its own paths are not timed) | `scripts/flat_sta.sh`, r17 (535 s) |
| Reset to known outputs | no unknown control output | pass on the synthesized netlists | `scripts/xcheck.sh`, r17 |
| Gate-level bench | the bench on synthesized and routed netlists | engine 20 of 20 runs pass; lane 8 of 8 | r17 (sign-off) |
| Equivalence | routed netlist equal to the synthesized one and to the RTL | lane passes; engine passes against the synthesized netlist and against the RTL (2 of 37,259 compare points rest on 20,000 random cycles, not on a proof) | r17 (sign-off) |
| Crossings | every clk/hclk crossing listed and of a known scheme | engine 9 of 9 items pass | r17 (sign-off) |
| Cells | 133,000 over all levels (planned size corrected after the first synthesis) | 122,947 over all levels (engine 75,163 and two lanes of 23,892, buffers and ties aside); engine 91,845 placed cells | r17 (sign-off) |
| Engine cell ceiling (locked) | 164,000, synthesis at most 246,000 | 75,163 routed, 81,443 synthesized: passes sign-off's size check | r17 (sign-off) |
| Lane cell ceiling (locked) | 51,000, synthesis at most 76,500 | 25,265 synthesized, 23,892 routed: passes sign-off's size check | r17 (sign-off) |
| Area | | engine die 61,078 um2 (goal at most 61,600), cells 13,090 um2 and macros 20,602 um2 (56.5%); lane die 6,419 um2, cells 3,981 um2 (64.2%) | r17 (sign-off) |
| Throughput | report_cycles x lanes <= 28,800 | 12,830 x 2 = 25,660 | r17 (sign-off bench) |
| Coverage | 90% of lines and branches | lane 99.8% and 99.0%; engine 99.3% and 97.6% | r17 (sign-off) |
| Mutants | 85% and 70% | lane 100%, control 95%; engine 96.7% (29 of 30), control 100% | r17 (sign-off) |

Sign-off verdicts: `csi_lane` SIGNOFF PASS (r17, `make -j2 signoff` at a95829a with the RTL of 0adba9c): 26 checks pass, 8 do not apply.
`csi_engine` SIGNOFF FAIL (r17): 21 checks pass; electrical fails on slew,
and size, equiv, rtl, routing, drc, slack and clocks failed only on
pending rows that found nothing to fail, which are removed. A second
sign-off run of the same layout with the rows removed is recorded in
`runs/r17_tree_and_eco.rst`. The recorded figures are in `runs/signoff.csv`.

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
took 668 s. r16 ran `make -j2 signoff` from an empty `build/`: the lane
through sign-off and the engine through detailed routing (engine placement
1,110 s, tree 1,916 s, global route 3,334 s, detailed route 6,827 s at
38.1 GB; `runs/r16_clean_run.rst`). r17 ran both levels again from the
tree stage: engine tree 767 s, global route 1,612 s, detailed route
5,368 s at 37.6 GB, eco 201 s, final 156 s, and its engine sign-off run
about 35 minutes (`runs/r17_tree_and_eco.rst`). Each stage writes its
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
