=====
Power
=====

Idle power
==========

Most of the engine's flops sit behind two levels of clock gating. Each unit
and each lane has a root gate near the clock entry, driven by an enable flop
that the sequencer sets at START and clears once that unit's part of the
report is done. The flow adds fine gates from the register enables. With no
report running every root gate is closed, so what still switches is the
clock up to the root gates, the port registers, the register block and its
crossings on ``hclk``, and the sequencer. A lane that the lane mask leaves out is gated at its root for the
whole report, and the AND gates in ``csi_engine`` hold its ``g_*`` and
``job_*`` inputs at zero. The busy lane therefore cannot reach it through
its inputs, and with its clock stopped it draws only leakage.

The engine requirements set two limits on this, both at 12% of full load
and both for standard cells only:

========================  ==================================================  ========================================
Target                    Idle case                                           Full load
========================  ==================================================  ========================================
Idle engine               reset, configured, both clocks running, no START    one ``basic`` report at full stream rate
Idle lane                 lane 1 with a lane mask of 1 while lane 0 works     ``lane_random`` run of the lane bench
========================  ==================================================  ========================================

The engine figure counts the engine's own cells and the cells of both
lanes. The nine SRAM macros are left out of both sides of the ratio.

How it is measured
------------------

``scripts/idle_power.py`` simulates the gate netlists with Verilator, dumps
the activity of every cell pin as VCD, and reads it into OpenSTA (``sta``)
with the typical Liberty (``TYPICAL_CELL_LIBS`` of the Makefile, and the
kit's fakeram views for the engine), the level's functional SDC and, when
the netlist is routed, its typical parasitics. Power is then summed per
instance, and the instances are grouped as engine, ``lane_0``, ``lane_1``,
SRAM and physical cells (taps and fill, which draw nothing in these
views). The engine and lane groups are each split into their clock tree
(``engine.clock`` and so on, see Full-load power) and the rest, and the
SRAM group is split by macro.

The script picks the newest netlist of each level that exists, in this
order: ``build/<level>/final.v`` with the flow's ``final.spef``, sign-off's
``layout/final.v`` with its typical parasitics, then ``final.v``,
``place.v`` or ``synth.v`` without parasitics. The kit has one set of RC
rules, so the flow's single extraction serves the typical corner as well.
``--engine-netlist`` and ``--lane-netlist`` (with ``--engine-spef`` and
``--lane-spef``) override the choice, which keeps both levels at the same
stage while the flow is part way through. The lanes inside the engine run
are the same lane netlist, with its parasitics read once per instance.

The lane's full-load activity comes from the lane bench compiled against
the netlist. It runs ``+case=lane_random`` and is dumped from the end of
reset to the end of the bench, which must end with ``BENCH PASS``. The
engine bench cannot be built with tracing against the gate netlist (see
Results), so the engine's full load and both idle cases come from our own
benches in ``tb/power``:

* ``csi_engine_load_tb.sv`` runs the report of the ``basic`` case the way
  the workload test of the engine bench does. It reads ``meta.hex``,
  ``regs.hex``, ``re.hex``, ``ch.hex`` and ``rpt.hex`` of the case, checks
  ID and that the case enables every lane, and writes the case registers
  and START over AHB-Lite, one transfer at a time. After 48 core cycles it
  sends the 5,200 RE beats back to back and each of the 400 serving-channel
  beats as soon as ``ch_ready`` has taken the one before, with
  ``rpt_ready`` held high. The streams are plain ``always`` blocks on the
  falling edge, with no ``fork``. The dump runs from the first RE beat to
  the last report beat, and the run ends two cycles later, because the
  debug reads of the engine bench would dilute the figure with an idle
  engine. Every report beat must equal the model's, with ``rpt_last`` on
  beat 3 only, and every stream beat must have been taken. A difference,
  an ERROR response, an AHB transfer with no response in 256 cycles, a
  missing or short case file, no report within 60,000 core cycles of the
  start of the streams, or the 200 us watchdog ends the run with
  ``LOAD FAIL`` and exit code 1. A good run prints ``LOAD PASS``. Report
  beats are judged only while ``rst_n`` is high, because the gate-level
  flops start at arbitrary values (see Results).
* ``csi_engine_idle_tb.sv`` resets both domains, reads ID, writes the
  registers of the ``basic`` case over AHB-Lite as the engine bench does,
  checks that STATUS is not busy, waits 64 core cycles and then dumps 4,000
  core cycles (3.6 us). The streams are held quiet and ``rpt_ready`` is
  high. Any ERROR response or a wrong ID fails the run.
* ``csi_lane_idle_tb.sv`` drives the lane as ``lane_1`` sees it in the
  engine with a lane mask of 1. The root gate is open for the 16-cycle core
  reset and closes after it, ``rst_n`` comes from a flop on the free clock,
  and every ``g_*`` and ``job_*`` input is zero. It dumps 4,000 core cycles
  and fails if the lane returns a result.

Four details of the method matter for the figures:

* The kit has Verilog models for the RVT cells only, so the script writes a
  copy at run time in which every LVT and SLVT cell is the RVT model under
  its own name. Only the cell ports are traced.
* Every flop and latch model gets a clock-to-output delay of 10 ps. Without
  it, a flop on the free clock updates in the same simulation step as the
  edge that a gated flop sees one step later, and the gate-level lane bench
  failed 300 of its 1,280 results.
* OpenSTA gives the pins on a clock source net the activity of the SDC clock
  and ignores the dump there. In the lane idle case the lane's ``clk`` port
  never toggles, so the script redefines that clock with a period of one
  second. Without this the idle lane was charged 3.4 mW of clock power for a
  clock that does not run. A clock is treated so only when the dump shows no
  change on its port after the first value.
* Both engine benches are left out of the trace by a Verilator
  configuration file (``untraced.vlt``, written beside the builds), all but
  the lines of the ``dut`` instance. The instance lines must stay traced
  because ``tracing_off`` also covers every instance declared under it.

Running it
----------

From the repository root::

    python3 scripts/idle_power.py --target both --out build/power

``--target lane`` or ``--target engine`` runs one of them. Output goes to
``build/power/lane`` and ``build/power/engine``: the two simulations of
each, their logs and VCD files, the OpenSTA scripts and logs,
``build/power/idle_power.txt`` with the idle report and
``build/power/full_load.txt`` with the full-load figures at TT and SS. The
sign-off target's own checks run the same command with ``--out
build/checks/power``. The Verilator builds are
kept and reused while their inputs are unchanged, and so is a dump from
the same binary and plusargs. A run with another idle plusarg therefore
repeats only the idle side. ``--jobs`` sets the cores of each Verilator
build and of OpenSTA (4 by default). The two engine builds run side by
side, so they take twice that. On a loaded machine each engine build took
about 12 minutes in Verilator and then 45 to 60 minutes in the C++
compiler, most of it on one large file. With ``--jobs 1`` the two builds
of the synthesized engine took 84 and 110 minutes side by side, and the
compiler was seen at 13 GB of memory on the large file. A lane build
takes about 15 minutes.

The script prints both powers, the ratio and the limit for each target,
with the netlists, the checkout commit and the dumps that were used. It
exits with 1 when a ratio is above 12% or when anything cannot run: a
missing netlist or cell model, a build or simulation that fails, a bench
that reports a mismatch or does not reach its window, or fewer than 95% of
the pins with activity from the dump in any of the three OpenSTA runs of a
target (full load at TT and SS, idle at TT). ``--full-load-scope`` makes
OpenSTA read the full-load dump under another instance path, which is
only useful to see that check fail.

Results
-------

All figures are at the typical corner, and the checkouts had uncommitted
changes at the time. Netlists written before routing have no
clock tree and no wires, so they count only pin loads and are estimates.

===========  ============================================  ===========  ========  =======  ==========
Target       Netlists                                      Full load    Idle      Ratio    Checkout
===========  ============================================  ===========  ========  =======  ==========
Idle lane    ``csi_lane/place.v``                          8.728 mW     0.140 mW  1.60%    5f53337
Idle lane    ``csi_lane/final.v`` with ``final.spef``      13.804 mW    0.166 mW  1.20%    b88c8ac
Idle lane    the same, routed lane of r12                  13.805 mW    0.166 mW  1.20%    51dbcc7
Idle engine  ``csi_engine/synth.v``, ``csi_lane/synth.v``  18.276 mW    1.476 mW  8.08%    d0ea455
Idle lane    ``csi_lane/synth.v``                          8.628 mW     0.156 mW  1.80%    126e596
Idle lane    ``csi_lane/final.v`` with ``final.spef``      13.809 mW    0.169 mW  1.22%    126e596
Idle lane    routed lane of r17                            13.677 mW    0.168 mW  1.23%    e317028
Idle engine  routed engine and lanes of r17, with SPEF     52.142 mW    4.506 mW  8.64%    e317028
Idle lane    routed lane of r21                            13.678 mW    0.168 mW  1.23%    7a4daf2
Idle engine  routed engine and lanes of r21, with SPEF     52.003 mW    4.727 mW  9.09%    7a4daf2
Idle lane    routed lane of r28                            13.679 mW    0.168 mW  1.23%    d686b09
Idle engine  routed engine and lanes of r28, with SPEF     53.684 mW    4.794 mW  8.93%    d686b09
===========  ============================================  ===========  ========  =======  ==========

Every lane run covered 9.30 us of full load (10,294 core cycles) and 3.62 us
of idle time, and every pin had activity from the dump (87,437 pins placed,
93,327 routed). The idle lane draws leakage alone. The routed full-load
figure is 58% above the placed one because the clock tree and the wire
loads are now counted.

The r17 rows are the first on the routed engine: both of its Verilator
builds took about 27 minutes side by side, and the whole script 3,417 s. Every pin of the
engine run (500,609) and of the lane run (91,276) had activity from the
dump. The full-load case of the engine with its lanes read 81.14 mW at TT
and 77.94 mW at SS, of which 29.0 mW are the nine SRAMs at the
specification's estimates, 13.45 and 13.47 mW the two lanes, 12.75 mW the
engine's clock tree and 12.48 mW its other cells at TT.

The r21 rows are on the released run's layouts (``runs/r21_engine_eco.rst``),
in a clone of 7a4daf2 with the eco scripts of aeadbe8 in place, which
the script does not read. The engine's two Verilator builds took 31 and
32 minutes beside the sign-off runs, and the whole script 1 h 17 min.
Every pin had activity from the dump (498,287 in the engine run, 91,282
in the lane run), over the same windows as r17: 16.30 us of full load
(18,029 core cycles, the ``basic`` case from the first RE beat to the last
report beat) and 3.62 us of idle time. The full-load case of the engine
with its lanes read 81.00 mW at TT and 77.79 mW at SS, of which 29.0 mW
are the nine SRAMs at the specification's estimates (marked as
estimates), 13.45 and 13.47 mW the two lanes (4.22 mW of each in its
clock tree), 12.63 mW the engine's clock tree and 12.45 mW its other
cells at TT.

The r28 rows are on the layouts of the run from an empty build folder
(``runs/r28_clean_run.rst``), from the second ``make own-checks`` in its
clone and build folder, at d686b09 with no uncommitted change. The
script took 3,271 s beside the other six checks. Every pin had activity from the dump (503,509 in the
engine run, 91,216 in the lane run), over the same windows as r17. The
full-load case of the engine with its lanes read 82.68 mW at TT and
79.52 mW at SS, of which 29.0 mW are the nine SRAMs at the
specification's estimates, 13.45 and 13.47 mW the two lanes (4.22 mW of
each in its clock tree), 14.20 mW the engine's clock tree and 12.56 mW
its other cells at TT. The same script gave the same ratios on r26's
layouts, whose netlists and DEF r28 repeats byte for byte.

The routed engine of r19 (``runs/r19_clean_run.rst``) was not measured
either: the script was stopped in its two Verilator builds, about 25
minutes in, to free memory for r19b's eco reroute, since the out-of-memory
killer had already stopped one sign-off run of r19 beside its other jobs.
The r17 rows are the latest figures, on a layout that differs from r19's
in its clock tree, its global-route repair and its eco swaps.

The routed engine of r12 was not measured: its two Verilator builds were
stopped after about ten minutes, because with the sign-off run beside them
the machine would have run short of memory (each build has reached 13 GB
on the large file).

The engine run covered 16.30 us of full load (18,029 core cycles) and
3.62 us of idle time, and all 437,337 pins had activity from the dump. The
netlists were the engine's synthesized netlist (82,444 cells, before scan
insertion) and the lane's synthesized netlist, copied aside before the run
so that the flow could not change them under it. A run from ``d718d27``
gave the same figures. By group:

==========  ======  =========  =========
Group       Cells   Full load  Idle
==========  ======  =========  =========
engine      82,444  7.321 mW   1.157 mW
``lane_0``  25,456  5.468 mW   0.160 mW
``lane_1``  25,456  5.487 mW   0.160 mW
SRAM        9       27.942 mW  27.935 mW
==========  ======  =========  =========

The idle lanes draw leakage alone. Of the idle engine's 1.157 mW, 0.506 mW
is leakage and the rest is internal power of the cells on the running
clocks. The SRAM views give a fixed internal power whether the macros are
read or not, which is one reason they are left out of the ratio. The
placed netlists of both levels have not been run yet.

How the engine got there
~~~~~~~~~~~~~~~~~~~~~~~~

The engine's full load was at first taken from the engine bench, which
did not build. Verilator stopped after about 12 minutes with this message::

    %Error: Internal Error: tb/csi_engine_tb.sv:798:7: ../V3Localize.cpp:210: AstVarRef not under function

We tried each of these changes on the full engine build:

=====================================================  ==============================================
Change                                                 Outcome
=====================================================  ==============================================
``-fno-localize``                                      ``Verilator internal fault`` a little later
``--inline-cfuncs 0``                                  same internal error in V3Localize
``--inline-cfuncs 0 -fno-localize``                    ``Verilator internal fault``
``-fno-dfg``                                           same internal error in V3Localize
``--verilate-jobs 1``                                  same internal error in V3Localize
no ``--trace-vcd`` (diagnosis only)                    passes, but gives no dump
bench files left out of the trace                      passes, but the dump lacks the engine
bench files out of the trace but the ``dut`` lines     same internal error in V3Localize
the same, with ``no_inline`` on ``csi_engine``         same internal error in V3Localize
=====================================================  ==============================================

The fault comes from tracing. The same bench traced with a small stand-in
for the engine (two cells) builds, so the size of the netlist plays a part
as well. Line 798 is the ``send_ch`` call inside the ``fork`` of the
bench's stream task.

The first build that passed left the whole bench file untraced. Its idle run
ended with ``IDLE PASS`` after 4,000 core cycles (111 s of simulation, about
36 core cycles per second), but the power step stopped it::

    idle: 63.0% of 471962 pins have no activity from the dump (at most 5%)

Only ``lane_0`` and ``lane_1`` and a handful of engine cells were in the
dump, because ``tracing_off`` on the bench file also removed the ``dut``
instance declared in it. With the instance lines traced again, the idle
bench passed Verilator but the full-load build still stopped with the same
internal error.

The engine bench is the sign-off bench and is left as it is. The full load
now comes from ``csi_engine_load_tb.sv``, which sends the same stimulus
from plain ``always`` blocks. Built with the same options and the same
``untraced.vlt`` treatment, it went through Verilator in about 9 minutes
and through the C++ compiler without a fault. Its first gate-level run
then stopped at the first rising edge of ``clk``::

    LOAD ERROR t=0.452 ns report beat 0: got 00ffffffffffffff, expected 00000026738aaa20

Verilator starts the netlist's flops at arbitrary values, and ``rpt_valid``
read high before the synchronized reset had reached the port flops. The
RTL run did not show it because the RTL flops start at zero. The bench now
judges report beats only while ``rst_n`` is high, and the rebuilt bench
passed with ``LOAD PASS``. The gate-level run took 8.0 minutes (about
38 core cycles per second), and its window matches the RTL run to the
cycle (140.572 ns to 16,438.788 ns).

Checks that fail
----------------

To show that the checks can fail, the script was also run on inputs that
must fail it:

====================================================  =========================  ================
Input                                                 Idle power                 Result
====================================================  =========================  ================
lane ``+gate_open=1`` (root gate left open)           6.301 mW, 72.19%           FAIL, exit 1
lane ``+gate_open=1 +isolation=0`` (lane enabled)     11.082 mW, 126.97%         FAIL, exit 1
lane netlist with one cell renamed to ``XNOR2x9``     none                       cannot run, exit 1
routed lane ``+gate_open=1``                          10.872 mW, 78.76%          FAIL, exit 1
routed lane, full load read under ``csi_lane_tb``     none                       cannot run, exit 1
====================================================  =========================  ================

The first three rows were run on ``csi_lane/place.v``. The first row shows
where the idle lane's saving comes from. With the root gate open and the
inputs still isolated, the 2,469 flops on the lane clock without a fine gate
keep switching their clock pins, and the lane draws 72% of its full-load
power.

The fifth row checks the annotation share. ``--full-load-scope
csi_lane_tb`` makes OpenSTA look for the lane's pins one level above the
``dut`` instance, where the dump holds none of them. On the routed lane of
the table under Full-load power (checkout ``126e596``) the script stopped
at the first OpenSTA run::

    FAIL: cannot run: full: only 0.2% of 94972 pins have activity from the dump (at least 95%), see build/power_routed/lane/full_power.log

The other stops of the full-load report were tried without running
OpenSTA again. The script's functions were called on the OpenSTA logs of
the synthesized engine run below, with one input wrong each time, and each
call stopped with cannot run:

==================================================  ==================================================
Input                                               Message
==================================================  ==================================================
no estimate for ``fakeram_256x64``                  ``fakeram_256x64 has no SRAM power estimate``
``power.macro_mw`` table renamed for the test       ``no SRAM power estimates in ...``
``POWER_CLOCK`` line left out of the log            ``no clock power from report_power``
``unannotated`` row left out of the log             ``no activity annotation``
the lane's rows used for the engine                 ``power groups engine, ... fall in no row``
==================================================  ==================================================

For the engine, the idle bench takes ``+start=1`` to write START after
configuring. This opens the root gates, and with the streams quiet the
engine waits for its first RE beat with every unit and lane clocked. On
the synthesized netlists (``d0ea455``) each lane then drew 3.346 mW instead
of 0.160 mW, and the engine 2.262 mW instead of 1.157 mW:

====================================================  =========================  ================
Input                                                 Idle power                 Result
====================================================  =========================  ================
engine ``+start=1`` (START written, streams quiet)    8.954 mW, 48.99%           FAIL, exit 1
====================================================  =========================  ================

The full-load bench was also run on its own against inputs that must fail
it. Each input below is a copy of the ``basic`` case outside the
repository with one file changed, given to the bench with ``+cases=``,
except the last:

=============================================  ===========  ==================================================
Input                                          Netlist      Outcome
=============================================  ===========  ==================================================
last digit of beat 1 in ``rpt.hex`` changed    RTL          beat 1 differs, ``LOAD FAIL``, exit 1
the same                                       ``synth.v``  beat 1 differs, ``LOAD FAIL``, exit 1
``rpt.hex`` missing                            RTL          ``LOAD FAIL`` before configuration, exit 1
LANES written as 0 in ``regs.hex``             RTL          START answered with ERROR, ``LOAD FAIL``, exit 1
``+watchdog_us=10``                            RTL          watchdog at 10 us, ``LOAD FAIL``, exit 1
=============================================  ===========  ==================================================

With beat 1 changed from ``000aa9baab9baaaa`` to ``000aa9baab9baaab``
both runs reported::

    LOAD ERROR t=16436.980 ns report beat 1: got 000aa9baab9baaaa, expected 000aa9baab9baaab

The RTL runs use the RTL of ``rtl/``, the kit's clock-gate model and the
corrected fakeram models, and the unchanged case passes there with
``LOAD PASS``. The first gate-level build described under Results also
made the script stop with ``FAIL: cannot run`` and exit 1.

What is not counted
-------------------

* SRAM macros, in both idle targets. Their Liberty views are typical only.
* Glitches. Only flops and latches have a delay in the simulation, so a net
  changes at most once per step.
* The clock tree, wires and repair buffers of netlists before routing.
* Streams in the idle engine. A front end that keeps sending RE beats to an
  idle engine adds the port registers and the drop counter, which this
  bench does not model.
* Configuration and the debug reads are outside the engine's full-load
  window, and the window counts the whole report, including the neighbor
  phase in which the lanes are idle.
* Scan shift. The idle ratios are taken at the typical corner only, and no
  figure is taken at the fast corner.

Full-load power
===============

The hand-off figures are the full-load power of the routed engine with its
lanes, and of the lane alone, at the typical (TT) and slow (SS) corners.
``scripts/idle_power.py`` takes them in the same run as the idle ratios,
from the same full-load dumps, so they need no simulation of their own. The
engine's workload is the ``basic`` report of ``csi_engine_load_tb.sv``,
dumped from the first RE beat to the last report beat (18,029 core cycles,
16.30 us, in the run on the synthesized netlists described above). The
lane's workload is the ``lane_random`` case of the lane bench, dumped from
the end of reset to the end of the bench (10,294 core cycles, 9.30 us).
Neither dump is committed. The own checks of the sign-off target regenerate
them from the committed benches and the script, and a dump is reused only
while its binary and plusargs are unchanged.

For SS, OpenSTA reads ``SLOW_CELL_LIBS`` of the Makefile in place of
``TYPICAL_CELL_LIBS``, and nothing else changes. The kit has one set of RC
rules, so the flow's SPEF serves both corners, and the fakeram views exist
in one version only. The lane is a netlist inside the engine run, so its
Liberty views are not read.

Every pin that OpenSTA counts must take its activity from the dump. The
report gives the annotated share at each corner, and the run fails when it
is below 95%.

The instances are grouped into these rows:

============================  ===============================================================
Row                           Instances
============================  ===============================================================
``lane_0``, ``lane_1``        every cell of the lane instance, with its own clock tree as a part
engine clock tree             engine cells whose every output is on the clock network
engine other standard cells   the remaining engine cells
taps and fill                 the physical cells of both levels, which draw nothing
one row per SRAM macro        the instances of that macro, at the specification's estimate
============================  ===============================================================

The clock tree is an instance list, not the Clock row of ``report_power``,
because the engine's figure has to be split between the engine and its
lanes. The list follows the rule of that row: an instance is in the clock
network when every one of its outputs is. This takes in the clock buffers
and inverters, the root and fine clock gates and, since switching power is
booked at the driving pin, the switching of the clock nets. The internal
power that a flop draws at its clock pin stays with the flops. The Clock row
of ``report_power`` is printed under the table for comparison.

The fakeram views give a fixed internal power whether a macro is read or
not, so the SRAM rows use the SRAM power estimates of the engine
specification instead: 4.5 mW for each
``fakeram_256x128``, 2.0 mW for each ``fakeram7_128x64`` and 3.0 mW for each
``fakeram_256x64``. The script reads them from the ``power.macro_mw`` table
of ``signoff/csi_engine.limits.toml``, counts the instances of each macro in
the linked netlist, and marks the rows as estimates, with the Liberty
figure beside them. A macro without an estimate stops the run. The total
counts the SRAMs at their estimates. The lane alone has only the clock
tree, the other standard cells, and taps and fill.

Results
-------

Every run was made from ``126e596`` with the script changes not yet
committed, and the netlists were copied from the flow's build folder before
use.

The runs below are the only ones taken so far. The routed engine has not
been run, and its figures are to come from the routed netlists and SPEF of
the flow run. Every run had activity from the dump on all pins at both
corners, and the Clock row of ``report_power`` agreed with the sum of the
clock-tree rows to within 0.01 uW, which is rounding in the two sums.

The lane was run routed (``final.v`` md5 5846850e with ``final.spef`` md5
24ae5975) and synthesized (``synth.v`` md5 077acbcd):

=====================  ======  =========  =========  ======  =========  =========
Lane                   Routed                        Synthesized
---------------------  ----------------------------  ----------------------------
Row                    Cells   TT         SS         Cells   TT         SS
=====================  ======  =========  =========  ======  =========  =========
clock tree             906     4.246 mW   3.921 mW   17      0.020 mW   0.016 mW
other standard cells   28,069  9.563 mW   8.572 mW   25,248  8.607 mW   7.822 mW
taps and fill          77,264  0.000 mW   0.000 mW
total                          13.809 mW  12.493 mW          8.628 mW   7.838 mW
=====================  ======  =========  =========  ======  =========  =========

The engine was run on its synthesized netlist (``synth.v`` md5 69bf3323)
with the synthesized lane above, so there are no wires and no clock tree
beyond the clock gates. These are estimates, not hand-off figures:

==============================  ======  =========  =========  ============================
Row                             Cells   TT         SS         Note
==============================  ======  =========  =========  ============================
``lane_0``                      25,265  5.461 mW   5.192 mW
of which clock tree             17      0.010 mW   0.008 mW
``lane_1``                      25,265  5.479 mW   5.209 mW
of which clock tree             17      0.010 mW   0.008 mW
engine clock tree               156     0.392 mW   0.246 mW
engine other standard cells     81,287  6.778 mW   7.820 mW
``fakeram_256x128``             4       18.000 mW  18.000 mW  estimate, Liberty 12.420 mW
``fakeram7_128x64``             4       8.000 mW   8.000 mW   estimate, Liberty 12.418 mW
``fakeram_256x64``              1       3.000 mW   3.000 mW   estimate, Liberty 3.104 mW
total                                   47.110 mW  47.466 mW  SRAMs at the estimates
==============================  ======  =========  =========  ============================

The engine's window was again 18,029 core cycles (16.30 us), and all
435,122 pins had activity from the dump. The SS libraries are characterized
at 0.63 V and 100 degrees C (``PVT_0P63V_100C``), the TT ones at 0.7 V and
25 degrees C. Dynamic power therefore falls at SS, while leakage rises
about sixfold (0.386 to 2.496 mW in the engine's own cells), which is why
that row grows. The SRAM rows are the same at both corners, because the
estimates carry no corner and the fakeram views exist once.

The engine figures come from the script's own functions called for the
full-load side alone, which kept to one engine build at a time beside the
flow run. With ``--jobs 2`` that build took 72.8 minutes, no process of it
went above 8.9 GB, and the simulation took 13.7 minutes. The idle engine
was not built, so there is no idle ratio from this run.
