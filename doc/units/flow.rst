=====================
Implementation flow
=====================

The engine is built in two levels. The scoring lane ``csi_lane`` is
hardened once and placed ``N_LANES`` times in ``csi_engine`` as a macro,
next to the nine SRAMs. Each level goes through the same stages: synthesis
in OpenROAD-flow-scripts with our own Yosys script, then our own openroad
stages from floorplan to the final database, and a GDS merged by KLayout.
The lane's LEF abstract is written from its global placement, and its Liberty
views from its placed database for the engine's placement and from its
routed and extracted database for the engine's clock tree and everything
after it.

Stages
======

Every stage reads the database of the stage before and writes its own
under ``build/<level>/``. The Makefile hashes the content of each stage's
inputs (scripts, constraints, RTL and the digest of the stage before) into a
digest file. A stage reruns only when its digest changes, so editing the
power grid script reruns the grid and placement but not synthesis or the
floorplan.

==========  ==================================  =====================  =============================================
Stage       Scripts                             Output                 Work
==========  ==================================  =====================  =============================================
synth       ``flow/scripts/synth.tcl``          ``synth.v``            Yosys through ORFS, fine clock gates
floorplan   ``flow/scripts/floorplan.tcl``      ``floorplan.odb``      scan flops, outline, macros, pins, well taps
pdn         ``flow/scripts/pdn.tcl``            ``pdn.odb``            power grid, supply connectivity check
gpl         ``flow/scripts/gpl.tcl``            ``gpl.odb``            constraint check, global placement, pins
place       ``flow/scripts/place.tcl``,         ``place.odb``,         scan stitching, repair, legal placement
            ``stitch.tcl``                      ``scan_chains.json``
cts         ``flow/scripts/cts.tcl``,           ``cts.odb``,           root gates, tree, macro clock pins, scan
            ``clock_report.tcl``,               ``clock.txt``,         order, repair
            ``scan_order.tcl``                  ``scan_chains.json``
grt         ``flow/scripts/grt.tcl``            ``grt.odb``            ``scan_en`` port buffer (lane), global
                                                                       route, repair with Vt swaps first,
                                                                       clock gate skew
route       ``flow/scripts/drt.tcl``            ``route.odb``          detailed route
eco         ``flow/scripts/eco.tcl``,           ``eco.odb``            repair on extracted parasitics, reroute
            ``extract.tcl``
final       ``flow/scripts/final.tcl``          ``final.odb``,         fill, DEF, netlist, extraction, timing
                                                ``final.spef``
gds         KLayout ``def2stream.py``           ``final.gds``          cells, SRAM stubs and lane GDS merged
lef         ``flow/scripts/lane_lef.tcl``       lane LEF               lane only, abstract from ``gpl.odb``
early       ``flow/scripts/views.tcl``          ``early/*.lib``        lane only, views of the placed lane
views       ``flow/scripts/views.tcl``          lane Liberty           lane only, one corner per session
==========  ==================================  =====================  =============================================

The level's own floorplan and grid live in ``flow/<level>/floorplan.tcl``
and ``flow/<level>/pdn.tcl``. ``make gds-csi_engine`` builds everything
down to the engine's GDS, the lane first. ``make ci-flow`` runs the lane
through placement and the engine through global placement, then
``scripts/check_floorplan.py`` on both.

The engine's floorplan depends on the lane's LEF and early views, its
placement on the inputs of the lane's place stage, which set the lane's
chain lengths, and its clock tree on the lane's routed views and measured
insertion delay, each by content. The lane's
pins and outline are fixed at its global placement, so a change in the lane's
routing reruns the engine only from its clock tree on, and the engine can
be floorplanned and placed while the lane is still routed.

Synthesis
---------

Synthesis keeps every module as its own cell group
(``SYNTH_HIERARCHICAL``, minimum keep size 0), so cell names carry their
module path (``effective/_09974_`` is in the lane's effective-channel
unit). Yosys ``clockgate`` turns every register enable that covers at least
four flops into an ``ICGx1_ASAP7_75t_R``. Its test pin is tied low in
synthesis and moved to ``scan_en`` in the floorplan stage, because the
modules below the top have no ``scan_en`` port. Flops map to ``DFFHQNx1``
to ``x3``, since ``DFFHQx4`` has no scan twin and is barred. All three Vt
flavours are offered to ABC, with LVT first so that flops and clock buffers
are LVT.

Yosys's own ABC pass inside ``synth`` is skipped. It ran for more than 20
minutes on the canceller, and the mapping pass afterwards replaces its
result anyway.

Scan
----

The floorplan stage replaces every ``DFFHQNxN`` with ``SDFHxN`` of the
same Vt, joins SE to ``scan_en`` and loops SI to the flop's own QN. The
loop gives every scan input a driver and a realistic load until the chains
are stitched. ``SDFHx1`` has only QN, so the chains invert at every stage.

``stitch.tcl`` runs at the start of the place stage, on the global
placement. It traces each scan flop's clock back through buffers and clock
gates to its port. The lane has two chains on ``clk``. The engine has eight:
0 to 6 on ``clk`` and 7 on ``hclk``, so no chain mixes domains and no lockup
latch is needed. Each lane chain joins one engine ``clk`` chain as a segment
at its start, from ``scan_in`` of the lane to its ``scan_out``. The RTL ties
a lane's ``scan_in`` low, so the stitch feeds it through an AND with
``scan_en``. In function mode the lane input then stays 0, as in the
synthesized netlist, and sign-off's equivalence check compares like with
like. The flops of
one clock are cut into vertical stripes, one per chain, sized so that the
chains come out even with the lane segments counted. Within a stripe the
chain snakes through 10 um bands from south to north. A chain never ends on
a synchronizer flop, whose first stage would otherwise drive a scan output.
The order goes to ``scan_chains.json``, which the scan shift simulation
reads. The tree stage later reorders the flops within each chain along the
clock tree and rewrites the record (see Clocking).

Floorplan
=========

Starting utilization is counted at each level as its standard cells after
synthesis and scan replacement, plus its macros at their full outline, over
the core area. Well taps are left out.

Lane
----

The lanes stand in one column of the engine, so the lane height is set by
the engine core height. Three lanes and two 14 um channels fill the core
height less 16 um, which with the first engine core of about 227 um gives
(227 - 16 - 2 x 14) / 3 = 61 um, or 222 rows of 0.27 um (59.94 um of core).
The width follows from the cell area at 60%, rounded up to the 0.054 um
site. For the current lane (3,522 um2 after scan replacement) that is
3,522 / 0.60 / 59.94 = 97.96 um, so the die is 99.04 x 61.02 um.

The plan had 65 x 35 um for 9,000 cells. The lane synthesizes to 23,540
cells, so the outline was derived again as above. The column stays, and
the lanes became wider instead of taller, which keeps the engine near
1.5:1.

All inputs (``g_*``, ``job_*``, ``clk``, ``rst_n``, test and scan inputs)
are placed on the west edge and all outputs (``res_*``, ``scan_out``) on the
east edge, on M4. Signals are routed on M2 to M5 only, so the engine can
route over a lane on M6 and M7.

Engine
------

The core is sized from its own cells, the SRAMs and the lanes:

.. math::

   A_{core} = \frac{A_{cells} + A_{SRAM} + N_{LANES} A_{lane}}{0.54}

The nine SRAMs take 4 x 16.72 x 84 + 4 x 16.72 x 21.6 + 16.72 x 42 =
7,765 um2. The core is shaped at 1.5:1 but is never made lower than the
lane column plus 16 um, and its width then keeps the area. The die adds
1.08 um on every side for the pins.

With the current synthesis the engine holds 13,739 um2 of cells after
scan replacement, and the three lanes take 3 x 99.04 x 61.02 = 18,130 um2.
That gives (13,739 + 7,765 + 18,130) / 0.54 = 73,396 um2. At 1.5:1 the
core would be 221 um high, but the lane column needs 3 x 61.02 + 2 x 14 +
16 = 227.1 um, so the core is 323.2 x 227.1 um (1.42:1).

Data flows from west to east, and the macros are found in the netlist by
their instance names and placed by rule:

* A 15 um strip along the west edge holds the ``re_*`` and ``ch_*`` port
  registers and the regenerator.
* Every fakeram has its pins on the west edge at R0. The estimator pair
  (``ram_nest0`` at MY, ``ram_nest1`` at R0) stands flush with the south
  edge east of the strip, with a 15 um channel between the two pin edges.
* The sample pair (``ram_smp0`` at MY, ``ram_smp1`` at R0) stands flush with
  the north edge, 15 um east of the estimator pair, again with a 15 um pin
  channel.
* The covariance SRAMs sit below the sample pair in two stacks of two,
  ``ram_cov0`` and ``ram_cov1`` under ``ram_smp0`` at MY and ``ram_cov2`` and
  ``ram_cov3`` under ``ram_smp1`` at R0, so they share the sample pair's
  channel with the accumulator.
* ``ram_score`` stands flush with the east edge at mid height, pins facing
  west to the report logic and the ``rpt_*`` pins.
* The lanes form one column at R0 with 14 um channels, 20 um west of
  ``ram_score``, starting 2.16 um above the south edge. Their ``g_*`` pins
  face the whitening unit and their ``res_*`` pins face the report unit.

Every macro has a 2 um keep-out, made by cutting the rows around it.

The pins are placed by interface:

==========================================  =====  ===========================================
Ports                                       Edge   Range
==========================================  =====  ===========================================
``re_*``, ``ch_*``                          west   whole edge allowed
``rpt_*``                                   east   whole edge allowed
``ahb_*``, ``hclk``, ``hresetn``            north  east of the sample pair
``clk``, ``rst_n``, ``test_mode``,          south  between the estimator pair and the lanes
``scan_*``
==========================================  =====  ===========================================

Pins on the west and east edges are on M4, pins on the north and south
edges on M5. Signals use M2 to M7. The same script
(``flow/csi_engine/pins.tcl``) places the pins in the floorplan and again
in the gpl stage, next to their cells. Pin constraints are not kept in the
database, so it sets them again from the macro places each time. Every pin
keeps 0.9 um from the next. Without that, the pin placer put all 205
``re_*`` and ``ch_*`` pins within 22 um of the west edge in r11, and their
port registers, hold chains and port clock buffers crowded one strip. With
it, the floorplan spreads the ``re_*`` pins from 15 to 107 um and the
``ch_*`` pins from 108 to 201 um.

Placement
=========

The place stage stitches the chains, then gives every tie output one
tie cell beside each load (``repair_tie_fanout``). Synthesis leaves one
tie cell per module, and in r12 one of them drove 424 canceller inputs
with 2.3 ns of slew at SS. In the engine every port then gets a
``BUFx4`` (``buffer_ports``), and the net between port and buffer is set
dont_touch, so that later buffer removal keeps it. In r12, 45 engine ports
met logic directly. Electrical repair, legal placement and a setup repair
follow.

No timing repair in the flow clones gates (``-skip_gate_cloning``). A
clone is named after the flat name of its original with a prefix, such as
``clone_1_regen/_4307_``, and OpenSTA's SPEF reader splits that name at
the slash and looks for a module ``clone_1_regen``. In r17 two cloned
clock gates and the gated clock nets of 46 registers were left without
parasitics (STA-1648 and STA-1650) in the eco stage, the final reports
and the hand-off views, while sign-off's own extraction saw them. The tree
builder still clones clock gates so. Since 043ffa8 the eco stage and its
extraction session escape every such slash whose prefix is no module
instance (``flow/scripts/net_names.tcl``), as synthesis escapes its own
flat names, and r23's eco and final logs have no STA-1650.

Clocking
========

``clk`` enters on the south edge and ``hclk`` on the north edge. The root
clock gates (``csi_cg``, one per unit and one per lane) are in the RTL, and
synthesis adds fine gates below them. The cts stage works in this order:

1. The unit clock gates of the RTL (``cg_regen``, ``cg_nest``, ``cg_canc``,
   ``cg_whiten``, ``cg_report`` and one ``cg_lane`` per lane) hang straight
   on ``clk``. They are moved next to the clock pin and legalized, so each
   unit's tree starts at the root and the gate's own clock arrives early.
   Their enables are timed against that early clock. The lane has no unit
   gate.
2. Fine gates (inferred by synthesis inside a unit) are moved to the
   centre of their loads, and an ``ICGx1`` is raised to ``ICGx2``. Global
   placement sees no clock wire and puts a fine gate beside its enable
   logic: in r16 the three regenerator gates stood 245 to 271 um from their
   registers, and an ``ICGx1`` drove the builder's top buffer over 53 um.
   Their subtrees were the engine's latest, about 780 ps at SS on placement
   parasitics with the builder's delay buffers taken out, against a median
   of 490 ps, and the builder's latency balancing padded every other branch
   to them with 202 delay buffers (``delaybuf_*``, up to 21 ``BUFx12`` in a
   row). With the gates moved, in a scratch session on r16's placement at
   four threads, the tree as built spread over 507 to 613 ps (median
   560 ps) against 625 to 746 ps (median 699 ps), with 108 delay buffers.
   Gates that drive a macro's clock pin and root gates stay where they are.
3. The clock pins of the SRAMs and lanes are disconnected, so the tree
   builder balances the registers alone. Otherwise it puts the macros on a
   separate macro tree with its own arrival.
4. ``clock_tree_synthesis`` builds the tree with SLVT ``BUFx4`` to
   ``BUFx12`` and sink clustering. Clock wires are estimated on M5 (19
   ohm/um) instead of the platform's average of 51 ohm/um. The builder's
   H-tree leaves some registers far from the buffer that drives them (up
   to 124 um below the regenerator's gate in r12, with 180 ps of clock
   slew at TT against the 60 ps limit). Every group of register sinks more
   than 30 um from its driver is split off behind an SLVT ``BUFx4`` at its
   centre. Behind a buffer, the new buffer is fed from the same net as
   that buffer, so its registers keep about the arrival of their
   neighbours. Behind a clock gate it stays on the gate's output. In r13
   the leaf buffer itself was moved to its sinks instead, which put the
   long wire upstream on nets that also fed nearby registers, and two
   flops a micron apart then saw 165 ps of skew at FF.
5. The register trees are balanced. The builder balances the subtrees of
   the clock gates only coarsely (r13: 453 to 594 ps at SS before any
   macro was hung, then 11,161 hold buffers). In rounds, every tree net
   whose registers all arrive early gets copies of its driver ahead of
   its loads, as high in the tree as the latest of those registers
   allows. The aim is the latest register less 20 ps, so every register
   ends within 40 ps of the latest. The first copy takes over the load
   and adds about the driver's own delay, further copies drive one pin
   and add less, so a round never overshoots and the next round measures
   again. Buffers added here are named ``clkbal_*``. In the engine the
   balance runs once more on a global route of the whole die
   (``macro_clocks.tcl``), aiming at the 99.5th percentile. A net that
   drives buffers and registers is judged by every register below it, so
   its own registers never move. Those still more than 40 ps early are
   split off behind an SLVT ``BUFx2`` (``clktrim_*``) on a leaf net of
   their own, which further rounds can shift. On r16's tree in a scratch
   session this took the five early registers from 757.3 ps to within the
   814.7 to 852.9 ps of the rest at SS on global-route parasitics. A net
   whose latest register is already past the aim takes no copy, but the
   walk goes on to its branches. Until r17 a negative copy count there
   stopped the walk at the top net, and r17's balance on global routes put
   no buffer in (638.4 to 811.5 ps at SS); with the count held at zero the
   same tree, in a scratch session at four threads, ended at 774.0 to
   808.9 ps (1st to 99th percentile 776.2 to 802.4 ps).
6. Each macro clock pin is hung on the tree net whose arrival comes
   closest to its target. For a lane the target is the mean register
   arrival less the lane's own insertion delay, read from the lane's
   ``clock.txt``, so the lane registers and the engine registers see the
   same edge. For an SRAM it is 60 ps ahead of the registers, which helps
   its 50 ps input hold and gives the read path that time. A net more
   than 40 um from the pin counts its distance as error, because SRAM
   clock pins hung up to 100 um away saw over 100 ps of slew in r12.
   The macro's own pin load and wire make it later than the net it joins,
   so the miss is measured once the pins are hung, and every macro off by
   more than 10 ps is hung again against a target moved by its miss.
   Port registers stay where the balanced tree puts them. Until r13 the
   engine hung them on their own buffers at the mean arrival
   (``port_clocks.tcl``), because the unbalanced tree put the ``re_data``
   registers 96 ps after the mean. On the balanced tree that step left
   them 57 ps off the mean, worse than the tree itself, so it was removed.
7. ``scan_order.tcl`` puts the flops of each scan chain in tree order.
   Stitched by location, neighbours in a chain often hang on leaf buffers
   whose clock paths part high in the tree, and with the 5% derate on the
   uncommon part of the clock path their scan path misses hold at FF. The
   flops below each tree net are kept together, the subtree nearest the
   chain's fixed last flop first, and the flops on one net in the order
   that keeps the scan wire shortest. Lane segments, ports and the last
   flop stay where they are. Only scan input pins move, and a buffer left
   with no load is removed. The step rewrites ``scan_chains.json``.
8. The constraints are read again with ``::clock_tree_built`` set, so that
   the port budgets count from the mean clock arrival of the tree.
9. Setup is repaired, then hold with a 10 ps margin, because flat timing
   reads a block's hold a few ps worse than the block alone.

``clock_report.tcl`` writes the insertion delay and skew at the level's
own register clock pins to ``clock.txt`` for each clock: late arrivals at
the slow corner and early ones at the fast corner. Macro pins are left out.

Power grid
==========

The lane has M1 and M2 rails, M5 straps (0.12 um wide, 5.4 um pitch) and M6
straps (0.288 um, 5.4 um pitch). The M6 straps are its supply pins.

The engine has the same rails and M5 straps, and an M8 and M9 mesh on
top: M8 straps of 0.6 um at a 10.8 um pitch and M9 straps of 1.6 um at a
21.6 um pitch. M5 crosses M8, so one stacked via joins them, and M6 and M7
stay free for signals. The stack's M6 landing is as tall as the M8 strap
is wide, and M6 may be 0.64 um wide at most (M6.W.2). With 1.6 um M8
straps in r12, the DRC deck found 236 such landings in the windows that
it ran, so M8 now has twice as many straps of 0.6 um. The SRAM supply pins are
M4 straps, which the M5 straps cross inside a 2 um macro grid. The lane's
M6 pins run parallel to M8, so a macro grid over each lane adds M7 straps
(0.544 um, 10.8 um pitch) that carry the supply from M8 down to M6. The
vias from M6 and M5 upward use a cut pitch of 0.34 by 0.08 um and those
from M8 to M9 one of 0.114 um, because the default arrays break the via
spacing rules.

The static drop allowed is 3% of the supply, shared as 2.5% for the engine
grid and 0.5% inside the lane, because the two drops add. At 0.7 V that is
17.5 mV and 3.5 mV. The SRAM estimates give 4 x 4.5 + 4 x 2 + 3 = 29 mW.
The M8 and M9 straps were sized so that the mesh alone stays well under
the engine share, and the lane's short M5 and M6 straps carry only the
lane's own current. No drop has been computed yet, so these widths are
estimates until the sign-off IR run.

Constraints
===========

Both levels have one constraints file that the flow reads, and one file per
sign-off mode that sets ``csi_mode`` and reads it. All times are in ps and
all loads in fF.

=============================  ======  =====================================================
File                           Mode    Test pins
=============================  ======  =====================================================
``csi_engine.sdc``             flow    ``test_mode`` and ``scan_en`` free
``csi_engine_func.sdc``        func    both held at 0
``csi_engine_shift.sdc``       shift   ``test_mode`` and ``scan_en`` at 1, both clocks
                                       at 10 ns; plain OpenSTA then times no register
                                       behind a clock gate (see below the table)
``csi_lane.sdc``               flow    free
``csi_lane_func.sdc``          func    both held at 0
``csi_lane_shift.sdc``         shift   ``test_mode`` and the scan flops' SE pins at 1,
                                       ``scan_en`` free, clock at 10 ns
=============================  ======  =====================================================

Sign-off times the registers behind the engine's clock gates held open in
shift. Plain OpenSTA passes no rising edge through an ICG whose SE pin is
held at 1, so an OpenSTA session must release ``scan_en``, hold the scan
flops' SE pins at 1 and give ``scan_en`` the tester's budget against each
shift clock, as the shift sessions of ``scripts/flat_sta.tcl`` do.

The lane's views are written in a fifth mode, ``views``, which is ``func``
without the input driving cell. ``write_timing_model`` would otherwise add
the driver's delay to every arc, and the engine times its own drivers.

Clocks
------

==========  ================  ===========  ==========
Clock       Period            Setup unc.   Hold unc.
==========  ================  ===========  ==========
``clk``     904.2 (10,000)    27           8
``hclk``    2,500 (10,000)    75           8
==========  ================  ===========  ==========

Periods in parentheses are those of shift mode. Every cell and net has a
derate of 0.95 early and 1.05 late. The SRAMs have a typical view only, so
they get 0.90 and 1.10.

Port budgets
------------

Every port is driven by ``BUFx4_ASAP7_75t_R`` and every output has a 10 fF
load. Port delays count from the mean clock arrival at the port registers
(``at_mean_arrival``). Minimum delays are 0.

=======================================  =========  ======  =======
Ports                                    Clock      Input   Output
=======================================  =========  ======  =======
``re_*``, ``ch_*``                       clk        410     410
``rpt_*``                                clk        450     450
``ahb_*``                                hclk       1,250   1,100
``scan_in``, ``scan_out`` 0 to 6         clk        40%     40%
``scan_in[7]``, ``scan_out[7]``          hclk       40%     40%
lane inputs and outputs                  clk        400     400
every port in shift mode                 its own    4,000   4,000
=======================================  =========  ======  =======

Each side of a lane port owns half of the period, 452 ps. The lane keeps
52 ps of the outer half back for the skew between its tree and the
engine's, so its ports see 400 ps outside.

Two handshake paths have no port register. ``rpt_ready`` reaches the read
pointer and the two occupancy flops of the report's two-entry output
buffer (904.2 - 450 - 27 = 427 ps left), and
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` feed the registers behind
``ahb_hreadyout``, ``ahb_hresp`` and the address phase (2,500 - 1,250 - 75
= 1,175 ps). Both are ordinary constrained paths.

Exceptions
----------

* Every path between ``clk`` and ``hclk`` has a ``set_max_delay`` of 900 ps
  with ``-ignore_clock_latency`` and no hold check. No clock groups are
  used, so the bound stays on every crossing.
* ``rst_n`` and ``hresetn`` get the same 900 ps bound and no hold check.
* In the flow only, ``scan_en`` and ``test_mode`` are bounded by 4,000 ps
  and have no hold check. They switch only between shift cycles, and a
  one-period bound made repair build the ``scan_en`` tree of every flop for
  a timing that no mode needs (the lane's first run missed by 548 ps at a SE
  pin before this).

Checks
======

``scripts/check_floorplan.py LEVEL DB`` runs in ``openroad -python`` and
fails when the placed level breaks one of these rules:

* starting utilization within 1.5 points of 60% (lane) or 54% (engine),
  taken from ``floorplan.odb``
* every instance placed, every macro fixed, inside the core and apart
* no placement row within 2 um of a macro (cells before legalization may
  still cross the keep-out, rows never do)
* every pin on its edge and layer as in the table above
* SRAM pairs with their pin edges facing each other, the estimator pair on
  the south edge and the sample pair on the north edge east of it (each
  within one row, because ``place_macro`` snaps pins to the tracks), covariance
  SRAMs below it, ``ram_score`` on the east edge at R0, lanes in one column
  at R0 with 14 um channels
* top signal layer M5 (lane) or M7 (engine), supply wires up to M6 (lane) or
  M9 (engine) with the straps present, supply pins on M6 (lane) or M8 and M9
  (engine)
* no flop without scan, and SE of every scan flop and clock gate fed from
  ``scan_en`` through buffers only

The gpl stage stops on an unconstrained endpoint, the pdn stage on a
supply pin that does not reach the grid, and ``make ci-flow`` on any STA
warning that a name in the constraints matched nothing.

Routing
=======

In the engine, the grt stage first trims the hold buffer chains on the
input ports (``flow/scripts/hold_trim.tcl``). The tree stage's hold repair
left up to ten ``BUFx2`` in a row on the ``re_data`` inputs with about
150 ps of hold slack to spare at the fast corner, and at the slow corner
each costs about 60 ps, so these paths failed setup by up to 205 ps. Each
chain is cut back from the port for as long as the removed buffers' early
delay leaves 15 ps of hold slack through the chain. On the tree database
of r11 this took out 106 buffers and moved the worst setup slack at
placement parasitics from -194.2 to -6.4 ps. The hold repair further down
adds back whatever falls short.

The grt stage then routes globally with a 25% capacity reduction on every
layer and repairs slew and capacitance with 15% to spare, and setup with
a 15 ps margin, on global-route parasitics. The setup repair tries Vt
swaps first. A clock gate whose enable still misses goes to SLVT, since
the repair leaves the gates' flavour alone. A gate whose enable then has
less than twice the setup margin gets a ``BUFx2`` (SLVT,
``gate_skew_*``) ahead of its clock pin, one a round for up to four
rounds, as long as the registers behind the gate launch with 40 ps to
spare. The gating check compares the enable with the gate's own clock
pin, which the tree reaches before the gate's registers by the gate's
delay and the buffers below it, so the buffer delays the gate and its
registers together and the enable gains its delay. Hold is then repaired
to a 15 ps margin. Each edit is followed by an incremental route of the
cells that moved. A gate whose enable misses only on the last route gets
up to two more buffers, followed by hold repair and another incremental
route. Detailed routing starts only with setup and hold met on
global-route parasitics and no overflow; otherwise the stage keeps its
database as ``grt_unmet.odb`` and fails. The lane routes on M2 to M5 and
the engine on M2 to M7.

In r25 the regenerator's fine gate ``regen/_4257_`` took its clock 192 ps
before the RE port register that launches its enable across the die, and
the stage ended at -15.5 ps on that enable with the gate already SLVT. In
r26 the stage put three buffers ahead of that gate (its enable at -17.4,
-0.5 and 13.6 ps before each) and one each ahead of ``whiten/_23509_``
and ``regs/_3068_``, and ended at setup +15.2 ps and hold +13.3 ps. The route stage runs the detailed router for up to 64
iterations and writes ``route.odb`` before anything else touches it. The
final stage then adds filler cells of all three Vt flavours (each row's
implant must be continuous, and a single flavour stopped the filler with
DPL-0050), writes the database, DEF and netlist, and only then extracts
parasitics with the platform's OpenRCX rules, because extraction drops the
router's patches. Its reports read that SPEF at both corners.

Between the route and the final stage, the eco stage times the routed
database on extracted parasitics (``flow/scripts/eco.tcl``). The
extraction runs in an openroad session of its own
(``flow/scripts/extract.tcl``), for the same reason, and the eco session
reads its SPEF at both corners. First the stage trims the
spread of the ``clk`` registers' insertion delay at SS
(``flow/scripts/clock_trim.tcl``). Every clock buffer of the tree is
SLVT and every clock gate RVT, and the Vt flavours of a cell share size
and pins, so a slower flavour delays a subtree with no new wire. Each
round takes the earliest register and swaps the highest cell on its clock
path that has a slower flavour and whose registers stay short of the
latest register's arrival by 3 ps; a swap that carries any of them past
it is undone. The rounds stop once every register lies within 45 ps of
the latest, 5 ps inside the goal of 50 ps. On r21's routed engine (r23)
six swaps took the spread from 67.4 to 43.4 ps with setup unchanged and
the hold miss on the extraction from -10.6 to -5.1 ps
(``runs/r23_clock_trim.rst``). A database that meets setup and hold at
both corners with nothing to trim or rename is passed on unchanged, byte
for byte; the lane's is. One that misses gets setup repair and then hold repair to a 5 ps margin, with
the global router in incremental mode. A pin over its Liberty slew or
capacitance limit on the extraction counts as a miss too. Each net with
such a pin gets one ``BUFx4`` halfway between its driver and the loads
over the limit, which it then drives (``flow/scripts/buffer_loads.tcl``),
since ``repair_design`` stopped on the routed engine with RSZ-0074.

The setup repair is limited to Vt swaps and upsizing. On a routed
database ``repair_timing`` takes its parasitics source as detailed
routing and builds the trees of the nets that it edits from global
routes. On the engine of r12 every sequence that we tried, buffering or
not, stopped at its first pass with RSZ-0074 ("Failed to build tree from
global routes") on the same net, and a full global route ahead of the
incremental one did not help. With Vt swaps alone (44 cells) the same
database went from -25.3 to +1.1 ps of setup slack in a test session,
and hold repair then added 30 buffers and reached its 5 ps margin. In
r13 the stage swapped 3 cells and added 139 hold buffers, and read
+2.4 ps of setup and +5.1 ps of hold before the reroute. Where ``repair_timing`` gives up on hold
(RSZ-0064, as it did at the engine's global route in r13), the stage
puts one ``BUFx2`` at the pin of every endpoint still short of the margin,
in up to six rounds, as long as that pin has 40 ps of setup slack.

Before any buffer goes in, hold misses are mended by Vt swaps too: each
round reads the paths below the 5 ps margin at FF and walks each one from
its endpoint back to its launching register, and every cell on the way
whose output keeps 15 ps of setup slack is moved to the next slower
flavour (SLVT to LVT, LVT to RVT), until the endpoint meets the margin.
After ``replace_cell`` the running worst slack of the search kept stale
entries (-1545.7 ps of setup where a full path search read +1.8 ps, in a
scratch session on r16's routed engine), so each round invalidates the
arrivals before the worst slacks are read. In that session 68 swaps took
hold from -13.5 to -4.9 ps, and the cells left on the five remaining
paths, from the regenerator's late subtree, were RVT already. Only if
setup or hold still misses after the swaps does the stage go on to
upsizing and hold buffers, which need new wires. A Vt swap keeps the cell's footprint and pins,
so swapped cells keep their wires. Ending the incremental global route,
however, destroys the detailed wires of every net that it takes as
changed, a swapped cell's nets included: in r20f the 56 hold swaps cost
182 nets their wires that way, besides the 13 nets of the one limit
buffer. So every wire is detached from its net while the repair works
and put back afterwards, except on the nets that the repair changed; in
r21 the same repair sent 13 nets to the reroute. Every other cell that existed before
is locked while the new and upsized cells are legalized, the wires of
every net on a new, upsized or moved cell are destroyed, and the global
and detailed routers route those nets again. The signal nets of every cell
within 1 um of such a cell, in its row and the rows beside it, are
rerouted too, because in r16 the router stopped with DRT-1231 on the scan
input of an untouched flop beside the new cells. That did not cure r16's
stop, which came back on the same pin.

The detailed route runs in an openroad session of its own
(``flow/scripts/eco_route.tcl``) from the repaired database with its
global routes, written as ``eco_unrouted.odb``. A plain
``detailed_route`` reworks every wire on the die: on r19's engine one
inserted buffer cost 22 minutes an iteration with 2,849 violations after
the first. So the session routes only the nets without a complete wire,
and holds every other signal net as a special net whose wire the router
treats as fixed shapes. For the time of the route each held net's wire is
copied into special wires, its guides and its pins' preferred access
points are taken off (with a special net's guides in place the router
stopped with DRT-0218, and with the access points in place it crashed
while writing them back), and all of it is put back afterwards.

The router does not apply the corner-to-corner spacing rule of M2 and M3
against special shapes. In r20f it rerouted 195 nets with 0 violations
in its own view, and sign-off then read 19 corner spacing violations in
its routing check and 12 markers of M2.S.6 and M3.S.6 in the windows that
its DRC deck sampled, each between a rerouted net and a held wire.
``drt::check_drc``, run with every wire regular again, reported Corner
Spacing in each of three marker areas that it was tried on. So the route
runs in rounds: after each one the held wires are restored and
``check_drc`` runs on boxes around the routed nets (on the whole engine
die it took more than 22 GB and was stopped). Every net named in a
violation, held or routed, clock nets included, loses its wire, and the
next round routes those nets with the rest held again, at most four
rounds. At the end every held wire must be exactly as it was read and
every routed net must reach all its pins, or the session stops without
writing a database. On a test eco of the lane (three buffers and a Vt
swap, 78 nets unwired, 3 threads, before the rounds) it routed 82 nets in
1,010 s with 0 violations, where the plain reroute stopped with DRT-1231
after 1,586 s. In r21 on the engine it routed 13 nets in one round with
0 violations from the router and from ``check_drc``.

When the router stops with DRT-1231, the eco stage reads the pins that
it named from that session's log, destroys the wires of every signal net
on those pins' instances (clock nets keep theirs), and routes again, at
most four times; the nets so added are listed in ``eco_unwire.txt``. A
stop with any other message, or a DRT-1231 on an instance whose nets were
unwired already, ends the stage with an error. If the repair stops anyway,
the routed database is passed on unrepaired with an ``eco:`` line that
says so. The final stage extracts the result and reports its timing.

The GDS is merged by KLayout from ``final.def``, the three cell libraries
and, at the engine, the lane's GDS. The fakeram macros have no layout in
the platform and stay empty cells.

Lane views
==========

The lane's Liberty is written from ``final.odb`` and ``final.spef`` with
propagated clocks, in one openroad session per corner, so each view has its
own corner's clock-to-output and the clock pin's insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``.

The engine's floorplan and placement use early views, written the same way
from the placed lane with estimated wires and an ideal clock. They only
steer the engine's timing-driven placement and repair. The engine's clock
tree and every stage after it read the routed views.

The abstract LEF is written from the lane's ``gpl.odb``, where its pins
are placed, and widens every obstruction to the whole die. The grid already
occupies M1 to M6, so the abstract depends on the outline and pins only. (In one run the lowest wire
of the lane moved an obstruction edge by 36 nm, and the engine had to be
placed again.) The views stage writes the abstract again from the routed
lane and stops if it differs. It did so once, when the abstract was still
taken from the grid database, before the pins were placed.

Open points
===========

* Moving far leaf buffers to their sinks (r13) puts the long clock wire
  upstream, on nets of many loads. At the engine's global route two
  flops a micron apart then saw 165 ps of clock skew at FF, and hold
  repair gave up at -27.9 ps (``runs/r13_engine_repairs.rst``). The move
  should give way to splitting a far leaf net, or clock nets should be
  routed on the layers that the tree's wire estimate assumes.
* Long nets are not buffered ahead of detailed routing beyond what
  ``repair_design`` does with its 15% margin, although its estimate read
  a 123 um net of r19 more than 20% short of the extraction. Two fixes
  at global route were tried in r20 and withdrawn. A length bound in
  ``repair_design`` (80 um, then 100 um) made the setup repair after it
  go down to about -500 ps at a clock gate enable. One ``BUFx4`` on each
  net over 100 um whose loads saw more than 150 ps (205 nets in the
  engine) was withdrawn after a scratch session read -2,416 ps of setup,
  but that session had loaded the lane's early views, whose clock pin
  carries the 1,176 fF of every lane flop, so the figure was not the
  flow's and the fix has had no fair trial. Such a net is left to the eco
  stage, which buffers each net with a pin over its limit on the
  extraction; in r20f and r21 that mended r19's slew miss
  (``runs/r21_engine_eco.rst``).
* The eco reroute's router still loads the whole die: with 13 nets to
  route it took most of r21's 910 s eco stage. Held wires keep only the
  default spacing against clock nets with a non-default rule (54 such
  nets in the lane).
* The tree builder clones the regenerator's root gate and two of its
  fine gates under slashed flat names (``clone_1_cg_regen/icg``,
  ``clone_1_regen/_4307_``). Up to r21 the eco and final sessions warned
  STA-1650 on them and timed those nets without their wires; since
  043ffa8 the eco stage escapes the slash (Clocking). The tree stage and
  global route still time them on estimates, which do not go through a
  SPEF.
* The clock trim balances the late arrivals at SS only. On r23 the
  ``clk`` registers spread over 43.4 ps at SS but 60.3 ps at TT and
  69.4 ps at FF (r21: 74.3 and 76.9 ps). It can only slow subtrees down,
  so the latest register sets the bound: on r23 the whitening registers
  behind the repeaters ``wire10329`` and ``wire10328`` (770.6 ps at SS).

* The lane is 25,449 cells against the 9,000 of the plan (and the ceiling
  of 18,000), and the rest of the engine 82,436 against 23,000 (ceiling
  46,000). The outlines above follow the real sizes, so the floorplan holds,
  but both cell limits are missed.
* The engine's tree balances its registers to a mean of 569 ps with
  162 ps between the earliest and latest register at the slow corner (r11).
  The builder balances the gated subtrees against each other with long
  chains of delay buffers (14 in a row at the root of the free-running
  tree), and ``-balance_levels`` changed nothing. About 5,200 endpoints
  then need hold buffers, many of them scan inputs, and 11,654 went in.
  The chains pad every branch to the latest gated subtree. In r16 those
  were the regenerator's, behind fine gates placed far from their
  registers (Clocking, step 2); with ``-no_insertion_delay`` the builder
  adds no chains but puts the clock gates on its register tree, and in a
  scratch session on r16's placement the registers then spread from 259
  to 984 ps at SS, so that option was not taken.
* In r11 the ``re_data`` paths missed setup by up to 280.5 ps after
  global route, in the strip behind the crowded west pins. The pin spacing
  above is the fix, and it has been tried through global placement only.
* With 5% derates on a 570 ps tree and an input hold budget of 0 against
  the mean, a port register right at the mean still needs about 60 ps of
  hold delay at the fast corner, which costs about 170 ps at the slow
  corner.
