====================================
Layout figures and flat timing
====================================

Sign-off judges each level on its own. It times ``csi_engine`` with the
lane's Liberty view in place of the lane, and it does not count the Vt mix,
the share of gated flops or the starting utilization. Two scripts of ours
cover those targets. ``scripts/layout_figures.py`` counts the layout
figures over both levels, and ``scripts/flat_sta.sh`` times the engine with
both lanes linked in as netlists. Each prints PASS or FAIL with the inputs
it used, and exits non-zero when a figure misses its limit or an input
cannot be read.

Layout figures
==============

The limits are the specification's targets (Kendal-CSI engine, Targets
and measured results). The lane's utilization is its own floorplan setting
(Implementation flow, Floorplan).

============================  ===================  ================================================
Figure                        Limit                Counted from
============================  ===================  ================================================
Starting utilization, engine  54%, within 1 point  ``build/csi_engine/floorplan.odb``
Starting utilization, lane    60%, within 1 point  ``build/csi_lane/floorplan.odb``
SLVT share                    at most 35%          both levels, lanes counted ``N_LANES`` times
Flops behind clock gates      at least 92%         both levels, lanes counted ``N_LANES`` times
============================  ===================  ================================================

Starting utilization is counted as in the floorplan: every instance of the
floorplan database except well taps and end caps, with the SRAMs and the
lanes at their full outlines, over the core area. For the engine of the
current floorplan that is (11,694 + 20,649) um2 over 299.38 x 200.07 um,
or 54.0%.

The SLVT share is the number of standard cells whose master ends in
``_ASAP7_75t_SL`` over all standard cells. Physical-only cells are left out
by their LEF class: ``CORE WELLTAP`` (``TAPCELL``, which also serves as end
cap), ``CORE SPACER`` (``FILLER`` and ``DECAP``) and ``ENDCAP``. The script
prints the masters it left out and how many of each. Tie cells, clock
buffers, hold buffers and clock gates count as cells. ``N_LANES`` is the
number of ``csi_lane`` instances in the engine database, and every cell of
the lane database counts once per instance.

A flop is any cell with an ``ff`` or ``latch`` group in the flow's SEQ
Liberty files, so the scan flops (``SDFHx*``) count and the clock gates
(``ICGx*``) do not. SRAM macros are not flops here. From each flop's clock
pin the script walks back through buffers and inverters, which are the
one-input cells whose function is the input or its inverse. The flop is
gated when the walk ends on the output of a clock-gating cell (``GCLK`` of
an ICG). A lane flop whose walk ends on the lane's ``clk`` port carries on
in the engine from that instance's ``clk`` pin, so the lane's root gate in
``csi_engine`` gates it. A walk that ends on a clock port or on any other
cell (a multiplexer, for example) leaves the flop ungated. Ungated flops are
listed by module prefix, which is the instance path without its last name,
together with the source the walk ended on.

Most ungated flops are there by design. The port registers, the sequencer,
the reset synchronizers, the crossings and the register block run on the
ungated ``clk`` and ``hclk``, and each SRAM wrapper keeps one flop there.

Running
-------

The script runs from the repository root and starts itself in
``openroad -python``. It takes the Liberty list (``TYPICAL_CELL_LIBS``) from
the Makefile through ``make -pq``. By default it reads
``build/LEVEL/final.odb``, and when that is missing the latest of
``route.odb``, ``grt.odb``, ``cts.odb`` and ``place.odb``, with a printed
note.

.. code-block:: sh

   python3 scripts/layout_figures.py
   python3 scripts/layout_figures.py --odb csi_engine=build/csi_engine/gpl.odb

===============================  ===============================================
Option                           Use
===============================  ===============================================
``--odb LEVEL=PATH``             database of one level for the SLVT and gating
                                 figures
``--floorplan LEVEL=PATH``       floorplan database of one level
``--utilization LEVEL=PCT``      utilization target of one level
``--tolerance POINTS``           utilization tolerance (1)
``--max-slvt PCT``               SLVT limit (35)
``--min-gated PCT``              gated-flop limit (92)
===============================  ===============================================

Results
-------

Measured at commit 5f53337, before the clock tree and routing stages of the
flow were committed, on the latest databases of each level.

============================  ===========================  ==========================================
Figure                        Measured                     Databases
============================  ===========================  ==========================================
Starting utilization, engine  54.0%                        engine ``floorplan.odb``
Starting utilization, lane    60.0%                        lane ``floorplan.odb``
SLVT share                    27.3% (37,480 of 137,355)    engine ``place.odb``, lane ``grt.odb``
Flops behind clock gates      96.9% (18,590 of 19,194)     the same
============================  ===========================  ==========================================

At commit 6205617 the same script read the engine after global route in
r10 and the routed lane of r08: SLVT 25.8% (40,204 of 156,100 cells, the
hold buffers included) and 96.9% of flops behind clock gates, with the
starting utilizations unchanged.

The engine has 81,703 cells and 11,712 flops, and each lane 27,826 cells
(its clock tree included) and 3,741 flops. Every lane flop is gated,
either by a fine gate inside the lane or by the lane's root gate. The 604
ungated flops are all in the engine: 198 in ``regs`` on ``hclk``, 127 in
``chq``, 110 port registers at the top, 94 in ``seq``, the reset
synchronizers and crossings, and one flop in each SRAM wrapper.

Seen failing
------------

==========================  ======================================================  =========================================
Check                       Bad input                                               Result
==========================  ======================================================  =========================================
Starting utilization        ``--utilization csi_engine=52``                         FAIL, 54.0% against 52%
Starting utilization        ``--utilization csi_lane=58.9``                         FAIL, 60.0% against 58.9%
SLVT share                  ``--max-slvt 25``                                       FAIL, 27.3% against 25%
Flops behind clock gates    ``--min-gated 97``                                      FAIL, 96.9% against 97%
Flops behind clock gates    engine ``place.odb`` with the root gate of ``lane_0``   FAIL, 84.0%, with the 2,469 flops of
                            removed and its loads moved to the gate's clock input   ``lane_0`` outside a fine gate listed as
                                                                                    ungated (clock from port ``clk``)
Inputs                      ``--odb csi_engine=`` a file that does not exist, or    FAIL, cannot read
                            no engine database at any stage
==========================  ======================================================  =========================================

The damaged database was written in ``openroad`` from the engine's
``place.odb`` by disconnecting every load of the gate's ``GCLK`` net,
connecting it to the net on the gate's ``CLK`` pin, deleting the instance
``g_lane_edge[0].cg_lane/icg`` and writing the result outside the
repository.

Flat timing
===========

The lane is placed twice and each side of a lane port owns half of the
period, with the lane's clock insertion delay handed to the engine's tree.
Sign-off times the engine against the lane's Liberty view, which was written
from the lane alone, so the flat run is where the two halves and the two
trees meet. ``scripts/flat_sta.sh`` runs ``scripts/flat_sta.tcl`` in
OpenSTA (``sta``), once for each mode and corner, four sessions in all.

Each session reads the cell Liberty files of its corner and the fakeram
views, then the lane netlist and the engine netlist, and links
``csi_engine``. The lane's own Liberty views are not read, so ``lane_0`` and
``lane_1`` link to the lane netlist. The engine SPEF is read at the top and
the lane SPEF once per lane instance with ``-path``. Then
``::clock_tree_built`` is set, the mode's constraints
(``constraints/csi_engine_func.sdc`` or ``csi_engine_shift.sdc``) are
sourced, every clock is propagated and the analysis is on-chip variation.
The SPEF files are read a second time after the constraints, because a load
set after ``read_spef`` is not timed right until the parasitics are read
again.

==========  ============================================  =============================================
Corner      Liberty                                       Parasitics
==========  ============================================  =============================================
slow        the flow's ``SLOW_CELL_LIBS`` and             the flow's ``final_slow.spef`` or
            ``SRAM_LIBS``                                 ``final.spef``, or sign-off ``parasitics/SS.spef``
fast        the flow's ``FAST_CELL_LIBS`` and             the flow's ``final_fast.spef`` or
            ``SRAM_LIBS``                                 ``final.spef``, or sign-off ``parasitics/FF.spef``
==========  ============================================  =============================================

For each level the wrapper takes ``build/LEVEL/final.v`` with the flow's
SPEF when both exist, and otherwise ``build/signoff/LEVEL/layout/final.v``
with that sign-off run's parasitics, so a netlist is never paired with the
parasitics of another layout. Sign-off's SPEF came first until r12: it
writes ``|`` as the divider and keeps the flat names with their ``/``, and
OpenSTA's reader then left 88.6% of the nets of r12 unannotated, which the
annotation rule below failed. The flow's SPEF, with ``/`` as the divider,
annotates all but about 1.2% of them. Before the routed netlists exist it
falls back to ``build/LEVEL/place.v`` (or ``synth.v``) without parasitics,
which always fails. A session that stops or runs for more than an hour
fails too.

A session passes when all of these hold:

* worst setup and hold slack are zero or more
* at most 1% of the nets have an unannotated or partly annotated driver
* the link leaves no black box except the physical-only cells (``TAPCELL``,
  ``FILLER``, ``DECAP``), and no lane instance is empty
* at least one setup and one hold path crosses a lane pin other than
  ``clk`` (in shift mode the scan chains enter and leave each lane)

The reports go to ``build/checks/flat_sta/`` or to the folder given as the
first argument:

==================================  ======================================================
File                                Contents
==================================  ======================================================
``summary.txt``                     inputs, figures and verdict of every session
``MODE_CORNER.txt``                 the same for one session
``MODE_CORNER_paths.rpt``           five worst paths of each path group for setup and
                                    hold, then the ten worst through the lane pins
``MODE_CORNER_unannotated.txt``     drivers without parasitics
``MODE_CORNER_unconstrained.txt``   unconstrained endpoints
``MODE_CORNER.log``                 the session's log
==================================  ======================================================

.. code-block:: sh

   scripts/flat_sta.sh
   scripts/flat_sta.sh build/checks/flat_sta_final

Results
-------

Neither level had a routed netlist when the script was written. It has run
at commit 5f53337 on the placed netlists (``place.v`` of both levels, the
engine's before its clock tree) without parasitics, and every session
failed, as it must. The slacks below are not timing figures, because the
engine's root gates still drive thousands of flop clock pins with no tree.

==========  ===========  ============  ===========  ============  =============  =======
Session     Setup WNS    Setup TNS     Hold WNS     Hold TNS      Unconstrained  Result
==========  ===========  ============  ===========  ============  =============  =======
func slow   -12,357.7    -22,614,018   -12,994.0    -31,384,094   2              FAIL
shift slow  456.0        0             -245.8       -91,075       34,835         FAIL
func fast   -4,449.6     -5,334,901    -5,227.0     -11,908,700   2              FAIL
shift fast  588.1        0             -99.5        -39,925       34,835         FAIL
==========  ===========  ============  ===========  ============  =============  =======

All times are in ps. To try the SPEF reading before routing, we also wrote
placement estimates of both placed levels (``estimate_parasitics
-placement -spef_file``, outside the repository) and ran the func session at
the slow corner on them. All but 31 drivers were annotated and 12 partly
(0.03% of 132,920 nets), so reading the lane's file once per instance with
``-path`` works. The partly annotated drivers are the chain nets that leave
the lanes and the engine's ``scan_out`` nets.

Shift mode
----------

Shift mode holds ``scan_en`` at 1 on its port, and with it the SE pin of
every ICG. OpenSTA then disables the ICG's ``CLK`` to ``GCLK`` arc that
has no condition, which is the rising one, so in plain ``sta`` a flop
behind a gate sees only the falling clock edge and is not timed. A
one-gate netlist shows the same in ``sta`` and in ``openroad``. Sign-off
(1.6d) times the registers behind such a gate: its shift sessions on r26's
engine timed 50,085 endpoints in all, and the worst shift hold path at SS
ends at the SI pin of ``canc/acc/ring[0][24]``, an enable flop (+11.0 ps). The flat sessions are plain ``sta``, so in shift
they move the value from ``scan_en`` to the SE pins of the scan flops,
give ``scan_en`` the tester's budget against both shift clocks, and cut
each clock's launch of it into the other clock's gates, so that each
gate's SE pin is timed against its own clock. An earlier form of these
commands in the shift file itself failed sign-off: the cut launches left
the crossings to 179 gate SE pins without a bound, and timed against
``clk`` alone the path to the ``hclk`` gate ``regs/_3071_`` missed the
0.9 ns crossing bound by 5,479.4 ps at SS, the tester's 4 ns included
(r26). In the flat sessions clocks then pass the gates, the scan paths are
timed at the 10 ns shift period, and the function paths into D are timed
there as well. These only add checks, so a shift session can fail on them
but not hide a scan path. The flat sessions with these commands pass on r26
(d7cf10a, ``runs/r27_shift_case.rst``).

The two unconstrained endpoints in func mode are the first stages of the
reset synchronizers. Outside the flow mode ``rst_n`` and ``hresetn`` have no
input delay, so their 900 ps bound starts from no clock and is not timed.
The flat run counts and lists unconstrained endpoints but does not fail on
them, because sign-off's constraint check judges them at each level.

Seen failing
------------

==================  ==================================================  ==============================================
Check               Bad input                                           Result
==================  ==================================================  ==============================================
Parasitics          no SPEF for either level                            FAIL, parasitics missing, 99.74% of nets
                                                                        unannotated
Link                lane netlist with one ``NAND2x1_ASAP7_75t_R``       FAIL, no model for ``NAND2x1_ASAP7_75t_Q``
                    renamed to ``NAND2x1_ASAP7_75t_Q``
Slack               the placed netlists above                           FAIL on negative setup and hold slack
Lane boundary       shift mode with the case value on ``scan_en``       FAIL, no path through the lane boundary
==================  ==================================================  ==============================================

The link case and the estimate run were single sessions, started as
``sta -no_init -threads 4 -exit scripts/flat_sta.tcl`` with the variables
that the wrapper sets (``FLAT_CORNER``, ``FLAT_MODE``, ``FLAT_REPORTS``,
``FLAT_LIBS``, ``ENGINE_NETLIST``, ``LANE_NETLIST``, ``ENGINE_SPEF`` and
``LANE_SPEF``). The link case used the engine's ``synth.v`` and a damaged
copy of the lane's ``place.v``.

What is not checked
===================

* The flat run last ran in r28's second ``make own-checks``
  (``runs/r28_clean_run.rst``), on the routed netlists and flow SPEF, and
  all four sessions passed, with the same figures as in its first.
  Every net with a load was annotated (1,829 drivers have no load). The
  first flops of the two pin reset synchronizers are unconstrained in
  every session, and in shift so are the lane reset register and the two
  reset synchronizers of the register block (2 and 5 endpoints, listed in
  each session's ``_unconstrained.txt``).

  ==========  =========  =========  ======================  ======================  ======
  Session     Setup ps   Hold ps    Setup across lane pins  Hold across lane pins   Result
  ==========  =========  =========  ======================  ======================  ======
  func slow   +13.2      +11.0      +86.4                   +57.2                   PASS
  shift slow  +212.4     +11.0      +3,990.1                +57.2                   PASS
  func fast   +237.8     +5.8       +416.5                  +10.6                   PASS
  shift fast  +432.3     +5.8       +4,740.1                +10.6                   PASS
  ==========  =========  =========  ======================  ======================  ======

* The layout figures last ran in r28: starting utilization 54.0% (engine)
  and 60.0% (lane), SLVT share 29.4% (43,461 of 147,854 cells), 96.9% of
  flops behind clock gates (18,764 of 19,360), all passing.
* The fakeram views exist at the typical corner only. The flat run times
  them with the constraints' 10% derate at both corners, so every path
  into or out of an SRAM is an estimate.
* The gating walk does not check that a gate's enable works. A gate whose
  enable is tied high still counts as a gate.

Clock figures
=============

``scripts/clock_figures.sh`` reads the routed netlist and SPEF of each
level (``build/LEVEL/final.v`` and ``final.spef``) at the slow, typical
and fast corners, one corner per ``sta`` session, with the functional
constraints and propagated clocks. ``scripts/clock_figures.tcl`` does the
work of one session. For every clock it reports the insertion delay at the
level's own register clock pins (late arrival minimum, mean and maximum,
and the spread between them, then the same for early arrivals), the
arrival at each macro clock pin apart (SRAMs and lanes, hung early on
purpose), and the worst clock pin slew with the number of pins over the
limit.

A session fails when:

* a TT clock pin, register or macro, has more than 60 ps of slew (the
  specification's clock slew limit, which sign-off judges at TT)
* the ``clk`` registers of a level spread over more than 50 ps at SS (the
  target of the balanced tree, Implementation flow, Clocking)
* a driver with loads has no parasitics, the annotation report cannot be
  read, a register clock pin has no arrival, or no register is found
* ``read_spef`` names a net or pin of the SPEF that it cannot find in the
  netlist (until 043ffa8 only its errors counted, and such warnings went
  unseen)

Both limits can be set for a test (``CLOCK_SLEW_LIMIT``,
``CLOCK_SPREAD_LIMIT``). The reports go to ``build/checks/clocks/`` or to
the folder given as the first argument, one ``LEVEL_CORNER.txt`` and its
log per session.

Seen failing
------------

=========================================  ==========================================================
Bad input                                  Result
=========================================  ==========================================================
the routed engine of r13 (leaf buffers     FAIL, ``clk`` registers 444.9 to 623.4 ps at SS, a spread
moved to their sinks, unbalanced tree)     of 178.5 ps, and 184.6 ps of slew at
                                           ``regen/s2_alt`` at SS
``CLOCK_SLEW_LIMIT=10`` on the lane of     FAIL at TT, 3,718 clock pins over 10 ps (worst 21.2 ps)
this session's first route
r23's lane at SS with its SPEF's first     FAIL, "read_spef could not find 1 names of the SPEF in
``*D_NET`` renamed ``no_such_net``         the netlist" and "1 drivers with loads have no
                                           parasitics"; the unchanged SPEF passes
=========================================  ==========================================================

Results
-------

On r19's routed layouts (``runs/r19_clean_run.rst``) the lane passes at
all three corners: ``clk`` registers 222.6 to 251.1 ps at SS (spread
28.5 ps), 138.0 to 158.4 ps late at FF, worst clock pin slew 24.2 ps at
SS and 20.5 ps at TT. The engine fails at SS on the spread alone:
``clk`` registers 703.2 to 770.6 ps, 67.5 ps over the 50 ps limit
(74.3 ps at TT, 76.9 ps at FF), ``hclk`` 159.4 to 176.0 ps. Its worst
clock pin slew is 47.5 ps at TT (sign-off's figure is 30.6 ps), and 64.0 ps
at SS on ``lane_0/clk``, the one pin over 60 ps there. The tree stage's
balance on global routes ended within 35.0 ps (774.0 to 809.0 ps), so the
rest of the spread comes between the global-route estimate and the
extraction of the routed clock nets. In r17, before the balance was
mended, the spread was 146.4 ps.
