======================================
r10: the engine toward its first route
======================================

r10 places the engine again with the routed lane's views of r08 and takes
it through the clock tree and global route. The RTL is that of 5f53337 and
the flow that of 6647ea1, at 8 threads per stage. The engine had to be
placed again because the routed lane's abstract had moved the lane's
obstruction edge by 36 nm, which is why the abstract now covers the whole
die.

Placement
=========

The floorplan is that of r07 (299.38 x 200.07 um at 54.0%). Global
placement took 27 minutes. After repair the design holds 32,678 um2
(55%), the worst setup slack is +0.5 ps with ideal clocks and hold is
-19.0 ps. Chains 0 to 3 hold 840 or 841 engine flops behind one lane chain of
1,870 or 1,871 flops, so chains 0 to 5 are each 2,710 flops long, chain 6
is 2,704 and chain 7 on ``hclk`` is 230. The scan shift check's
structure rules pass on this netlist: eight chains, nine synchronizers,
no chain on two clocks or ending on a synchronizer.

Clock tree
==========

==========================================  =========================
Figure                                      Value
==========================================  =========================
Unit gates moved to the clock entry         5, as ICGx4
clk registers, slow                         459 to 612 ps, mean 518 ps
clk registers, fast                         250 to 362 ps, mean 289 ps
hclk registers, slow                        166 to 177 ps
Lane clock pins, target 281 ps              230 ps and 318 ps
SRAM clock pins, target 457 ps              543 to 651 ps
Hold endpoints before repair                5,136
Hold buffers inserted                       14,801
After repair: setup WNS, TNS (slow)         -39.5 ps, -697.1 ps
After repair: hold (fast)                   -1.4 ps
Area after repair                           34,284 um2 (57%)
==========================================  =========================

The SRAM clocks came out 86 to 194 ps later than their target. The target
is met on the net before the SRAM's pin is added, and the SRAM's pin
capacitance and the wire to the die edge then add that much. Every SRAM
input therefore needs hold buffers, about as the review expected.

The worst setup paths after the tree are the ``re_data`` inputs into their
port registers. Hold at the fast corner asked for up to nine ``BUFx2`` in a
row on these paths, which cost 445 ps at the slow corner. The port budget
gives an input hold of 0 against the mean clock arrival, so a port
register whose clock comes later than the mean needs that much delay.
Global route repair then works on the same paths.

Global route
============

Global route wrote no congestion report file, and its log prints no
usage summary, so overflow was not read directly. Setup repair on routed parasitics
started from -101.2 ps (TNS -3,595 ps), and 966 more hold buffers went in
for 916 endpoints. The stage ended at:

==========================================  =========================
Figure                                      Value
==========================================  =========================
Setup WNS, TNS (slow)                       -125.7 ps, -1,259.6 ps
Hold (fast)                                 +9.7 ps
Area                                        34,369 um2 (57%)
==========================================  =========================

Every failing setup path is a port input into its port register
(``re_data`` and ``ch_data``), each carrying a chain of hold buffers. The
internal paths meet setup. The fix we intend for the next pass is to hang
the port registers' clock pins on the tree at the mean arrival, the way the
macro pins are hung, so that the input hold of 0 against the mean needs no
buffers. Sign-off's own clock check asks for those registers within 30 ps
of the mean in any case.

What was not run
================

At the time of this record the engine's detailed route was running, and
the engine had no GDS or sign-off run.
