==================
Engine interface
==================

``csi_engine`` has four interfaces: the RE stream and the serving channel
stream in on the west edge, the report stream out on the east edge, and the
AHB-Lite subordinate on the north edge. Scan and test pins sit on the south
edge with ``clk`` and ``rst_n``.

Ports
=====

=====================  ====  =====  =======  =========================================
Port                   Dir   Bits   Clock    Use
=====================  ====  =====  =======  =========================================
``clk``                in    1               core clock, 1105.92 MHz
``rst_n``              in    1      async    core reset, active low
``hclk``               in    1               fabric clock, 400 MHz
``hresetn``            in    1      async    fabric reset, active low
``re_valid``           in    1      clk      RE beat
``re_first``           in    1      clk      beat 0 of a report
``re_id``              in    4      clk      report number, read with ``re_first``
``re_data``            in    96     clk      four antennas of 12-bit I and Q
``ch_valid``           in    1      clk      serving channel beat
``ch_first``           in    1      clk      beat 0 of a report
``ch_id``              in    4      clk      report number, read with ``ch_first``
``ch_data``            in    96     clk      four antennas of 12-bit I and Q
``ch_ready``           out   1      clk      engine takes the beat
``rpt_valid``          out   1      clk      report beat
``rpt_last``           out   1      clk      last of the four beats
``rpt_data``           out   64     clk      report word
``rpt_ready``          in    1      clk      sink takes the beat
``ahb_hsel``           in    1      hclk     AHB-Lite select
``ahb_haddr``          in    12     hclk     byte address
``ahb_htrans``         in    2      hclk     transfer type
``ahb_hwrite``         in    1      hclk     write
``ahb_hsize``          in    3      hclk     transfer size
``ahb_hwdata``         in    32     hclk     write data
``ahb_hready``         in    1      hclk     bus ready
``ahb_hrdata``         out   32     hclk     read data
``ahb_hreadyout``      out   1      hclk     transfer done
``ahb_hresp``          out   1      hclk     ERROR response
``test_mode``          in    1      static   test mode
``scan_en``            in    1      static   scan shift enable
``scan_in``            in    8      clk/hclk chains 0 to 6 core, chain 7 fabric
``scan_out``           out   8      clk/hclk chain outputs
=====================  ====  =====  =======  =========================================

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
0x018    LANES         RW    [N_LANES-1:0] LANE_MASK
0x020    DROPPED       RO    [15:0] REs dropped in the last report
0x024    DISCARDED     RO    [15:0] serving channel beats discarded
0x028    CLAMPS        RO    [15:0] pivot clamps in the last report
0x030    DBG_ADDR      RW    [7:0] WORD, [11:8] SRAM
0x040    DBG_DATA0     RO    bits [31:0] of the SRAM word
0x044    DBG_DATA1     RO    bits [63:32]
0x048    DBG_DATA2     RO    bits [95:64]
0x04C    DBG_DATA3     RO    bits [127:96]
=======  ============  ====  ==================================================

Reset values: CELL 0x00040000 (PA 0 dB), SAMPLE 0x36359695 (a CSI-IM pattern in symbols 5 and
6 at subcarriers 9 and 3), SCALE with COV_SHIFT 8 and DIAG_LOAD 16, LANES all
ones.

MOD selects the neighbor's data modulation: 0 QPSK, 1 16QAM, 2 64QAM.
PA indexes the neighbor's data-to-CRS power ratio in dB,
{-6, -4.77, -3, -1.77, 0, 1, 2, 3}. SRAM in DBG_ADDR selects 0 ``ram_nest0``,
1 ``ram_nest1``, 2 ``ram_smp0``, 3 ``ram_smp1``, 4 to 7 ``ram_cov0`` to
``ram_cov3`` and 8 ``ram_score``. A 64-bit word reads as zero in DBG_DATA2
and DBG_DATA3.

Report format
=============

A report is four beats of 64 bits, ``rpt_last`` on beat 3.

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
