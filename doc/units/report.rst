===========
Report unit
===========

``csi_report`` turns the 3,200 lane results of a report (32 hypotheses for
each of the 100 RBs) into the four report beats. It sums the spectral
efficiency of every hypothesis and layer per subband, keeps the subband sums
in ``ram_score``, picks the hypothesis with the largest wideband sum, works
out the wideband and subband CQI for it and sends the beats on ``rpt_*``.

Hypothesis h below 16 is rank 1 with PMI h, and h from 16 is rank 2 with PMI
h - 16. Each hypothesis adds one or two of the 48 score values:

===========  ==============================  =========================
Hypothesis   Value v                         Taken from
===========  ==============================  =========================
h < 16       v = h                           ``res_se0``
h >= 16      v = 16 + 2 (h - 16)             ``res_se0`` (layer 0)
h >= 16      v = 17 + 2 (h - 16)             ``res_se1`` (layer 1)
===========  ==============================  =========================

``res_se1`` of a rank-1 result is ignored. The subbands follow TS 36.213,
section 7.2.1, for 100 RBs: subband s holds RBs 8s to 8s + 7, and subband 12
holds the last four RBs (96 to 99).

Merging the lanes
=================

Every enabled lane delivers at most one result per eight cycles, and several
lanes can deliver in the same cycle. Each result is parked in a slot of its
lane, and one slot is emptied per cycle into the summing stage, lowest lane
first. With four lanes a result waits at most three cycles, so a slot is
always free again before its lane delivers the next result.

The unit counts results, not RBs, so it relies on two properties of the
sequencer: the results of one cycle belong to one RB, and every result of RB
n arrives before the first result of RB n + 1. The first result of RB n + 1
may come in the cycle right after the last one of RB n. A slot is tagged with
the parity of its RB on arrival, and only slots of the RB that is being
summed may drain. A lane that starts RB n + 1 early therefore cannot overtake
a slower lane that still holds a result of RB n.

Subband sums
============

The 48 sums of the current subband are 16-bit registers. Eight 12-bit values
add up to at most 32,760, so the sums never saturate. Word i of subband s holds values 4i to 4i + 3, value 4i + q in bits
``[16q+15:16q]``, and goes to ``ram_score`` address 12s + i. Words 0 to 3 hold
the rank-1 sums and words 4 to 11 the two layers of the rank-2 PMIs in pairs.

Each cycle one word is read. A result reads its own word, adds its SE and
writes the sum back in the same cycle. When the last result of a subband has
been added, all 12 words become pending. A pending word is written to
``ram_score`` in any cycle without a result, lowest word first, or in the
cycle where a result of the next subband needs it. In that cycle the old
value goes to the SRAM and the result starts the new sum from zero. The other
sums of the word are marked stale and also read as zero on their first use.
The next subband can therefore start right away, and we need no second copy
of the 768 bits.

For example, with three lanes the first results of subband 1 (RB 8,
hypotheses 0 to 2) find word 0 pending, write subband 0's word 0 to address 0
and start from their own SE. Words 1 to 11 go to addresses 1 to 11 in the
following free cycles.

Selection
=========

After the last subband has been written, the unit reads all 156 words back,
word i of every subband in turn (addresses i, 12 + i, ..., 144 + i), and adds
the four values of each word into four 20-bit wideband sums. A wideband value
is at most 100 x 4,095 = 409,500, so even a rank-2 total of two layers fits
20 bits. After each word the unit waits three cycles and compares the
totals of the word's hypotheses with the best so far, one per cycle in
ascending order:

* rank 1, hypothesis h: W[h]
* rank 2, hypothesis h: W[16 + 2 (h - 16)] + W[17 + 2 (h - 16)]

Only a strictly larger total replaces the best, so a tie goes to the lower
hypothesis number. Rank 1 wins a tie with rank 2, and a lower PMI wins a tie
within a rank. The best total is sent as the wideband SE sum of beat 0.

CQI
===

CQI is derived per codeword from the average SE. Codeword 0 is layer 0 and
codeword 1 is layer 1 of a rank-2 hypothesis. Codeword 1 reports CQI 0 at
rank 1. With S the SE sum of the codeword over a set of N RBs (100 wideband,
8 per subband and 4 in subband 12), the CQI is the largest c with
S >= N T_c, or 0 if there is none. T_c is the efficiency of the 4-bit CQI
table (TS 36.213, section 7.2.3, Table 7.2.3-1) times 256, rounded:

===  ====  ===  ====  ===  =====
c    T_c   c    T_c   c    T_c
===  ====  ===  ====  ===  =====
1    39    6    301   11   851
2    60    7    378   12   999
3    97    8    490   13   1,158
4    154   9    616   14   1,309
5    225   10   699   15   1,422
===  ====  ===  ====  ===  =====

Because T_c is a whole number, S >= 8 T_c is the same test as
floor(S / 8) >= T_c, so the subband check only drops three or two bits of S
and compares with the table. The wideband check compares S with the
constants 100 T_c. One comparator set serves every CQI, one per cycle.

Subband CQI needs the subband sums of the chosen hypothesis. The unit reads
its word from each of the 13 subbands again, on every other cycle, and works
out codeword 0 and then codeword 1 from it. The wideband CQI of both
codewords is worked out in the first two cycles of this pass from the
per-layer wideband sums kept with the best total.

Report stream
=============

The beats are laid out as in the report format of the interface description.
Bits 63 to 56 of every beat are 0. The report number and the three counters
are taken from the inputs while the beats are sent, which is why they must
be stable once the last result has arrived. ``results_done`` marks the cycle
in which the sums of the last result are done, and the sequencer stops its
counters there.

The beats leave through a buffer of two entries. Beat 0 is written in the
first cycle of the send, without waiting for ``rpt_ready``, and each further
beat is written as soon as an entry is free, so the next beat is already
held when the sink takes the current one. The writes are controlled by flops
alone. ``rpt_ready`` reaches only three flops: the read pointer
``read_entry``, ``rpt_valid`` (one beat or more held) and ``buffer_full``
(two beats held). This keeps the pin-to-flop path short against the 427 ps
that the port budget leaves. ``rpt_valid`` is a flop, and ``rpt_data`` and
``rpt_last`` come from the entries through one multiplexer on
``read_entry``, which is all the logic between the flops and the pins.

A beat is taken in every cycle in which ``rpt_valid`` and ``rpt_ready`` are
both high, and the next beat (or ``rpt_valid`` low after beat 3) appears in
the following cycle. A sink that holds ``rpt_ready`` high therefore takes
one beat per cycle.

``report_done`` is a one-cycle pulse two cycles after the cycle in which beat
3 was taken. ``report_busy`` rises in the cycle after ``start`` and falls with
the ``report_done`` pulse, so the root gate must stay open while it is high.
``start`` clears the unit at any time, ``rpt_valid`` included, and a report
that is under way is dropped without ``report_done``. The buffer's occupancy
and entry control take ``port_rst_n``, so ``rpt_valid`` falls one edge before
the rest of the unit enters a core reset.

Timing
======

From the last result at the port to the ``report_done`` pulse the unit takes
about 250 cycles with ``rpt_ready`` held high:

===================================  ======
Step                                 Cycles
===================================  ======
merge and last sums                  2 to 5
write-out of subband 12              12
scan of 156 words with waits         195
subband CQI pass                     30
four beats and the done pulse        6
===================================  ======

A sink that holds ``rpt_ready`` low adds its own wait. This leaves most of the
800 cycles of fill for the whitening and lane latency.

Every adder is at most 20 bits wide and has a register on each side. The
longest path is the summing loop: a 12-to-1 word select of 64 bits, a 4-to-1
value select and a 16-bit add back into the same register.

Ports
=====

======================  ====  ========  ===========================================
Port                    Dir   Bits      Use
======================  ====  ========  ===========================================
``clk``                 in    1         root-gated core clock
``rst_n``               in    1         synchronous reset, active low
``port_rst_n``          in    1         reset of the output buffer, one edge earlier
``start``               in    1         begins a report
``res_valid``           in    N         result of lane i in bit i
``res_hyp``             in    5 N       hypothesis, lane i in ``[5i+4:5i]``
``res_se0``             in    12 N      SE of layer 0, lane i in ``[12i+11:12i]``
``res_se1``             in    12 N      SE of layer 1, 0 at rank 1
``report_id``           in    4         report number for beat 0
``clamp_count``         in    16        pivot clamps for beat 0
``drop_count``          in    16        dropped REs for beat 3
``discard_count``       in    16        discarded channel beats for beat 3
``r_ce``                out   1         ``ram_score`` chip enable
``r_we``                out   1         ``ram_score`` write enable
``r_addr``              out   8         ``ram_score`` address
``r_wdata``             out   64        ``ram_score`` write data
``r_rdata``             in    64        ``ram_score`` read data, two cycles after ``r_ce``
``rpt_valid``           out   1         report beat
``rpt_last``            out   1         beat 3
``rpt_data``            out   64        report word
``rpt_ready``           in    1         sink takes the beat
``results_done``        out   1         pulse, the last result is summed
``report_done``         out   1         pulse, the last beat has been taken
``report_busy``         out   1         keeps the root gate open
======================  ====  ========  ===========================================

N is ``N_LANES`` (2 to 4, default 2). The unit drives ``r_ce`` only for its
own accesses, so ``ram_score`` holds the 156 subband words of the last report
for the debug window once ``report_busy`` is low.

Implementation
==============

=====================  ===================================================
Module                 Content
=====================  ===================================================
``csi_report``         phases, read-back scan, selection, CQI pass, output
``csi_report_merge``   lane slots and RB order
``csi_report_sums``    48 subband sums, write-out to ``ram_score``
``csi_report_cqi``     CQI thresholds
=====================  ===================================================

A trial synthesis with Yosys and ABC on the ASAP7 RVT SS library (clock gates
inferred from register enables, no scan) gives about 4,600 cells, 1,520 of
them flops. The 768 bits of subband sums and their 12-to-1 word select are
about half of that. The figure is an estimate until the unit is placed.

The model is ``report`` in ``model/csimodel/report.py``. The RTL was compared
with it bit for bit in a standalone Verilator simulation of the unit: 240
reports with one to four lanes, lanes in step or at random offsets with the
next RB following in the next cycle, random, full-scale, all-zero, tied and
rank-2 biased results, and ``rpt_ready`` high, random or high one cycle in
seven. That simulation is not part of the repository. In place the unit is
covered by the engine testbench with the cases of ``tests/cases``. Timing
has not been checked beyond the trial synthesis.
