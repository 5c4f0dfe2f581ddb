=====================================================================
r27: r26's engine signed off with scan_en held at 1 in shift
=====================================================================

r27 is no new layout. It runs sign-off on r26's routed engine
(``r26_gate_skew.rst``, RTL of a4a686d) with the shift constraints of
3fe3129, in r26's clone under ``/var/cache``, with no make stage rerun.

Why the constraints changed
===========================

Sign-off 1.6d times the registers behind an ICG whose SE pin is held at 1;
its own copy of the kit's Liberty drops the condition of the ICG's
``CLK`` to ``GCLK`` fall arc, so that plain OpenSTA's disabling of the
unconditioned rise arc no longer applies. A one-gate netlist (ICGx1 into
DFFHQNx1) in plain ``sta`` 3.1.0 and in ``openroad`` still gives "No paths
found" with SE or ENA held at 1, and a path with SE held at 0 or free.
3fe3129 therefore holds ``scan_en`` at 1 on its port in shift, as the
plan has it, and drops the commands of fb328c5.

Runs
====

* 10:56 UTC on 2026-12-24, ``signoff run --only
  slack,constrained,exceptions,sdc`` on r26's build with the new shift
  branch: all four checks pass. Shift setup +212.4 ps SS, +356.6 TT,
  +432.3 FF; hold +11.0 ps SS, +12.0 TT, +5.8 FF, as in func; 50,085
  timed endpoints over both modes; 10 exceptions, each matching paths.
* 14:35, the engine's early run on r26's ``synth.v`` (CI's ``make early``
  step, which failed on fb328c5): constrained, exceptions and sdc pass.
* 14:35, the full sign-off run of the engine with ``--record``, alone on
  the machine. By 15:12 these checks had passed: size, design, structure,
  bench, equiv, crossings, coverage, placement, mutants, gatesim, grid,
  lvs, electrical, parasitics, slack (36 of 36), corners, rtl, drc (258
  rules), power (92.78 mW, func, TT), exceptions, constrained, clocks
  (clock slew 56.9 ps at TT), sdc, macros and ir (VDD 1.73%, VSS 1.64%).
  routing (6 of 6), levels and goals then passed too, and the run ended
  at 15:18 with SIGNOFF PASS csi_engine: 28 passed; not applicable: lock
  (no locked files in that clone), frozen, antenna, rebuilt, faults and
  record. ``--record`` wrote its 16 figures to ``signoff.csv``.

Flat timing
===========

15:19, ``scripts/flat_sta.sh`` at d7cf10a on r26's layouts, with the shift
commands now in its own sessions: all four sessions pass. func setup
+13.2 ps SS, hold +5.8 ps FF; shift setup +212.4 ps SS, +432.3 FF, hold
+11.0 ps SS, +5.8 FF; across the lane pins setup +86.4 ps SS (func) and
hold +10.6 ps FF.
