===================================================================
r25: the layout of the mended RTL, and sign-off of shift mode
===================================================================

r25 lays out the RTL of a4a686d, which mends three defects of the
released engine, with shift-mode constraints under which sign-off times
the flops behind clock gates. It ran in one clone under ``/var/cache``
with the thread counts that the Makefile pins. ``make -j3 signoff``
started on an empty build folder at 04efd54 at 22:39 UTC on 2026-12-23
and was started again after each failed sign-off of the lane, at 6470794
and 2abaa7a (23:16 and 23:22) and at 7be43b6 (23:36), each time with the
fix pulled into the clone. Make reruns a stage only when the content of
its inputs changes, so the lane was rebuilt from global route and the
engine from the clock tree on at 7be43b6, while synthesis, floorplan and
placement of both levels stayed those of 04efd54, whose inputs are the
same. The engine's global route stage then stopped on setup, and the run
ended there.

The RTL mends
=============

a4a686d mends three defects, and 46fd00c adds a test of each to the
engine bench. On the RTL of 84125ad each test failed:

* ``ch_ready`` and ``rpt_valid`` fell at the fourth ``clk`` edge after
  ``rst_n``, one edge after the logic behind them was in reset. Now
  ``port_rst_n``, the synchronized pin ANDed with the stretch, clears
  ``ch_ready`` and the report buffer's occupancy and entry control at the
  third edge. ``core_reset`` failed on 11 of 11 resets.
* Beat 3 and DROPPED differed when REs kept arriving, because the counters
  ran until the next start. Now ``drop_count`` and ``discard_count`` count
  only from start to ``results_done``. ``errors`` read DROPPED 12,830
  against 12,827 in beat 3.
* A transfer in the first cycle after a two-cycle ``hresetn`` pulse under a
  waiting debug read ended OKAY without being performed. Now a high
  ``ahb_hready`` in a wait state drops the wait, and a transfer sampled
  with it starts its own data phase, in reset too. ``fabric_reset``
  failed 23 of 32 tries.

Each test passes on a4a686d. Sign-off's design, bench, coverage and
mutant checks of the engine pass on it (a run with ``--only`` outside the
clone): 10 of 10 runs, lines 99.3% and branches 97.5%, mutants 29 of 30
(the survivor of ``csi_whiten`` that doc/verification.rst explains) and
20 of 20 in control logic.

Shift mode
==========

Held at 1 on ``scan_en``, the shift case value reached the SE pin of every
ICG, and OpenSTA then passes no rising clock edge through the gate. In an
``openroad`` session on the lane's floorplan with the old constraints,
``report_checks -to`` the SI pin of a flop behind a gate gave "No paths
found" for setup and hold.

r24, a first start at a4a686d, left ``scan_en`` free with a
false path from it. Sign-off's early run on the lane's floorplan failed
its constrained check:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 35 s
           fail inputs: 1 inputs are cut in every mode (give an asynchronous one a set_max_delay): scan_en

A bound of 4 ns instead broke the shift limit on ``set_max_delay``
(at most 0.9 ns), and a false path through ``scan_en`` between the clocks
left a crossing without a bound. r24 was stopped after 20 minutes. From
04efd54 the shift constraints hold the SE pins of the scan flops at 1 and
leave ``scan_en`` free as a tester input. The same session then timed
the gated flop's SI pin in setup and hold, and the early runs of both
levels passed sdc, constrained and exceptions.

With ``scan_en`` no longer constant, sign-off's port buffer item judged it
for the first time, and the lane, whose place stage buffers only its
outputs, failed electrical: "1 ports meet logic with no buffer or pad
between: scan_en" (18 SE pins and three slew buffers on the port net).
An eco-stage buffer (6470794, 2abaa7a) mended that, but the reroute of 31
nets around it left 9 corner spacing violations on M3 in the routing
check and 3 M3.S.6 markers in DRC. From 7be43b6 the global route stage
puts the buffer ahead of the 21 loads before routing.

Lane
====

At 7be43b6 the lane's global route stage put ``port_scan_en`` ahead of the
21 loads, and sign-off (``--record``) gave SIGNOFF PASS with 25 checks:

===============  ==================  ===================
Figure           r22                 r25
===============  ==================  ===================
setup, func      +48.8 ps SS         +52.4 ps SS
hold, func       +11.8 ps FF         +12.3 ps FF
setup, shift     (ungated only)      +4,575.0 ps SS
hold, shift      (ungated only)      +12.3 ps FF
timed endpoints  not recorded        14,507
clock slew       20.5 ps TT          21.0 ps TT
power            13.70 mW            13.70 mW
cell area        3,982 um2           3,979 um2
===============  ==================  ===================

The worst shift setup path now runs from ``scan_en`` to the SE pin of a
clock gate (``_4193_/SE``), and shift hold is set by the same function
path as in func, since the D paths are timed in shift as well.

Engine
======

The clock tree stage took 2,243 s (r22: 1,427 s, beside CI runs this
time) and ended at setup -31.9 ps and hold +7.9 ps on placement estimates,
with 4,736 hold buffers. Its balancing aimed at 692.6 ps and left the
``clk`` registers at 638.3 to 747.3 ps. The global route stage took
1,815 s and stopped before detailed routing:

.. code-block:: text

   worst slack max -34.0
   worst slack min 13.1
   hold buffers: 3680
   Error: grt.tcl, 96 grt: setup -34.0 ps, hold 13.1 ps, overflow 0: not ready for detailed routing

TNS was -496.9 ps. The two worst paths of ``grt_setup.rpt``:

* ``re_first_q`` to the enable of the regenerator's clock gate
  ``regen/_4257_`` (ICGx2, RVT), -34.0 ps. The port register's clock
  arrives at 738.8 ps and the gate's at 546.2 ps, and the path crosses the
  die through two 16x wire buffers of 110.8 and 86.6 ps.
* ``seq/start`` to ``whiten/init_chan_select[13]``, -16.7 ps, launched at
  720.1 ps and captured at 605.1 ps.

A scratch session on the stage's unmet database (``grt_unmet.odb``)
routed it again globally without the stage's layer adjustment, read the
worst path at -127.6 ps and listed 75 endpoints below zero. 64 of them start at ``seq/start`` and end at select
registers of the whitening unit's program ROM, 5 start at ``re_valid_q``
and end in the regenerator. Their capture clock is the whitening unit's
and the regenerator's gated clock, which the tree left about 115 ps ahead
of the sequencer's ungated registers. r22 had the same paths and met them
at global route (+2.7 ps), with its registers at 682.0 to 795.4 ps after
balancing. In the same scratch session ``repair_timing -setup -setup_margin 15
-sequence "vt_swap,sizeup,swap,buffer"`` resized 88 cells (71 of them Vt
swaps) and left 9 endpoints below zero, all of them in the regenerator
behind ``re_valid_q``, at -116.4 ps on that session's own global route.
5bda6ab puts ``vt_swap`` first in the global route stage's setup repair.
The stage ran again from r25's tree database with the Makefile's
environment and thread count, by hand, since make would have rebuilt the
lane first (``grt.tcl`` is an input of both levels). The repair resized
377 cells (310 Vt swaps) and added 20 buffers, and one endpoint was left:

.. code-block:: text

   tns max -38.2
   worst slack max -38.2
   worst slack min 13.1
   hold buffers: 3686
   Error: grt.tcl, 99 grt: setup -38.2 ps, hold 13.1 ps, overflow 0: not ready for detailed routing

==========================  ==========  ==========  ============  ==========
Global route stage          Setup ps    TNS ps      Short paths   Hold ps
==========================  ==========  ==========  ============  ==========
7be43b6                     -34.0       -496.9      not read      +13.1
Vt swaps first              -38.2       -38.2       1             +13.1
and the gate to SLVT        -15.5       -15.5       1             +10.5
==========================  ==========  ==========  ============  ==========

The one left is the enable of ``regen/_4257_`` above. Its RVT gate has a
setup time of 76.8 ps at SS, and the last net into its enable has a slew
of 129.3 ps. The repair does not touch clock gates, so 5bda6ab swaps a gate
whose enable still misses to SLVT. Its setup time went to 54.1 ps, and the
stage, run by hand again (1,697 s), ended at -15.5 ps on the same
endpoint. The rest of the path is wire: two 16x buffers of 110.8 and
86.6 ps across the die from the RE port register, and 42.3 ps of wire into
the enable, while the gate's clock arrives 192 ps before the port
register's. A third hand run tried a buffer at the enable pin of every gate whose
enable still missed after the swap. It found none at that point of the
stage, since the miss shows only on the parasitics after the last
incremental global route, so it added nothing and ended at -15.5 ps again.
That step was not kept. The next step is in the tree stage, whose
balancing (aim 692.6 ps) left the gated subtrees early, or in where the
regenerator's fine gate and the logic ahead of its enable are placed.

Not run
=======

The engine's detailed route, eco, final, GDS and sign-off; the own checks
and ``make views`` on r25. The engine's figures in the README's targets
table are still r22's. The two hand runs of the engine's global route
stage wrote no digest, and a start of make with the Vt swap change, stopped within a
minute, had begun the lane's global route again, so the next
``make -j3 signoff`` in r25's clone reruns the lane from global route and
the engine from global route on.
