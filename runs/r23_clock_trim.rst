=============================================
r23: the clock spread trimmed in the eco stage
=============================================

r23 is a fresh clone at 043ffa8 with a copy of r21's build folder (lane
and engine through detailed route, the flow of aeadbe8 up to there),
built by ``make gds-csi_engine`` at the pinned thread counts from 05:41
to 06:04 UTC on 2026-12-23 (1,376 s). Only the eco stage's inputs had
changed, so the lane's eco and final stages and the engine's eco, final
and GDS stages reran; the lane's eco stage passed its routed database on
unchanged, and its netlist, GDS and Liberty views came out byte for byte
as r21's, so no engine stage before the eco stage ran again. r23 is not
a run from an empty build folder.

Cause
=====

r21's own clock check failed on one figure: the engine's ``clk``
registers spread over 67.5 ps at SS (703.2 to 770.6 ps) against the goal
of 50 ps. A scratch sta session on r21's routed netlist and extraction
traced every register's clock path:

* Every clock buffer of the engine's tree is SLVT (``BUFx12``, ``BUFx8``,
  ``BUFx2`` and the repeaters) and every clock gate RVT.
* The earliest registers sat behind ``cg_regen/icg`` and the
  regenerator's gates ``regen/_4306_`` (114 registers from 703.2 to
  727.7 ps) and the tree builder's clones ``clone_1_regen/_4305_`` and
  ``_4307_`` (714 to 719 ps).
* The latest sat behind ``clkbuf_3_7_0_clk_whiten_regs`` (68 whitening
  registers from 760.3 to 770.6 ps), whose subtree crosses the die
  through the repeaters ``wire10329`` and ``wire10328``, and behind
  ``regs/_3060_`` and ``ram_cov0/_203_`` (763 to 769 ps). Those branches
  are SLVT already, so no Vt swap makes them faster.

A slower flavour of a clock cell delays its whole subtree, and in the
kit's LEF the flavours share size and pins, so the swap needs no new
wire. The same session swapped cells on the earliest register's path,
highest first, wherever the subtree stayed below the latest register,
and reached 44.6 ps in 5 swaps with setup unchanged.

Change (043ffa8)
================

* ``flow/scripts/clock_trim.tcl``: the eco stage runs that search on its
  extraction before any repair, to 45 ps (5 ps inside the goal), with 3 ps
  of headroom below the latest register, at most 40 swaps. A swap that
  carries any register of its subtree past the latest arrival is undone.
* ``flow/scripts/net_names.tcl``: the tree builder names its cloned gates
  and their nets with a plain slash (``clone_1_regen/_4307_``,
  ``clonenet_1_regen/_2217_``). Read back from a SPEF, such a name is taken
  for a path through a module instance that does not exist, and r21's eco
  and final sessions warned STA-1650 41 times on five of them and timed
  those clock nets with no wire. The slash is now escaped in every
  session that writes or reads the stage's SPEF; r23's eco and final logs
  have no STA-1650.

Engine eco stage
================

======================================  ===========  ===========
Step                                    r21          r23
======================================  ===========  ===========
On the extraction                       setup +3.1,  setup +3.1,
                                        hold -10.6   hold -10.6
Clock trim                              none         6 swaps, hold
                                                     -5.1
Hold Vt swaps                           57           55
After the swaps                         setup +3.1,  setup +3.1,
                                        hold +1.7    hold +2.3
Limit buffer                            1            1
Nets rerouted, rounds, check_drc        13, 1, 0     13, 1, 0
Stage time, peak                        910 s,       1,015 s,
                                        14.8 GB      14.8 GB
======================================  ===========  ===========

The six swaps, SLVT to LVT unless named: ``clkbuf_1_0_0_clk``,
``clkbal_clk_1_011116`` and ``clkbal_clk_0_411109`` (1,489 registers
each), ``wire10298`` (``BUFx4f`` LVT to RVT, 352 registers),
``clkbuf_0_clk_regen`` (352) and ``delaybuf_73_clk`` (5,731). The stage's
own session read 703.2 to 770.6 ps before and 727.2 to 770.6 ps
(43.4 ps) after.

The final stage, on its own extraction: setup +3.1 ps at SS, hold
+2.3 ps at FF, ``clk`` registers 727.2 to 770.6 ps at SS.

Own checks on r23's layouts
===========================

``scripts/clock_figures.sh``: PASS.

=========  ======================  ======================  =============
Corner     r21 clk registers, ps   r23 clk registers, ps   Clock slew
=========  ======================  ======================  =============
SS         703.2 to 770.6 (67.5)   727.2 to 770.6 (43.4)   64.0 ps
TT         74.3 spread             544.2 to 604.4 (60.3)   47.5 ps
FF         76.9 spread             441.1 to 510.6 (69.4)   39.9 ps
=========  ======================  ======================  =============

Only SS is judged against 50 ps. The trim balances the late arrivals at
SS, and the spread fell by 24.1 ps there but by 14.0 ps at TT and 7.5 ps
at FF, where it stays above 50 ps; which registers bound it at TT and FF
was not read. Clock slew is judged at TT
(47.5 ps at ``lane_0/clk`` against 60 ps).

A later run of the same script with 4bfdc6b's change (a SPEF name that
``read_spef`` cannot find now fails it) also passed on r23's layouts.

``scripts/flat_sta.sh`` (705 s): all four sessions PASS. Function: setup
+3.1 ps at SS, hold +3.1 ps at FF; across the lane pins setup +70.6 ps at
SS and hold +14.6 ps at FF (r21: +67.8 and +13.9). Shift: setup +188.0 ps
at SS, hold +5.1 ps at FF (r21: +3.4).

``scripts/layout_figures.py``: PASS; starting utilization 54.0% and
60.0%, SLVT share 28.4% (41,149 of 144,938 cells over all levels; r21:
41,153, so the trim and the hold swaps took 4 cells off SLVT), flops
behind clock gates 96.9%.

``scripts/scan_shift.py csi_engine`` (48 min): PASS, all 8 chains
shift. ``scripts/xcheck.sh``: PASS.

Idle power and ``make views`` were not run on r23.

Sign-off
========

``signoff run --release`` of the engine in r23's clone (2,859 s at
16.7 GB, beside r22's tree and global route stages), before any lane run
in that clone:

* 27 checks pass, among them setup +3.1 ps at SS (func; +165.4 ps TT,
  +230.1 ps FF; shift +188.0 ps at SS), hold +5.1 ps at FF (+13.6 ps TT,
  +10.9 ps SS; r21: +3.4 ps at FF) in both modes, electrical 13 of 13,
  routing 0 violations, DRC 0 judged markers, LVS, equivalence, the rtl
  check, clocks (clock slew 30.6 ps at TT, port skew 14.3 ps at SS) and IR
  drop 1.72% (12.07 mV).
* levels failed: "csi_lane: no run of its own has judged this GDS", since
  r23's clone had no lane run under ``build/signoff``.
* record failed on power alone: 65.03 mW against the recorded 92.435 mW.
  The lanes' share comes from the lane's own run, which was missing; the
  difference, 27.41 mW, is two lanes of 13.70 mW.

Then, in the same clone, ``signoff run --release`` of the lane (SIGNOFF
PASS, 26 checks, 356 s at 5.6 GB; its netlist and GDS are r21's) and
``signoff run --only levels,record,power`` of the engine (557 s): levels,
record and power pass, with 92.42 mW on the workload (r21: 92.43 mW).
A run with ``--only`` is no sign-off (SIGNOFF PARTIAL), and no single
engine run of r23 has given SIGNOFF PASS: a second full ``--release``
run could not start before the end of this session without running
beside r22's engine sign-off, and two engine sign-off runs side by side
do not fit in the machine's memory.
