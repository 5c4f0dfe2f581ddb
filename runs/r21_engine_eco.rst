=======================================================
r20f and r21: the engine through the eco stage
=======================================================

r20f finished r20's build folder (``r20_clean_run.rst``): ``make -j2
signoff`` in that clone, now at 7a4daf2, whose flow is 09259ed's, started
at 23:18 UTC on 2026-12-22 at the thread counts that the Makefile pins.
Every stage whose inputs were unchanged was reused by content, so the
lane and the engine's stages up to placement are those of the r20
attempts that last ran them; the engine's tree, global route, detailed
route, eco and final stages ran in r20f. r21 is a copy of r20f's build
folder in a fresh clone of 7a4daf2 with aeadbe8's two eco scripts in
place, built by ``make gds-csi_engine`` (the lane's eco and final stages
and the engine's eco and final stages reran), then brought to aeadbe8,
whose other changes are documents and the pending list, before
``signoff run --release`` of both levels and the own checks.

Stage times of r20f (``python3 scripts/stage_times.py``; each stage's
time is from the attempt that last ran it):

==========  =========  ======  =======  ============
Level       Stage      Wall s  Peak GB  Hold buffers
==========  =========  ======  =======  ============
csi_lane    synth      56      0.4
csi_lane    floorplan  13      0.7
csi_lane    pdn        21      0.9
csi_lane    gpl        75      1.1
csi_lane    place      31      0.9
csi_lane    cts        63      1.0      577
csi_lane    grt        156     1.3      645
csi_lane    drt        1,112   9.5
csi_lane    eco        57      1.1
csi_lane    final      50      1.2
csi_lane    total      1,634
csi_engine  synth      179     0.6
csi_engine  floorplan  19      0.9
csi_engine  pdn        91      1.9
csi_engine  gpl        1,053   2.0
csi_engine  place      137     1.5
csi_engine  cts        1,037   3.3      3,638
csi_engine  grt        1,603   3.6      19
csi_engine  drt        7,404   35.7
csi_engine  eco        834     19.5
csi_engine  final      136     3.7
csi_engine  total      12,491
==========  =========  ======  =======  ============

r20f's engine, stage by stage
=============================

* Tree stage: setup -31.5 ps, hold +7.6 ps, 3,638 hold buffers, as r19.
* Global route: setup +2.7 ps, hold +13.3 ps, no overflow, as r19.
* Detailed route: 0 violations after 2 h 3 min (r19: 1 h 31 min on the
  previous machine), 35.7 GB peak.
* Eco: the extraction gave setup +3.1 ps, hold -10.6 ps and 2 slew
  misses, as r19's. 57 Vt swaps for hold gave +1.7 ps with setup
  unchanged, and ``eco_limit_0`` went on ``net8629`` at (211.2, 111.1),
  driving both far loads, with 0 slew and capacitance misses left on the
  resizer's estimate. The reroute (``flow/scripts/eco_route.tcl``) held
  90,553 wires and routed 195 nets in one session with 0 violations, and
  every held wire came back unchanged.
* Final stage on its extraction: setup +3.1 ps, hold +1.7 ps, no slew or
  capacitance violator.

r20f's sign-off
===============

``make signoff``'s ``signoff run --record``: the lane SIGNOFF PASS (25
checks; the lock check does not apply in a clone). The engine SIGNOFF
FAIL, 25 checks passing, among them setup and hold slack (36 of 36
items), clocks, LVS, IR drop, equivalence and the rtl check:

* electrical, 13 of 14: only the pending row of r19's slew miss, under
  which nothing failed any more. The limit buffer mended the miss.
* routing, 5 of 7: 19 corner spacing violations (1 on M2, 18 on M3).
* drc, 3 of 5: 1 marker of M2.S.6 and 11 of M3.S.6 (corner-to-corner
  spacing, 20 nm) in the 131 of 651 windows that the deck ran on.

A scratch script on r20f's databases read the nets at each of the 12 DRC
markers: every marker lies between a net that the eco reroute routed and
a held wire. 182 of the 195 rerouted nets belonged to the 56 Vt-swapped
cells, whose wires the end of the incremental global route had
destroyed; the stage had meant to reroute 13. ``drt::check_drc`` on
r20f's final database, with every wire regular, reported one Corner
Spacing violation in a 4 um box around the M3 marker at (138.70, 138.41),
one around (100.07, 108.46) and two around the M2 and M3 markers near
(98.7, 164.8). On the whole die it passed 22 GB within a minute and was
stopped. So the router sees the rule between regular nets but not
against the special shapes that hold the other wires.

The fix (aeadbe8): the eco stage detaches every wire while the repair
works and puts back all but those of the nets that the repair changed,
and the reroute runs in rounds, each followed by ``check_drc`` on boxes
around the routed nets with every wire regular, releasing the nets of
each violation into the next round.

r21
===

The eco stage with aeadbe8 on r20f's routed engine: the same 57 Vt swaps
and the same limit buffer, 90,735 wires put back and 12 dropped, 13 nets
routed in one round with 0 violations from the router and 0 from
``check_drc`` on one box around them, every held wire unchanged. The
stage took 910 s at 14.8 GB (r20f: 834 s at 19.5 GB), the final stage
198 s: setup +3.1 ps at SS, hold +1.6 ps at FF on its extraction. The
lane's eco stage ran again with the new ``eco.tcl``, met timing on its
extraction and passed its routed database on unchanged.

Sign-off of r21
---------------

``signoff run --release`` in r21's clone (aeadbe8; the lock check does
not apply there):

* ``csi_engine``: SIGNOFF PASS, 29 checks pass, 5 do not apply. Setup
  +3.1 ps at SS (+152.9 ps TT, +217.0 ps FF; shift +188.0 ps at SS), hold
  +3.4 ps at FF (+14.5 ps TT, +26.4 ps SS) in both modes. Electrical 13 of
  13 items; routing 0 violations; DRC 0 judged markers on the 131 of 651
  windows that the deck ran on (50,400 markers in rules that stock blocks
  break too are not judged); LVS, equivalence, the rtl check, clocks
  (clock slew 30.6 ps at TT, port skew 17.4 ps), IR drop 1.72%
  (12.07 mV), 92.43 mW on the workload, and the record check, 18 of 18
  items. The run took 51 min 35 s at 16.8 GB, beside the own checks,
  ``make views`` and the lane's runs.
* ``csi_lane``: SIGNOFF PASS, 26 checks pass, 8 do not apply: setup
  +48.8 ps at SS, hold +11.8 ps at FF, clock slew 20.5 ps, IR drop 0.30%,
  13.70 mW; 8 min 38 s. Its ``--record`` run before it also passed
  (6 min 31 s).

No ``--record`` run of r21's engine was made, so ``runs/signoff.csv``
keeps r20f's engine figures (its setup is the same, its hold 4.0 ps).

``make views`` in r21's clone took 924 s and
``scripts/check_engine_model.sh`` 696 s: all 42 checks pass, the largest
difference +7.6 ps on ``rpt_*`` output setup at SS, as on r19.

Own checks
==========

On r21's layouts, each run by hand in r21's clone (``make own-checks``
ran beside them and repeated some):

* Scan shift: PASS on both levels; the engine's 8 chains (0 to 5 of
  2,734 flops, 6 of 2,728, 7 on ``hclk`` of 227) and the lane's 2 (1,871
  and 1,870).
* Four-state reset check: PASS.
* Layout figures: starting utilization 54.0% and 60.0%, SLVT share 28.4%
  (41,153 of 144,938 cells over all levels), flops behind clock gates
  96.9%: PASS.
* Flat timing (8 min 54 s): all four sessions PASS. Function: setup
  +3.1 ps at SS, hold +3.1 ps at FF; across the lane pins setup +67.8 ps
  at SS and hold +13.9 ps at FF. Shift: setup +188.0 ps at SS, hold
  +3.4 ps at FF.
* Clock figures: FAIL, ``clk`` register spread 67.5 ps at SS against
  50 ps (74.3 ps TT, 76.9 ps FF); the lane 28.5 ps; clock pin slew
  47.5 ps at TT, the worst on ``lane_0/clk``.
* Idle power (1 h 17 min, the engine's Verilator builds 31 and 32
  minutes): idle engine 4.727 of 52.003 mW, 9.09%, and idle lane 0.168 of
  13.678 mW, 1.23%, against 12%: PASS, every pin annotated. Full load at
  TT 81.00 mW, at SS 77.79 mW, with the SRAMs at their estimates
  (``doc/power.rst``).

On r20f's layouts the same checks had given the same results (scan shift,
reset, layout figures and all four flat timing sessions PASS; clock
spread 67.0 ps), before its idle power run was stopped for r21's.

Clock spread
============

The engine's ``clk`` registers spread over 67.5 ps at SS on r21's
layout (``scripts/clock_figures.sh``: 703.2 to 770.6 ps; 74.3 ps at TT,
76.9 ps at FF), as on r19's, against the 50 ps goal; on r20f's, whose
reroute had also moved some clock nets' wires, 67.0 ps (74.0, 76.7). A scratch session read each
register's arrival at SS on three kinds of parasitics:

======================================  ===============  ========
Parasitics                              clk registers    Spread
======================================  ===============  ========
tree database, placement estimates      682.0-795.4 ps   113.4 ps
global route database, a new global     789.6-845.0 ps   55.5 ps
route in the session
routed database, the eco stage's        703.2-770.6 ps   67.4 ps
extraction
======================================  ===============  ========

On the extraction 143 registers lie below 720 ps and 104 above 765 ps;
the other 11,403 lie within 45 ps. The early tail is mostly the
regenerator's, behind ``regen/_2218_`` and the builder's clones of the
regenerator's gates (the leaf nets of ``clonenet_1_regen/_2219_`` and
``_2217_``); the late tail hangs on the leaves of ``regs/_1669_``,
``ram_cov0/_096_`` and the whitening unit's register tree. From global
routes to the extraction every register arrives earlier, by 48.3 to
122.9 ps; that the gain differs by up to 74.6 ps between registers is
what takes the spread from 55.5 to 67.4 ps. Which wires make up the
difference was not worked out. Trimming the two tails in the eco stage,
or balancing the tree on a closer estimate of the clock wires, was not
tried.

A correction to r20
===================

The -2,428.2 ps and the 1,184.1 fF ``lane_0`` clock net of r20's record
came from scratch sessions that had loaded the lane's early Liberty
views, whose ``clk`` pin carries 1,176.1 fF. With the routed views, as
the flow reads them, ``lane_0/clk`` arrives at 503.5 ps with 60.1 ps of
slew at SS on r20f's tree database. ``r20_clean_run.rst`` is corrected.
