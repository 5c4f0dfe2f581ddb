=================
Integration notes
=================

``csi_engine`` is delivered as a hard macro with ``N_LANES`` = 2, and the
modem die holds two instances of it, one per carrier. Both instances are
the same macro, with the same layout, netlist and timing views. Each one
needs its two clocks, two active-low resets, the three streams and an
AHB-Lite port, and nothing else. The ports, the registers and the bus
behaviour are described in the Engine interface.

Outline and orientation
=======================

The outline follows from the synthesized netlist. The floorplan stage sizes
the core for 54% starting utilization, with the SRAMs and the two lanes
counted at their full outlines, shapes it at 1.5:1, rounds the height up to
whole rows of 0.27 um and the width up to whole sites of 0.054 um, and adds
1.08 um on every side for the pins. The core is never made lower than the
lane column plus 16 um, which with two lanes of 61.02 um and a 14 um
channel is 152.04 um, so at two lanes the 1.5:1 shape sets the height.

In r28, the run behind these notes (``runs/r28_clean_run.rst``), the
floorplan stage counted 11,776.9 um2 of cells and 20,602.4 um2 of macros
(Layout figures and flat timing, Layout figures). That gives 59,962 um2
of core, 199.94 um of height at 1.5:1, rounded up to 741 rows, so the core
is 299.754 x 200.07 um and the die 301.914 x 202.23 um (61,056.1 um2 in
r28's sign-off). The outline goal of
sign-off holds the die to 61,600 um2 at most.

Each instance may be placed at R0, MX, MY or R180. A quarter turn is not
allowed, because the pins on the west and east edges are on M4 and those on
the north and south edges on M5, and the M8 and M9 straps follow the kit's
preferred directions (M8 horizontal, M9 vertical). Mirroring moves the
interfaces between edges as below.

===========  ==================  ==============  ===================  ========================
Orientation  ``re_*``, ``ch_*``  ``rpt_*``       ``ahb_*``, ``hclk``  ``clk``, resets, scan
===========  ==================  ==============  ===================  ========================
R0           west                east            north                south
MY           east                west            north                south
MX           west                east            south                north
R180         east                west            south                north
===========  ==================  ==============  ===================  ========================

The macro has only been built and checked on its own, at R0. No run has
placed it mirrored yet.

Pins
====

The pin placer puts every pin on the die edge of its interface, at least
0.9 um from the next, and the gpl stage moves each one along its edge next
to the cells it serves. Pin positions therefore change from run to run,
and the chip must take them from the abstract of the run it integrates.

===============================================  ====  ======  =====  ==============================================
Ports                                            Pins  Edge    Layer  Range along the edge
===============================================  ====  ======  =====  ==============================================
``re_*``, ``ch_*`` (``ch_ready`` included)       205   west    M4     whole edge, in r28 ``re_*`` 0.7 to 102.9 um
                                                                      and ``ch_*`` 103.8 to 196.8 um
``rpt_*`` (``rpt_ready`` included)               67    east    M4     whole edge, in r28 69.1 to 129.3 um
``ahb_*``, ``hclk``, ``hresetn``                 88    north   M5     from 2 um east of ``ram_smp1`` to the east
                                                                      end of the core
``clk``, ``rst_n``, ``test_mode``, ``scan_en``,  20    south   M5     from 2 um east of ``ram_nest1`` to the west
``scan_in``, ``scan_out``                                             side of ``lane_0``
===============================================  ====  ======  =====  ==============================================

The 380 signal pins are the 380 port bits of the netlist. The r28 figures
are from its routed DEF and count from the south end of the edge.

Layers, keep-outs and halo
==========================

The macro's cells, signals and lower supply grid use M1 to M7, and its
upper supply grid is on M8 and M9. The abstract has one obstruction over
the whole die on each of M1 to M7, so the parent must not place or route
anything there over the macro. On M8 and M9 the abstract carries only the
VDD and VSS straps, which are the macro's supply pins. The parent may route
over the macro on M8 and M9 in the gaps between strap pairs, which leave
9.2 um of every 10.8 um free on M8 and 18.0 um of every 21.6 um on M9, with
the kit's spacing to the straps. Note that the macro was extracted without
any parent wire above it, so a parent wire on M8 over the macro adds
coupling to its M7 signals that the delivered parasitics do not contain.

The core sits 1.08 um inside the die, and the macro needs no keep-out of
its own beyond that margin. The parent keeps its cells clear of the pin
edges with a placement halo of its own choosing, so that every pin can be
reached on M4 or M5. Every edge carries pins, so the channel between the
two instances must take the pins of both facing edges. One layout that
keeps that channel narrow stacks the instances, the upper one at R0 and the
lower one at MX, so that only their ``clk``, reset and scan edges (20 pins
each) face each other, and the two ``clk`` pins sit close together for the
chip's clock tree. No run has measured a channel width between instances,
and the halo is set by the chip's own routing.

Supply
======

The macro has one supply, VDD and VSS at 0.7 V nominal, and no power
switch. Its M1 and M2 rails rise through M5 straps to an M8 and M9 mesh,
and the straps of that mesh are its supply pins.

=====  ==========  =====  ==============  ======  ======
Layer  Direction   Width  VDD to VSS gap  Pitch   Offset
=====  ==========  =====  ==============  ======  ======
M8     horizontal  0.6    0.4             10.8    5.4
M9     vertical    1.6    0.4             21.6    5.4
=====  ==========  =====  ==============  ======  ======

Widths and distances are in um, and the offset is the grid script's setting
for the first pair. The exact shapes are the VDD and VSS pins of the
abstract. The chip's grid must be checked against them for each instance as
placed, because a mirrored instance has its straps at mirrored positions.
The simplest connection continues the chip's own M8 and M9 straps over the
instance at the same pitch and offset. We used 0.6 um M8 straps because the
M6 landing of the stacked via from M5 to a 1.6 um M8 strap broke the
maximum M6 width (M6.W.2) in r12.

The static drop allowed inside the macro is 2.5% of the supply (17.5 mV),
the engine grid's share of a 3% budget of which the lanes keep 0.5%.
Whatever the chip's grid loses before the straps comes on top. r28's
sign-off run gives 1.73% (12.08 mV), fed over the 14 pin shapes of each
supply on M9 with ideal supplies there.

The same run gives 92.78 mW per instance at TT on the workload, of which
84.34 mW is in the lanes and SRAMs. The SRAMs are taken
at 4.5 mW per 256x128, 2 mW per 128x64 and 3 mW for the 256x64 in the power
and drop figures. These are estimates, because the kit's SRAM models are
abstract and carry typical timing only.

Clocks and resets
=================

``clk`` runs at 1105.92 MHz (36 times the 30.72 MHz sample rate) and
``hclk`` at 400 MHz. The two are asynchronous to each other, and every
crossing inside the macro is synchronized and bounded to one core period.
Both resets are asynchronous at the pins and are synchronized inside, so
they may be asserted at any time. Every flop takes its reset
synchronously, so a reset only acts while its clock runs, and the pin must
stay low for at least two cycles of its clock to pass the two-flop
synchronizer. ``hresetn`` must be released on an ``hclk`` edge, as AHB-Lite
requires. A transfer in the first cycle after release is held until the
internal reset has released and then completes. The core reset is stretched
to 16 core cycles inside the macro and the fabric reset to four ``hclk``
cycles, and every root clock gate is open while the core reset lasts, so
every flop is reset, the lanes included.

``hclk`` may start first, but the engine must not be accessed until ``clk``
has run for 16 cycles with ``rst_n`` low. Until then the core reset and the
running level, which STATUS shows and START is checked against, are
``clk`` registers with no defined value. STATUS is undefined, and a START may
complete OKAY and be lost once ``clk`` runs. The 16 cycles cover the pin
synchronizer and the stretch register (three edges), the flops behind the
root gates (two more) and the two-flop synchronizers into ``hclk`` (three
``hclk`` cycles). The two resets may be released in either order. We
recommend this sequence at power-up:

#. Start ``clk`` and ``hclk`` with both resets low, and hold ``rst_n`` low
   for at least 16 ``clk`` cycles.
#. Release ``rst_n`` and ``hresetn`` in either order.
#. Read STATUS until CORE_RESET is clear, then configure and write START.

After those 16 cycles, a START while the core is in reset gets ERROR, so
software can also simply retry. Note that the crossings count on the
nominal ratio of the clocks. The 16-cycle core stretch is visible in the
fabric for about five ``hclk`` cycles, so a slower ``hclk`` must be checked
against it first.

A core reset alone aborts the running report. The engine then shows idle,
accepts a new START and, once armed, discards serving channel beats until
``ch_first`` arrives with the report number of the next locked RE report. A
fabric reset alone restores the registers and lets a running report finish
with the configuration it captured, while START and debug reads get ERROR.

Clock insertion delay
=====================

The port budgets count from the mean clock arrival at the port registers
and not from the ``clk`` pin. The register whose arrival is nearest that
mean is the reference register of each budget, and its arrival after the
pin is the insertion delay that the chip's tree must allow for. Either the
chip's tree delivers the edge to the ``clk`` pin early by that delay,
relative to the chip flops that talk to the instance, or the chip's side of
every budget shrinks by it. These figures are from the hand-off views of
the routed engine of r28
(``scripts/check_engine_model.sh``, which names each reference register),
late and early at each corner, without OCV derates:

=======  ==================================  ==================================
Corner   ``clk`` reference, late / early ps  ``hclk`` reference, late / early ps
=======  ==================================  ==================================
SS       672.1 / 651.8                       145.7 / 140.2
TT       512.0 / 498.1                       111.2 / 107.5
FF       423.0 / 412.5                       92.4 / 89.7
=======  ==================================  ==================================

The reference registers are ``report/u_sums/word_sum[3][62]`` at SS,
``canc/base[0][67]`` at TT and ``whiten/chan_re[2][9]`` at FF for ``clk``,
and registers of the AHB register block for ``hclk``
(``regs/set_diag_load[14]`` at SS, ``regs/set_sample[21]`` at TT and
``regs/debug_data[21]`` at FF). r28's final stage reports these arrivals at all registers on its
extraction:

=======  =========  ==================  ======  ==================  ======
Clock    Registers  Late (SS) ps        Spread  Early (FF) ps       Spread
=======  =========  ==================  ======  ==================  ======
clk      11,651     683.9 to 728.6      44.7    367.7 to 413.2      45.5
hclk     227        148.5 to 156.2      7.7     79.4 to 87.5        8.1
=======  =========  ==================  ======  ==================  ======

The two instances have the same insertion delay, and
the skew between their ``clk`` pins is the chip's, since no path inside the
macro joins them.

Streams
=======

The RE stream has no backpressure. The front end must send the 5,200 beats
of a report in the order of the specification's stream order table, with
``re_first`` and the report number on beat 0. Beats may come in every cycle.
REs that arrive while the engine is not armed are dropped, and those of a
report's counting window (Engine interface, Start and busy) are counted in
DROPPED, so the front end needs no knowledge of the engine's state.

The serving channel source must hold a beat until ``ch_ready`` takes it,
and must send ``ch_first`` with the same report number as the RE stream.
A source that runs a report ahead of the RE stream loses that report,
because the engine discards unmatched reports until the numbers agree.

The report sink may stall with ``rpt_ready``. A report is four beats with
``rpt_last`` on the fourth, and the report number comes back in beat 0. The
beats leave through a two-entry output buffer, which holds the next beat
while the sink takes the current one. A beat is taken in every cycle in
which ``rpt_valid`` and ``rpt_ready`` are both high, and the next beat, or
``rpt_valid`` low after the last, appears in the following cycle. A sink
that holds ``rpt_ready`` high therefore takes one beat per cycle.

Timing at the boundary
======================

The ``re_*`` and ``ch_*`` inputs go straight to port registers, and
``ch_ready`` and ``rpt_valid`` are flops. ``rpt_data`` and ``rpt_last``
leave the two entries of the report buffer through one multiplexer selected
by the ``read_entry`` flop. ``rpt_ready`` is not registered at the pin, and
it reaches only three flops of that buffer, its read pointer
``read_entry`` and its occupancy flops ``rpt_valid`` and ``buffer_full``.
On the AHB port, ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` decode
straight into the registers behind ``ahb_hreadyout``, ``ahb_hresp`` and
the address phase, so that IDLE transfers complete with no wait state and
a read never returns stale data. Write data is taken through the register
enables, and read data leaves the registers through the read multiplexer.
Registering ``rpt_ready`` or the AHB controls would lose or repeat a beat
or a transfer.

The budgets below are the external delays of the sign-off constraints,
counted from the reference arrival. Minimum delays are 0 on every port.
Each budget assumes that the far side is a flop next to the pin, clocked at
the reference arrival, so at the chip level a 410 ps input budget on
``ch_data`` is 410 ps plus the ``clk`` reference arrival after the edge at
the ``clk`` pin.

================================  =====  ========  =========  ===========  =========================================
Ports                             Clock  Input ps  Output ps  Left inside  Assumption
================================  =====  ========  =========  ===========  =========================================
``re_*``, ``ch_*`` inputs         clk    410                  467          front end adjacent, pin to port register
``ch_ready``                      clk              410        467          front end adjacent, flop to pin
``rpt_ready``                     clk    450                  427          sink adjacent, pin to the three buffer
                                                                           flops
``rpt_valid``, ``rpt_last``,      clk              450        427          sink adjacent, flop and buffer
``rpt_data``                                                               multiplexer to pin
AHB inputs                        hclk   1,250                1,175        manager and interconnect take half the
                                                                           period
AHB outputs                       hclk             1,100      1,325        response path of the interconnect
``scan_in``, ``scan_out`` 0 to 6  clk    40%       40%                     tester, 4,000 ps in shift, 361.7 ps in
                                                                           function
``scan_in[7]``, ``scan_out[7]``   hclk   40%       40%                     tester, 4,000 ps in shift, 1,000 ps in
                                                                           function
================================  =====  ========  =========  ===========  =========================================

What is left inside is the period less the budget and the setup
uncertainty (27 ps on ``clk``, 75 ps on ``hclk``). Every input is driven by
a ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF, and every cell and
net carries 5% OCV. ``test_mode`` and ``scan_en`` are static and are held
at 0 in function. In shift both are held at 1 on their ports. Sign-off
times the registers behind the clock gates held open; plain OpenSTA passes
no clock through an ICG whose SE pin is held at 1, so there those
registers go untimed (see Hand-off views). ``rst_n`` and ``hresetn`` are bounded
only inside, to 900 ps from the pin to their synchronizers, with no hold
check. The budgets apply to both instances alike.

Registers
=========

Each instance is a 4 KB AHB-Lite subordinate (``ahb_haddr`` is a 12-bit
byte address) with the registers of the Engine interface, Registers, and
the bus behaviour of its AHB-Lite behaviour section. Only word transfers are
accepted. ID reads 0x4B43 in bits 31 to 16, version 1 and ``N_LANES`` on
both instances, so software tells them apart by address alone. A debug read
holds ``ahb_hreadyout`` low for about seven wait states, and at most 16
``hclk`` cycles before it ends with ERROR, which stalls a bus that the two
instances share for that long.

Test
====

Every flop is a mux-D scan flop, joined into eight chains per instance after
placement (Scan and test, Chains). There are no lockup latches and no
compression. A tester shifts at 10 ns on both clocks, with ``test_mode`` and
``scan_en`` high. In test mode both reset trees follow their pins, past the
synchronizers and stretchers. The clock gates are opened by ``scan_en``, so
every flop sees the shift clock. SRAM chip enables are held low while
``scan_en`` is high, and the SRAMs are in no chain. ``test_mode`` and
``scan_en`` are static in functional use and must be tied low, or driven
low by the test controller.

The chains below are those of r28's routed netlist, on which the scan
shift check passes every chain in 5,532 shift cycles (Scan and test,
Scan shift check). The lane segments head chains 0 to 3. The scan flops
invert at every stage, so chains 0 to 5, which have an even number of
inversions, return their pattern as it went in, and chains 6 and 7 return
it inverted.

=====  ========  ============================================  ======
Chain  Clock     Contents, from ``scan_in``                    Flops
=====  ========  ============================================  ======
0      ``clk``   ``lane_0`` chain 0 (1,871), then core flops   2,734
1      ``clk``   ``lane_0`` chain 1 (1,870), then core flops   2,734
2      ``clk``   ``lane_1`` chain 0 (1,871), then core flops   2,734
3      ``clk``   ``lane_1`` chain 1 (1,870), then core flops   2,734
4      ``clk``   core flops                                    2,734
5      ``clk``   core flops                                    2,734
6      ``clk``   core flops                                    2,729
7      ``hclk``  every ``hclk`` flop                           227
=====  ========  ============================================  ======

From ea338ba the tree stage reorders the flops within each chain along the
clock tree. The lengths and the lane segments at the head stay as they
are. Capture has not been simulated and no ATPG has been run, so there is
no fault coverage figure yet.

Two instances
=============

Nothing differs between the two instances inside the macro. Every view,
the register map and the ID value are the same. What differs is at the
chip, and the integrator must provide it:

* A separate ``ahb_hsel`` for each instance from the chip's address decoder.
  ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
  ``ahb_hwdata`` and ``ahb_hready`` may be shared, and ``ahb_hrdata``,
  ``ahb_hreadyout`` and ``ahb_hresp`` go to the bus multiplexer per
  instance.
* A separate ``rst_n`` per instance, so that one carrier's engine can be
  reset without the other. ``hresetn`` may be the fabric reset of the bus
  for both.
* Each instance's own RE, serving channel and report streams, each with its
  ``clk`` budgets counted from that instance's reference arrival.
* Both sets of eight chains at the test controller, 16 in all. Chains 0 to
  6 of each instance shift on ``clk`` and chain 7 on ``hclk``. If the
  controller joins chains across the instances, the chip's clock skew
  between them enters the shift path, so each join needs a lockup latch,
  which the macro does not provide.
* A halo and a routing channel between the instances, and a supply grid
  that meets each instance's straps as placed.

Ports to tie are the same on both. ``test_mode`` and ``scan_en`` are held
low in function. ``scan_in`` must be driven, or tied when the chains are not
used. ``ahb_htrans[0]`` is not read by the macro but is connected as usual.
``rpt_data[63:56]`` is always 0 and may be left unconnected.

Hand-off views
==============

``make views`` builds the engine's views into ``build/csi_engine/views/``
from the routed engine that the final stage leaves in ``build/csi_engine/``
(``final.odb``, ``final.v``, ``final.spef`` and ``final.gds``). It reads
the same cell, SRAM and lane libraries as the flow, and it runs again when
the final or GDS stage, the engine's SDC files, the lane's timing views or
its own script change. The views are build products and are not
committed. The lane's own views (``make views-csi_lane``) are inputs here
and are not handed off. The target runs six openroad sessions one after
the other, which took 677 s in all and at most 2.3 GB in r28.

======================  ===============================  =========  ==========================================
View                    File                             Target     Checked against
======================  ===============================  =========  ==========================================
LEF abstract            ``csi_engine.lef``               ``views``  netlist ports and the DEF die area (below)
Netlist                 ``csi_engine.v``                 ``views``  flat timing of the model check
Netlist with supplies   ``csi_engine_pg.v``              ``views``  instance count of ``csi_engine.v`` only
GDS                     ``csi_engine.gds``               ``views``  not checked here (copy of ``final.gds``)
SPEF, SS, TT and FF     ``csi_engine_ss.spef`` ...       ``views``  flat timing of the model check
SDC, functional         ``csi_engine_func.sdc``          ``views``  model check, as the context's constraints
SDC, scan shift         ``csi_engine_shift.sdc``         ``views``  not checked
Liberty, SS, TT and FF  ``csi_engine_ss.lib`` ...        ``views``  ``scripts/check_engine_model.sh`` (below)
Liberty, early          ``csi_engine_ss_early.lib`` ...  ``views``  ``scripts/check_engine_model.sh`` (below)
======================  ===============================  =========  ==========================================

Abstract
--------

The abstract is ``write_abstract_lef``'s, 301.914 by 202.23 um in r28,
with its obstructions replaced. The plain abstract lists every shape, the
M8/M9 grid and the cells' implant layers among them, so we keep one
whole-die obstruction on each of M1 to M7 and none above. The parent can
then reach the VDD and VSS straps on M8 and M9 and route between them. The
380 signal pins match the 380 port bits of ``final.v``, each sits on the
edge and layer of `Pins`_, and the size equals the DEF die area.

Netlists and parasitics
-----------------------

``csi_engine.v`` is the final stage's ``final.v``. ``csi_engine_pg.v`` is
written from the same database with VDD and VSS on every instance and
holds the same 871,156 instances in r28, fillers and taps included.

ASAP7 has one set of extraction rules, so there is one extraction. The
three SPEF files are the final stage's extraction copied under each
corner's name, so that a parent that reads parasitics per corner finds one.
The SS file is not a maximum-RC extraction and the FF file not a
minimum-RC one.

Constraints
-----------

The mode files in ``constraints/`` cannot be used outside the project as
they are. They source the common file by a path from the project root,
they call the sign-off tool's clock-arrival procedures, and they need the
built-tree flag set before they are read and propagated clocks after. The
views session reads each mode file on the routed engine with its SPEF at
SS and writes the result with ``write_sdc``. Every port budget then names
the register it counts from (``-reference_pin``), the one whose clock
arrival is nearest the mean. These files are for timing the engine's own
netlist. The shift file holds ``test_mode`` and ``scan_en`` at 1 on their
ports. The sign-off tool times the registers behind the clock gates held
open, but plain OpenSTA (``sta``, ``openroad``) does not: it passes no
rising edge through an ICG whose SE pin is held at 1. To time shift in
OpenSTA, release ``scan_en``, hold the SE pins of the scan flops (``SDFH*``)
at 1 instead, and give ``scan_en`` the tester's budget against each shift
clock, as the shift sessions of ``scripts/flat_sta.tcl`` do.

Liberty models
--------------

Each model is written by ``write_timing_model`` in functional mode, in a
session that has only its corner's libraries. Each corner comes as a pair.
``csi_engine_<corner>.lib`` is for max (setup) analysis and
``csi_engine_<corner>_early.lib`` for min (hold) analysis, loaded as the
minimum library of the same corner (``read_liberty -min`` in OpenSTA,
``set_min_library`` elsewhere). Three things about them must be known to
the parent.

* OpenSTA's model writer builds each clock-to-output arc from the latest
  path into the output and keeps no early arc. The spread between the
  latest and the earliest path is large at some outputs. At ``rpt_data``
  the latest path starts at the two-entry buffer's read select and runs
  through the output mux, while the earliest starts at an entry register
  (at FF in r17, 544.2 and 470.0 ps from the ``clk`` edge at
  ``rpt_data[0]``), and ``ahb_hrdata`` spreads by up to 390.9 ps at SS. A
  late model alone would show that much hold slack that is not there. The
  views session therefore reads the latest and the earliest arrival at
  every output and edge, without derates as the model writer times them,
  and writes the early model as a copy of the late one whose
  clock-to-output tables are moved down by the difference (202 tables per
  corner). The session stops if an output has a timed path but no arc, or
  an arc but no path, or paths from two clocks.

* The arcs count from the ``clk`` and ``hclk`` pins and contain the
  engine's clock tree. The budgets of `Timing at the boundary`_ count from
  the mean clock arrival at the port registers instead, which is the
  reference arrival of `Clock insertion delay`_.
* The arcs are nominal. ``write_timing_model`` leaves out every
  ``set_timing_derate``, so the 5% OCV of the engine's SDC is not in them.
  At SS it is worth 16 to 68 ps of slack on the input groups and 7 to
  31 ps on the output groups (the two flat figures below), and the parent
  must carry it. With it, ``rpt_ready`` misses setup by 13.1 ps at SS in
  the database of r12, where the model alone shows +59.3 ps. That database
  still has the earlier report output register, whose load enable
  ``rpt_ready`` drove.

The SDC's driving cell is dropped while the SDC is read in the model
sessions, because the model would otherwise count its delay into every
input arc. ``set_drive 0`` after the SDC does not do this in OpenSTA, which
keeps a driving cell over a drive resistance.

Liberty model check
===================

``scripts/check_engine_model.sh`` times each model in a small context and
compares it with the routed engine at the same corner. The context is a top
with the engine's ports and one instance of the model, under the functional
hand-off SDC. The flat side reads ``final.v``, ``final.spef`` and
``constraints/csi_engine_func.sdc`` as the flat timing does, with the
lanes as their Liberty views like the model session. For each port group
it compares the worst setup and hold slack and prints PASS or FAIL with
both figures. It exits non-zero on any disagreement, on a group with no
path, on a figure line it cannot parse and on a missing input.

Two adjustments make the sides comparable. A model has no registers, so
each budget's reference register is replaced in the context by the flat
side's clock arrival at it, late for ``-max`` and early for ``-min``. And
because the models are nominal, the flat slack is taken a second time
with the derates unset, and the model is held to that figure. The derated
flat slack is printed alongside.

The model side times setup with the late model and hold with the early
one. The agreement demanded per group follows from what the models leave
out. An input has its own setup and hold arc per clock, so only the input
driver, which sees the model's pin capacitance instead of the routed net,
and the table interpolation differ. An output's arc is a table over the
load, taken from the output's driver, so the port load of the SDC falls
between its points, and the late path's slews add to it at setup.

==================================  ==========  =========
Group                               Setup (ps)  Hold (ps)
==================================  ==========  =========
``re_*``, ``ch_*`` inputs           10          10
``rpt_ready``, AHB inputs           10          10
``ch_ready``, ``rpt_*``, AHB out    15          10
==================================  ==========  =========

The limits come from the first SS comparison, on r12's views, whose
largest differences were +13.0 ps on AHB output setup and, before the
early models, +17.5 ps on ``rpt_*`` hold. With the early models the
largest output hold difference on r17's views is -5.7 ps (``rpt_*`` at
SS), and the output hold limit was lowered from 20 to 10 ps.

Results on the routed engine of r12 (its final database, flat setup slack
-25.3 ps at SS), with the lane's views of r14, whose ports are the same.
Slacks in ps, model against flat without derates, and in brackets the flat
slack with the SDC's derates.

==================  ======  ========================  ========================  ========================
Group               Check   SS                        TT                        FF
==================  ======  ========================  ========================  ========================
``re_*``            setup   155.9 / 151.8 (88.1)      267.9 / 263.7 (216.1)     324.2 / 320.7 (281.6)
``re_*``            hold    112.4 / 120.3 (65.4)      84.4 / 90.8 (48.8)        62.9 / 67.5 (32.7)
``ch_*`` inputs     setup   175.2 / 171.2 (108.2)     287.0 / 282.9 (236.2)     337.5 / 334.0 (295.6)
``ch_*`` inputs     hold    131.6 / 135.5 (77.2)      89.7 / 93.7 (49.6)        59.9 / 63.3 (25.6)
``ch_ready``        setup   310.5 / 303.2 (295.0)     356.3 / 350.5 (344.6)     384.2 / 377.8 (373.3)
``ch_ready``        hold    162.1 / 150.8 (142.9)     110.9 / 103.9 (98.3)      84.7 / 81.1 (76.6)
``rpt_ready``       setup   59.3 / 55.1 (-13.1)       179.3 / 175.0 (123.3)     243.7 / 240.3 (197.8)
``rpt_ready``       hold    181.9 / 185.3 (123.5)     115.2 / 119.1 (72.1)      72.2 / 75.4 (36.6)
``rpt_*`` outputs   setup   190.0 / 187.1 (175.1)     256.4 / 256.0 (247.4)     298.4 / 298.2 (291.8)
``rpt_*`` outputs   hold    154.6 / 137.1 (129.8)     110.0 / 96.0 (90.8)       85.2 / 73.8 (69.7)
AHB inputs          setup   931.8 / 930.9 (906.9)     1002.7 / 1000.3 (982.6)   1039.6 / 1037.0 (1022.7)
AHB inputs          hold    40.1 / 37.6 (21.6)        26.5 / 25.4 (13.5)        17.2 / 16.7 (6.9)
AHB outputs         setup   723.0 / 709.9 (679.2)     904.1 / 894.6 (873.1)     1006.6 / 997.9 (981.6)
AHB outputs         hold    129.7 / 128.2 (121.4)     89.2 / 87.4 (82.6)        65.1 / 64.4 (60.8)
==================  ======  ========================  ========================  ========================

A wrong model fails. In a scratch folder, the ``cell_rise`` table of the
``clk`` to ``ch_ready`` arc in a copy of r12's SS model was scaled by 1.05
(about 32 ps at the port's load), and
``scripts/check_engine_model.sh --models DIR --corners ss`` failed on both
``ch_ready`` checks and nothing else (limits of that time):

.. code-block:: text

   FAIL ss ch_ready setup: model 278.2 ps, flat 303.2 ps, difference -25.0 ps of 15 allowed (flat with derates 294.98 ps)
   FAIL ss ch_ready hold: model 194.1 ps, flat 150.8 ps, difference +43.3 ps of 20 allowed (flat with derates 142.86 ps)
   FAIL model ss: ch_ready setup, ch_ready hold

The good model gives +7.3 and +11.3 ps on the same two checks. The other
twelve figures were the same in both runs, and the script exited with 1.
A model folder without the SDC, a corner without its model and an unknown
corner each stop the script with FAIL before any timing is run. A figure
line that cannot be parsed also fails, but no such line has been forced.

Results on the routed engine of r28 (``runs/r28_clean_run.rst``), with
the views built by ``make views`` in that run's clone (677 s, three model
sessions among them) and then ``scripts/check_engine_model.sh`` (469 s):
all 42 checks pass and the script exits with 0. The largest difference is
-5.6 ps, on ``rpt_*`` output hold at SS. Model against flat without
derates, in ps:

=================  =====  =============  =============  =============
Group              Check  SS             TT             FF
=================  =====  =============  =============  =============
``re_*``           setup  144.5 / 144.4  261.0 / 260.8  322.3 / 321.9
``re_*``           hold   158.4 / 162.9  103.9 / 103.8  72.3 / 71.3
``ch_*`` inputs    setup  144.0 / 143.9  264.7 / 264.5  327.9 / 327.4
``ch_*`` inputs    hold   171.3 / 170.2  108.0 / 107.8  68.3 / 68.4
``ch_ready``       setup  244.8 / 239.8  307.2 / 304.3  341.8 / 339.9
``ch_ready``       hold   205.4 / 209.8  147.6 / 150.2  112.9 / 114.7
``rpt_ready``      setup  137.0 / 135.9  235.5 / 234.6  289.1 / 288.3
``rpt_ready``      hold   166.6 / 167.0  105.7 / 106.2  72.1 / 72.6
``rpt_*`` outputs  setup  96.4 / 91.4    191.7 / 188.8  246.7 / 244.7
``rpt_*`` outputs  hold   128.8 / 134.5  86.3 / 90.1    62.1 / 64.9
AHB inputs         setup  787.2 / 787.0  905.9 / 905.5  970.7 / 970.4
AHB inputs         hold   54.2 / 53.6    35.7 / 35.5    24.2 / 24.0
AHB outputs        setup  714.4 / 709.7  896.5 / 893.5  987.7 / 985.5
AHB outputs        hold   141.4 / 145.4  96.7 / 99.3    70.2 / 72.2
=================  =====  =============  =============  =============

On r17's views, before the early models, the check failed 5 of the 42
checks. The late model gave 59.0 to 95.6 ps more ``rpt_*`` output hold than the flat
timing at every corner, and 22.7 ps more ``ch_ready`` hold at SS. With
r17's late model loaded as the early one as well, the check fails again at
FF (``scripts/check_engine_model.sh --models DIR --corners ff``):

.. code-block:: text

   FAIL ff ch_ready hold: model 112.2 ps, flat 99.9 ps, difference +12.3 ps of 10 allowed (flat with derates 94.49 ps)
   FAIL ff rpt_out hold: model 106.0 ps, flat 47.0 ps, difference +59.0 ps of 10 allowed (flat with derates 44.21 ps)
   FAIL model ff: ch_ready hold, rpt_out hold

The other twelve figures were those of the good pair, and the script exited
with 1. A model folder without the early model stops the script with FAIL
before any timing is run.

Open items of sign-off
======================

These notes describe the layout of r28 (``runs/r28_clean_run.rst``), one
``make -j3 signoff`` from an empty build folder. Its views were built by
``make views`` and checked by ``scripts/check_engine_model.sh`` in the
same clone: 42 of 42 checks pass, the largest difference -5.6 ps on
``rpt_*`` output hold at SS. r28's sign-off run gives SIGNOFF PASS with 29 checks, among them
setup (+13.2 ps at SS) and hold (+5.8 ps at FF) in both modes at every
corner with every flop timed in shift, clock slew (56.9 ps at TT),
electrical, routing, DRC, LVS, IR drop (1.73%), equivalence, the rtl
check and size. Its own checks pass the flat timing with both lanes in
all four sessions (setup +13.2 ps at SS and hold +5.8 ps at FF in
function, +86.4 ps and +10.6 ps across the lane pins) and the clock
figures (``clk`` registers within 44.7 ps at SS). Every chain shifts
(the table under Test) and the engine idles at 8.93% of its full load,
in the second ``make own-checks`` of r28's clone and build folder, which
ran all seven own checks to their end after the first had been stopped.
No item of sign-off is open.

Outside sign-off, no ATPG or capture simulation has been run, and the
macro has not been placed mirrored or beside a second instance. The Runs
page records what each run measured.
