===============================================
r13: engine repairs after the first sign-off
===============================================

r13 reruns both levels from their placement on, with the flow of this
commit and the RTL of 5f6ba9e. It takes up the engine failures of r12 that
the flow can mend without a new synthesis:

* a tie cell beside each tie load, at both levels (place stage)
* a ``BUFx4`` on every engine port, kept there by dont_touch port nets
* an AND with ``scan_en`` ahead of each lane scan input (stitching)
* clock leaf buffers moved to the centre of their sinks, and SRAM clock
  pins hung on tree nets within 40 um (cts stage)
* M8 straps of 0.6 um at a 10.8 um pitch in place of 1.6 um at 21.6 um
* an eco stage that repairs setup by Vt swaps and upsizing and hold by
  buffers

The lane and the engine ran at 8 and 6 threads as before, the engine's
detailed route and eco stage at 12. The engine reached its eco stage, and
its reroute was stopped unfinished, so that the session could end, and the engine has
no final database, GDS or sign-off run of r13. Its sign-off figures in the
README and in ``signoff/pending`` are still those of r12.

Lane
====

The tie repair put 282 ``TIELOx1`` and 44 ``TIEHIx1`` next to their loads.
The lane then went through the same stages as before and its eco stage
passed it on unchanged (setup +47.7 ps, hold +7.2 ps on the flow's
extraction). Its views changed with the new cells. The full sign-off run
(``--record``) gives SIGNOFF PASS with 26 checks: setup +47.7 ps at SS,
hold +7.2 ps at FF, 13.837 mW, 4,057.6 um2 of cells, 99,793 um of wire.
``scripts/scan_shift.py csi_lane`` passes on the new ``final.v``, both
chains of 1,870 flops.

Placement
=========

The place stage put 758 ``TIELOx1`` and 18 ``TIEHIx1`` beside their loads
and 266 input and 101 output ``BUFx4`` on the engine ports. The first
attempt set the buffers themselves dont_touch, and ``repair_design`` then
stopped because it could not buffer the net ahead of an output buffer
(RSZ-3006), so the port nets carry the dont_touch now. The chains come
out as before (0 to 3 with a lane segment each, 4 and 5 of 2,710 flops, 6
of 2,704, 7 on ``hclk`` of 230), with the four lane scan inputs behind
their AND gates.

==========================================  =========================
Figure                                      Value
==========================================  =========================
Setup WNS (slow, ideal clocks)              -0.8 ps (r12 +1.1)
Hold (fast)                                 -11.5 ps
Area                                        32,636 um2 (54%)
Vt mix of 82,809 cells                      LVT 25.5%, RVT 47.8%, SLVT 26.7%
==========================================  =========================

Clock tree
==========

==========================================  ==========================
Figure                                      Value
==========================================  ==========================
Leaf buffers moved to their sinks           28
clk registers, slow                         448 to 619 ps, mean 538 ps
clk registers, fast                         245 to 358 ps, mean 300 ps
hclk registers, slow                        156 to 179 ps
Lane clock pins, target 288.5 ps            289.3 ps and 287.0 ps
SRAM clock pins, target 473.8 ps            442.0 to 516.8 ps (r12 401 to 512)
Hold buffers inserted                       11,161 (r12 11,800)
After repair: setup WNS (slow)              +0.1 ps
After repair: hold (fast)                   +7.8 ps
Area after repair                           34,007 um2 (57%)
==========================================  ==========================

Global route
============

Setup repair on global-route parasitics started at -69.7 ps on 763
endpoints (r12 -104.5 ps on 992) and reached +0.4 ps. Hold repair then
started at -97.0 ps on 1,521 endpoints, added 101 buffers and gave up at
-27.9 ps (RSZ-0064, "Unable to repair all hold checks within margin").
After the incremental route the stage ended at:

==========================================  =========================
Figure                                      Value
==========================================  =========================
Setup WNS, TNS (slow)                       -12.6 ps, -103.4 ps
Hold (fast)                                 -26.9 ps
Area                                        34,198 um2 (57%)
Overflow                                    none (no congestion report)
==========================================  =========================

The worst hold path runs from ``canc/acc/term_rows[0][160]`` to the scan
input of ``term_rows[0][218]``, two flops a micron apart whose clocks
arrive at 379 and 544 ps at FF on global-route parasitics. On placement
parasitics the same two clocks arrive at 406 and 409 ps (a scratch
session on ``grt.odb``). Their paths split at two level-5 tree buffers
about 80 um west of the flops, which drive 13 loads each, and the leaf
buffers below them stand next to the flops. The tree stage now moves a
leaf buffer that is more than 40 um from a sink to the centre of its
sinks, which puts exactly such a long wire upstream, on a net of many
loads. Whether these two leaves were among the 28 moved was not checked.
The tree is built and balanced with clock wires estimated on M5
(19 ohm/um), while the grt stage estimates them at the platform's
default and the router uses lower layers too, so long clock wires are
where the two disagree. The grt stage already opens with -44.0 ps of hold
on placement parasitics with the platform's clock wire estimate, against
+7.8 ps at the end of the tree stage. The next tree should leave the
leaves where the builder puts them and split a far leaf net instead, or
route clock nets on the layers that the estimate assumes.

Detailed route
==============

The detailed route ran at 12 threads for 1 h 57 min and held up to
35.1 GB. The violations went 31,932, 4,665, 3,375, 152, 12, 2, 2 and 0.
The routed engine has 620,069 um of wire and 972,594 vias.

ECO stage
=========

The eco stage extracted the routed engine and read setup -7.8 ps (TNS
-41.6 ps) and hold -13.8 ps (r12: -25.3 ps and -12.7 ps). This time the
repair ran: 3 Vt swaps on 10 setup endpoints and 139 hold buffers on 136
hold endpoints, after which the session read setup +2.4 ps and hold
+5.1 ps, so the endpoint buffer rounds had nothing left to do. Legalizing
moved only the 139 new buffers (at most 7.9 um), and 274 nets lost their
wires. The detailed route of those nets then took far longer than
expected: every iteration works over the whole die, and the first two
took about 23 minutes each at 12 threads (up to 39.2 GB) and left 1,526
and 1,176 violations. At the rate of those iterations it could not
finish before the session's end, so it was stopped during the third, to
free the machine for the runs below, and ``eco.odb`` was not written.

The repair itself was tried first in a scratch session on the routed
database of r12: Vt swaps alone took setup from -25.3 to +1.1 ps (44
swaps), and hold repair added 30 buffers and reached +5.0 ps, with no
RSZ-0074. The sequence of the stage, Vt swaps then upsizing, made 64
swaps and upsized 4 cells there. That session's reroute was stopped by the
kernel's out-of-memory killer while the Verilator builds of the idle power
run used the memory, and a second attempt was stopped to free memory for
the detailed route of r13, so the reroute has not been seen to finish on
either database.

Idle power of the routed engine
===============================

``scripts/idle_power.py --target engine`` ran on the routed netlists and
SPEF of r12, copied aside before r13 overwrote them (engine ``final.v``
with md5 555d0a70, 99,344 cells), with the benches of this commit:

.. code-block:: text

   group       cells   full mW   idle mW   (internal / switching / leakage of idle, mW)
   engine      99344    24.340     3.978   (2.392 / 1.000 / 0.5855)
   lane_0      27824    13.579     0.185   (0.000 / 0.000 / 0.1846)
   lane_1      27824    13.600     0.185   (0.000 / 0.000 / 0.1846)
   sram            9    27.942    27.935   (26.775 / 0.000 / 1.1601)
   Idle engine: idle 4.347 mW / full load 51.519 mW = 8.44% against at most 12%: PASS

The builds took 45 and 63 minutes, the simulations 11 and 2. The idle
lane run on the lane of r13 gives 1.20% (0.166 of 13.803 mW), PASS, as
in r12.

Flat timing script
==================

The flat run was tried on the routed engine of r12 (its ``final.v`` and
SPEF were still in the build folder) with the routed lane of r13, a mix
that belongs to no run, to see the new shift sessions work. Its figures
are not timing figures of either run.

==========  ======================  =============================  =======
Session     Setup, hold (ps)        Across the lane pins (ps)      Verdict
==========  ======================  =============================  =======
func SS     -25.3, +8.1             setup +130.2, hold +33.4       FAIL
shift SS    +271.3, +8.1            setup +5,577.7, hold +33.4     PASS
func FF     +208.0, -4.8            setup +282.5, hold +3.4        FAIL
shift FF    +543.8, -4.8            setup +5,715.1, hold +3.4      FAIL
==========  ======================  =============================  =======

In shift mode paths now cross the lane pins (scan inputs into the lanes'
chains, and the lanes' results into the report unit). The first try left
``scan_en`` free without a false path and failed at -4,633.9 ps on
``scan_en`` into ``hclk`` registers under the 900 ps crossing bound,
paths that the case value keeps out of the mode. The misses are r12's
own, and the hold miss at FF (-4.8 ps) shows in shift as in func.

Not run
=======

* The engine's final stage, GDS, sign-off run, scan shift, layout figures,
  picture and flat timing of r13. ``runs/csi_engine_final.png`` still
  shows r12.
* A flat timing run on the layouts of a single run, since the change to
  its shift sessions.
