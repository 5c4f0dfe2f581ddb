=================
Release notes 1.0
=================

Release 1.0 is the commit tagged ``v1.0``. It holds the RTL frozen at
0adba9c, the flow, the constraints, the benches and every script that
builds and checks the hand-off views. No view is committed: each is built
from the committed files.

Sign-off status
===============

Both levels are signed off: ``signoff run --release`` gives SIGNOFF PASS
to ``csi_lane`` and to ``csi_engine`` on the layouts of r21.

==============  =================================================  ==========================================
Level           ``signoff run --release``                          Run
==============  =================================================  ==========================================
``csi_lane``    SIGNOFF PASS, 26 checks pass, 8 do not apply       r21, flow of aeadbe8
``csi_engine``  SIGNOFF PASS, 29 checks pass, 5 do not apply       r21, flow of aeadbe8
==============  =================================================  ==========================================

The lock check does not apply in the run's clone, which has no lock to
compare with. The figures are in the README's targets table and in
``runs/r21_engine_eco.rst``, which also records the wall time of every
stage, of the sign-off runs and of ``make views``.

Runs behind the figures
=======================

* r20f: r20's build folder, begun from an empty folder in a fresh clone
  at 3753e3d, finished by ``make -j2 signoff`` at 7a4daf2. Every stage
  was reused by content where its inputs had not changed, so this is not
  one uninterrupted run from an empty folder (``runs/r20_clean_run.rst``,
  ``runs/r21_engine_eco.rst``).
* r21: a copy of r20f's build folder in a fresh clone at aeadbe8, whose
  eco stage reran; then ``signoff run --release`` of both levels, a
  ``--record`` run of the lane, the own checks (idle power among them),
  ``make views`` and the Liberty model check, all on r21's layouts.
* r12: the ``hclk`` path slack of the fabric clock row.

The flow of the released commit is r21's. No run of it has gone from an
empty build folder to GDS in one go; r19 was the last such run, with an
earlier eco stage.

Views and how to build them
===========================

From a clone, with the tools that the README names:

.. code-block:: text

   make -j3 signoff  # both levels to GDS, sign-off runs, own checks
   make views        # the engine's hand-off views in build/csi_engine/views
   bash scripts/check_engine_model.sh

``make views`` writes the GDS, the LEF abstract, the routed netlist with
and without supply pins, SPEF at SS, TT and FF, the func and shift SDC,
and the Liberty models at SS, TT and FF, each with an early model for min
analysis. The integration notes list each view, its target and what it was
checked against. On r21 ``make views`` took 924 s and the model check
696 s, and it passed all 42 checks (largest difference +7.6 ps, ``rpt_*``
output setup at SS).

Known open items
================

* ``clk`` register spread 67.5 ps at SS against the 50 ps goal on r21's
  layout (``runs/r21_engine_eco.rst``); sign-off's clock checks pass.
* The eco reroute's router loads the whole die, and the flow's eco
  stage has repaired only one slew net and hold by Vt swaps on the
  engine so far; a repair with many buffers has not been run.
* The fakeram SRAM views are typical only, so SRAM timing, power and drop
  figures are estimates; the lanes are timed by their Liberty views in
  the engine's sign-off, and flat in ``scripts/flat_sta.sh``.
* No ATPG or capture simulation has been run.
* No final rehearsal from a fresh clone and an empty build folder has run
  on the released commit.

Every pending sign-off item is listed in ``signoff/pending`` with its
figure and cause.
