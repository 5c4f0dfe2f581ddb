==========================================================
r20: long nets at global route, and a cheaper eco reroute
==========================================================

r20 is one ``make -j2 signoff`` in a fresh clone with an empty build
folder, on a new machine (r19's build folder was gone), with the RTL of
0adba9c and the thread counts that the Makefile pins (lane 8, engine 6,
engine tree and global route 10, detailed route and eco 12). It started at
3753e3d. Its engine stopped three times at global route, and the same
build folder went on each time from the commit that answered the stop
(r20b at 129291c, r20c at 0bf812f, r20d at 1f4c7ab), rerunning every stage
whose inputs had changed. r20e (09259ed) takes the global route stage back
to r19's and keeps the new eco reroute.

Cause
=====

r19's engine failed sign-off's electrical check on the two loads of one
net: a ``BUFx3`` from the placement stage at (151.7, 110.2) drove
``place8628/A`` and ``report/_5021_/A2`` 123 um away, across the channel
between the two lanes, and the far load saw 378.8 ps at SS against the
320 ps limit. The global route stage's ``repair_design`` had passed that
net with its 15% margin, so its estimate was more than 20% short of the
extraction. The estimate's error grows with the wire's own delay, which
grows with the square of its length (about 350 ps of the 378.8 ps came
from the wire), so the fix aims at long nets rather than at a wider
margin for every net.

Attempts
========

=====  =========  =====================================  ====================================================
Run    Commit     Change                                 Engine result
=====  =========  =====================================  ====================================================
r20    3753e3d    ``repair_design -max_wire_length 80``  placement: 722 buffers in 652 nets; tree stage
                  at placement and global route          1,182 s; global route: 366 buffers in 269 nets,
                                                         setup repair from -55.0 to -451.3 ps and back to
                                                         -32.4 ps; stage stopped
r20b   129291c    the bound at global route only,        global route: 508 buffers in 416 nets, setup repair
                  at 100 um                              from -58.3 to -514.6 ps and back to -334.9 ps (both
                                                         with the 15 ps margin); stopped by hand in its hold
                                                         repair
r20c   0bf812f    no bound; nets over 100 um whose       tree stage as r19 (setup -31.5 ps, hold +7.6 ps);
                  loads see more than 150 ps get one     global route: each new buffer rerouted its nets at
                  buffer each; eco reroute of the        once, the fourth took over ten minutes; stopped by
                  unwired nets only                      hand
r20d   1f4c7ab    the long-net buffers go in on          205 nets buffered in seconds; setup repair started
                  placement parasitics, and one          from -2,416.3 ps (1,440 endpoints, worst
                  incremental route takes them all       ``canc/low_second[19]`` scan input, behind the
                                                         ``lane_0`` clock net) in a scratch session on
                                                         r20c's tree database; make's run was stopped in
                                                         its tree stage
r20e   09259ed    global route as in r19; the eco        running when this record was written
                  stage keeps the limit repair and the
                  reroute of unwired nets
=====  =========  =====================================  ====================================================

In r20 and r20b the worst endpoint of the setup repair was the enable of
the same clock gate, ``whiten/_23418_/ENA``, and the repair's own steps
took it hundreds of picoseconds down. r19, with no bound, reached +2.7 ps
at the end of the same stage. In r20 the tree on the new placement also
spread further on global routes: ``seq/start`` at 761.5 ps and
``whiten/c_off_select[10]`` at 617.4 ps, behind two clock gates, where the
tree stage's balance on global routes had left every ``clk`` register
between 747.4 and 799.2 ps. The cause of that shift was not found. r20b
kept r19's placement and tree (the tree stage read -31.5 ps of setup and
+7.6 ps of hold, with 3,644 hold buffers, as r19 did), but whether the bound
itself or the tree's clock nets on global routes caused the setup
repair's blow-up was not established (see r20d below).

r20c and r20d buffered only the long nets that are near the limit. Each signal net
over 100 um of half perimeter whose loads see more than 150 ps on the
global-route estimate gets one ``BUFx4`` halfway between its driver and
those loads. By the square law a 100 um wire alone gives about 230 ps.
In the lane this buffered 2 nets (106.5 and 107.5 um). On a lane test
with thresholds of 60 um and 40 ps it buffered 15 nets in 12 s and left
the worst setup slack at +34.0 ps. In the engine, r20c inserted them on
global-route parasitics, and each ``insert_buffer`` then rerouted its nets
at once (a stack sample showed the global router's congestion update
inside ``insert_buffer``); the fourth buffer had taken over ten minutes
when the run was stopped. r20d inserted all 205 on placement parasitics
and routed them in one incremental route, and the setup repair then
started from -2,416.3 ps, so the step was withdrawn (09259ed) and the one
net of r19 is again left to the eco stage. A later scratch session on
r20c's tree database read -2,428.2 ps right after the global route,
before any long-net buffer went in, with the net from the lane's clock
gate ``g_lane_edge[0].cg_lane/icg`` to ``lane_0/clk`` at 1,184.1 fF and
4,767 ps of slew at SS. Both scratch sessions, this one and r20d's, had
loaded the lane's early Liberty views (written from the placed lane with
no clock tree, for the engine's placement only), whose ``clk`` pin
carries 1,176.1 fF, the clock pins of every lane flop. The flow's tree,
global route and later stages read the routed lane's views, where that
pin carries 3.7 fF: with them, a scratch session on r20f's tree database
reads ``lane_0/clk`` at 503.5 ps with 60.1 ps of slew at SS on placement
estimates. So neither figure was the flow's, the long-net step was
withdrawn on a scratch session's error, and it has not been judged on the
engine past global route.

The eco stage's reroute now routes only the nets without a complete wire
and holds every other wire as special shapes (``doc/units/flow.rst``).
On a lane test eco (three ``BUFx4`` and one Vt swap on r20's routed lane,
78 nets unwired, 3 threads) it routed 82 nets in 1,010 s with 0
violations, and all 26,822 held wires were byte for byte as before. The
previous whole-die reroute of the same input stopped with DRT-1231 after
1,586 s and 291 violations. The script's own check was seen to fail on a
bad input: with the router left out of a copy of it, the session stopped
with "0 held wires changed, 92 routed nets open" and wrote no database.
A separate comparison of the lane test's input and output databases (a
scratch script, not part of the flow) read every held wire's data equal
and every signal net reaching all its pins, and it failed when one held
wire was replaced and another destroyed on purpose.

The lane
========

The lane's passes of ``signoff run --release`` below were on its layouts
of the moment, each built with the global route stage of that attempt.

The lane of r20, with the 80 um bound, passed ``signoff run --release``
(SIGNOFF PASS, 26 checks; the lock check does not apply in a clone with no
lock to compare with): setup +51.4 ps, hold +12.4 ps. The lane of r20b,
with the 100 um bound, passed it as well: setup +47.1 ps, hold +12.4 ps.
The lane of r20c, with the 2 long-net buffers, passed it too: SIGNOFF
PASS, 26 checks, setup +54.1 ps at SS, hold +11.7 ps at FF, clock slew
20.7 ps, IR drop 0.30% (2.09 mV), 13.697 mW.

Not run
=======

No engine of r20 reached detailed routing, so r20 has no engine sign-off
figure, no own check on its layouts and no idle power. The lane's own
checks were not run on r20 either. r20e, with r19's global route and the
new eco stage, was started at 22:35 UTC and had not reached the engine's
detailed route when this record was written. It was finished as r20f
(``r21_engine_eco.rst``).
