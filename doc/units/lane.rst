============
Scoring lane
============

``csi_lane`` scores one codebook hypothesis of one RB per job. It holds the
whitened channel G of the RB, forms the effective channel E = G W for the
hypothesis, builds the Gram matrix A = E^H E and turns it into the MMSE SINR
of each layer in the log domain, so no divider is needed. The last step maps
log2(1 + SINR) to a spectral efficiency. A lane takes a new job every eight
cycles, and every job returns one result a fixed 38 cycles after its
``job_valid``.

Everything that multiplies is time-shared at one element per cycle. E comes
out one complex element per cycle, the Gram sums are built from squares on
two pairs of squarers that run in every cycle of a rank-2 job, and the exact
determinant takes four squares on one more squarer. One log2 pipeline and
one constant multiply serve the whole job.

The lane is hardened once and placed ``N_LANES`` times. Every input is
registered at the port and every output comes straight from a flop.

Ports
=====

================  ====  ====  ==================================================
Port              Dir   Bits  Use
================  ====  ====  ==================================================
``clk``           in    1     gated lane clock
``rst_n``         in    1     synchronous reset, active low
``g_valid``       in    1     one column of G
``g_col``         in    2     column index, serving TX port c
``g_data``        in    128   antenna a I in ``[32a+15:32a]``, Q in ``[32a+31:32a+16]``
``job_valid``     in    1     start a job on the current G
``job_hyp``       in    5     hypothesis h
``res_valid``     out   1     result of the oldest job
``res_hyp``       out   5     h of that job
``res_se0``       out   12    spectral efficiency of layer 0, Q.8 b/s/Hz
``res_se1``       out   12    layer 1, 0 at rank 1
``test_mode``     in    1     not used by the function
``scan_en``       in    1     not used by the function
``scan_in``       in    2     chains stitched by the flow
``scan_out``      out   2     0 in RTL, chains stitched by the flow
================  ====  ====  ==================================================

Reset clears the port valid flags, the job timing chain and ``loaded``. G,
the pipeline data and the result fields are not reset, so ``res_hyp`` and
``res_se*`` are unknown until the first result.

Loading G
=========

A column goes into the load buffer in the cycle after it reaches the port.
Column 3 sets the flag ``loaded``. The next job with ``loaded`` set copies all
four load columns into the work buffer at the end of its port-register cycle
and clears the flag, so that job and every later one read the new G. We copy
rather than swap two banks, because a copy needs no 512-bit read multiplexer.
A column that is not reloaded keeps its previous load value.

This gives the sequencer three rules:

* Column 3 of RB n + 1 must reach the port at least one cycle before
  ``job_valid`` of the first job of RB n + 1. A column 3 in the same cycle as
  ``job_valid`` is not seen by that job.
* Column 3 of RB n + 1 must not reach the port before ``job_valid`` of the
  last job of RB n. The same cycle is allowed.
* Columns 0 to 2 may come at any time after the first job of RB n.

A job reads the work buffer in cycles 2 to 9 after its ``job_valid``, so the
copy made by a job eight cycles later never meets it.

Hypotheses and the codebook
===========================

Hypothesis h below 16 is rank 1 with PMI n = h, and h from 16 is rank 2 with
n = h - 16. W_n = I - 2 u_n u_n^H / (u_n^H u_n) with u_n from TS 36.211,
Table 6.3.4.2.3-2. Every u_n entry is a power of w = exp(j pi/4), so every
entry of W_n is w^p / 2 with

   p = 0 on the diagonal,   p = (4 + u_c - u_k) mod 8 off it,

for row c and column k, where u_c is the power of entry c. The lane keeps u_n
as three 3-bit powers (entry 0 is always 1) and works out p for both layers
while the job sits in the port register.

========  ==============  ==================================================
Rank      Columns of W_n  PMI n
========  ==============  ==================================================
1         1               all
2         1, 4            0, 4, 5, 9
2         1, 2            1, 2, 3, 8, 12, 15
2         1, 3            6, 7, 10, 11, 13, 14
========  ==============  ==================================================

The rank-2 precoder carries a factor 1/sqrt(2). We leave it out of E and
apply its square, 1/2, to A, where it is exact.

Arithmetic
==========

The arithmetic is that of the model (``model/csimodel/lane.py``), bit for
bit. The RTL reaches the same integers by a cheaper route in two places, the
Gram sums and the determinant, and the model carries both routes so that
the tests can hold them equal.

E = G W
-------

Each element of E is a sum over the four ports of w^p G_c / 2. An even p is a
turn by a multiple of 90 degrees, which is a swap and sign change. For odd p
we turn by the even part first and collect the results in a separate sum
S_odd, which is turned by 45 degrees once:

   e = (S_even + w S_odd) / 2,   w (x + jy) = ((x - y) + j(x + y)) / sqrt(2).

1/sqrt(2) is the constant 23170 / 2^15. With everything in integers,

   e_I = sat(rnd(2^15 S_even,I + 23170 (S_odd,I - S_odd,Q), 16), 17)
   e_Q = sat(rnd(2^15 S_even,Q + 23170 (S_odd,I + S_odd,Q), 16), 17)

which gives e in Q.8, the scale of G. Only PMI 4 to 7 have odd phases, and
there the odd ports are always either 0 and 2 or 1 and 3. The lane therefore
sums ports 0 + 2 and 1 + 3 first and then only chooses which pair, if any,
is odd. 23170 is 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1, so the multiply is six
shifted rows, and the rounding half is folded into S_even as + 1.

Note that E is one bit wider than G. Four ports in phase give twice the
largest G, and only G near full scale with lined-up phases on PMI 4 to 7 can
saturate E (about 79,000 against a limit of 65,535). An earlier choice of a
16-bit E saturated on strong, nearly rank-1 channels and then reported a much
too good second layer.

Gram matrix from squares
------------------------

The Gram terms are sums over the four antennas, exact in Q.16. We never
multiply two different numbers. Per antenna the lane squares

   |e0|^2,   |e1|^2,   |e0 + e1|^2,   (i0 + q1)^2 + (q0 - i1)^2

and sums each over the antennas (a00, a11, P and Q). The last two exceed
|e0|^2 + |e1|^2 by 2 Re and 2 Im of conj(e0) e1, so

   Re a01 = (P - a00 - a11) / 2,   Im a01 = (Q - a00 - a11) / 2.

A square of a signed value x is taken on its complement m = -x - 1 when x is
negative, because x^2 = m^2 + 2m + 1 and m is one bit narrower. The partial
products of a square fold into half as many rows as those of a product, so
a squarer costs about half a multiplier of the same width.

Then the sums are narrowed once to Q.8:

   b_kk = usat(rnd(a_kk + 2^8 K, 8), 28),   K = 256 at rank 1, 512 at rank 2
   r    = sat(rnd(Re a01, 8), 28),   i = sat(rnd(Im a01, 8), 28)

At rank 1, b_00 is 1 + A_00 in Q.8. At rank 2 it is 2 + 2 A_kk = 2 (1 + A_kk),
because A carries the factor 1/2. The per-layer SINR follows from

   log2(1 + SINR_0) = log2 det(I + A) - log2(1 + A_11)

and the same with the indices swapped. With D = b_00 b_11 - r^2 - i^2,

=========  ==========================================
Rank       C_k = log2(1 + SINR_k), Q.12
=========  ==========================================
1          C_0 = L(b_00) - 8 x 4096
2          C_0 = L(D) - L(b_11) - 9 x 4096
2          C_1 = L(D) - L(b_00) - 9 x 4096
=========  ==========================================

Determinant
-----------

D must be exact. On a nearly rank-1 channel at high SNR the two products
cancel to about b_00 + b_11, so a product rounded to 16 significant bits
loses the second layer. We tried that form (b_00, b_11, r and i on 16-bit
mantissas with exponents) in the model on the nearly rank-1 channels of the
tests, and it missed the floating-point result by up to 61 LSB of
``res_se*``, against 1.4 LSB with 24-bit mantissas and the bound of 2.5. D
is always at least 511 (b_00 + b_11 - 1024), because the rounding of r and
i is far smaller than the diagonal offset, so L(D) is always defined.

The lane takes D from four squares,

   4D = (b_00 + b_11)^2 - (b_00 - b_11)^2 - 4 r^2 - 4 i^2,

on one 29-bit squarer, in that order. Every partial sum lies between 4D and
(b_00 + b_11)^2 < 2^58, so the running sum is kept modulo 2^58 in
carry-save form and resolved once. For example, with b_00 = b_11 = 512 and
r = i = 0 (no signal) the steps are 2^20, 2^20, 2^20 and 2^20, and D = 2^18.

log2
----

L(x) is log2 x in Q.12 for a positive integer x of up to 56 bits. With p the
position of the leading one,

   m = rnd(x, p - 16) for p >= 16,  m = x 2^(16-p) otherwise
   f = m - 2^16,   index = f >> 10,   rest = f mod 2^10
   y = T[index] + rnd(S[index] rest, 10)
   L = 4096 p + rnd(y, 3)

m is in [2^16, 2^17]. Rounding may carry m to 2^17, which reads entry 64
with rest 0. T has 65 entries, T[k] = round(2^15 log2(1 + k/64)), so
T[64] = 32768, and S[k] = T[k + 1] - T[k] with S[64] = 0. The error of L is
below 0.65 LSB of Q.12 over the whole range, and L is exact at powers of two.

Spectral efficiency
-------------------

The efficiency table is 0.85 C, capped at 5.5547 b/s/Hz, the efficiency of
CQI 15 in TS 36.213, Table 7.2.3-1. The factor 0.85 stands for the
implementation loss of a practical receiver against capacity. In integers,

   SE = min(rnd(usat(C, 15) x 1741, 15), 1422)

with 1741 / 2^11 = 0.8501 and 1422 = round(256 x 5.5547). C below 0 gives 0,
and ``res_se1`` is 0 at rank 1. Clamping C to 15 bits (below 8) changes
nothing, because 0.85 x 8 is above the cap. 1741 is
2^10 + 2^9 + 2^7 + 2^6 + 2^3 + 2^2 + 1, and both layers share the one
shift-and-add multiply in consecutive cycles.

Widths
------

=============================  ======  ======  ===============================
Quantity                       Bits    Frac.   Narrowing
=============================  ======  ======  ===============================
G                              16      8       input
Port pair sum                  18      8       exact
S_even + 1, S_odd,I -/+ S_odd,Q 19     8       exact
2^15 (S_even + 1) + 23170 x    36      23      exact
E                              17      8       rnd 16, sat 17
a00, a11                       36      16      exact
P, Q                           38      16      exact
b_kk                           28      8       rnd 8, usat 28
r, i                           28      8       rnd 8, sat 28
4D and its partial sums        58      16      exact
D                              56      16      exact
L                              18      12      as defined above
C                              15      12      usat 15
SE                             12      8       rnd 15, min 1422
=============================  ======  ======  ===============================

Accuracy
--------

Against floating point on the same G (0.85 log2(1 + SINR), capped), the
model stays within 2.5 LSB of ``res_se*`` (2.5/256 b/s/Hz) on random
Gaussian channels from G of 4 LSB up to saturation and on nearly rank-1
channels at high SNR. Observed errors are below 1.9 LSB. The largest ones
come at low SNR, where E and A have few significant bits.

Pipeline
========

Cycles are counted from ``job_valid`` at the lane port (cycle 0). A value
listed at cycle t is in its register during cycle t. Element k of E is
antenna k / 2 and layer k mod 2, k = 0 to 7.

==========  ===================================================================
Cycle       Work
==========  ===================================================================
1           port register, phases of both layers
2           G copy into the work buffer, element 0 selects its antenna
3 + k       G row of element k (4:1 one-hot select per port)
4 + k       ports turned by 90 degrees, sums 0 + 2 and 1 + 3
5 + k       S_even + 1 and the 45-degree sums
6 + k       2^15 (S_even + 1) + 23170 x as two carry-save rows
7 + k       element k of E, rounded and saturated
9, 11, ...  squarer operands e0, e1 of antenna a (cycle 9 + 2a)
10, 12, ... squarer operands e0 + e1 and (i0 + q1, q0 - i1) (cycle 10 + 2a)
+1          squares as six rows per pair of squarers
+2          carry-save running sums a00, a11 (cycle 11 + 2a), P, Q (12 + 2a)
18          a00 and a11 resolved
19          P and Q resolved, a00 + a11, b_00 and b_11 before narrowing
20          b_00 and b_11, cross terms before narrowing
21          r, i
22-25       determinant operands b_00 + b_11, abs(b_00 - b_11), r, i
23-26       their squares, four rows
24-27       4D running sum, carry-save
28          D
27, 28, 34  L(b_00), L(b_11) and L(D), from inputs in cycles 21, 22 and 28
35          C_0 and C_1, clamped
36, 37      0.85 C_0 and 0.85 C_1 as carry-save rows
37          SE of layer 0
38          ``res_*`` at the port, SE of layer 1 straight from its adder
==========  ===================================================================

Unit x squares the plain e0 and then e0 + e1, unit y the plain e1 and then
the crossed pair. Each unit keeps two running sums in a two-entry ring:
entry 0 takes the newest sum, entry 1 the other kind, and the first antenna
loads instead of adding. The ring holds its sums in carry-save form, so the
loop is only a Dadda tree of eight rows and no carry is resolved inside it.
After antenna 3, entry 0 of both units holds a00 and a11 in cycle 17 and P
and Q in cycle 18. They are resolved one cycle later each, a00 + a11 is
formed while P and Q resolve, and each cross term then needs one
subtraction.

The log2 pipeline takes six cycles: two for normalizing, one for the table,
one for the compressed 10 x 10 interpolation product, one for its add and
rounding, and one for the sum. Its inputs in cycles 21, 22 and 28 fall on
different cycles modulo 8, so jobs never meet in it. L(D) stays on the log
output for one cycle only, so both C are formed there. The offsets of C
(9 x 4096 at rank 2, 8 x 4096 at rank 1) are added when L(b_00) and L(b_11)
are kept, and each C is one subtraction.

A rank-1 job runs the same schedule, so every result has the same latency
and results leave in job order.

Jobs must be at least eight cycles apart, and the lane does not check this.
Any gap of eight cycles or more works, and jobs may stop for any time.

Timing and area
===============

Every stage holds one partial-product tree, one adder of up to 58 bits
with at most one carry-save level in front, or a table. The carry-save trees
are Dadda trees built from a mask of the bits that can be non-zero, so a
column is only as tall as its data. The high-fanout selects are registered
beside their loads: the antenna select has one register per port, and each
port's turn control is registered a cycle later.

The figures below come from a flat Yosys synthesis with Booth and
Kogge-Stone mapping and the flow's abc speed script at a 904 ps target on
the SS RVT libraries, and from OpenROAD without placement on that netlist
(RVT and LVT cells, 27 ps uncertainty, repair_design, then repair_timing
asked for a 150 ps setup margin). The previous lane with three dot-product
units went through the same steps.

===============================  ================  ================
Figure                           Three dot units   Squarers
===============================  ================  ================
Cells                            27,192            21,655
Flops                            2,664             3,586
Cell area (um2)                  3,640             3,334
Latency (cycles)                 34                38
Worst slack, synthesis only      -766 ps           -346 ps
Worst slack after repair         -277 ps           +50 ps
===============================  ================  ================

Repair reaches every endpoint but not the 150 ps it was asked for. The
worst stage left is the final add and saturation of E (cycle 7 + k). Note
that abc maps long adders as it sees fit whatever delay target it is given,
so the stage that limits moves between netlists, and a margin check has to
be repeated on every new netlist.

By unit, measured the same way:

======================================  ======  =====
Unit                                    Cells   Flops
======================================  ======  =====
G double buffer with its port registers 3,402   1,157
E                                       3,477   463
Gram squarers, rings and narrowing      7,890   1,121
Determinant                             4,499   417
log2                                    1,420   201
======================================  ======  =====

The rest is the job timing chain, the efficiency multiply and the result
registers. Most of the logic in the G buffer is the enable multiplexers of
its 1,024 flops, which become clock gates in the flow.

Verification
============

``model/csimodel/lane.py`` is the bit-exact model (``score(g, hyp)``) and
``model/tests/test_lane.py`` checks it. The tests cover the codebook (each
W_n against its Householder definition, unitary and Hermitian, the rank-1
columns of W_0 to W_7 as the eight DFT beams, the rank-2 column sets), known
SINR cases (G = 2 I gives log2 5 at rank 1 and log2 3 per layer at rank 2),
random and nearly rank-1 channels against floating point, the log2 table,
the saturation corners of E and SE, and the routes the RTL takes: the Gram
sums from squares against the direct products, the determinant steps with
their 58-bit bound, and the shift sets of 23170 and 1741.

The RTL was compared bit-exactly with the model on 24,266 jobs (900 RBs of
random, nearly rank-1 and full-scale G, 32 or fewer hypotheses per RB in
random order, job gaps of 8 to 20 cycles and G columns in random order),
with no mismatch and a latency of 38 cycles on every job. The same comparison
with one sign flipped in the crossed squarer operand failed on 1,789 of
7,824 jobs. The lane testbench passes its ``lane_random`` and
``lane_corner`` cases in Icarus.
