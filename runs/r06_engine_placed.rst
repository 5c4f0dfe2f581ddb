==========================================
r06 and r07: engine placed with two lanes
==========================================

The first engine run through detailed placement in the project's own flow,
with ``N_LANES`` = 2, the third canceller, the reworked whitening unit and
the constant-enable clock gates removed. Synthesis gave 82,704 cells and
82,685 after scan replacement::

    scan: 2 clock gates with a constant enable removed
    core: 299.65 x 200.07 um, starting utilization 54.0%
    Design area 32722 um^2 55% utilization.
    worst slack max 0.3
    worst slack min -12.1
    vt: 82162 cells, LVT 24.1%, RVT 48.7%, SLVT 27.3%

Global placement took 18 minutes on six threads and passed the
unconstrained-endpoint check.

=====================================  ============
Figure                                 r06
=====================================  ============
Worst setup slack, ``clk``             +0.3 ps
Worst setup slack, ``hclk``            +745.3 ps
Worst slack on crossings and resets    +292.7 ps
Hold at FF, ideal clocks               -12.1 ps
SLVT share                             27.3%
Placed cells (repair included)         82,162
=====================================  ============

The worst core-clock paths run from the canceller's base schedule counter
(``canc/base_step``) to its base product rows, so the canceller's shared
base multipliers set the margin now, where the whitening accumulator did in
r02. The worst hold paths end at the SRAM inputs (``report/r_wdata`` to
``ram_score``), as the plan expected: they are left to the clock tree,
which is to clock the SRAMs early.

The picture (``csi_engine_place.png``) shows the logic crowded north-west
of the middle, between the estimator pair and the sample pair, with room
left south of the covariance SRAMs and along the east side of the lanes.

r06 used the RTL before the report sums fix of commit 5f6ba9e, which
changes one decoder in ``csi_report_sums``. r07 repeated the flow on the
fixed RTL from a fresh clone, after the rehearsal of CI had built it
through global placement:

=====================================  ============  ============
Figure                                 r06           r07
=====================================  ============  ============
Cells after synthesis                  82,704        82,455
Cells after scan replacement           82,685        82,436
Worst setup slack, ``clk``             +0.3 ps       +1.3 ps
Worst setup slack, ``hclk``            +745.3 ps     +775.0 ps
Worst slack on crossings and resets    +292.7 ps     +318.9 ps
Hold at FF, ideal clocks               -12.1 ps      -12.1 ps
SLVT share                             27.3%         27.1%
Placed cells (repair included)         82,162        81,690
=====================================  ============  ============

The worst core-clock path of r07 again starts at ``canc/base_step``.

What was not checked: No
clock tree, routing or sign-off timing has been run, so the slack has no
parasitics from real wires beyond placement estimates.
