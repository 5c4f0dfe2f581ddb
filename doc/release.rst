=================
Release notes 1.0
=================

Release 1.0 is the commit tagged ``v1.0``. It holds the RTL frozen at
0adba9c, the flow, the constraints, the benches and every script that
builds and checks the hand-off views. No view is committed: each is built
from the committed files.

Sign-off status
===============

``csi_lane`` is signed off. ``csi_engine`` is not: its sign-off fails the
electrical check on two pins of one net, and every other check passes.

=============  =================================================  ==========================================
Level          ``signoff run --release``                          Run
=============  =================================================  ==========================================
``csi_lane``   SIGNOFF PASS, 27 checks pass, 7 do not apply       r19, flow of 3b2c3bf
``csi_engine`` SIGNOFF FAIL, 29 checks pass, electrical fails     r19, flow of 3b2c3bf
=============  =================================================  ==========================================

The figures are in the README's targets table and in
``runs/r19_clean_run.rst``, which also records the wall time of every
stage, of the sign-off runs and of ``make views``.

Runs behind the figures
=======================

* r19: one ``make -j2 signoff`` in a fresh clone with an empty build
  folder, started at 8fb37c6, with 3b2c3bf's eco stage pulled in during
  the engine's detailed route. Both levels from synthesis to GDS, both
  sign-off runs, the own checks (scan shift, reset, layout figures, flat
  timing, clock figures), ``make views`` and the Liberty model check.
* r17: idle engine and idle lane power, the latest on a routed engine
  (``doc/power.rst``).
* r12: the ``hclk`` path slack of the fabric clock row.

The flow of the released commit differs from r19's in the eco stage only:
it also repairs Liberty slew and capacitance misses of the extraction, one
buffer a net (2d3fca0, f0fbcb3), and its detailed route routes only the
nets that the repair unwired, holding every other wire (0bf812f). r19b,
r19's build folder rerun from the eco stage with the first change, is
recorded in ``runs/r19_clean_run.rst``, and the lane test of the second in
``runs/r20_clean_run.rst``; neither has an engine sign-off figure.

Views and how to build them
===========================

From a clone, with the tools that the README names:

.. code-block:: text

   make signoff      # both levels to GDS, sign-off runs, own checks
   make views        # the engine's hand-off views in build/csi_engine/views
   bash scripts/check_engine_model.sh

``make views`` writes the GDS, the LEF abstract, the routed netlist with
and without supply pins, SPEF at SS, TT and FF, the func and shift SDC,
and the Liberty models at SS, TT and FF, each with an early model for min
analysis. The integration notes list each view, its target and what it was
checked against. On r19 the model check passed all 42 checks.

Known open items
================

* Engine data slew: 2 pins over 320 ps at every corner, both loads of one
  123 um net (378.8 ps at SS). The eco stage of the released commit buffers
  such nets and reroutes only the unwired nets. r19b ran the buffering on
  r19's routed engine with the earlier whole-die reroute, which had not
  finished (2,651 violations in its second iteration), and the new
  reroute has run on a lane test only, so no sign-off run has judged
  the repair.
* ``clk`` register spread 67.5 ps at SS against the 50 ps goal; sign-off's
  clock checks pass.
* The reroute of the unwired nets alone has not run on the engine.
* Idle power not measured on r19's layouts; r17's figures (8.64% and
  1.23%) stand.
* The fakeram SRAM views are typical only, so SRAM timing, power and drop
  figures are estimates; the lanes are timed by their Liberty views in
  the engine's sign-off, and flat in ``scripts/flat_sta.sh``.
* No ATPG or capture simulation has been run.

Every pending sign-off item is listed in ``signoff/pending`` with its
figure and cause.
