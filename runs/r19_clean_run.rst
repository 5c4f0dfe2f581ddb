===========================================================
r19: both levels from an empty build folder, and the eco
===========================================================

r19 is one ``make -j2 signoff`` in a fresh clone with an empty build
folder, started at 8fb37c6 with the RTL of 0adba9c, at the thread counts
that the Makefile pins (lane 8, engine 6, engine tree and global route 10,
detailed route and eco 12). 3b2c3bf, which changes only
``flow/scripts/eco.tcl``, was pulled into the clone while the engine was in
detailed routing, so the engine's eco stage ran with it. The lane's eco
stage had run an hour earlier with the previous ``eco.tcl``; it met timing
on its extraction and passed the routed database on before any changed
line. r18, the same kind of run at 851607e an hour before on another
machine, was stopped in the engine's eco stage (below), and that machine
was replaced before its build folder could be read again.

Changes since r17
=================

* Global route stage: ``repair_design`` with 15% slew and capacitance
  margin (1565ad4), since r17's sign-off read 16 pins up to 8% over the
  320 ps limit.
* Tree balance on global routes: a net whose latest register is past the
  aim takes no copy, but the walk goes on to its branches (06239dd).
* No timing repair clones gates (851607e): r17's clones were named like
  ``clone_1_regen/_4307_``, which the SPEF reader takes for a module path,
  so two clock gates and the gated clock nets of 46 registers had no
  parasitics in the eco stage, the final reports and the views.
* Early Liberty models in the views, and the model check times hold with
  them (2960905).
* The eco stage's hold swaps take the capture flop too, where its path has
  no faster cell left (3b2c3bf). In r18 the swaps on the paths left hold at
  -0.3 ps at FF on ``regen/x_data[9]`` to ``canc/raw[1][9]$_DFF_P_/D``,
  whose cells were all RVT already, and the stage went on to four hold
  buffers and a whole-die reroute. In a scratch session on r18's routed
  database, the capture flop from LVT to RVT gave that endpoint +3.4 ps
  with setup unchanged. A slower flop can also have a longer hold time (a
  two-flop example in ``sta`` gave 23.6 ps for LVT and 22.9 ps for RVT), so
  the swap is kept only where the endpoint gains.

r18
===

r18 ran the same flow at 851607e in a fresh clone. Its lane passed
``signoff run --release`` (SIGNOFF PASS, setup +48.8 ps, hold +11.8 ps).
Its engine reached the eco stage with the same figures as r19 below
(setup +3.1 ps and hold -10.6 ps on the extraction). 53 Vt swaps on the
failing paths left hold at -0.3 ps, so the stage added four hold buffers
and rerouted; the whole-die reroute had 2,717 violations after its first
iteration, and the run was stopped there, since the reroute would have
taken another hour or more and had stopped with DRT-1231 in three
attempts on r16's database.

Stage times
===========

From ``python3 scripts/stage_times.py`` on r19's build folder. Hold buffers
are those of the stage's ``RSZ-0032`` lines; the engine's global route
stage first took 19 hold buffers off the input ports and then inserted 19,
so it holds 3,227 in all.

==========  =========  ======  =======  ============
Level       Stage      Wall s  Peak GB  Hold buffers
==========  =========  ======  =======  ============
csi_lane    synth      48      0.4
csi_lane    floorplan  10      0.7
csi_lane    pdn        17      0.9
csi_lane    gpl        56      1.1
csi_lane    place      21      0.9
csi_lane    cts        40      1.0      577
csi_lane    grt        124     1.3      645
csi_lane    drt        780     9.5
csi_lane    eco        39      1.1
csi_lane    final      25      1.2
csi_lane    total      1,160
csi_engine  synth      145     0.6
csi_engine  floorplan  12      0.9
csi_engine  pdn        61      1.9
csi_engine  gpl        624     2.0
csi_engine  place      69      1.5
csi_engine  cts        674     3.2      3,638
csi_engine  grt        957     3.6      19
csi_engine  drt        5,476   35.6
csi_engine  eco        147     3.6
csi_engine  final      113     3.7
csi_engine  total      8,278
==========  =========  ======  =======  ============

The make started at 11:48 UTC; the engine's GDS was written at about
14:13, 2 h 25 min in. Then ``signoff run --record`` of the lane (SIGNOFF
PASS) and of the engine, and the own checks, ran side by side.

Engine, stage by stage
======================

* Synthesis 81,454 cells; 11,877 flops replaced by scan flops; core
  299.86 x 200.07 um at 54.0% starting utilization.
* Tree stage: the balance on placement estimates ended at 623.5 to
  712.6 ps, on global routes at 774.0 to 809.0 ps; the tree then reads
  682.0 to 795.4 ps (113.4 ps) on placement estimates. 3,638 hold buffers;
  setup -31.5 ps, hold +7.6 ps.
* Global route: 74 slew violations under the 15% margin, 137 buffers in 78
  nets; setup +2.7 ps, hold +13.3 ps; no overflow.
* Detailed route: 0 violations after 1 h 29 min, 36.4 GB peak.
* Eco: the extraction gave setup +3.1 ps and hold -10.6 ps. 57 Vt swaps
  for hold (56 in the first round) gave hold +1.7 ps with setup unchanged,
  SLVT 28.1%, and the routed database was written with no wire changed.
* Final stage on its extraction: ``clk`` registers 703.2 to 770.6 ps at SS
  (67.5 ps), ``hclk`` 159.4 to 176.0 ps.

Sign-off
========

The engine's ``--record`` run beside the ``--release`` run was killed by
the out-of-memory killer after its gate-level simulation (14.6 GB), with
the release run, the picture, the views and the engine scan simulation
beside it. The ``--release`` run finished (1,839 s, 16.1 GB peak):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 993 s
           fail slew/func/SS: 2 pins over; worst report/_5021_/A2 0.3788 ns (at most 0.32), place8628/A 0.378 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 998 s
   PASS  clocks       16 of 16 items passed, 1547 s
   PASS  routing      6 of 6 items passed, 1828 s
   SIGNOFF FAIL csi_engine (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +3.1 ps at SS, +152.8 ps at TT, +217.4 ps at FF in
func (shift +188.4 ps at SS); hold +3.4 ps at FF, +14.3 ps at TT, +26.2 ps
at SS in both modes; clock slew 30.6 ps; clock skew 72.7 ps; port skew
17.3 ps; IR drop 1.72% (12.07 mV); 92.44 mW on the workload at TT; 0
judged DRC markers (50,400 in 21 stock rules not judged, 131 of 651
windows); 90,677 placed cells; die 61,077.9 um2.

The two slew pins are the loads of one net, ``net8629``: a ``BUFx3``
(``place8629``) at (151.7, 110.2) drives ``place8628/A`` at (266.3, 113.5)
and ``report/_5021_/A2`` at (274.8, 110.2) over 123 um of wire with
34.3 fF. At SS the driver's output slew is 152.6 ps and the far loads see
378.8 ps, so the wire alone gives about 350 ps; no Vt swap or resize of the
driver can bring it under 320 ps, only a buffer along the wire. On r19's
extraction 2 pins are over 320 ps, 17 over 304 ps and 134 over 272 ps.

The lane's ``--release`` run: SIGNOFF PASS, 27 checks (lock included),
setup +48.8 ps, hold +11.8 ps, 13.697 mW, clock slew 20.5 ps, IR drop
0.30%.

Own checks on r19's layouts
===========================

* Scan shift: PASS on both levels (lane 127 s; engine 1,986 s, 8 chains).
* Four-state reset check: PASS.
* Layout figures: starting utilization 54.0% and 60.0%, SLVT share 28.4%
  (41,153 of 144,937 cells over all levels), flops behind clock gates
  96.9%: PASS.
* Flat timing: all four sessions PASS; func setup +3.1 ps at SS and hold
  +26.2 ps at SS, +3.4 ps at FF (as sign-off); across the lane pins setup
  +67.4 ps at SS and hold +63.7 ps.
* Clock figures: FAIL, ``clk`` register spread 67.5 ps at SS against
  50 ps (74.3 at TT, 76.9 at FF); clock pin slew 47.5 ps at TT (64.0 ps at
  SS on ``lane_0/clk``).
* Idle power: not measured on r19. The check was stopped in its Verilator
  builds to free memory for r19b's eco reroute.
* Hand-off views: ``make views`` 811 s; ``scripts/check_engine_model.sh``
  337 s, all 42 checks PASS (largest difference +7.6 ps, ``rpt_*`` output
  setup at SS).

r19b: the eco stage with the limit repair
=========================================

A copy of r19's build folder, in a clone of 2d3fca0 and then f0fbcb3, ran
``make -j2 -o build/csi_lane/eco.digest signoff`` from the engine's eco
stage. The lane's eco stage reran as well (its ``eco.tcl`` had changed
since it ran), met timing on its extraction and passed the same routed
database on; the lane's final stage did not rerun.

* 2d3fca0 repaired the limits with ``repair_design`` without margin. It
  stopped at once with RSZ-0074 on a net that no repair had touched
  (``canc/base_product[2].dot/csa/net4651``: no tree from global routes),
  as ``repair_timing`` with buffering had on r12.
* f0fbcb3 puts one ``BUFx4`` on each net with a pin over its limit,
  halfway between the driver and the loads over the limit. On r19's
  routed engine: the same 57 Vt swaps for hold (hold +1.7 ps at FF, setup
  +3.1 ps at SS), then ``eco_limit_0`` on ``net8629`` at (211.2, 111.1)
  driving both loads, 0 slew and capacitance misses left on the
  resizer's estimate, 5 cells beside the changed cell, 13 nets unwired.
* The reroute in its own session started at 16:24 UTC. The router's first
  iteration over the whole die took 22 minutes and left 2,849
  violations; its second was at 2,651 violations 17 minutes in, at
  34.8 GB. The run had not finished when this record was written, so r19b
  has no sign-off figure. The reroute is the weakness of the eco stage
  named in ``signoff/pending`` (``eco_repair``): one new buffer costs a
  detailed route of the whole die, about as long as the first.
