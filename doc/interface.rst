==================
Engine interface
==================

``csi_engine`` has four interfaces: the RE stream and the serving channel
stream in on the west edge, the report stream out on the east edge, and the
AHB-Lite subordinate on the north edge. Scan and test pins sit on the south
edge with ``clk`` and ``rst_n``.

Ports
=====

=====================  ====  =====  ========  =========================================
Port                   Dir   Bits   Clock     Use
=====================  ====  =====  ========  =========================================
``clk``                in    1                core clock, 1105.92 MHz
``rst_n``              in    1      async     core reset, active low
``hclk``               in    1                fabric clock, 400 MHz
``hresetn``            in    1      async     fabric reset, active low
``re_valid``           in    1      clk       RE beat
``re_first``           in    1      clk       beat 0 of a report
``re_id``              in    4      clk       report number, read with ``re_first``
``re_data``            in    96     clk       four antennas of 12-bit I and Q
``ch_valid``           in    1      clk       serving channel beat
``ch_first``           in    1      clk       beat 0 of a report
``ch_id``              in    4      clk       report number, read with ``ch_first``
``ch_data``            in    96     clk       four antennas of 12-bit I and Q
``ch_ready``           out   1      clk       engine takes the beat
``rpt_valid``          out   1      clk       report beat
``rpt_last``           out   1      clk       last of the four beats
``rpt_data``           out   64     clk       report word
``rpt_ready``          in    1      clk       sink takes the beat
``ahb_hsel``           in    1      hclk      AHB-Lite select
``ahb_haddr``          in    12     hclk      byte address
``ahb_htrans``         in    2      hclk      transfer type
``ahb_hwrite``         in    1      hclk      write
``ahb_hsize``          in    3      hclk      transfer size
``ahb_hwdata``         in    32     hclk      write data
``ahb_hready``         in    1      hclk      bus ready
``ahb_hrdata``         out   32     hclk      read data
``ahb_hreadyout``      out   1      hclk      transfer done
``ahb_hresp``          out   1      hclk      ERROR response
``test_mode``          in    1      static    test mode
``scan_en``            in    1      static    scan shift enable
``scan_in``            in    8      clk/hclk  chains 0 to 6 core, chain 7 fabric
``scan_out``           out   8      clk/hclk  chain outputs
=====================  ====  =====  ========  =========================================

Registers
=========

Every register is 32 bits wide and word aligned, and only word transfers are
accepted. Fields not listed read 0 and ignore writes.

=======  ============  ====  ==================================================
Offset   Name          Type  Fields
=======  ============  ====  ==================================================
0x000    ID            RO    [31:16] 0x4B43, [15:8] version 1, [7:0] N_LANES
0x004    CTRL          WO    [0] START
0x008    STATUS        RO    [0] BUSY, [1] CORE_RESET, [2] DBG_STALE,
                             [7:4] LAST_ID, [15:8] REPORTS
0x00C    CELL          RW    [8:0] CELL_ID, [12] TWO_PORTS, [18:16] PA,
                             [21:20] MOD, [27:24] SUBFRAME
0x010    SAMPLE        RW    for sample j, [8j+3:8j] symbol l, [8j+7:8j+4]
                             subcarrier k within the RB
0x014    SCALE         RW    [3:0] COV_SHIFT, [31:16] DIAG_LOAD
0x018    LANES         RW    [3:0] LANE_MASK
0x020    DROPPED       RO    [15:0] REs dropped in the last report,
                             saturates at 65,535
0x024    DISCARDED     RO    [15:0] serving channel beats discarded,
                             saturates at 65,535
0x028    CLAMPS        RO    [15:0] pivot clamps in the last report
0x030    DBG_ADDR      RW    [7:0] WORD, [11:8] SRAM
0x040    DBG_DATA0     RO    bits [31:0] of the SRAM word
0x044    DBG_DATA1     RO    bits [63:32]
0x048    DBG_DATA2     RO    bits [95:64]
0x04C    DBG_DATA3     RO    bits [127:96]
=======  ============  ====  ==================================================

Reset values: CELL 0x00040000 (PA 0 dB), SAMPLE 0x36359695 (a CSI-IM pattern
in symbols 5 and 6 at subcarriers 9 and 3), SCALE with COV_SHIFT 8 and
DIAG_LOAD 16, LANES with the ``N_LANES`` low bits set. Every LANES bit can be
written, but a START with a bit set at ``N_LANES`` or above gets ERROR.

MOD selects the neighbor's data modulation: 0 QPSK, 1 16QAM, 2 64QAM.
PA indexes the neighbor's data-to-CRS power ratio in dB,
{-6, -4.77, -3, -1.77, 0, 1, 2, 3}. SRAM in DBG_ADDR selects 0 ``ram_nest0``,
1 ``ram_nest1``, 2 ``ram_smp0``, 3 ``ram_smp1``, 4 to 7 ``ram_cov0`` to
``ram_cov3`` and 8 ``ram_score``. A 64-bit word reads as zero in DBG_DATA2
and DBG_DATA3.

AHB-Lite behaviour
==================

Every transfer to the engine takes one wait state, in which the stored
address phase is decoded. A transfer is sampled when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high, and its data phase then
shows ``ahb_hreadyout`` low for one cycle and ends with OKAY in the next.
An ERROR follows the wait state, so ``ahb_hreadyout`` is low for two
cycles, the second with ``ahb_hresp`` high, and the transfer ends in the
third with both high. IDLE and BUSY transfers, and cycles in
which the engine is not selected, complete with no wait state and OKAY. Write
data is taken in the last cycle of the data phase, and read data is formed
in that cycle, so a read right behind a write returns the new value.

A debug read holds ``ahb_hreadyout`` low until the SRAM word has crossed,
which takes about seven wait states with ``clk`` running.

ERROR cases
-----------

A transfer gets ERROR in these cases, and an erroring write changes nothing.

===================================  ==========================================
Transfer                             ERROR when
===================================  ==========================================
any                                  ``ahb_hsize`` is not word, the address is
                                     not word aligned, or no register is there
write to ID, STATUS, DROPPED,        always
DISCARDED, CLAMPS, DBG_DATA0 to 3
write to CELL, SAMPLE, SCALE, LANES  the engine is busy
write to CTRL                        the engine is busy, the core is in reset,
                                     or the configuration is invalid
read of DBG_DATA0 to 3               the engine is busy, the core is in reset,
                                     or a debug read is outstanding
                                     (STATUS.DBG_STALE)
waiting read of DBG_DATA0 to 3       the core enters reset, or the word has not
                                     arrived after 16 ``hclk`` cycles
===================================  ==========================================

SUBFRAME is 0 to 9, and other values are not allowed. The configuration
is invalid if CELL_ID is above 503, MOD is 3, the four
samples name more than two distinct symbols, a sample symbol is above 13, a
sample subcarrier is above 11, or LANE_MASK is zero or has a bit set at
``N_LANES`` or above. Any write to CTRL is checked as a start, so a write of 0
while busy also gets ERROR. A write of 0 that passes the checks does nothing.
CTRL reads as 0.

Start and busy
--------------

A START that completes OKAY sets the fabric busy flag in its last data-phase
cycle. The engine counts as busy (STATUS.BUSY) while the busy flag is set or
while the core reports a report running. The busy flag clears when the done
toggle of the report arrives, and also while the core is in reset. The core
reports a running report from the start event until 16 core cycles after the
report's last beat has been accepted.

The RE stream is armed at most 10 ``clk`` cycles after the last data-phase
cycle of START. A ``re_first`` before that is dropped, and the next one is
taken. DROPPED and beat 3 count the REs dropped from the fifth ``clk`` edge
after that cycle (the sixth if the start toggle is sampled late) up to the
report's last result, about 230 ``clk`` cycles before beat 0 is offered.
REs dropped after that count in no report.

STATUS.REPORTS counts completed reports modulo 256. LAST_ID, DROPPED,
DISCARDED and CLAMPS are updated together when a report completes, and the
busy flag clears in the same cycle.

Debug window
------------

With the engine idle, a read of DBG_DATAn reads the word at DBG_ADDR from the
selected SRAM and returns bits [32n+31:32n]. Each DBG_DATAn read performs its
own SRAM read. SRAM numbers 9 to 15 read as zero. A read that times out
leaves its request outstanding, and STATUS.DBG_STALE is set until the late
word has arrived and been discarded, or a core reset has cleared the request.
While it is set, DBG_DATAn reads get ERROR, so a debug read never completes
with the word of an earlier read. Words past the used range of an SRAM
(``ram_nest`` and ``ram_smp`` use 200 words, ``ram_cov`` 100 and
``ram_score`` 156) read OKAY with undefined data.

Resets
======

Each reset pin is synchronized in its own domain and stretched (16 ``clk``
cycles for ``rst_n``, four ``hclk`` cycles for ``hresetn``). A reset of one
domain leaves the other domain consistent.

Core reset alone
   The report is aborted. ``ch_ready`` and ``rpt_valid`` are low from the
   third ``clk`` edge after ``rst_n`` falls until the next report, and no RE
   is taken.
   STATUS shows CORE_RESET and not BUSY within about four ``hclk`` cycles, and
   the busy flag is cleared, also for a START accepted just before the core
   reset was seen. While CORE_RESET is shown, CTRL writes and DBG_DATAn reads
   get ERROR and a waiting debug read ends with ERROR. Registers keep their
   values. After the reset the engine accepts a new START.

Fabric reset alone
   Registers return to their reset values, and STATUS counters and DBG_STALE
   clear. A running report goes on with the configuration it captured at
   start, and STATUS.BUSY stays set until it has finished, so CTRL writes and
   DBG_DATAn reads get ERROR until then. Its completion is counted in REPORTS
   if it arrives after the fabric reset has released. A transfer whose
   address phase falls in the first cycle after ``hresetn`` rises, or later in
   the stretch, is held with ``ahb_hreadyout`` low and completes normally once
   the stretch has ended.

Both resets
   The engine starts idle with every register at its reset value.

Before ``clk`` has run
   Until ``clk`` has run for 16 cycles with ``rst_n`` low, STATUS is
   undefined and a START is not refused, so the engine must not be accessed
   before then, even if ``hclk`` runs (Integration notes, Clocks and resets).

Requests that meet
==================

==========================================  ====================================================
Requests                                    Outcome
==========================================  ====================================================
configuration write, then START in the      START is checked against the written value
next address phase
START, then a configuration write, START    ERROR for the second transfer, because busy is set
or DBG_DATAn read in the next address       when the START completes
phase
DBG_ADDR write, then DBG_DATAn read in      the read uses the new address
the next address phase
DBG_ADDR write while DBG_STALE is set       OKAY, the late word is discarded
waiting debug read as the core reset        ERROR, or OKAY with its own word if the word
arrives                                     crossed first
core reset in the 16 ``clk`` after the      the report has left, but its status update and
last report beat is taken                   REPORTS count may be lost
START completing as the core reset          the busy flag clears while the core reset is seen.
arrives                                     The start is either lost in the reset or runs, and
                                            BUSY then shows it through the running level
report completing during a fabric reset     the report ends normally. Its status update is lost
                                            if the done toggle arrives while the fabric is in
                                            reset
STATUS read in the cycle a report           either the old or the new status is returned,
completes                                   consistently for all fields of that read
RE beat before ``re_first``, after beat     dropped, and counted in DROPPED if it falls in
5,199, or while the engine is idle          the counting window (Start and busy)
``ch_first`` with a report number other     discarded and counted in DISCARDED, as are unmarked
than the locked ``re_id``                   beats before the matching one
covariance write and whitening read in      the write is done and the read is lost, and the
one cycle                                   whitening unit repeats it
debug read and a functional SRAM access     cannot meet, because debug reads are only made while
                                            the sequencer is idle
==========================================  ====================================================

Report format
=============

A report is four beats of 64 bits, ``rpt_last`` on beat 3. Bits not listed
are 0.

====  ===========  ======================================================
Beat  Bits         Field
====  ===========  ======================================================
0     [3:0]        report number (``re_id`` of the report)
0     [5:4]        RI, 1 or 2
0     [11:8]       wideband PMI
0     [15:12]      wideband CQI, codeword 0
0     [19:16]      wideband CQI, codeword 1 (0 at rank 1)
0     [39:20]      wideband SE sum of the selected hypothesis
0     [55:40]      pivot clamps
1     [4s+3:4s]    subband CQI of subband s = 0 to 12, codeword 0
2     [4s+3:4s]    subband CQI, codeword 1 (0 at rank 1)
3     [15:0]       REs dropped
3     [31:16]      serving channel beats discarded
====  ===========  ======================================================
