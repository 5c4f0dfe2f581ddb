====
Runs
====

Every flow run that decided something, in order. r05 ran the RTL of commit
42ace73, r06 that of f5e3ecd, r07 a fresh clone of aaf10db, and r08 to r11
the RTL of 5f53337 (unchanged since 5f6ba9e), as did r12 and r13. r14 to r17
ran the RTL of 0adba9c, the new freeze, and so did r18 to r23. r24 to r28
ran the RTL of a4a686d. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specified uncertainty, hold
at the fast corner, both with ideal clocks until a clock tree exists and on extracted
parasitics after routing. Overflow and DRC count stay empty until global
and detailed routing run. Area is the placed standard-cell area plus
macros, from the placement report or sign-off.

=====  ==========  ================  =======  =========  =========  ========  =====  ===============  =========================================
Run    Level       Stage reached     WNS ps   TNS ps     Hold ps    Overflow  DRC    Area um2         Record
=====  ==========  ================  =======  =========  =========  ========  =====  ===============  =========================================
r01    csi_lane    placement         0        0          -9.9                        not recorded     first lane through the flow
r02    csi_engine  placement         -66.8    -444.5     -12.0                       not recorded     scratch run, endpoint check off
r03    csi_engine  global place      stopped                                                          ``r03_engine_unconstrained.rst``
r04    csi_engine  global place      stopped                                                          ``r03_engine_unconstrained.rst``
r05    csi_lane    placement         0        0          -9.9                        3,775 (60%)      ``r05_lane_compress.rst``
r06    csi_engine  placement         0        0          -12.1                       32,722 (55%)     ``r06_engine_placed.rst``
r07    csi_engine  placement         0        0          -12.1                       32,676 (55%)     ``r06_engine_placed.rst``
r08    csi_lane    sign-off          0        0          +5.7       not read  0      4,044 (65%)      ``r08_lane_full_pass.rst``, SIGNOFF PASS
r09    csi_engine  clock tree        +0.15               -146.5                                       ``r09_engine_tree.rst``, test runs
r10    csi_engine  global route      -125.7   -1,259.6   +9.7       not read         34,369 (57%)     ``r10_engine_full_pass.rst``
r11    csi_lane    sign-off          0        0          +5.7       not read  0      4,044 (65%)      ``r11_engine_routed.rst``, rebuilt, SIGNOFF PASS
r11    csi_engine  global route      -280.5   -9,797.4   -1.6       not read         34,185 (57%)     ``r11_engine_routed.rst``
r12    csi_lane    sign-off          0        0          +5.7       not read  0      4,044 (65%)      ``r12_engine_full_pass.rst``, rebuilt, SIGNOFF PASS
r12    csi_engine  global route      -1.6     -1.6       -0.5       0                34,197 (57%)     ``r12_engine_full_pass.rst``
r12    csi_engine  sign-off          -25.3    -422       -4.8       0         236    33,969 (57%)     ``r12_engine_full_pass.rst``, SIGNOFF FAIL
r13    csi_lane    sign-off          0        0          +7.2       not read  0      4,058 (65%)      ``r13_engine_repairs.rst``, tie cells, SIGNOFF PASS
r13    csi_engine  global route      -12.6    -103.4     -26.9      0                34,198 (57%)     ``r13_engine_repairs.rst``
r13    csi_engine  eco stage         -7.8     -41.6      -13.8      0         0      not read         ``r13_engine_repairs.rst``, routed, eco unfinished
r14    csi_lane    sign-off          +54.8    0          +12.4      0         0      4,126 (66%)      ``r14_closure_start.rst``, SIGNOFF FAIL (electrical), hold buffers 1,783 tree + 1,463 global route
r14    csi_engine  clock tree        +0.9     0          +8.6                        34,240 (57%)     ``r14_closure_start.rst``, clk 737.3 to 782.7 ps SS, 7,574 hold buffers
r14    csi_engine  global route      -57.0               -105.0     not read                           ``r14_closure_start.rst``, before repair; setup repaired to the 15 ps margin, stopped in hold repair
r15    csi_lane    sign-off          +39.4    0          +12.2      0         0      4,116 (66%)      ``r15_clean_run.rst``, SIGNOFF PASS, hold buffers 1,644 tree + 1,426 global route
r15    csi_engine  clock tree        stopped                                                          ``r15_clean_run.rst``, EST-0104 twice, third try ended with the machine
r16    csi_lane    sign-off          +39.4    0          +12.2      0         0      4,116 (66%)      ``r16_clean_run.rst``, SIGNOFF PASS, same figures as r15
r16    csi_engine  clock tree        -19.0               +4.0                        34,290 (57%)     ``r16_clean_run.rst``, 11,159 hold buffers
r16    csi_engine  global route      +1.1     0          +12.5      0                34,599 (58%)     ``r16_clean_run.rst``, 3,864 hold buffers, 13,742 in all
r16    csi_engine  eco stage         -9.3     -9.3       -13.5      0         0                       ``r16_clean_run.rst``, before repair; routed with 0 violations, eco reroute stopped twice with DRT-1231
r17    csi_lane    sign-off          +57.1    0          +11.5      0         0      3,981 (64%)      ``r17_tree_and_eco.rst``, SIGNOFF PASS, hold buffers 577 tree + 645 global route
r17    csi_engine  clock tree        -11.3               +6.9                        33,740 (56%)     ``r17_tree_and_eco.rst``, fine gates at their loads, 3,816 hold buffers
r17    csi_engine  global route      +3.5     0          +10.5      0                33,920 (57%)     ``r17_tree_and_eco.rst``, 975 hold buffers, 3,537 in all
r17    csi_engine  sign-off          +2.0     0          +1.8       0         0      33,692 (56.5%)   ``r17_tree_and_eco.rst``, SIGNOFF FAIL (electrical slew, 16 pins); eco by 54 Vt swaps
r18    csi_lane    sign-off          +48.8    0          +11.8      0         0      not read         ``r19_clean_run.rst``, fresh clone, SIGNOFF PASS (release)
r18    csi_engine  eco stage         +3.1     0          -10.6      0         0                       ``r19_clean_run.rst``, before repair; stopped in the whole-die eco reroute
r19    csi_lane    sign-off          +48.8    0          +11.8      0         0      3,982 (64%)      ``r19_clean_run.rst``, fresh clone, empty build folder, SIGNOFF PASS (release), hold buffers 577 tree + 645 global route
r19    csi_engine  clock tree        -31.5               +7.6                        33,711 (56%)     ``r19_clean_run.rst``, 3,638 hold buffers
r19    csi_engine  global route      +2.7     0          +13.3      0                33,843 (56%)     ``r19_clean_run.rst``, 137 slew buffers, 3,227 hold buffers in all
r19    csi_engine  sign-off          +3.1     0          +3.4       0         0      33,615 (56.4%)   ``r19_clean_run.rst``, SIGNOFF FAIL (electrical slew, 2 pins of one net); eco by 57 Vt swaps
r20    csi_lane    sign-off          +51.4    0          +12.4      0         0      not read         ``r20_clean_run.rst``, 80 um length bound, SIGNOFF PASS (release)
r20    csi_engine  global route      -32.4    -2,009.7   +14.3      0                34,074 (57%)     ``r20_clean_run.rst``, 80 um length bound; stage stopped
r20b   csi_lane    sign-off          +47.1    0          +12.4      0         0      not read         ``r20_clean_run.rst``, 100 um bound at global route, SIGNOFF PASS (release)
r20b   csi_engine  global route      stopped                                                          ``r20_clean_run.rst``, setup repair at -334.9 ps with its margin; stopped by hand
r20c   csi_lane    sign-off          +54.1    0          +11.7      0         0      3,981 (64%)      ``r20_clean_run.rst``, 2 long-net buffers, SIGNOFF PASS (release)
r20c   csi_engine  clock tree        -31.5               +7.6                        33,711 (56%)     ``r20_clean_run.rst``, as r19; global route stopped by hand
r20d   csi_engine  global route      -2416.3  -3,593.9                                                ``r20_clean_run.rst``, scratch session, before setup repair; the session had loaded the lane's early views
r20f   csi_lane    sign-off          +48.8    0          +11.8      0         0      3,982 (64%)      ``r21_engine_eco.rst``, r20's build folder finished, SIGNOFF PASS (record)
r20f   csi_engine  global route      +2.7     0          +13.3      0                33,843 (56%)     ``r21_engine_eco.rst``, as r19
r20f   csi_engine  sign-off          +3.1     0          +4.0       0         12     33,614           ``r21_engine_eco.rst``, SIGNOFF FAIL (routing, drc: corner spacing after the eco reroute of 195 nets; electrical only the stale slew row)
r21    csi_lane    sign-off          +48.8    0          +11.8      0         0      3,982 (64%)      ``r21_engine_eco.rst``, SIGNOFF PASS (release)
r21    csi_engine  sign-off          +3.1     0          +3.4       0         0      33,614           ``r21_engine_eco.rst``, eco fix on r20f's routed engine, 13 nets rerouted, SIGNOFF PASS (release)
r22    csi_lane    sign-off          +48.8    0          +11.8      0         0      3,982 (64%)      ``r22_clean_run.rst``, release rehearsal, fresh clone, empty build folder, SIGNOFF PASS (record)
r22    csi_engine  global route      +2.7     0          +13.3      0                33,843 (56%)     ``r22_clean_run.rst``, as r19 and r20f
r22    csi_engine  sign-off          +3.1     0          +3.4       0         0      33,614           ``r22_clean_run.rst``, same netlist and DEF as r21, SIGNOFF PASS (record), make signoff failed on the clock spread own check
r23    csi_engine  sign-off          +3.1     0          +5.1       0         0      33,614           ``r23_clock_trim.rst``, eco clock trim on r21's routed engine, clk spread 43.4 ps SS; --release failed levels, record (no lane run in clone), then passed under --only
r24    csi_lane    floorplan         stopped                                                          ``r25_mends.rst``, sign-off's early run failed constrained on the false path from ``scan_en``
r25    csi_lane    sign-off                                                          not read         ``r25_mends.rst``, 04efd54, SIGNOFF FAIL (electrical: no port buffer on ``scan_en``)
r25    csi_lane    sign-off          +48.8    0          +11.8      0         3      not read         ``r25_mends.rst``, 2abaa7a, eco-stage port buffer, SIGNOFF FAIL (routing 9, drc 3: M3 corner spacing)
r25    csi_lane    sign-off          +52.4    0          +12.3      0         0      3,979 (64%)      ``r25_mends.rst``, 7be43b6, port buffer at global route, SIGNOFF PASS (record), shift +4,575.0 / +12.3
r25    csi_engine  clock tree        -31.9               +7.9                        33,933 (57%)     ``r25_mends.rst``, 4,736 hold buffers
r25    csi_engine  global route      -34.0    -496.9     +13.1      0                34,105 (57%)     ``r25_mends.rst``, stage stopped before detailed routing
r25    csi_engine  global route      -38.2    -38.2      +13.1      0                not read         ``r25_mends.rst``, Vt swaps first, run by hand, stage stopped
r25    csi_engine  global route      -15.5    -15.5      +10.5      0                34,090 (57%)     ``r25_mends.rst``, and the gate to SLVT (5bda6ab), run by hand, stage stopped
r26    csi_lane    sign-off          +52.4    0          +12.3      0         0      3,979 (64%)      ``r26_gate_skew.rst``, r25's layout rebuilt at 478c8e2, SIGNOFF PASS (record)
r26    csi_engine  global route      +15.2    0          +13.3      0                34,103 (57%)     ``r26_gate_skew.rst``, 5 gate skew buffers, 3,934 hold buffers
r26    csi_engine  final             +13.2    0          +5.8       0         0      34,103 (57%)     ``r26_gate_skew.rst``, routed, clk spread 44.7 ps SS
r26    csi_engine  sign-off                                                                           ``r26_gate_skew.rst``, SIGNOFF FAIL at fb328c5 (exceptions, constrained: shift scan_en crossings); stopped at landing
r27    csi_engine  sign-off          +13.2    0          +5.8       0         0      34,103 (57%)     ``r27_shift_case.rst``, r26's layout, shift file of 3fe3129, SIGNOFF PASS (record)
r28    csi_lane    sign-off          +52.4    0          +12.3      0         0      3,979 (64%)      ``r28_clean_run.rst``, fresh clone, empty build folder, SIGNOFF PASS (record), lock checked
r28    csi_engine  global route      +15.2    0          +13.3      0                34,103 (57%)     ``r28_clean_run.rst``, r26's log line for line, 3,934 hold buffers
r28    csi_engine  sign-off          +13.2    0          +5.8       0         0      34,103 (57%)     ``r28_clean_run.rst``, fresh clone, empty build folder, r26's netlist and DEF, SIGNOFF PASS (record), lock checked, all seven own checks pass
=====  ==========  ================  =======  =========  =========  ========  =====  ===============  =========================================

The unit-level trial syntheses that led to the reworks of the whitening
unit, the canceller and the lane are in ``unit_trial_synthesis.rst``.

``csi_engine_final.png`` is the routed engine of r28 (byte for byte
the picture of r26, whose DEF r28 repeats),
``csi_engine_place.png`` the placed engine of r11,
``csi_lane_place.png`` the placed lane of r05 and ``csi_lane_final.png``
the routed lane of r28, written by ``make runs/LEVEL_place.png`` and
``make runs/LEVEL_final.png``. ``signoff.csv`` holds the figures of the
last recorded sign-off run of each level (r28 at both), written by ``signoff run
--record``.
