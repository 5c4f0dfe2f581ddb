=====================================================================
r26: the mended RTL laid out, with skew at a clock gate's enable
=====================================================================

r26 lays out the RTL of a4a686d, the freeze since the three RTL mends of
r25 (``r25_mends.rst``), with the shift constraints of 04efd54 and the
global route stage of 478c8e2, which delays a clock gate whose enable
misses by buffers ahead of its clock pin. It ran in a clone under
``/var/cache`` with a copy of r25's build folder, so make reran only the
stages whose inputs had changed since r25.

How it ran
==========

* 03:40 UTC on 2026-12-24, ``make grt-csi_engine`` at 47999c4 (the
  repair with Vt swaps first, 5bda6ab). The lane reran from global route
  to its views (its stage input had changed), and its views came out
  byte for byte those of r25, so make kept the engine's tree stage of r25,
  whose inputs are the same. The engine's global route then started, and
  was stopped after ten minutes: that script had already ended at
  -15.5 ps by hand in r25.
* From 03:42, the stage with the clock gate skew was run by hand at six
  threads in r25's clone on r25's tree database (``grt.tcl`` of 478c8e2
  before two procedures were drawn out of it; the commands are the same).
  It passed, and 478c8e2 commits it with the engine's global route stage
  at six threads.
* 04:23, ``make -j3 signoff`` at 478c8e2 in r26's clone, with that
  stage's database, log and reports copied in and its digest written as
  make writes it, and with ``-o`` on the lane's global route digest and
  database, which had been built at 47999c4. The engine's detailed route
  started at once, and the lane's sign-off run beside it.
* 04:36, in a second clone at 478c8e2 with a copy of r26's lane build,
  ``make views-csi_lane gds-csi_lane`` reran the lane from global route:
  its routed and final databases, DEF, netlist, LEF and the three Liberty
  views are byte for byte those of r26 (the SPEF differs only in its date
  line), so the lane of r26 is the lane that 478c8e2 builds.

Lane
====

The lane is r25's layout again, and its sign-off run (``--record``)
gives SIGNOFF PASS with 25 checks and the same figures: setup +52.4 ps at
SS and hold +12.3 ps at FF, 14,507 timed endpoints, cell area
3,979.1 um2, power 13.698 mW. Every flop is timed in shift, as in r25.

Engine global route
===================

The repair with Vt swaps first left the enable of the regenerator's fine
clock gate ``regen/_4257_`` as the one miss, as in r25's hand runs. The
gate's clock pin takes the tree 192 ps before the RE port register
``re_first_q`` that launches the enable, and the path crosses the die
twice (``re_first_q`` at (141, 34) um, the sequencer's logic at (216,
142) um, the gate at the west edge at (4, 67) um next to the 96
``s1_data`` registers it drives).

The gate skew step put a ``BUFx2`` (SLVT) ahead of the clock pin of each
gate whose enable had less than 30 ps, while the gate's registers launched
with 40 ps to spare:

==========================  ===============  ==================  ===============
Gate                        Enable before    Registers launch    Buffer
==========================  ===============  ==================  ===============
``whiten/_23509_``          +21.5 ps         +393.5 ps           ``gate_skew_0``
``regs/_3068_``             +22.5 ps         +511.3 ps           ``gate_skew_1``
``regen/_4257_``            -17.4 ps         +661.2 ps           ``gate_skew_2``
``regen/_4257_``            -0.5 ps          +641.0 ps           ``gate_skew_3``
``regen/_4257_``            +13.6 ps         +625.0 ps           ``gate_skew_4``
``whiten/_23552_``          +17.5 ps         +20.8 ps            none
==========================  ===============  ==================  ===============

The enable of ``regen/_4257_`` was above 30 ps before the first round and
fell to -17.4 ps on the incremental route that followed it; each buffer
then gave it about 15 ps. Hold repair added 1,578 buffers (3,934 in the
design), and the stage ended at setup +15.2 ps (the repair's margin), hold
+13.3 ps, no overflow, cell area 34,103 um2 (57%), in 2,327 s at six
threads.

Engine detailed route to GDS
============================

Detailed route took 9,947 s at 36.8 GB and ended with 0 violations (31,448,
5,000, 3,565, 279, 41, 2, 1, 1, 0 after each iteration). The eco stage
(676 s) read setup +13.2 ps and hold -5.3 ps on its extraction, swapped 24
clock cells in its clock trim, mended hold with Vt swaps and rerouted 4
nets. The final stage reads setup +13.2 ps and hold +5.8 ps, cell area
34,103 um2, and the ``clk`` registers at 683.9 to 728.6 ps at SS (44.7 ps
of spread).

Own checks
==========

The own checks of ``make -j3 signoff`` on r26's layouts (478c8e2):

* scan shift: lane 2 chains and engine 8 chains pass on ``final.v``;
* reset check (xcheck), layout figures (SLVT 29.4%, flops behind gates
  96.9%) and clock figures pass: ``clk`` spread 44.7 ps at SS, 43.2 at TT
  and 48.5 at FF against the 50 ps goal;
* idle power passes: engine 8.93% (4.794 of 53.684 mW), lane 1.23%;
* flat timing failed in both shift sessions, -5,479.4 ps at SS from
  ``scan_en`` to ``regs/_3071_/SE``, an ``hclk`` clock gate (see below).
  Rerun by hand with the shift SDC of fb328c5, all four sessions pass:
  func setup +13.2 ps SS, hold +5.8 ps FF; shift setup +212.4 ps SS, hold
  +5.8 ps FF.

Engine sign-off
===============

The engine is not signed off in r26.

* The first sign-off run (478c8e2) was stopped once its shift setup report
  read -5.4757 ns at SS on the path above: with ``scan_en`` free, its paths
  to the ``hclk`` clock gates are clk-to-hclk crossings, whose one-period
  bound counted the tester's 4 ns input delay.
* fb328c5 gives ``scan_en`` the tester's budget against ``hclk`` too and
  cuts each clock's launch of it into the other clock's registers. The
  second run was killed by the kernel for memory beside the own checks
  (idle power, engine scan shift and flat timing); it had passed 18 checks,
  slack among them (36 of 36 items).
* The third run, alone, failed two checks: ``exceptions`` ("2 of 12
  exceptions match no path in any mode": the two false paths of the shift
  file) and ``constrained`` (crossings in shift: "no bound on the paths to
  regs/_3071_/SE", and from hclk to clk on 178 clock gate SE pins). Its
  slack check passed; its figures were not read in full before landing.
  It was stopped at the six-hour mark of the session with
  its remaining checks not run.

The shift constraints of 3fe3129 hold ``scan_en`` at 1 on its port,
which sign-off 1.6d times behind the clock gates; the sign-off of r26's
engine with them is ``r27_shift_case.rst``.
