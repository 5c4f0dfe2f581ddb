=================================================================
r22: the release rehearsal, from a fresh clone and an empty build
=================================================================

r22 is one ``make -j3 signoff`` in a fresh clone of d0909a1 with an empty
build folder, as a new user would run it, followed by ``make views`` and
``scripts/check_engine_model.sh`` in the same clone. It started at
05:25:18 UTC on 2026-12-23, with the RTL of 0adba9c and the thread
counts that the Makefile pins (lane 8, engine 6, engine tree and global
route 10, detailed route and eco 12). Nothing was pulled into the clone
or edited while it ran. The flow is r21's (aeadbe8); the commits after
it change documents, the pending list and the Makefile's sign-off and
own-check targets (343fe7c) and the way it calls ORFS (d0909a1).

A first attempt at 343fe7c stopped after 5 s: under ``make -j3`` the
jobserver let ORFS start ``do-yosys`` beside ``do-yosys-canonicalize``,
whose RTLIL it reads. d0909a1 runs ORFS with one job, and the clone was
made again from it.

Stage times
===========

From ``python3 scripts/stage_times.py`` in r22's clone. The engine's tree
and global route stages ran beside the eco, final and sign-off runs of
r23 (``r23_clock_trim.rst``) and took 390 s and 492 s longer than in
r20f; detailed route, at 8,084 s, ran alone but for light jobs.

==========  =========  ======  =======  ============
Level       Stage      Wall s  Peak GB  Hold buffers
==========  =========  ======  =======  ============
csi_lane    synth      57      0.4
csi_lane    floorplan  13      0.7
csi_lane    pdn        25      0.9
csi_lane    gpl        98      1.1
csi_lane    place      32      0.9
csi_lane    cts        62      1.0      577
csi_lane    grt        180     1.3      645
csi_lane    drt        1,134   9.5
csi_lane    eco        51      1.1
csi_lane    final      43      1.2
csi_lane    total      1,695
csi_engine  synth      217     0.6
csi_engine  floorplan  18      0.9
csi_engine  pdn        91      1.9
csi_engine  gpl        1,046   2.0
csi_engine  place      100     1.5
csi_engine  cts        1,427   3.3      3,638
csi_engine  grt        2,095   3.6      19
csi_engine  drt        8,084   35.4
csi_engine  eco        925     14.1
csi_engine  final      192     3.7
csi_engine  total      14,194
==========  =========  ======  =======  ============

The engine's GDS was written at 09:27 UTC, 4 h 2 min after the start.

Engine, stage by stage
======================

The engine repeated r20f and r21 exactly: its synthesized netlist and its
placed and tree databases are byte for byte r21's, and so are its final
netlist and DEF. The global route database and the GDS differ in bytes;
the global route stage reported the same figures, and the GDS was not
compared shape by shape.

* Tree stage: setup -31.5 ps, hold +7.6 ps, 3,638 hold buffers; ``clk``
  registers 682.0 to 795.4 ps at SS on placement estimates.
* Global route: setup +2.7 ps, hold +13.3 ps, no overflow.
* Detailed route: 0 violations after 8,084 s at 35.4 GB, with the same
  counts after each iteration as r20f (29,323, 4,546, 3,227, 113, 13, 7,
  7, 0).
* Eco: setup +3.1 ps, hold -10.6 ps and 2 slew misses on the extraction;
  57 Vt swaps for hold (+1.7 ps), ``eco_limit_0`` on ``net8629``, 90,735
  wires put back and 12 dropped, 13 nets routed in one round with 0
  violations from the router and 0 from ``check_drc``.
* Final stage, on its extraction: setup +3.1 ps at SS, hold +1.6 ps at
  FF; ``clk`` registers 703.2 to 770.6 ps at SS (67.5 ps).

The lane's sign-off run wrote the same figures as r21's, so
``runs/signoff.csv`` did not change there.

Sign-off
========

The sign-off runs of ``make -j3 signoff`` (``--record``):

* ``csi_lane``: SIGNOFF PASS, 25 checks pass, 9 do not apply; setup
  +48.8 ps at SS, hold +11.8 ps at FF. Its figures equal r21's.
* ``csi_engine``: SIGNOFF PASS, 28 checks pass, 6 do not apply (lock,
  frozen, antenna, rebuilt, faults, record). Setup +3.1 ps at SS
  (+168.0 ps TT, +231.0 ps FF; shift +188.0 ps at SS), hold +3.4 ps at
  FF (+14.5 ps TT, +26.4 ps SS) in both modes; clock slew 30.6 ps at TT;
  IR drop 1.72%; 92.435 mW on the workload. All 95 figures of the run
  equal those of r21's ``signoff run --release`` but the RTL
  simulation's time (20.9 s against 19.2 s). The run took about 52 min
  beside the own checks and ``make views``.

Own checks
==========

Run side by side by ``make signoff`` once both GDS existed (wall time,
peak memory):

=============  ======  =======  ==================================================
Check          Wall s  Peak GB  Result
=============  ======  =======  ==================================================
scan_lane      284     0.5      PASS, 2 chains
scan_engine    2,424   3.6      PASS, 8 chains
xcheck         49      1.3      PASS
layout         12      1.1      PASS, 54.0% and 60.0%, SLVT 28.4%, gated 96.9%
flat_sta       713     2.7      PASS; func setup +3.1 ps SS, hold +3.1 ps FF;
                                lane pins +67.8 ps SS, +13.9 ps FF; shift setup
                                +188.0 ps SS, hold +3.4 ps FF
clock_figures  286     1.3      FAIL, ``clk`` spread 67.5 ps at SS against 50
                                (74.3 TT, 76.9 FF); slew 47.5 ps at TT
idle_power     3,990   4.9      PASS, engine 9.09% (4.727 of 52.003 mW), lane
                                1.23%
=============  ======  =======  ==================================================

So ``make signoff`` ended with status 2, on the clock spread alone.

Hand-off views
==============

``make views`` in r22's clone, started by hand once the engine's GDS
existed and while the sign-off run went on, took 727 s (2.3 GB), and
``scripts/check_engine_model.sh`` then 370 s: 42 of 42 checks pass, the
largest difference +7.6 ps on ``rpt_*`` output setup at SS, the same
figures as on r21's views.

Wall times
==========

=========================================  ====================
Step                                       Wall time
=========================================  ====================
``make -j3 signoff``, start to both GDS    4 h 2 min
``make -j3 signoff``, whole                18,490 s (5 h 8 min)
``make views``                             727 s
``scripts/check_engine_model.sh``          370 s
=========================================  ====================
