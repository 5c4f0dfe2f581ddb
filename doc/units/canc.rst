=========
Canceller
=========

``csi_canc`` removes the dominant neighbor from each of the 400 sample REs
and writes what is left to ``ram_smp0`` (even RBs) or ``ram_smp1`` (odd RBs).
Where a sample RE lies on a neighbor CRS position we subtract the CRS rebuilt
from the estimate. Everywhere else we combine the four antennas (MRC with the
port-0 estimate), slice the neighbor's data symbol and subtract the symbol
passed through the estimated channel. Its accumulator, ``csi_canc_acc``, then
reads the four residuals of each RB back and writes the RB's 4x4 covariance.

Every multiplier in the unit is built from ``csi_canc_dot``, which forms the
Booth rows of a few products and compresses them with 3:2 counters, and
``csi_canc_tree``, which compresses rows that are already there. Both leave
their result as two or three rows, so a product is compressed in one cycle
and added up in the next. At the slow corner one level of 3:2 counters costs
about 100 ps, so a stage holds the Booth selection and at most four levels
(nine rows down to two).

Operation
=========

Estimate reads
--------------

The first sample RE of RB n (``x_j`` = 0) starts two reads of the estimator
service: its own half RB ``x_half`` in the next cycle and the other half of
the RB in the cycle after. Each read returns both ports. Two reads per four
sample REs leave every other cycle free, so the estimator can land the write
that it deferred at the start of the sample phase. We read on demand rather
than ahead because no read may reach ``ram_nest`` before the sample phase,
so RB 0 could not be read ahead anyway and the pipeline must cover the
on-demand latency in any case.

Half-RB values
--------------

From the two words of a half RB we derive four sets of values. Cycle 0 is the
cycle in which the first sample RE of the RB is on ``x_*``. The times are
those of the first half. The second half follows one cycle later.

=====  ===============================================================
Cycle  Step
=====  ===============================================================
4      estimates on ``n0_rdata``, ``n1_rdata``, block shift and
       mantissas formed, estimates and mantissas registered
5      squares of the mantissas, first base products
6      squares compressed, base products
7      power Q added up, base products
8      Q times S compressed, last base products
9      threshold t added up and registered
10     base results moved from the work registers to the base registers
=====  ===============================================================

Each set has one register per half RB (even and odd ``x_half``), and each
register changes in exactly the cycle in which the first sample RE of the RB
reaches the stage that uses it: estimates and mantissas in cycle 5, the
threshold in cycle 10 and the base in cycle 11. The last sample RE of the
previous RB passed that stage a cycle earlier at the latest, so no second
set is needed. The second half may change one cycle later, because a sample
RE of it arrives in cycle 1 at the earliest.

The base needs 16 products per RB, and at full rate an RB lasts four cycles,
so four multipliers take them in the order first half antennas 0 and 1,
first half antennas 2 and 3, then the same for the second half. They finish
in different cycles, while the base registers must change together in cycle
11, so the products wait in work registers that are copied across at once.
The estimates are read by the multipliers no later than cycle 8, before the
next RB's words can replace them in cycle 9.

Sample pipeline
---------------

=====  ============================================================
Cycle  Sample RE
=====  ============================================================
1      RE and tags registered
5      estimate picked for the CRS removal, MRC products compressed
       per antenna
6      CRS removal, MRC rows compressed per component
7      MRC sums z added up
10     z scaled by the block shift, compared with t, 2t and 3t
11     reconstruction V as rows of the base, compressed to two
12     residual 16y' + 15 - V added up and narrowed to 14 bits
13     ``s0_*`` or ``s1_*`` write flops
=====  ============================================================

The RE waits in cycles 2 to 4 for the estimates and z waits in cycles 8 and 9
for the threshold. With the regenerator's three cycles, a sample RE is
written 16 cycles after its ``re_*`` port register, which is the limit.

Residual write
--------------

The residual of RB n, sample j goes to address 4 (n div 2) + j, with
antenna a I in ``[32a+15:32a]`` and Q in ``[32a+31:32a+16]``, each 16-bit
field holding the 14-bit residual sign-extended. ``s0_wdata`` and
``s1_wdata`` come from one set of flops.

Covariance accumulator
----------------------

Once all four residuals of RB n are written, the accumulator reads them in
sample order and works through each word in eight steps. Each step adds one
term to two of the sixteen sums:

====  ==================  =====================================
Step  Sums                Terms
====  ==================  =====================================
0     R00, R11            I0^2 + Q0^2, I1^2 + Q1^2
1     R22, R33            I2^2 + Q2^2, I3^2 + Q3^2
2     Re R10, Im R10      Ia Ib + Qa Qb, Qa Ib - Ia Qb
3     Re R20, Im R20      as step 2
4     Re R21, Im R21
5     Re R30, Im R30
6     Re R31, Im R31
7     Re R32, Im R32
====  ==================  =====================================

The four 14x14 products of a step are compressed to two rows each, the two
products of a term are added in the next cycle, and the term goes into the
saturating 28-bit add, which is the only loop. The subtraction of the
imaginary term is made by negating the Booth digits of its second product.

The sums live in a ring of eight 56-bit pairs that turns by one place per
step, so the pair of the current step is always at the head and no
multiplexer selects it. The adder takes 0 instead of the head on sample 0.
After sample 3 each pair is rounded (the bias added in one cycle, the shift
and saturation in the next) and shifted into the write register, and
the 256-bit word goes to all four covariance SRAMs at once in the order of
the specification, pair k in ``cw_wdata[32k+31:32k]``. ``cov_count`` counts up
in the cycle after ``cw_we``.

An RB takes 32 cycles when reads are not held up. The accumulator uses the
same ``s*_ce``/``s*_addr`` flops as the canceller and gives way in any cycle
in which the canceller writes the same bank. To ride out those cycles, the
next word is read into a staging register a full word ahead. With the
canceller writing back to back, an RB took at most 34 cycles.

Arithmetic
==========

Scale of the estimate
---------------------

A neighbor channel h (ADC LSB per unit-power data symbol) with CRS amplitude
p relative to the data gives an estimate e = 4 sqrt(2) p h, the sum of four
despread CRS REs. We never form h. The slicing threshold and the
reconstruction both use one constant per configuration,

   S = round(2^16 / (sqrt(2) p sqrt(K))),

with K = 2, 10 and 42 for QPSK, 16QAM and 64QAM and
p = 10^(-PA/20) for the PA values of the CELL register. S is in ``scale``
(a register, since PA and MOD are static during a report).

====  ========  ======  ======  ======
PA    PA (dB)   QPSK    16QAM   64QAM
====  ========  ======  ======  ======
0     -6        16423   7345    3584
1     -4.77     18921   8462    4129
2     -3        23198   10374   5062
3     -1.77     26727   11953   5832
4     0         32768   14654   7151
5     1         36766   16442   8023
6     2         41252   18449   9002
7     3         46286   20700   10100
====  ========  ======  ======  ======

MOD 3 is reserved and is handled as QPSK.

CRS removal
-----------

The received CRS is h p c / sqrt(2) with c = (1 - 2 c0) + j (1 - 2 c1) taken
from ``x_sgn`` (bit 0 for I, bit 1 for Q). Since e = 4 sqrt(2) p h this is
exactly e c / 8, and p drops out, so a noise-free CRS cancels at every PA to
within rounding. We use ``x_sgn`` and the estimate of the port whose
``x_crs`` bit is set. ``x_crs_i`` and ``x_crs_q`` carry the same information
scaled by the regenerator's CRS_AMP and are not used. A port-1 position counts
as a CRS RE only when the neighbor has two ports, otherwise it is a data RE.

The rounding and the subtraction are one addition, y - rnd(V, 3) =
(8y - V + 3) >> 3, in which the negated estimates are inverted rows whose +1
fits into the three empty low bits of 8y. The result is saturated to 14 bits
at once. Nothing else is subtracted on a CRS RE, so this is the same as
saturating the residual later. A data RE goes through the same addition with
a zero estimate.

Slicing
-------

The decision needs to be right only away from the boundaries, so the MRC runs
on short copies of the port-0 estimate. Per half RB we take the block shift
s, the smallest shift (0 to 8) that brings all eight components into 8 bits,
and the mantissas m = sat(rnd(e, s), 8). For a data RE with received y (per
antenna a)

   z = sum over a of conj(m_a) y_a,   Q = sum over a of (mI_a^2 + mQ_a^2).

A noise-free y is hc l / 16 with hc the base below and l = l_I + j l_Q the
odd levels, which is y = e S l / 2^18. Since m is close to e / 2^s,
z / 2^s is close to Q S l / 2^18, and the boundary between the levels 1 and
3 (l = 2) lies at

   t = rnd(Q S, 17).

We compare floor(a / 2^s) with t, 2t and 3t, where a is z, or -z - 1 when z
is negative. This gives the level index 0 to 3 and the odd level 1, 3, 5 or
7 with the sign of z. A value exactly on a boundary goes to the upper point.
QPSK uses no threshold.

For example, at PA 4 with 16QAM (S = 14654), a half with the estimates
(9000, -3000), (4000, 2500), (-6000, 1000), (200, -7000) has s = 7 (the
largest magnitude needs 14 bits), mantissas (70, -23), (31, 20), (-47, 8),
(2, -55) and t = 1352. The symbol 3 - j sent on that channel gives
z / 2^7 = 2025 for I (between t and 2t, so 3) and 685 after the sign for Q
(below t, so -1).

The mantissas are taken from the estimate itself and not from the base,
because the base is finished only in cycle 11. This costs the one multiplier
for Q S, which runs once per half RB.

The error of a mantissa is at most half its LSB, so the relative error of
z / 2^s against Q is below sqrt(2) / sqrt(Q). The largest mantissa is at
least 64 when s > 0, so this is below 2.2 %, or 15 % of the distance to the
nearest boundary for the outer 64QAM point.

Reconstruction
--------------

The reconstruction base is hc = rnd(e S, 14), which is 16 h / sqrt(K), and
the reconstructed symbol is hc (l_I + j l_Q) / 16 for the signed levels l.
An odd level 1 + 2 i0 + 4 i1 times hc is the sum of the rows hc, 2hc and 4hc
picked by the index bits, and a negative term takes the inverted rows and 3
more in a constant row. The six rows of a component and the constant (which
also holds the 8 of the rounding) are compressed to two in cycle 11. The
residual y' - floor(V / 16) is then (16y' + 15 - V) >> 4, a single addition
in cycle 12. The base keeps the full precision, so the residual does not
depend on the mantissas once the decision is right.

With two neighbor ports the data layer is taken as sent on port 0's channel
alone. Transmit diversity across both ports is not modeled, so the data
layer of a two-port neighbor is only partly cancelled.

Widths and rounding
-------------------

Every narrowing is ``rnd`` then ``sat`` as in the specification. The estimate
fields are taken over their whole 16-bit range, so no value below can wrap.

==================  ======  ===========================================  ========
Quantity            Bits    Definition                                   Unit
==================  ======  ===========================================  ========
e (est0, est1)      16 s    ``n0_rdata``, ``n1_rdata`` fields            ADC LSB
s                   4 u     block shift, 0 to 8
m                   8 s     sat(rnd(e, s), 8), port 0                    2^s LSB
Q                   18 u    sum of mI^2 + mQ^2 over four antennas
t                   16 u    rnd(Q S, 17)
z                   23 s    MRC sum over m, exact
hc                  18 s    rnd(e S, 14)                                 1/16 LSB
V (data)            22 s    hc_I l_I - hc_Q l_Q, hc_I l_Q + hc_Q l_I     1/16 LSB
V (CRS)             18 s    s_I e_I - s_Q e_Q, s_Q e_I + s_I e_Q         1/8 LSB
y'                  14 s    sat(y - rnd(V, 3), 14) on CRS REs, else y    ADC LSB
residual            14 s    sat(y' - rnd(V, 4), 14), V = 0 on CRS REs    ADC LSB
covariance term     29 s    exact
covariance sum      28 s    sat(sum + term, 28) per sample, from 0
stored covariance   16 s    sat(rnd(sum, COV_SHIFT), 16)
==================  ======  ===========================================  ========

Error bounds
------------

For noise-free inputs within 12 bits these bounds hold, and the model tests
check them at every PA, both CRS ports and all three modulations.

CRS REs, 2 LSB
   The received value is rounded (1/2 LSB), each despread CRS value is off by
   at most 1 LSB per component, which after the sum of four and the division
   by 8 is 1 LSB, and the final rounding adds 1/2 LSB.

Data REs, 4 LSB
   The estimate error gives at most 1/p LSB of channel error per component
   (1.41 LSB at PA 3). Through the outer 64QAM point this is 2.2 LSB. Rounding
   of y, of hc and of the residual adds about 1.2 LSB, and the error of S
   0.2 LSB at full scale. This assumes the right decision, which the
   mantissa error above leaves in place for noise-free symbols.

On a CRS RE the residual stays within 2,048 + 4,096 while the estimate is
within four full-scale CRS values (16,384), so it never clamps. On data REs
we have reached the clamp only with larger estimates.

Size and timing
===============

The figures below are for the unit with its accumulator. The cell count comes
from a flat Yosys run with the flow's ABC script and clock gating on the
ASAP7 RVT slow-corner libraries. The slack comes from OpenROAD without
placement (``repair_design -pre_placement``, then ``repair_timing`` aiming at
150 ps, RVT and LVT cells, 27 ps uncertainty, 904.2 ps period).

==============================  ==========  ==========
Quantity                        Before      After
==============================  ==========  ==========
Cells                           77,466      45,471
Flops                           4,376       5,964
Worst slack, buffered           -948 ps     -382 ps
Worst slack, after repair       not run     -121 ps
Total negative slack            not run     -10.4 ns
Sample RE to write flops        10 cycles   13 cycles
Accumulator cycles per RB       34          34
==============================  ==========  ==========

The unit is far above the 12,000 cells planned for it. A block of four 8 by
12 products with its adder took 1,690 cells on its own, so the sixteen MRC
products need about 6,800. The accumulator with its four 14 by 14 products
took about 8,300, and the base, squares and threshold products together
about as much again.

Timing is not met. The remaining paths are wide carry-propagate adds and
compares (slicing, the squares, CRS removal, the accumulate loop). ABC maps
several of them as ripple chains of MAJ cells, up to 15 in a row, because the
flow's ABC script has no delay target and recovers area on every path that
is shorter than its own longest one. The same RTL mapped with the default
ABC script at a 550 ps target gives 37,159 cells and -80 ps after repair.

Ports
=====

=================  ====  ====  ==================================================
Port               Dir   Bits  Use
=================  ====  ====  ==================================================
``clk``            in    1     unit clock (root-gated)
``rst_n``          in    1     synchronous reset
``start``          in    1     clears the RB and covariance counts
``cfg_pa``         in    3     PA index
``cfg_mod``        in    2     neighbor modulation
``cfg_two_ports``  in    1     neighbor has CRS port 1
``cfg_cov_shift``  in    4     covariance shift
``x_*``            in          tagged stream, only beats with ``x_sample`` used
``rq_valid``       out   1     estimate read
``rq_addr``        out   8     half RB
``n0_rdata``       in    128   port-0 estimate, cycle 3 after the read
``n1_rdata``       in    128   port-1 estimate, same cycle
``s0_*``           out         ``ram_smp0`` (``ce``, ``we``, ``addr``, ``wdata``)
``s0_rdata``       in    128   ``ram_smp0`` read data
``s1_*``           out         ``ram_smp1``, as ``s0_*``
``s1_rdata``       in    128   ``ram_smp1`` read data
``cw_we``          out   1     covariance write, all four SRAMs
``cw_addr``        out   7     RB
``cw_wdata``       out   256   covariance word
``cov_count``      out   7     RBs whose covariance is written
``canc_busy``      out   1     from the cycle after ``start`` to ``cov_count`` = 100
=================  ====  ====  ==================================================

``x_crs_i``, ``x_crs_q`` and ``x_last`` are unused. The unit expects exactly
four sample REs per RB in RB and sample order, as the stream order fixes.
``canc_busy`` feeds the unit's root clock gate, and ``start`` must therefore
arrive while the unit clock runs. ``n0_rdata`` feeds the block shift and the
mantissas directly, so its path from the SRAM wrapper flops is a full stage.

Model
=====

``csimodel.canc.cancel(cfg, est0, est1, sample_beats, tags)`` takes the 200
estimate words of each port as four (I, Q) pairs, the 400 sample REs in
stream order as four (I, Q) pairs and per RE the tags (``x_half``, ``x_crs``,
``x_sgn``) as a tuple. It returns residuals[RB][sample][antenna] as (I, Q).
``csimodel.canc.half_params`` gives the block shift, mantissas, threshold and
base of one half RB, and ``csimodel.canc.covariance(cfg, residuals)`` returns
per RB the 16 stored values in SRAM order.

Verification
============

The model tests check the error bounds above, slicing of noise-free symbols
of every modulation at every PA, the block shift and mantissas at their
edges, the threshold against the levels, saturation of the residual and of
the covariance sums, and rounding half up.

The RTL was compared bit-exactly with the model outside the repository over
192 reports: every PA and MOD value, one and two ports, back-to-back, gapped
and sparse streams, estimates shaped like real channels and estimates over
the whole 16-bit range. Every residual word and every covariance word
matched, every sample RE was written 13 cycles after it arrived, and no RB
took more than 34 cycles in the accumulator. Inside the repository the RTL is
checked only by the engine testbench.
