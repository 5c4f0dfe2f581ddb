===============
Whitening unit
===============

``csi_whiten`` turns the serving channel H of each RB into the whitened
channel G = 256 Ln^-1 H, where Ln is the Cholesky factor of the per-RE noise
covariance. The canceller stores the sum over the four sample REs of r r^H,
divided by 2^cov_shift, so the per-RE covariance is
(R + DIAG_LOAD I) 2^cov_shift / 4 and

   G = 2^(9 - cov_shift / 2) L^-1 H,   L = chol(R + DIAG_LOAD I).

With m = floor(cov_shift / 2) the power of two is folded into the channel. An
odd cov_shift leaves a factor of 1/sqrt(2), which we take by factoring
2 (R + DIAG_LOAD I) instead, so the unit works on
A = (R + DIAG_LOAD I) 2^(cov_shift mod 2) and G = chol(A)^-1 H 2^(9 - m).

Each RB also gets a block exponent b, chosen so that every entry of A is
below 2^(2b) in magnitude. The unit factors A 2^(-2b), whose entries are all
below one, so L keeps 17 fractional bits whatever the level of the
covariance, and the exponent comes back in through the channel.

Operation
=========

All arithmetic runs on one complex multiply-accumulate pipeline driven by a
fixed program of 68 steps (a window). In window n the program factors the
covariance of RB n and, interleaved with it, substitutes the four channel
columns of RB n - 1 through the factor found in window n - 1. The two RBs
keep their factors in two banks, selected by the RB number. Per RB the
program computes

   d_j  = A_jj - sum_k |L_jk|^2
   L_rj = (A_rj - sum_k L_rk conj(L_jk)) y_j
   z_cj = (h_cj - sum_k L_jk z_ck) y_j

with k < j, y_j = 1 / sqrt(max(d_j, T)) and T = max(DIAG_LOAD, 1)
2^(cov_shift mod 2). Row c of z is column c of G. Column 0 of L and row 0 of
z have no sum, so they are scaled straight from the stored word. A clamped
pivot adds one to ``clamp_count``, which saturates at 65,535 and is cleared
by ``start``.

The covariance of RB n + 1 is read into the free bank from step 47 of
window n on, once ``cov_count`` exceeds n + 1. A read lost to ``cw_we`` is
repeated. The channel beats of an RB are popped into the channel store, one
column at a time, as soon as the same column of the previous G has left.
G is built in place of the channel, so it stays in the unit until it is
sent. ``g_ready`` rises when the last entry is written, and a ``g_send``
pulse in cycle t puts column c on ``g_data`` in cycle t + 1 + c with
``g_col`` = c.

An operation that needs a channel column that has not been popped, or a
covariance that has not been read, holds the program at its step. Results
already in the pipeline still complete, so a hold only delays later steps.

=============================================================  ==========
Timing (cycles)                                                Value
=============================================================  ==========
window, and the interval between G with a prompt ``g_send``    68
``g_send`` to the next ``g_ready`` with a prompt ``g_send``    67 to 69
=============================================================  ==========

The lanes take a G at most every 85 cycles with three lanes and every 64
with four. The unit keeps up with three lanes. With four lanes it limits the
scoring phase to one RB per 68 cycles.

Ports
=====

=====================  ====  =====  =============================================
Port                   Dir   Bits   Use
=====================  ====  =====  =============================================
``start``              in    1      begins a report, clears every count
``cfg_diag_load``      in    16     DIAG_LOAD, unsigned
``cfg_cov_shift``      in    4      cov_shift of the stored covariance
``cov_count``          in    7      RBs whose covariance is written
``cw_we``              in    1      canceller write, a read in this cycle is lost
``cr_re``              out   1      covariance read, held until it is not lost
``cr_addr``            out   7      RB address of the read
``cr_rdata``           in    256    read data, two cycles after an accepted read
``chq_valid``          in    1      channel queue holds a beat
``chq_data``           in    96     head of the queue
``chq_pop``            out   1      takes the head (combinational, from
                                    ``chq_valid`` and two counters)
``g_ready``            out   1      G of the next RB is waiting
``g_send``             in    1      send the four columns
``g_valid``            out   1      column beat
``g_col``              out   2      TX port of the column
``g_data``             out   128    whitened antennas of the column
``clamp_count``        out   16     pivot clamps in the report
``whiten_busy``        out   1      from ``start`` until all 100 RBs are sent
``whiten_done``        out   1      all 100 RBs sent, held until ``start``
=====================  ====  =====  =============================================

A read is accepted in a cycle with ``cr_re`` high and ``cw_we`` low. The unit
observes ``cov_count`` and the queue while it waits, so its root gate must be
open while ``whiten_busy`` is high and in the cycle of ``start``. A
``start`` during a report abandons it and discards any read in flight.

Arithmetic
==========

Every narrowing is ``sat(rnd(x, s), w)`` as the specification defines it.
The accumulator is 40 bits, wide enough that no sum wraps and the order of
the terms does not matter.

The block exponent comes from the OR of the magnitudes of all 16 stored
words, DIAG_LOAD and 1, taking the ones' complement of a negative word. If
that OR is k bits long, then b = floor((k + 2 + (cov_shift mod 2)) / 2),
which lies between 1 and 9. The pivot threshold in accumulator units is
T 2^(34 - 2b).

=========================  =====  ====  ==================================================
Quantity                   Bits   Frac  Formed as
=========================  =====  ====  ==================================================
Pivot accumulator          40     34    ((R_jj + DIAG_LOAD) << p) << (34 - 2b) - terms
L numerator accumulator    40     34    (R_rj << p) << (34 - 2b) - terms
z numerator accumulator    40     17    h << (26 - m - b) - terms (G units times 2^17)
Pivot D                    34     34    accumulator, or T 2^(34 - 2b) if below it
Exponent e                 4      0     smallest e >= 1 with D < 2^(16 + 2e)
Mantissa u                 16     14    usat(rnd(D, 2e), 16)
y                          16     16    1/sqrt(D) = y 2^(-23 - e)
L numerator operand        18           sat(rnd(acc, 8 + e), 18)
z numerator operand        16           sat(rnd(acc, 8 + e), 16)
L entry                    18     17    sat(rnd(operand y, 15), 18)
L entry, column 0          18     17    sat(rnd((R_r0 << p) y, 2b + e - 11), 18)
G entry (z)                16     8     sat(rnd(operand y, 15), 16)
G entry, row 0             16     8     sat(rnd(h y, m + b + e - 3), 16)
=========================  =====  ====  ==================================================

Here p = cov_shift mod 2. Every shift in the table is at least zero, because
the pivot of row 0 is at least T 2^(34 - 2b) and so e_0 >= 10 - b.

The reciprocal square root uses a table and one Newton step. The segment is
i = floor(D / 2^(2e + 10)), from 16 to 63, so the table has 48 entries. Each
entry holds W = 3 y0 and C = round(y0^3 / 2^32), where y0 =
round(2^17 / (sqrt(i / 16) + sqrt((i + 1) / 16))) is balanced over the
segment. Then

   y = usat(rnd(W 2^14 - u C, 15), 16),

which is y0 (3 - mu y0^2) / 2 with mu = u / 2^14. The relative error of y
stays below 3.5e-4.

For example, R = 0, DIAG_LOAD = 1 and cov_shift = 2 describe unit noise per
RE. The OR is 1, so b = 1 and T 2^32 is the pivot, which gives e = 9 and
y = 65,514. An entry h = 10 - 5j then gives G = 2559 - 1280j.

Accuracy
========

The model is compared with a floating-point Cholesky whitening in units of
the bound 3 LSB + 0.2% of the largest entry of G, over RBs with no clamp and
no entry of G above 30,000.

=============================================  ============  ==========
Covariance                                     Worst error   Tested up to
=============================================  ============  ==========
condition number up to 20, diagonal 256 up     0.6           1
condition number up to 20, diagonal 16 to 256  0.5           1
eigenvalue spread 100                          1.6           4
eigenvalue spread 1,000                        12.7          20
=============================================  ============  ==========

The block exponent keeps the error flat for small diagonals. A spread of
1,000 still costs about an order of magnitude, because the last pivots are
differences of terms that L carries with 17 fractional bits.

Rank-deficient and saturated covariances
========================================

Without a load, a rank-one covariance rounded to 16 bits can give a zero or
slightly negative pivot, and saturated sums can make A indefinite (four
residuals of 6,000 and 4,243(1+j) give a pivot of about -2.0e7). The clamp
raises each such pivot to T and counts it. Every later value stays in range
because each narrowing saturates. The result for such an RB is finite but
carries no meaning beyond the clamp count. Note that a loaded but
rank-deficient covariance can also count a clamp, because its last pivot
equals the load exactly and rounding of L can take it just below.

Implementation
==============

The pipeline has one register level per stage below. A term issued in cycle
t reaches the accumulator in cycle t + 2.

=====================  ==========================================================
Stage                  Work
=====================  ==========================================================
issue                  program word, operand reads, initial value and shifts
multiply               radix-4 Booth partial products of four 18x18 products,
                       compressed to carry-save, initial value aligned
accumulate             one 40-bit carry-propagate add per component
narrow                 variable shift and rounding bit
write                  round, saturate and write L, z or y
pivot                  clamp and exponent
mantissa               shift by 2e
table                  u and the table entry, held for the Newton step
=====================  ==========================================================

The Newton step is an ordinary accumulate step with W 2^14 as its initial
value. The latencies the program relies on are these: a stored result
issued in cycle t can be read from cycle t + 5, e_j from pivot issue + 5,
the Newton step from pivot issue + 6, and y_j from Newton issue + 5. The
terms of one accumulation take consecutive steps, and the program places
the newest operand in the last term. A change to a stage depth needs a new
program. The program table (``rtl/csi_whiten_program.sv``) is generated
from these latencies by ``tools/gen_whiten_program.py``.

The storage is the diagonal words (one copy), two banks of six off-diagonal
entries (raw word, then numerator, then L), four y and e pairs per bank, a
block exponent and threshold per bank, sixteen channel words (overwritten by
z), and the Newton operands. There is no separate G buffer.
