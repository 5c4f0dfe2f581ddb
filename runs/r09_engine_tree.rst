=================================
r09: engine clock tree test runs
=================================

Before the engine's real clock tree run, we ran the cts stage several times
on the placed engine of the previous placement (flow SDC, placement
parasitics, 4 or 5 threads) to find out how the tree builder treats the
unit gates and the macro clock pins. These runs wrote to a scratch folder
and their databases were not kept. Every figure is at the slow corner
unless marked.

Lane clock pin
==============

The first two runs took 749 ps between the earliest and latest register
(clk mean 659 ps, latest 1,329 ps), whether or not the unit gates were
moved to the clock entry. The clock paths showed the cause. The lane
views then in use came from the placed lane with ideal clocks, whose clock
pin carries the whole unbuffered clock net, 1,176 fF. The lanes had been
hung on the register tree, so one tree buffer drove 1,187 fF and the unit
gate ``cg_nest`` behind it took 557 ps. With views written after the lane's
own tree (clock pin 15.9 fF, insertion 212 ps in ``max_clock_tree_path``)
the spread fell to 157 ps and the mean to 651 ps.

Gating kept
===========

The first hookup took any buffered clock net with the right arrival. It
put ``ram_score`` and ``ram_smp1`` behind a clone of the regenerator's
fine gate, which would have stopped their clocks with that unit's enable,
and left ``ram_score``'s data inputs 373 ps short of hold. The hookup now
searches only the buffered tree below the macro's own gate. A lane's gate
clocks nothing but the lane, so the gate itself is taken off the tree and
hung instead, with its own delay counted. Five SRAMs first landed on one
net whose driver was far from all of them (577 ps of hold missing at
``ram_nest0``), so the search takes only nets driven within 100 um and
counts the wire at 0.25 ps/um.

Last test run
=============

===========================================  ======================
Figure                                       Value
===========================================  ======================
Unit gates moved to the clock entry          5, as ICGx4
Register clock arrival, clk (slow)           481 to 637 ps, mean 547 ps
Register clock arrival, clk (fast)           263 to 376 ps, mean 306 ps
Register clock arrival, hclk (slow)          143 to 179 ps
Lane gate targets                            199 ps and 232 ps, met within 6 ps
SRAM clock target                            486 ps, met within 17 to 89 ps
Setup after repair, flow SDC                 +0.15 ps
Hold before repair, fast                     -146.5 ps, 5,146 endpoints
===========================================  ======================

The hold endpoints before repair were 1,675 scan inputs, 390 data inputs
and 907 SRAM inputs (831 of them ``wd_in``) on the test run before the
last. The scan inputs follow from the 156 ps spread between neighbouring
subtrees, the SRAM inputs from SRAM clocks that arrive late instead of
60 ps early. The builder reaches the spread by chains of up to 19 delay
buffers on the less loaded branches. ``-balance_levels`` gave the same
figures to 0.1 ps.

What was not run
================

The test runs stopped in hold repair. No test run was routed, and the
real run uses the engine placed again with the final lane views.
