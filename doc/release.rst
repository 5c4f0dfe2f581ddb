=================
Release notes 1.0
=================

Release 1.0 is the commit tagged ``v1.0``. It holds the RTL frozen at
0adba9c, the flow, the constraints, the benches and every script that
builds and checks the hand-off views. No view is committed: each is built
from the committed files.

Sign-off status
===============

Both levels are signed off. The release rehearsal r22 ran ``make -j3
signoff`` in a fresh clone of d0909a1, whose flow files are those of the
released commit, from an empty build folder (``runs/r22_clean_run.rst``),
and its sign-off runs give SIGNOFF PASS at both levels:

==============  =================================================  ==========================================
Level           Sign-off                                           Run
==============  =================================================  ==========================================
``csi_lane``    SIGNOFF PASS, 25 checks pass, 9 do not apply       r22, ``make -j3 signoff`` (``--record``)
``csi_engine``  SIGNOFF PASS, 28 checks pass, 6 do not apply       r22, ``make -j3 signoff`` (``--record``)
``csi_lane``    SIGNOFF PASS, 26 checks pass, 8 do not apply       r21, ``signoff run --release``
``csi_engine``  SIGNOFF PASS, 29 checks pass, 5 do not apply       r21, ``signoff run --release``
==============  =================================================  ==========================================

r22's lane and engine netlists and DEF are byte for byte r21's, which
``signoff run --release`` signed off on its own layouts. The lock check
does not apply in a clone, which has no lock to compare with; a
``--record`` run does not compare with the record it writes. The figures
are in the README's targets table and in the two run records.

Runs behind the figures
=======================

* r22: the rehearsal above, then ``make views`` and
  ``scripts/check_engine_model.sh`` in the same clone, with the wall time
  of each (below and in ``runs/r22_clean_run.rst``).
* r21: a copy of r20f's build folder in a fresh clone at aeadbe8, whose
  eco stage reran; ``signoff run --release`` of both levels on its
  layouts (``runs/r21_engine_eco.rst``).
* r12: the ``hclk`` path slack of the fabric clock row.

Rehearsal
=========

From the start of ``make -j3 signoff`` in the fresh clone to both GDS
took 4 h 2 min, and the whole target 18,490 s (5 h 8 min), ending with
status 2 on the clock spread (below); ``make views`` took 727 s and the
model check 370 s (``runs/r22_clean_run.rst``).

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
checked against. On r22 the model check passed all 42 checks (largest
difference +7.6 ps, ``rpt_*`` output setup at SS).

Known open items
================

* ``clk`` register spread 67.5 ps at SS against the 50 ps goal on r22's
  layout, as on r21's (``scripts/clock_figures.sh``; 74.3 ps at TT,
  76.9 ps at FF); sign-off's clock checks pass. So ``make signoff`` ends
  failed on that own check.
* The eco reroute's router loads the whole die, and the flow's eco
  stage has repaired only one slew net and hold by Vt swaps on the
  engine so far; a repair with many buffers has not been run.
* The fakeram SRAM views are typical only, so SRAM timing, power and drop
  figures are estimates; the lanes are timed by their Liberty views in
  the engine's sign-off, and flat in ``scripts/flat_sta.sh``.
* No ATPG or capture simulation has been run.

Found after the release and mended in the RTL of a4a686d, with the shift
constraints of 04efd54 (``runs/r25_mends.rst``), so release 1.0 still has
them:

* ``ch_ready`` and ``rpt_valid`` fall at the fourth ``clk`` edge after
  ``rst_n`` falls instead of the third, so a beat can be taken into logic
  that is already in reset.
* With REs arriving after beat 5,199, beat 3 counts fewer drops than the
  DROPPED register of the same report.
* A transfer in the first cycle after a two-cycle ``hresetn`` pulse that
  cut a waiting debug read can end with OKAY without being performed.
* In shift mode sign-off timed only the flops that no clock gate drives,
  because the constraints held ``scan_en`` at 1.

Every pending sign-off item is listed in ``signoff/pending`` with its
figure and cause.
