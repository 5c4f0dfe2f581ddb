==============================================================
r28: the mended RTL from a fresh clone and an empty build
==============================================================

r28 is one ``make -j3 signoff`` in a fresh clone of 238b54d with an empty
build folder, started at 16:30 UTC on 2026-12-24 with the RTL of a4a686d
and the thread counts that the Makefile pins (lane 8, engine 6, engine
tree 10, global route 6, detailed route and eco 12). Nothing was pulled
into the clone or edited while it ran. The clone sat beside the project's
lock, so sign-off's lock check ran at both levels. 238b54d differs from
7cff862, whose flow r26 and r27 used, only in that ``make signoff`` starts
the own checks once both sign-off runs have ended: in r26 the engine's
sign-off run was killed by the kernel for memory beside idle power, scan
shift and flat timing.

Stage times
===========

From ``python3 scripts/stage_times.py`` in r28's clone.

==========  =========  ======  =======  ============
Level       Stage      Wall s  Peak GB  Hold buffers
==========  =========  ======  =======  ============
csi_lane    synth      63      0.4
csi_lane    floorplan  13      0.7
csi_lane    pdn        24      0.9
csi_lane    gpl        93      1.1
csi_lane    place      30      0.9
csi_lane    cts        64      1.0      577
csi_lane    grt        189     1.3      611
csi_lane    drt        927     9.4
csi_lane    eco        51      1.1
csi_lane    final      35      1.2
csi_lane    total      1,490
csi_engine  synth      215     0.6
csi_engine  floorplan  18      0.9
csi_engine  pdn        98      1.9
csi_engine  gpl        906     1.9
csi_engine  place      105     1.6
csi_engine  cts        2,199   3.2      4,736
csi_engine  grt        2,492   3.6      1,578
csi_engine  drt        9,913   37.4
csi_engine  eco        747     6.0      2
csi_engine  final      178     3.7
csi_engine  total      16,871
==========  =========  ======  =======  ============

The engine's GDS was written at 21:15 UTC, 4 h 45 min after the start.

Layout
======

Every stage repeated r26. The synthesized netlists of both levels and the
engine's placed and tree databases are byte for byte r26's. The lane's
global route database differs in bytes from r26's and reports the same
slacks (setup +34.0 ps, hold +14.6 ps), and so does the engine's global
route, whose log is r26's line for line but for its times: 5 gate skew
buffers, 1,578 hold buffers (3,934 in all), setup +15.2 ps, hold
+13.3 ps, no overflow. Detailed route took
9,913 s at 37.4 GB with 0 violations and r26's counts after each
iteration (31,448, 5,000, 3,565, 279, 41, 2, 1, 1, 0). The eco and final
stage logs are r26's line for line but for their times, and the engine's
``final.v`` and ``final.def`` are byte for byte r26's: setup +13.2 ps at
SS and hold +5.8 ps at FF on the final extraction, cell area 34,103 um2,
``clk`` registers at 683.9 to 728.6 ps at SS (44.7 ps of spread).

Sign-off
========

The sign-off runs of ``make -j3 signoff`` (``--record``):

* ``csi_lane``, beside the engine's tree stage: SIGNOFF PASS, 26 checks
  pass (lock among them), 8 do not apply. Setup +52.4 ps at SS and hold
  +12.3 ps at FF in function; in shift, with every flop timed, setup
  +4,575.0 ps at SS. All 80 figures equal r26's but the RTL
  simulation's time.
* ``csi_engine``, 21:16 to 21:56 UTC: SIGNOFF PASS, 29 checks pass (lock
  among them), 5 do not apply (frozen, antenna, rebuilt, faults, record).
  All 95 figures equal those of r27 on r26's layout but the RTL
  simulation's time (26.5 s against 18.1 s): setup +13.2 ps at SS
  (+175.5 TT, +234.9 FF; shift +212.4 SS), hold +5.8 ps at FF (+12.0 TT,
  +11.0 SS) in both modes, 50,085 timed endpoints, clock slew 56.9 ps at
  TT, IR drop 1.73% VDD and 1.64% VSS, 92.78 mW on the workload.
  ``runs/signoff.csv`` came out unchanged.

The machine had at most 24.8 GB in use during the engine's sign-off run,
``make views`` and the model check included (``free`` every 20 s).

Own checks
==========

``make signoff`` started the own checks side by side at 21:56 UTC, once
both sign-off runs had ended. Five of them passed. The engine's scan shift
and idle power checks were still running when the session had to end, and
the run was stopped at 22:09 UTC by its process group, so ``make signoff``
ended terminated and gave no status of its own.

``make own-checks`` then ran all seven checks again in the same clone and
build folder, from 22:27 to 23:22 UTC, with the clone checked out at
d686b09. That commit differs from 238b54d only in the README, the
documentation, this record and ``signoff/pending``, which no stage or
check reads. No stage was rebuilt: each stage's digest came out as
before. All seven checks pass, and ``make own-checks`` exits with 0. The
machine had at most 32.6 GB in use (``free`` every 20 s), during the two
Verilator builds of idle power. The table gives the second run's wall
time and peak memory:

=============  ======  =======  ==================================================
Check          Wall s  Peak GB  Result
=============  ======  =======  ==================================================
scan_lane      348     0.6      PASS, 2 chains (1,871 inverted, 1,870)
scan_engine    2,855   3.8      PASS, 8 chains in 5,532 shift cycles: 0 to 5 of
                                2,734 flops, 6 of 2,729 and 7 (``hclk``) of 227,
                                both inverted
xcheck         44      1.4      PASS
layout         13      1.1      PASS, 54.0% and 60.0%, SLVT 29.4%, gated 96.9%
flat_sta       593     3.0      PASS; func setup +13.2 ps SS, hold +5.8 ps FF;
                                lane pins +86.4 ps SS, +10.6 ps FF; shift setup
                                +212.4 ps SS, hold +5.8 ps FF
clock_figures  289     1.3      PASS, ``clk`` spread 44.7 ps at SS (43.2 TT,
                                48.5 FF); slew 56.9 ps at TT
idle_power     3,271   5.2      PASS, engine 8.93% (4.794 of 53.684 mW), lane
                                1.23% (0.168 of 13.679 mW), at TT
=============  ======  =======  ==================================================

The five checks that had passed in the first run gave the same figures in
the second. Their wall times in the first run were 283, 31, 12, 607 and
255 s. The scan shift check's Icarus simulation took 2,846 s, and every
pin of both idle power runs had activity from the dump: 503,509 in the
engine run and 91,216 in the lane run. The full-load case of the engine
with its lanes reads 82.68 mW at TT and 79.52 mW at SS. Of this, 29.0 mW
are the nine SRAMs at the specification's estimates, 13.45 and 13.47 mW
the two lanes, 14.20 mW the engine's clock tree and 12.56 mW its other
cells at TT. The idle ratios of both levels equal those that r26's
layouts gave (``r26_gate_skew.rst``).

The flat sessions:

==========  ========  =======  ======================  ======================  ======
Session     Setup ps  Hold ps  Setup across lane pins  Hold across lane pins   Result
==========  ========  =======  ======================  ======================  ======
func slow   +13.2     +11.0    +86.4                   +57.2                   PASS
shift slow  +212.4    +11.0    +3,990.1                +57.2                   PASS
func fast   +237.8    +5.8     +416.5                  +10.6                   PASS
shift fast  +432.3    +5.8     +4,740.1                +10.6                   PASS
==========  ========  =======  ======================  ======================  ======

Hand-off views
==============

``make views`` in r28's clone, started once the engine's GDS existed and
beside its sign-off run, took 677 s (2.3 GB), and
``scripts/check_engine_model.sh`` then 469 s (1.8 GB): 42 of 42 checks
pass and the script exits with 0. The largest difference is -5.6 ps, on
``rpt_*`` output hold at SS:

.. code-block:: text

   PASS ss rpt_out hold: model 128.8 ps, flat 134.5 ps, difference -5.6 ps of 10 allowed (flat with derates 127.33 ps)
   PASS ss ch_ready setup: model 244.8 ps, flat 239.8 ps, difference +4.9 ps of 15 allowed (flat with derates 228.47 ps)

The reference arrivals and the model-against-flat table of the
integration notes are this run's.

``make runs/csi_engine_final.png`` in the clone wrote a picture byte for
byte that of r26. ``make runs/csi_lane_final.png`` there wrote the routed
lane's picture, which replaces that of r08 in ``runs/``.
