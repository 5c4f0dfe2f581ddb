==========================
Control, resets and clocks
==========================

The control logic is the part of ``csi_engine`` that is not arithmetic. The
sequencer ``csi_seq`` runs a report on the ungated core clock, the register
block ``csi_regs`` is the AHB-Lite subordinate and owns every crossing
between ``hclk`` and ``clk``, and ``csi_engine`` itself holds the reset
synchronizers, the stream port registers, the serving channel queue, the root
clock gates, the lane isolation and the nine SRAM wrappers. Three small
wrappers keep library cells out of the RTL: ``csi_sync`` (synchronizer),
``csi_cg`` (root clock gate around ``ICGx1_ASAP7_75t_R``) and ``csi_sram``
(SRAM macro with registered read data).

A report
========

A START write sets the fabric busy flag and flips the start toggle. Three
core cycles later the toggle is through its synchronizer, and ``csi_regs``
pulses ``start_req`` to the sequencer. In that edge the sequencer captures
the configuration words, which the fabric holds while busy, and raises the
root-gate enables of every unit and of every lane in the lane mask. Each
enable passes one flop beside its gate, and the gate opens on the next low
phase. We wait three cycles (``SEQ_PREP``), so the gated clocks already run
when the sequencer pulses ``start`` to the units and arms the RE stream.

The RE port registers sit on the ungated clock with nothing between pin and
flop. The armed sequencer drops beats until one carries ``re_first``, takes
that beat as beat 0, locks ``re_id`` as the report number and passes exactly
5,200 beats to ``csi_regen`` on ``in_valid``/``in_data``. These are one
cycle behind the port register, because the accept decision needs
``re_first`` from the port register and ``in_valid`` must be a flop. From
start on, every beat that is not passed on, before beat 0 or after beat
5,199, adds one to ``drop_count``. The count stops when the report unit has
summed its last result (``results_done``) and holds until the next start,
so beat 3 and the status word carry the same figure. ``discard_count`` runs
over the same window, and both saturate at 65,535.

Once the RE stream is locked, the serving channel port opens (see below).
From then on the sequencer only deals jobs and G transfers, and it returns
to idle on ``report_done`` from ``csi_report``. The done edge copies the
report number and the three counters into held status words, and the done
toggle flips one cycle later.

Job dealing
-----------

The lane mask is captured at start. With E enabled lanes, each RB takes
R = ceil(32 / E) rounds, one every eight cycles. In round r the k-th enabled
lane (counting from lane 0) gets hypothesis h = r E + k while h < 32, so
hypothesis h goes to enabled lane h mod E in round floor(h / E). All enabled
lanes of a round get their job in the same cycle.

For example, with the mask 101 (lanes 0 and 2, E = 2) round 0 sends
hypothesis 0 to lane 0 and hypothesis 1 to lane 2, round 1 sends 2 and 3,
and round 15 sends 30 and 31. With three lanes the last round (r = 10) sends
30 to lane 0 and 31 to lane 1, and lane 2 gets no job in it.

A lane swaps its G buffers on the first job after column 3 has arrived, so
G of the next RB must arrive after the last round of the current RB. The
sequencer raises ``g_send`` no earlier than the cycle after the last round,
and only when ``csi_whiten`` shows ``g_ready``. The columns then leave
``csi_whiten`` in the four following cycles, and round 0 of the next RB goes
out seven cycles after ``g_send``, so three cycles after column 3. In steady
state the next round 0 is set by the eight-cycle round spacing, not by the G
transfer:

============================  =================
Event                         Cycle
============================  =================
last round of RB n            T
``g_send``                    T + 1
columns 0 to 3 on ``g_*``     T + 2 to T + 5
round 0 of RB n + 1           T + 8
============================  =================

A report therefore needs 8 R cycles per RB once the whitening unit keeps
``g_ready`` ahead of the lanes. With three lanes that is 88 cycles per RB
and 8,800 for the report, against the 9,600 that the throughput limit of
28,800 / 3 allows. The scoring of early RBs overlaps the sample phase, so
``report_cycles`` (from the last sample RE) is below 8,800 plus the lane
and report latency.

Serving channel queue
---------------------

``csi_engine_chq`` holds the ``ch_*`` port registers, the lock logic and a
four-entry queue of 96-bit beats in front of ``csi_whiten``. ``ch_ready`` is
a flop, so a beat taken in cycle t is in the port register in t + 1 and in
the queue in t + 2. The beat of the current cycle may still arrive, so
``ch_ready`` for the next cycle is set only if

   fill + ch_ready < 4   and   queued + ch_ready < 400,

where ``fill`` and ``queued`` are the queue fill and the number of beats
queued in this report after the current edge, and ``ch_ready`` is its
present value. The queue never overflows and never takes a 401st beat, at
the cost of a bubble whenever ``ch_ready`` was high without a beat.

After start, ``ch_ready`` stays low until the RE stream is locked. Then the
port takes beats and discards them (``ch_discard`` to the sequencer's
counter) until a beat carries ``ch_first`` with ``ch_id`` equal to the
locked ``re_id``. That beat is beat 0 of the report, and exactly 400 beats
are queued from it. A core reset drops ``ch_ready`` one edge before it clears the queue (see
Resets).

Resets
======

``rst_n`` and ``hresetn`` each pass a two-flop ``csi_sync`` in their own
domain and are then stretched by a shift register, 16 cycles for the core
and four for the fabric. Every flop uses the stretched reset synchronously,
since ASAP7 scan flops have no asynchronous reset. While the core reset is
active, every root-gate enable flop is forced to 1, so every flop behind a
gate sees the reset. The lanes take their ``rst_n`` from one flop per lane on
the ungated clock. In test mode both reset trees follow their pins directly,
so the tester controls them during scan.

The stream handshakes take a copy of the core reset that falls one edge
earlier, the synchronized pin ANDed with the stretch (``port_rst_n``).
``ch_ready`` and the occupancy and entry control of the report buffer
therefore fall at the third ``clk`` edge after ``rst_n`` falls, while the
queue and the report unit reset from the fourth. A beat can then never be
taken at an edge at which the logic behind its port is in reset.

The core stretch is long on purpose. The fabric must sample the core reset
level for several ``hclk`` cycles, and the level must still be active when
the reset value of a core toggle has crossed (see Crossings).

The AHB address-phase register (``dp_addr``, ``dp_write``, ``dp_size``) has
no reset. A transfer whose address phase falls in the stretch, such as one
in the first cycle after ``hresetn`` rises, is kept with ``ahb_hreadyout``
low and decided once the stretched reset has released. Without such a
transfer the data-phase state returns to idle with ``ahb_hreadyout`` high,
which also clears unknown states at power-up.

``ahb_hready`` is low in every wait state of ours, so a high ``ahb_hready``
there means that the bus was reset under a waiting transfer. The internal
reset follows the pin only three ``hclk`` edges later, so the data phase
acts on ``ahb_hready`` itself. It drops the wait in any state, and a
transfer sampled in that cycle starts its own data phase. In reset a held
transfer is dropped the same way, or when the synchronized pin stays low
for three cycles after its capture. For example, a debug read waits, and a
two-cycle ``hresetn`` pulse arrives. A CELL write in the first cycle after
the release is held through the stretch and then performed.

Root clock gates
================

Each unit and each lane has one ``csi_cg`` on ``clk``, with ``SE`` on
``scan_en`` and its enable flop beside it on the ungated clock. The enable
is the sequencer's enable, or the unit's own busy output where it has one,
or the core reset. A gate closes only when its unit is idle with its SRAM
chip enables low.

============  =============================  ======================================
Gate          Opens                          Closes
============  =============================  ======================================
cg_regen      start_req                      all 5,200 REs taken and
                                             ``cov_count`` = 100
cg_nest       start_req                      as cg_regen, and ``nest_busy`` low
cg_canc       start_req                      100th ``g_send``, and ``canc_busy`` low
cg_whiten     start_req                      round 0 of RB 99, and ``whiten_busy``
                                             low
cg_report     start_req                      ``report_done``, and ``report_busy``
                                             low
cg_lane       start_req, lane in the mask    ``report_done``
============  =============================  ======================================

A lane outside the mask stays gated for the whole report, and its ``g_*``
and ``job_*`` inputs are held at zero by AND gates ahead of its input
registers, so it draws no switching power.

SRAM wrapper
============

``csi_sram`` takes a functional request (``ce``, ``we``, ``addr``,
``wdata``), a second read requester (``rd_en``, ``rd_addr``) that loses to
``ce``, and a debug read (``dbg_re``, ``dbg_addr``) that wins over both.
Every macro input comes from a flop through this one level of selection. The
chip enable is held low while ``scan_en`` is high. The macro runs on the
ungated clock, so debug reads work while every unit is gated. The read data
register loads only in the cycle after a read and holds its word until the
next, so a read issued in cycle t is on ``rdata`` from cycle t + 2.

The covariance SRAMs use the second requester: ``csi_canc`` writes through
``ce``/``we`` (``cw_we``) and ``csi_whiten`` reads through ``rd_en``
(``cr_re``), so a read in a write cycle is lost and repeated by the
whitening unit. The kit has no simulation model of ``fakeram7_128x64``, so
``tb/models/fakeram7_128x64.v`` provides one. A write replaces the word, and
a read in a write cycle returns the old word. Note that the kit's Verilog for
``fakeram_256x128`` and ``fakeram_256x64`` ORs the write data into the stored
word and drives unknown data when ``ce_in`` is low. A simulation that writes
a word more than once needs a model in which a write replaces the word.

Crossings
=========

Every crossing uses one of three schemes, each with an obvious timing bound
of one core period (``set_max_delay`` in the constraints):

* a level through a two-flop ``csi_sync``,
* a toggle through a three-flop ``csi_sync``, compared with a reference flop
  in the receiving domain,
* a held word, which changes only a cycle or more before its qualifying
  toggle flips and stays stable until the receiver has acted on it.

====================================  =========  =======  ====================================
Signal                                Direction  Scheme   Use
====================================  =========  =======  ====================================
core reset (``rst_n`` after stretch)  to hclk    level    STATUS.CORE_RESET, ERROR, busy clear
core running (``core_run``)           to hclk    level    busy after a fabric reset
done toggle                           to hclk    toggle   status update, busy clear
status words (52 bits)                to hclk    held     qualified by the done toggle
debug acknowledge                     to hclk    toggle   debug read complete
debug word (128 bits)                 to hclk    held     qualified by the acknowledge
fabric reset (``hrst_n``)             to clk     level    toggle receivers resynchronize
start toggle                          to clk     toggle   ``start_req``
configuration words                   to clk     held     captured by ``csi_seq`` at start
debug request                         to clk     toggle   SRAM debug read
DBG_ADDR (12 bits)                    to clk     held     captured with the debug request
====================================  =========  =======  ====================================

While either reset is active, every toggle receiver copies its synchronizer
output into its reference, so a toggle that a reset returns to 0 is never
taken as an event. Toggles pass three flops and reset levels two, so the
level always reaches the receiver no later than the toggle that the same
reset edge cleared. The 16-cycle core stretch keeps the core level visible
for about five ``hclk`` cycles.

The running level stays high for 16 core cycles after the done toggle has
flipped. The fabric therefore always consumes the done toggle before it can
see the engine idle, and the done toggle of an old report can never clear
the busy flag of a new start.

The debug request and acknowledge are a pair. The core sets its acknowledge
equal to the request once the word is held, so a debug read is outstanding
exactly while the request differs from the synchronized acknowledge. A read
that timed out stays outstanding until its late acknowledge arrives, and its
data is never used.

Ports
=====

``csi_seq`` (all on ``clk``):

==========================  ====  ===========  ========================================
Port                        Dir   Bits         Use
==========================  ====  ===========  ========================================
``rst_n``                   in    1            core reset, stretched
``start_req``               in    1            start event from ``csi_regs``
``set_*``                   in    held words   configuration from ``csi_regs``
``start``                   out   1            one-cycle start to the units
``busy``                    out   1            sequencer not idle
``cfg_cell_id`` ...         out   as set_*     captured configuration
``cfg_smp_l``               out   16           symbol of sample j in [4j+3:4j]
``cfg_smp_k``               out   16           subcarrier of sample j in [4j+3:4j]
``lane_enable``             out   N_LANES      captured lane mask
``re_valid`` ...            in    1, 1, 4, 96  RE port registers
``in_valid``, ``in_data``   out   1, 96        accepted REs to ``csi_regen``
``re_locked``               out   1            beat 0 taken, ``report_id`` valid
``report_id``               out   4            ``re_id`` of beat 0
``ch_discard``              in    1            a discarded channel beat
``drop_count``              out   16           dropped REs, start to ``results_done``
``discard_count``           out   16           discarded channel beats, same window
``cov_count``               in    7            from ``csi_canc``
``g_ready``                 in    1            G of the next RB is ready
``g_send``                  out   1            start a G transfer
``job_valid``               out   N_LANES      job per lane
``job_hyp``                 out   5 N_LANES    hypothesis, lane i in [5i+4:5i]
``results_done``            in    1            last result summed, from ``csi_report``
``report_done``             in    1            from ``csi_report``
``en_regen`` ...            out   1 each       root-gate enables, ``en_lane`` per lane
==========================  ====  ===========  ========================================

``csi_regs``:

========================  ====  ======  =======  =========================================
Port                      Dir   Bits    Clock    Use
========================  ====  ======  =======  =========================================
``hrst_n``                in    1       hclk     fabric reset, stretched
``hrst_sync_n``           in    1       hclk     fabric reset, synchronized only
``ahb_*``                 both          hclk     AHB-Lite subordinate
``set_*``                 out           hclk     held configuration words
``rst_n``                 in    1       clk      core reset, stretched
``start_req``             out   1       clk      start event
``seq_busy``              in    1       clk      sequencer not idle
``report_done``           in    1       clk      report finished
``report_id``             in    4       clk      status word inputs, taken at
``drop_count``            in    16      clk      ``report_done``
``discard_count``         in    16      clk
``clamp_count``           in    16      clk
``dbg_read``              out   9       clk      one-hot debug read, per SRAM
``dbg_addr``              out   8       clk      debug word address
``dbg_select``            out   4       clk      SRAM of the debug read
``dbg_rdata``             in    128     clk      selected wrapper read data
========================  ====  ======  =======  =========================================
