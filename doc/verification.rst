============
Verification
============

The engine is verified by two self-checking testbenches written from the
specification and the engine interface, not from the RTL.
``tb/csi_engine_tb.sv`` drives ``csi_engine`` with its default parameters
(two lanes) through its ports only, and ``tb/csi_lane_tb.sv`` drives one
``csi_lane``. Neither bench computes an expected value itself. Stimulus,
register writes and every expected report beat, SRAM word and lane result
come from the bit-exact model through the case files that
``tests/gen_cases.py`` writes into ``tests/cases/``, and the benches read them
with ``$readmemh``.

A run prints one ``MISMATCH`` line per difference (the first 40 in full, the
rest counted), with the simulation time, the step it was in, the expected
value and the value seen. It ends with ``BENCH PASS`` or with ``BENCH FAIL``
and the number of mismatches. A watchdog ends a hung run with
``BENCH FAIL``, and a stream or bus that stops answering ends it earlier with
a message that says where.

Engine testbench
================

Clocks and drives
-----------------

``clk`` takes its period from ``+period_ns`` (0.9042 ns in sign-off) and
``hclk`` runs at 2.5 ns with an offset, so the two domains never share an
edge pattern. The bench drives every input on the falling edge of its clock
and samples every output on the rising edge. We keep to this because
Verilator runs a non-blocking assignment in an initial block as a blocking
one, which would race the DUT's port registers on a rising edge.

AHB manager
-----------

Transfers are queued and run as one AHB-Lite sequence, the address phase of
each transfer overlapping the data phase of the one before. Every response is
checked, not only read data:

* A transfer must end with ``ahb_hreadyout`` high and the response the step
  expects (OKAY or ERROR).
* ERROR must take two cycles, the first with ``ahb_hreadyout`` low, and no
  wait state may follow its first cycle.
* An IDLE transfer with ``ahb_hsel`` high must complete at once with OKAY.
* A transfer still waiting after 256 cycles ends the run.

``ahb_hready`` is the bench's interconnect multiplexer. It follows
``ahb_hreadyout`` during the engine's data phases. The stalls run also
addresses a second subordinate (``ahb_hsel`` low) that holds ``ahb_hready``
low for up to three cycles, so the engine must keep the next address phase
pending meanwhile.

Streams and report sink
-----------------------

The RE source sends the 5,200 beats of ``re.hex`` with ``re_first`` and
``re_id`` on beat 0. On other beats ``re_id`` is random, and in gaps
``re_first`` and ``re_data`` are random. The serving channel source offers
the 400 beats of ``ch.hex`` and holds each one until it is taken
(``ch_valid`` and ``ch_ready`` high at a rising edge). The report sink drives
``rpt_ready`` in one of four patterns (always high, toggling every cycle,
random, held low).

Rules checked in every cycle of every run:

=====================================================  ==========================================
Rule                                                   Check
=====================================================  ==========================================
No port takes a transfer while the core is in reset    ``ch_ready`` and ``rpt_valid`` low from
                                                       the fifth core cycle with ``rst_n`` low
Serving beats are taken only for a running report      ``ch_ready`` low between reports, from the
                                                       fifth cycle after ``rst_n`` rises
A waiting report beat is held                          ``rpt_valid``, ``rpt_last`` and
                                                       ``rpt_data`` unchanged until taken
Report beats are bit-exact and complete                every taken beat equals the model's,
                                                       ``rpt_last`` on beat 3 only, no beat when
                                                       no report is due
=====================================================  ==========================================

Beats are judged from the fifth core cycle of the first reset on. The
core's resets are synchronous, so before that its flops hold their
power-up state, and sign-off's gate-level runs start from random values:
in r12 one of them (seed 3 on the routed netlist) began with ``rpt_valid``
high, and the bench counted a beat at 1.356 ns, while ``rst_n`` was still
low and before the reset had reached the flop, as a beat when no report
was due. The check was narrowed to start from that reset; with it all 18
gate-level runs pass on the synthesized and the routed netlist.

One report
----------

Every report in every run goes through the same steps:

#. The register writes of ``regs.hex``, then START (CTRL bit 0).
#. The streams start 48 core cycles after the START data phase ends. Both
   sources run at once, and the serving channel stream is offered from the
   beginning, so ``ch_ready`` alone paces it.
#. The report is compared beat by beat as it leaves. Beat 3 is expected to
   carry the REs dropped and the serving beats discarded by this run's
   stimulus, which is 0 unless the run sends such beats on purpose.
#. STATUS is polled until BUSY clears. LAST_ID must equal the report number
   and REPORTS must have grown by one. DROPPED, DISCARDED and CLAMPS must
   match beat 3 and beat 0.
#. The debug window reads SRAMs back word by word (DBG_ADDR, then DBG_DATA0
   to DBG_DATA3, back to back) and every word is compared with the case
   file. For the 64-bit SRAMs DBG_DATA2 and DBG_DATA3 must read zero, which
   is checked on words 0 and 1. ``ram_nest1`` is skipped in one-port cases,
   because it is never written there.

The workload run prints ``FIGURE report_cycles``, the core cycles from the
rising edge that takes RE beat 5,199 to the one that takes the last report
beat, with ``rpt_ready`` and ``ch_valid`` high and every lane enabled. It
also prints ``FIGURE lanes``, read from the ID register.

Runs
----

Each run is one plusargs entry (``+test=NAME``, and ``+case=NAME`` to change
its case). Sign-off allows 40 s for all runs together. Most of the simulated
time goes into debug-window reads (about 20 ns per DBG_DATA read), so each run
reads back only the SRAMs that its cases are about, and the workload run
reads all of them.

==============  ===============================  ==================================================
Run             Cases                            What it checks
==============  ===============================  ==================================================
workload        basic                            Sustained report with every lane, streams back to
                                                 back. Report, status, counters and every word of
                                                 all nine SRAMs. Prints the throughput figures.
one_lane        one_lane                         Lane mask 1, same report bit-exact as basic, and
                                                 ``ram_score``.
stalls          basic, twice                     First report with ``rpt_ready`` toggling every
                                                 cycle, 20% RE gaps and 30% serving gaps. Second
                                                 with random ``rpt_ready``, 5% RE gaps and 70%
                                                 serving gaps, registers written and read back
                                                 between foreign transfers and IDLE cycles, and
                                                 ``ram_score`` read back to back with IDLE and
                                                 foreign transfers mixed in.
core_reset      basic, eight reports             ``rst_n`` pulsed in the neighbor phase (RE beat
                                                 2,000), after serving beat 150 (in the middle of
                                                 RB 37), in the scoring phase (once every RE has
                                                 been sent and serving beat 200 has been taken)
                                                 and with report beat 1 waiting.
                                                 During each reset STATUS shows CORE_RESET without
                                                 BUSY, START and debug reads get ERROR, and the
                                                 streams keep offering beats. In the first cycle
                                                 after each reset a CELL write and read and a
                                                 marked RE and serving beat are sent, and the
                                                 engine must stay idle. Then ``rst_n`` falls 100 to
                                                 800 ps ahead of a ``clk`` edge, three times with
                                                 report beat 0 waiting (``rpt_ready`` low) and
                                                 eight times with the RE stream locked and
                                                 ``ch_ready`` high while no serving beat is
                                                 offered. Sampled just after each edge,
                                                 ``ch_ready`` and ``rpt_valid`` must be low from
                                                 the third edge on, through the reset and until the
                                                 next START. Then a full report,
                                                 ``ram_smp0`` and ``ram_score``. Last, four debug
                                                 reads are each met by a core reset and must end
                                                 with ERROR or the right word, leaving DBG_STALE
                                                 clear.
fabric_reset    two_port, two reports            ``hresetn`` pulsed while the lanes score. A write
                                                 and a read of DBG_ADDR in the first cycle after it
                                                 rises, registers back at their reset values,
                                                 STATUS busy, START and debug reads ERROR until the
                                                 old report ends. That report must be bit-exact
                                                 with the configuration it captured, and so must
                                                 ``ram_nest1``. Then ``hresetn`` is pulsed while
                                                 idle with a CELL write and read in the first
                                                 cycle. Next, 32 pulses of two ``hclk`` edges,
                                                 released on an edge, each cut a waiting DBG_DATA0
                                                 read 0 to 4 cycles into its wait states, at eight
                                                 points within the cycle, with the bus and
                                                 ``ahb_hready`` reset as well. A CELL write follows
                                                 in the first cycle after the release, or in the
                                                 second behind an IDLE transfer. The write must end
                                                 with OKAY no earlier than the fifth edge after the
                                                 release, CELL must read back its value and every
                                                 IDLE transfer must complete at once. A second
                                                 report follows.
errors          basic                            Unmapped offsets, writes to read-only registers,
                                                 byte, halfword and misaligned transfers. START
                                                 refused for CELL_ID 504 and 511, MOD 3, three
                                                 sample symbols, symbol 14, subcarrier 12, an
                                                 empty lane mask and a lane that does not exist.
                                                 CELL, SAMPLE, SCALE, LANES and START right behind
                                                 an accepted START, and a debug read while busy.
                                                 CELL, SAMPLE, SCALE, LANES and DBG_ADDR read back
                                                 after writes to all the others, in both orders.
                                                 SAMPLE and DBG_ADDR differ only in address bit 5.
                                                 37 unmarked REs and a six-beat serving stream
                                                 with the wrong ``ch_id`` ahead of the report,
                                                 counted in beat 3 and the registers. A report
                                                 whose RE stream goes on past beat 5,199, one beat
                                                 per cycle, until BUSY clears. REs count in DROPPED
                                                 until the report's last result, so the model
                                                 cannot give the figure, and DROPPED, DISCARDED and
                                                 CLAMPS are compared with beats 3 and 0 as taken. A
                                                 debug read with ``clk`` stopped, DBG_STALE, and
                                                 fresh data only once ``clk`` runs again.
crs_samples     crs_samples                      Sample REs on neighbor CRS positions of both
                                                 ports. Report, the sample SRAMs and the
                                                 covariance SRAMs.
vshift          vshift0 to vshift5               Six reports back to back, every v_shift, one and
                                                 two ports. Report, ``ram_nest0`` and
                                                 ``ram_nest1``.
numeric         fullscale, rankdef, saturate,    Full-scale input at PA index 0, rank-deficient
                saturate_shift0                  covariance with no load, saturating sums at
                                                 COV_SHIFT 15 and 0. Report, CLAMPS and the four
                                                 covariance SRAMs.
beam            beam                             Rank-one serving channel near full scale, its TX
                                                 phases lined up with the rank-2 PMI 6 precoder,
                                                 so that both layers see the same E and the lane
                                                 squares Re(e0 + e1) above 2^16 with the SE below
                                                 its cap. Report and ``ram_score``.
==============  ===============================  ==================================================

Where the specification leaves a detail open, the bench takes the reading
below. A change to any of them must be made in the bench as well.

* The engine is armed for ``re_first`` within 48 core cycles after the START
  data phase ends.
* DROPPED and DISCARDED count from START. REs sent while no report is armed
  do not appear in the next report.
* STATUS.REPORTS counts finished reports, so a report aborted by a core
  reset leaves it unchanged.
* A debug read with ``clk`` stopped keeps ``ahb_hreadyout`` low for 16 to
  18 ``hclk`` cycles, the first ERROR cycle included.
* A configuration write in the first cycle after a core reset gets OKAY,
  since the core reset has cleared the fabric busy flag.
* After a fabric reset during a report, STATUS.BUSY reads 1 until the
  report ends, and DBG_ADDR can be written.

Lane testbench
==============

The lane bench loads G of RB 0 and then sends the jobs of ``jobs.hex`` one
every eight cycles. G of the next RB is loaded in the gap after the last job
of an RB, with column 3 in the cycle after that job on even RBs and in the
cycle before the next job on odd RBs, the two ends of the window that the
lane allows. With ``+gaps=1`` a quarter of the jobs get 0 to 23 extra idle
cycles, and G lands at a random place in the gap. Every result must match
``res.hex`` in order, bit for bit, and at the same latency as the first one.
A result with no job outstanding, or a missing result, fails the run.

With ``+early=1`` the jobs have the same random spacing as with ``+gaps=1``,
and G of the next RB arrives in pieces. Columns 0 to 2 come one at a time at
random cycles between the first and the last job of the current RB, and
column 3 comes at a random cycle from the last job up to the cycle before the
next RB's first job. A lane that ends a load on a column other than 3, or
copies the load buffer at every job, mixes two RBs in the jobs after an early
column and fails this run. The order in which a job reads the antennas cannot
be seen at the ports, because every Gram term is a sum over the antennas, so
no run checks it.

==================================  ====================================================
Run                                 What it checks
==================================  ====================================================
``+case=lane_random``               40 RBs of random G, all 32 hypotheses, jobs every
                                    eight cycles
``+case=lane_corner``               zero, full-scale and saturating G
``+case=lane_random +gaps=1``       the same results with random job spacing and G timing
``+case=lane_random +early=1``      the same results with columns 0 to 2 of the next RB
                                    loaded among the jobs of the current one
==================================  ====================================================

Coverage of the design review
=============================

========  ====================================================================
Fault     Runs
========  ====================================================================
1         ``core_reset`` (reports after resets in every phase compared with the
          model), gate-level runs from random starts
2         ``core_reset``, ``fabric_reset``, ``errors``
3         ``errors`` (writes and START right behind START)
4         ``fabric_reset`` (write and read in the first cycle, busy and idle)
5         ``numeric`` (rankdef, saturate, CLAMPS)
8         ``stalls`` (``rpt_ready`` toggling, back-to-back AHB transfers with
          IDLE and foreign transfers)
9         ``core_reset`` (reset in mid-stream on each stream, in the scoring
          phase and during the report)
10        ``one_lane``
11        ``vshift``, ``workload``
12        ``crs_samples``
13        ``numeric`` (fullscale), beside the model tests
15        ``core_reset`` (STATUS not busy after each reset, START accepted)
16        ``crs_samples``
17        ``errors`` (foreign ``ch_id`` stream), ``core_reset``
18        ``fabric_reset`` (START and debug reads refused during the old report)
19        ``errors`` (stopped ``clk``, DBG_STALE, no stale data)
========  ====================================================================

Faults 6 and 7 concern the floorplan and the clock tree and are left to the
flow's checks.

Building and running
====================

The benches are built with Verilator 5 (``--binary --timing``). The engine
bench needs the ASAP7 cell models for the clock-gate cell, the fakeram
models and ``tb/models/fakeram7_128x64.v``. The kit's fakeram models OR a
write into the old word. Sign-off corrects that itself, so for our own runs
we build against a copy made outside the repository in which a write
replaces the word, and the repository holds no copy of a kit file.
A build takes about five minutes, almost all of it C++ compilation.

Mutants
=======

Sign-off's mutation check passes at both levels. Two mutants survive, one
at each level. We have shown from the RTL that neither can change a port
under inputs that the specification allows, but sign-off's proof cannot
decide them, so they stay as survivors. RTL line numbers move, so each is
named by its signal.

Lane, element counter of ``csi_lane_effective``
   Bit 2 of the constant in ``step_next = start ? 3'd0 : step_q + 3'd1`` is
   inverted, so every job starts at step 4. Only ``antenna_q`` (bits 2:1)
   and the layer select (bit 0, unchanged) read the step. A job therefore
   takes its antennas in the order 2, 3, 0, 1 instead of 0, 1, 2, 3, still
   with both layers of an antenna in consecutive cycles. The Gram unit is
   timed by the job's own tag chain, not by the step, and its four sums
   (a00, a11, P and Q) are exact sums over the antennas, kept modulo 2^38 in
   carry-save form with nothing narrowed before the last antenna. The order
   cannot change a bit of them, and so nothing after them changes either.
   The counter is forced at every ``job_valid``, so the job spacing cannot
   show it. With the mutant on, the four lane runs (4,224 jobs) pass, and
   so do 15 more on seeds 2 to 6 with random job spacing, five of them with
   early loads (14,720 jobs).

Engine, ``nar_valid`` of ``csi_whiten``
   The condition ``!rst_n || start`` that clears ``nar_valid`` is stuck at
   0. The flag still takes ``acc_valid & (acc_dest != DEST_PIVOT)`` from the
   cycle before, and ``acc_valid`` is still cleared, so the mutant differs
   only in the one cycle after a reset or start cycle that found a
   non-pivot result in the accumulate stage. ``start`` never does: the
   sequencer sends it only from idle, after ``report_done``, and the last
   whitening result (G of RB 99) is written before the lanes score that RB.
   A core reset in the sample or scoring phase can. The extra flag then
   falls in the second cycle of the unit's reset, which the reset stretcher
   holds for 16 cycles, so ``g_ready`` cannot rise. Its only effect is one
   write of a stale result into an off-diagonal entry or a y mantissa of
   one factor bank, or into one channel entry, and the next report writes
   each of these before it reads it. The off-diagonal words of a bank are
   loaded from the covariance SRAMs before any step of that RB issues, each
   y is written by its own pivot step before the steps that use it, and a
   channel entry is read only after its column has been popped in the
   current report (``pop_count`` is cleared by the reset). A watch module
   bound into ``csi_whiten`` in a private build of the engine bench shows
   that two of the resets of ``core_reset`` arrive with a channel result in
   the accumulate stage (entries 14 and 8), and the run passes with the
   mutant on.

A third survivor, bit 31 of the carry-save input of ``square_x`` in lane 0
stuck at 0 (``lane_0.gram.square_x.tree.rows[563]``), led to the ``beam``
run. Sign-off's reader flattens the 20 rows with row 0 in the top bits, so
the bit is row 5, column 31, the product m14 m16 of the operand
``x_m_q[0]``. In the second cycle of an antenna that operand is
Re(e0 + e1), held as m = x or m = -x - 1, and the bit is set when m lies
between 81,920 and 98,303 or above 114,687. The error (2^31 in P) shows
only at rank 2 and only while the SE is below its cap. The saturating
cases of ``numeric``
reach such sums, but only in RBs whose SE is already capped. Of the rank-2
PMIs that lane 0 takes with two lanes (even hypotheses), only PMI 4 and 6
can take the sum to 81,920, and only PMI 6 lets both layers see the same E.
In ``beam`` hypothesis 22 reaches the bit in 26 RBs with an SE between 219
and 1,386, which the mutant lifts to the cap of 1,422. The report does not
change, because rank 1 wins every subband, so the run reads back
``ram_score``.

Two earlier survivors led to bench changes: the lane's early-load run
(columns of the next RB sent during the current RB) and the register
read-back in ``errors``.

Coverage
========

Line and branch coverage is judged by sign-off's own coverage check over
the bench runs of each level, and the project has no script of its own
for it. ``make bench`` (and so ``make ci``) runs it at both levels. The RTL of
a4a686d with the benches of 46fd00c reaches these figures (the lane in
r25's sign-off run, the engine in a run of the function checks alone):

==========  ==========  ==========
Level       Lines       Branches
==========  ==========  ==========
csi_lane    99.8%       99.0%
csi_engine  99.3%       97.5%
==========  ==========  ==========

Sign-off leaves out 24 points of the lane and 45 of the engine that lie in
constant functions or in code that constants switch off.

Four-state reset check
======================

Sign-off's gate-level runs start every flop from all ones or from random
values, so they never show an X that a missing reset leaves behind. We
look for that in Icarus Verilog 13, where every flop, latch and SRAM word
starts as X.
Icarus cannot elaborate our RTL, because it rejects the array parameters
``X2_ROWS`` in ``csi_regen`` and ``THRESHOLD`` in ``csi_report_cqi``. The
check therefore runs on the synthesized netlists ``build/csi_engine/synth.v``
and ``build/csi_lane/synth.v`` (both lanes), with the kit's cell models, the
kit's fakeram models and ``tb/models/fakeram7_128x64.v``.

``scripts/xcheck.sh`` writes run-time copies of the models and netlists into
its output folder. LVT and SLVT cells are renamed to the RVT models, since
the kit ships no others. The flop models get a 10 ps clock-to-output delay,
because the clock gates put the gated clocks a few delta cycles behind
``clk`` and a zero-delay flop would race the flops behind them. The fakeram
copies write the word instead of ORing it into the old one.

Sequence
--------

``tb/csi_engine_xcheck_tb.sv`` runs four steps, each followed by 300
``clk`` cycles of traffic with STATUS and DROPPED read in a loop. The RE and
serving streams send random data, restart with a marked first beat after
each START and each reset, and keep sending through the resets that come in
mid-report. ``rpt_ready`` is random.

========================  ==========================  ================================================
Step                      Reset                       Around it
========================  ==========================  ================================================
Both resets at power-up   ``rst_n`` and ``hresetn``   A CELL read whose address phase is in the first
                          low for 40 ``clk`` cycles   ``hclk`` cycle after ``hresetn`` rises, every
                          from time 0                 register read, START
Core reset alone          ``rst_n`` low for 30        STATUS, START and a DBG_DATA0 read during the
                          ``clk`` cycles in           reset. Then every register read, two debug reads
                          mid-report                  while idle and a new START
Fabric reset alone        ``hresetn`` low for 8       A DBG_ADDR write in the first cycle after it
                          ``hclk`` cycles while the   rises, every register read, START and a
                          report runs                 DBG_DATA0 read while busy
Both resets               both low for 40 ``clk``     as at power-up
                          cycles in mid-report
========================  ==========================  ================================================

Checks
------

Checking starts when ``rst_n`` rises at power-up and goes on through every
later reset to the end of the run.

==============================================  ==========================  ===================
Output                                          Checked                     Rule
==============================================  ==========================  ===================
``ch_ready``, ``rpt_valid``, ``rpt_last``,      every rising ``clk`` edge   0 or 1
``scan_out[6:0]``
``ahb_hreadyout``, ``ahb_hresp``,               every rising ``hclk`` edge  0 or 1
``scan_out[7]``
``ahb_hrdata``                                  every register read that    no X or Z bit
                                                ends with OKAY
==============================================  ==========================  ===================

Reads of DBG_DATA0 to DBG_DATA3 are left out of the data check, because
they return SRAM words that no report has written in this short run, and
those are X in the models. The run also fails when a transfer is not done
after 64 ``hclk`` cycles, when STATUS.CORE_RESET is still set after 32
reads, or after 20 us. It passes only when it ends with ``XCHECK PASS``,
having checked at least one cycle and one register read.

Running it
----------

From the repository root, ``sh scripts/xcheck.sh [folder]`` (default
``build/xcheck``) takes about a minute. ``ENGINE_NETLIST``,
``LANE_NETLIST`` and ``XCHECK_BENCH`` replace the default inputs. The script
prints the netlists with the start of their SHA-256, the bench and the
commit, and it exits non-zero when a tool or an input is missing, when
``iverilog`` or ``vvp`` fails, or when the last ``XCHECK`` line is not
``XCHECK PASS``.

Results
-------

Both netlists were synthesized from the RTL at commit 5f53337 (the synthesis
digests match the RTL). The two failing runs use a copy of the bench with
one reset held high from time 0.

=====================================  =====================================================
Input                                  Result
=====================================  =====================================================
``build/csi_engine/synth.v``           PASS: 2,143 ``clk`` and 775 ``hclk`` cycles, 166
(ef3546e14357),                        register reads, 2 debug reads, STATUS.BUSY set at the
``build/csi_lane/synth.v``             end of every step
(1b0d96b421a0)
Same, ``hresetn`` never asserted       FAIL: 3,852 failures, ``ahb_hreadyout`` and
                                       ``ahb_hresp`` X from the first checked cycle
Same, ``rst_n`` never asserted         FAIL: 2,848 failures, ``ch_ready``,
                                       ``rpt_valid`` and ``rpt_last`` X, and STATUS X
                                       through the core crossings
=====================================  =====================================================

Not covered by this check:

* ``rpt_data`` and the data of debug reads.
* Scan (``test_mode`` and ``scan_en`` are held low).
* The placed and final netlists, with scan flops, fill and tap cells. The
  script has been run on the synthesized netlists only.
* A power-up with one reset alone, since the domain that is never reset has
  no defined state.
* Timing. Apart from the flop delay the run has zero delay.

What is not checked
===================

* Scan: ``test_mode``, ``scan_en`` and ``scan_in`` are held low and
  ``scan_out`` is not looked at. The synthesized netlists have no chains
  yet, which the scan shift simulation covers on the routed ones.
* Lane counts other than the default of two.
* RE beats after beat 5,199 of a report, and serving beats beyond the 400 of
  a report. The engine testbench sends the former in ``errors``.
* Power: the one-lane run shows the function of a masked lane, not that its
  clock is gated or its inputs isolated.
* The debug window is compared after a report only. Reads of words beyond
  the ones a report writes are not made.
* A fabric reset during a waiting debug read, and both resets at once. The
  engine testbench runs the former in ``fabric_reset``, in two-state
  simulation.
