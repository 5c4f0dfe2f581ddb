=======================================
r11: both levels rebuilt, engine routed
=======================================

r11 rebuilds both levels from an empty build folder with the flow of
37faaa5 (and the scan port budget of abed719 for the early check) and the
RTL of 5f6ba9e, the lane at 8 threads and the engine at 6.
The lane came out bit for bit as before (databases, netlist and DEF equal,
the SPEF differs in its date line only), and its sign-off run again gives
SIGNOFF PASS with the figures of r08.

The engine was floorplanned and placed against early lane views, written
from the placed lane, while the lane was routed. Its clock tree stage now
hangs the port registers on their own buffers near the mean clock arrival,
and its global route stage first trims the hold chains on the input ports.

Placement
=========

Placement with the early views ended with +1.1 ps of setup slack on ideal
clocks, -11.4 ps of hold and 32,677 um2 (55%). Of 81,667 cells, 23.8% are
LVT, 49.1% RVT and 27.1% SLVT.

Clock tree
==========

==========================================  =========================
Figure                                      Value
==========================================  =========================
clk registers, slow                         494 to 657 ps, mean 569 ps
clk registers, fast                         272 to 375 ps, mean 320 ps
hclk registers, slow                        168 to 179 ps
Lane clock pins, target 308 ps              317 ps and 320 ps
SRAM clock pins, target 509 ps              383 to 512 ps
Port registers                              486, of which 263 behind 42 buffers
Worst port register offset from the mean    +49.1 ps slow, +39.5 ps fast
Hold buffers inserted                       11,654
After repair: setup WNS, TNS (slow)         -205.0 ps, -1,486.3 ps
After repair: hold (fast)                   +9.0 ps
Area after repair                           34,066 um2 (57%)
==========================================  =========================

The SRAM pins now come within the 60 ps lead or earlier, where r10 had
them 86 to 194 ps late. The ``re_data`` registers at the west edge cannot
be brought closer than about 35 to 45 ps after the mean, because no tree
net within 100 um is earlier. Each failing setup path is again a
``re_data`` input with a hold chain. With 5% derates on a 570 ps tree, the
input hold budget of 0 against the mean costs about 60 ps of hold delay at
the fast corner even for a register right at the mean, and the repair put
in up to ten ``BUFx2`` where about four were needed (one such path kept
+153.7 ps of hold slack at the fast corner).

Global route
============

The grt stage took 106 of those buffers out (``hold_trim.tcl``), which
moved the worst setup slack on placement parasitics from -194.2 ps to
-6.4 ps. On global-route parasitics setup started at -118.0 ps (678
endpoints) and repair brought it to +0.2 ps. Hold repair then started from
-27.8 ps on 1,303 endpoints (scan inputs in the canceller first) and left
the design at:

==========================================  =========================
Figure                                      Value
==========================================  =========================
Setup WNS, TNS (slow)                       -280.5 ps, -9,797.4 ps
Hold (fast)                                 -1.6 ps
Area                                        34,185 um2 (57%)
==========================================  =========================

The global router wrote no congestion report file and its log has no
usage summary, so overflow was not read. Every failing path is again a ``re_data`` input. On
``re_data[77]`` the three hold buffers left in the chain sit up to 24 um
apart in the crowded strip behind the west pins, and each hop carries
about 25 fF on routed parasitics, with slews up to 213 ps::

     1   22.5  102.0   57.2 1067.0 ^ re_data[77] (in)
     1    3.4   33.8   65.9 1133.0 ^ hold18594/Y (BUFx2_ASAP7_75t_R)
     1    3.3   30.6   44.2 1177.2 ^ hold9398/Y (BUFx2_ASAP7_75t_R)
     1   24.3  198.7   99.4 1276.6 ^ hold18595/Y (BUFx2_ASAP7_75t_R)
     1   25.1  209.3  164.6 1441.2 ^ hold15294/Y (BUFx2_ASAP7_75t_R)
     1   25.5  212.8  176.3 1617.5 ^ hold18596/Y (BUFx2_ASAP7_75t_R)
                            -280.5   slack (VIOLATED)

A test run of the grt stage in a scratch folder moved every remaining
chain buffer to its chain's end before legalization. It was worse: setup
started at -504.6 ps and ended at -285.4 ps, because legalization in the
same crowded strip spread the buffers again (39 fF on the port net and
37 fF on the last hop of ``re_data[62]``). That change was not kept.

The crowding has a plain cause. The pin placer of the gpl stage, free to
use the whole west edge, put all 205 ``re_*`` and ``ch_*`` pins between
y = 84.8 and 106.5 um of the 202 um edge, next to the logic they feed, and
the 67 ``rpt_*`` pins on the east edge between 90.4 and 104.6 um (see
``csi_engine_place.png``). The port registers, their hold chains and the
port clock buffers therefore share a strip about 22 um tall. Spreading
these pins along their edges is the next change to the engine floorplan.

Detailed route
==============

The detailed route of this global route was started despite the setup
miss, to get a first routed engine, GDS and sign-off run. It runs at 6
threads and holds about 30 GB. The initial route left 33,494 violations
after 45 minutes, and the optimization passes brought them to 26,117,
11,659 and about 5,200, each pass taking 25 to 30 minutes. At the end of
the session it was still in its third pass, so there is no routed engine,
GDS or engine sign-off run from r11.

Sign-off's early run on the global-routed database (``--early``) passed
lock, placement (taps), constrained and exceptions, and failed sdc until
the scan ports got a functional-mode budget in ``signoff/csi_engine.toml``.
It then gave SIGNOFF PARTIAL with sdc 23 of 23.

Next
====

The pin spacing of 3d631c8 spreads the ``re_*`` pins from 15 to 195 um and
the ``ch_*`` pins from 96 to 201 um in a test of the gpl stage on this
run's grid database. The engine goes through the flow again with it.
