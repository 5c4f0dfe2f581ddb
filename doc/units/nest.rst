==========================
Neighbor channel estimator
==========================

``csi_nest`` builds the channel estimate of the dominant neighbor from its CRS.
Every neighbor-phase RE that the regenerator flags for port p is despread with
the unscaled QPSK signs, a = 1 - 2 c(2m') and b = 1 - 2 c(2m' + 1), for all
four antennas:

   d_I = a yI + b yQ,   d_Q = a yQ - b yI

which is y times the conjugate of a + jb. The four CRS symbols of half RB m
(l = 0, 4, 7, 11) are summed in word m of ``ram_nest0`` (port 0) or
``ram_nest1`` (port 1). For a pure CRS input y = h (a + jb) every despread
value is 2h, so the estimate is 8h. The power offset is not applied here,
because the canceller applies it once when it uses the estimate.

The despread value needs 13 bits except for one input, -2048 on both rails
with both signs negative, which gives +4096. We therefore carry 14 bits. The
sum of four lies between -16,384 and +16,384 and fits the 16-bit fields
exactly, so nothing is rounded or saturated.

Read-modify-write
=================

A CRS RE that is on ``x_*`` in cycle t goes through these steps:

==========  ==========================================================
Cycle       Step
==========  ==========================================================
t           despread, SRAM read of word m set up
t + 1       read of word m (skipped in l = 0)
t + 3       read data on ``nX_rdata``, sum formed into the write register
t + 4       write of word m, if the SRAM is free
==========  ==========================================================

The first symbol writes the despread value without reading, so nothing from
an earlier report survives in a port that is in use. The despread value waits
in a single register from t + 1 to t + 3. That is enough because CRS REs of
both ports together are never closer than three beats (the positions are
v_shift and v_shift + 3 modulo 6 in every CRS symbol).

Each cycle, each SRAM serves one access in this order of priority:

#. a canceller read (``rq_valid``), which takes both SRAMs
#. our own read for a CRS RE of that port
#. the write in the write register

A write that loses stays in the write register and is retried every cycle.

Why one write register is enough
================================

CRS REs of one port are six beats apart inside a symbol and three beats
apart across a symbol boundary. In the boundary case our own read for the new
symbol lands in the cycle of the write for the old one. For example, with
cell ID 0, port 0 is at k = 1197 in l = 4 and at k = 0 in l = 7. If the first
is on ``x_*`` in cycle t, the second is there in t + 3, its read takes t + 4,
and the write of half 199 moves to t + 5. The next read of that port comes at
t + 10 at the earliest, so a write waits at most one cycle during the neighbor
phase, and it is out before the next sum arrives three cycles later.

The canceller reads only from the sample phase on. When its first request
can arrive, every write except the last one of each port (half 199) is done.
That write waits as long as requests come in every cycle. No new write can
arrive behind it, because the neighbor phase is over.

Our own reads never hit a waiting write. The read of half m in one symbol
comes at least 1,197 beats after the write of half m in the symbol before.
A canceller read of a waiting write would get the old word, and we can't
forward into it, because the canceller takes its data straight from the
SRAM wrapper. The rule for the canceller below avoids that case instead.

Rules for the canceller
=======================

* ``rq_valid`` may be high from the cycle in which the first sample-phase
  beat is on ``x_*`` (``x_valid`` and ``x_sample``) until the next
  ``start``. A request during the neighbor phase would take the slot of our
  own read and corrupt an estimate.
* Every half except 199 is final when the first request can arrive. Half 199
  is final once ``nest_done`` is high, which happens in the second cycle
  after the first cycle without a request. Reading halves in RB order, as the
  canceller does, leaves that cycle long before RB 99.
* Data for a request in cycle t is on ``n0_rdata`` and ``n1_rdata`` in
  cycle t + 3.

``nest_done`` rises when the sample phase has begun (the first beat with
``x_sample``) and no sum or write is outstanding. It stays high until the
next ``start``. ``nest_busy`` is high from the cycle after ``start`` until
``nest_done`` rises. It covers our own work only. The root gate must be open
in the ``start`` cycle, and it must also stay open while the canceller may
send requests, because those are registered in this unit.

In a one-port report ``ram_nest1`` is not written and keeps whatever it held.

Ports
=====

====================  ====  =====  ==============================================
Port                  Dir   Bits   Use
====================  ====  =====  ==============================================
``clk``               in    1      unit clock (root gated)
``rst_n``             in    1      synchronous reset, active low
``start``             in    1      begins a report, one cycle
``x_valid``           in    1      tagged RE from ``csi_regen``
``x_data``            in    96     the RE
``x_sample``          in    1      sample phase
``x_sym``             in    2      CRS symbol index
``x_half``            in    8      half RB m
``x_crs``             in    2      neighbor CRS port flags
``x_sgn``             in    2      c(2m') in bit 0, c(2m' + 1) in bit 1
``rq_valid``          in    1      canceller read request
``rq_addr``           in    8      half RB to read
``n0_ce``             out   1      ``ram_nest0`` chip enable
``n0_we``             out   1      ``ram_nest0`` write enable
``n0_addr``           out   8      ``ram_nest0`` address
``n0_wdata``          out   128    ``ram_nest0`` write data
``n0_rdata``          in    128    ``ram_nest0`` read data, registered
``n1_ce``             out   1      ``ram_nest1`` chip enable
``n1_we``             out   1      ``ram_nest1`` write enable
``n1_addr``           out   8      ``ram_nest1`` address
``n1_wdata``          out   128    ``ram_nest1`` write data
``n1_rdata``          in    128    ``ram_nest1`` read data, registered
``nest_done``         out   1      every estimate of the report is written
``nest_busy``         out   1      estimator has work of its own
====================  ====  =====  ==============================================

Every output comes from a flop. ``n0_wdata`` and ``n1_wdata`` are the same
register.

Verification
============

The model is ``csimodel.nest.neighbor_estimates``. Its tests cover a pure CRS
input with a different channel per port, half RB and antenna (estimate 8h),
the despread against a complex product, and full-scale inputs.

The RTL was compared with the model in the Verilator run described for the
regenerator, with a behavioral SRAM that returns random data on every cycle
without a read. Canceller requests came at random rates up to every cycle,
at random addresses with a bias towards halves 198 and 199, and in bursts
that started in the cycle of the first sample beat. Every request was
checked except those for half 199 before ``nest_done`` (149,670 checked,
465 skipped), and the SRAM contents of both ports were compared after each
report. One report in nine
was cut by a reset in the neighbor phase and followed by a clean one.
