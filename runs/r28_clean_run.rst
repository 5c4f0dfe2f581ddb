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
both sign-off runs had ended (wall time, peak memory):

=============  ======  =======  ==================================================
Check          Wall s  Peak GB  Result
=============  ======  =======  ==================================================
scan_lane      283     0.5      PASS, 2 chains
scan_engine    763     n/a      stopped, not run to its end, in its Icarus
                                shift simulation (2,870 s in all in r26)
xcheck         31      1.3      PASS
layout         12      1.1      PASS, 54.0% and 60.0%, SLVT 29.4%, gated 96.9%
flat_sta       607     2.9      PASS; func setup +13.2 ps SS, hold +5.8 ps FF;
                                lane pins +86.4 ps SS, +10.6 ps FF; shift setup
                                +212.4 ps SS, hold +5.8 ps FF
clock_figures  255     1.3      PASS, ``clk`` spread 44.7 ps at SS (43.2 TT,
                                48.5 FF); slew 56.9 ps at TT
idle_power     763     n/a      stopped, not run to its end, full-load model
                                built in 7.0 min and idle model building
                                (4,042 s in all in r26)
=============  ======  =======  ==================================================

The flat sessions:

==========  ========  =======  ======================  ======================  ======
Session     Setup ps  Hold ps  Setup across lane pins  Hold across lane pins   Result
==========  ========  =======  ======================  ======================  ======
func slow   +13.2     +11.0    +86.4                   +57.2                   PASS
shift slow  +212.4    +11.0    +3,990.1                +57.2                   PASS
func fast   +237.8    +5.8     +416.5                  +10.6                   PASS
shift fast  +432.3    +5.8     +4,740.1                +10.6                   PASS
==========  ========  =======  ======================  ======================  ======

The engine's scan shift and idle power checks would have needed about
another 35 and 55 minutes when the session had to end, and the run was
stopped at 22:09 UTC by its process group, so ``make signoff`` ended
terminated and gave no status of its own. Both stand in
``signoff/pending``. The netlists and DEF that they read are byte for
byte r26's, on which both passed (``r26_gate_skew.rst``), but that is
not a run of r28.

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
byte that of r26.
