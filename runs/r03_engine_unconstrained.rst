=============================================
r03 and r04: engine stops at global placement
=============================================

The flow stops before global placement when ``check_setup`` finds an
unconstrained endpoint, and the engine did so twice.

r03, 97,634 cells::

    Warning: There are 134 unconstrained endpoints.
      canc/crs_q[3][9]$_DFFE_PP_/SI
      report/u_merge/slot_se0[0][11]$_DFFE_PP_/D
    Error: gpl.tcl, 12 gpl: the constraints leave endpoints unconstrained

128 endpoints were canceller registers behind a fine clock gate, and 6 were
report registers fed by bit 11 of the lane results. The lane caps its
spectral efficiency at 1422, so that bit is a constant 0 and the lane's
timing model has no arc for it. The engine now takes bit 11 as 0 ahead of
the report. The canceller registers went away with its third version.

r04, 82,132 cells::

    Warning: There are 128 unconstrained endpoints.
      canc/crs_estimate[0][0]$_DFFE_PP_/SI

The clock gate of these registers had its enable tied high: synthesis
folded the register enable to 1 after ``clockgate`` had inferred the gate.
OpenSTA passes no clock edge through an ICG whose ENA is held high, so the
flops behind it were unclocked for the timer. The scan stage now removes a
fine gate whose enable is a tie-high cell and hands its flops the gate's
input clock.

==============================  ======  ======
Figure                          r03     r04
==============================  ======  ======
Cells after synthesis           97,634  82,132
Unconstrained endpoints         134     128
==============================  ======  ======

The fix was seen to work in r06, which passed the check.
