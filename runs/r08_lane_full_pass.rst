===================================
r08: the lane from placement to GDS
===================================

r08 took ``csi_lane`` through scan stitching, clock tree, global and
detailed route, extraction and GDS, then through a full sign-off run. The
RTL is that of 5f53337 and the flow that of 6647ea1, except for the clock
tree script (see below). Threads were fixed at 8 to 10 per stage.

Sign-off
========

``signoff run signoff/csi_lane.toml --record`` gave SIGNOFF PASS with 26
checks passed and nothing open (``frozen``, ``macros``, ``antenna``,
``rebuilt``, ``levels``, ``goals`` and ``faults`` have nothing to judge
here, and ``record`` wrote its first row).

==========================  ============  ============  ============
Figure                      SS            TT            FF
==========================  ============  ============  ============
Setup slack, func           +47.3 ps      +289.6 ps     +348.4 ps
Hold slack, func            +21.4 ps      +14.8 ps      +5.7 ps
Setup slack, shift          +5,719.9 ps   +5,804.9 ps   +5,844.2 ps
Hold slack, shift           +21.4 ps      +14.8 ps      +5.7 ps
Clock arrival at registers  221.6 ps      170.2 ps      143.3 ps
==========================  ============  ============  ============

==============================  ===================================
Figure                          Value
==============================  ===================================
Synthesized cells               25,456 (limit 1.5 x 18,000)
Placed cells                    27,824 (taps and fill left out)
Cell area, core utilization     4,043.5 um2, 65.0% of 104.49 x 59.94 um
Clock skew, slew                27.0 ps, 18.4 ps
Wire length, vias               100,197 um (M2 to M5), 253,938
Router violations, DRC          0, 0 (10,396 stock markers not judged)
LVS                             pass (metal traced to the cell pins)
Power, workload                 13.84 mW (clock 4.40 mW, leakage 0.13 mW)
Static IR drop                  0.32% (2.21 mV) against 0.5%
Coverage                        99.8% of lines, 99.0% of branches
Mutants                         100%, control 95% (one survivor)
==============================  ===================================

Stages
======

========  ==============================================================
Stage     Result
========  ==============================================================
place     2 chains of 1,871 and 1,870 flops stitched, WNS 0, hold -9.9 ps
cts       insertion 245.1 ps mean, skew 23.7 ps (slow), 1,716 hold
          buffers, setup +60.2 ps, hold +8.8 ps
grt       347 more hold buffers, setup +26.9 ps, hold +9.8 ps (the
          router's overflow summary was not printed)
route     0 violations after the router's iterations
final     setup +47.3 ps, hold +5.7 ps on extracted parasitics,
          insertion 237.4 ps mean, skew 29.1 ps
========  ==============================================================

The first pass of this run failed sign-off's ``structure``, ``equiv`` and
``rtl`` checks. Stitching had moved each scan output port to its chain
but left the tie cell and two buffers that held the port low in the
synthesized netlist. The buffer's net kept the port's name, so the written
netlist drove ``scan_out[0]`` and ``scan_out[1]`` twice, and the fought
value reached the ``effective.e_q`` registers through the last flop's
output. ``stitch.tcl`` now removes such drivers back to the tie cell, and
the scan shift simulation, which had found the same fault, passes. The
same pass also showed that the lane's ``res_se0[11]`` and ``res_se1[11]``
are constant (SE is capped at 1422) and that ``test_mode`` is not read in
the lane. Both are listed under ``[[allow]]`` with their reasons.

The filler stage failed once with DPL-0050, because only RVT fill was
offered and rows of LVT and SLVT cells need their own implant. All three
flavours are now offered.

The lane's cts stage ran with a working copy of the clock tree script that
differs from the committed one only in the handling of macro clock pins
and unit clock gates, which the lane does not have. The lane's cts and grt
stages were run again with the script as committed and gave the same
figures to 0.1 ps (insertion 245.1 ps, skew 23.7 ps, setup +26.9 ps and
hold +9.8 ps after grt). Detailed routing was not repeated.

Own checks on this layout
=========================

``python3 scripts/scan_shift.py csi_lane`` passes: chain 0 (1,871 flops)
comes back inverted after 1,871 cycles and chain 1 (1,870) as sent after
1,870. The idle-lane power check gave 1.20% on the routed netlist of the
run before this one (same placement, an earlier route). The four-state
reset check passes on the synthesized netlists.
