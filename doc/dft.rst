=====================
Scan and test
=====================

Every flop of the engine and of the lane is a mux-D scan flop, and the
flops are joined into shift chains after placement. There are no lockup
latches, no test points and no compression. A tester loads and unloads the
chains at 100 MHz through ``scan_in`` and ``scan_out`` with ``scan_en``
high, and captures with ``scan_en`` low.

Scan architecture
=================

Scan flops
----------

Synthesis maps every register to ``DFFHQNx1`` to ``x3``. The floorplan
stage swaps each of them for the ``SDFHx1`` to ``x3`` of the same Vt and
joins its SE pin to ``scan_en``. The scan flop has a single output, QN,
which is the inverse of SI while SE is high and of D while SE is low, so
the chains invert at every stage. A chain of odd length gives its input
pattern back inverted, one of even length gives it back as it went in. The
flow adds only non-inverting buffers on the chain nets, so the flop count
alone sets the polarity.

Chains
------

The chains are stitched by location at the start of the detailed placement
stage, which also writes ``build/<level>/scan_chains.json``. The record
lists each chain's clock, its ports and its elements in shift order from
``scan_in``.

==========  ======  ===========  ====================================================
Level       Chain   Clock        Contents
==========  ======  ===========  ====================================================
csi_lane    0, 1    ``clk``      every lane flop, in two chains of nearly equal length
csi_engine  0 to 6  ``clk``      every core flop outside the lanes, and the four lane
                                 segments
csi_engine  7       ``hclk``     every flop clocked from ``hclk``
==========  ======  ===========  ====================================================

A hardened lane brings its two chains to the engine as segments. The engine
record names a segment by instance and lane chain, so ``lane_0:1`` is entered
at ``lane_0``'s ``scan_in[1]`` and left at its ``scan_out[1]``, and its
flops are those of chain 1 in the lane's own record. With ``N_LANES`` = 2
there are four segments, dealt round robin over chains 0 to 6 ahead of the
core flops, and the stripe sizes leave room for them so that the seven core
chains come out even. A segment counts in a chain's length with the length
of its lane chain.

No chain mixes clocks. Every ``hclk`` flop is on chain 7, and a lane is
clocked from its root gate on ``clk``. That is why no lockup latch is
needed, and why the shift mode can time ``clk`` and ``hclk`` as
asynchronous to each other.

No chain ends on the first stage of a synchronizer (``chain[0]`` of a
``csi_sync`` instance). That flop samples a signal from the other domain,
so it can go metastable on a capture edge, and it must not drive a scan
output straight into the tester. The stitching moves synchronizer flops
from the end of a chain to its front.

Once the clock tree is balanced, the tree stage puts the flops of each
chain in tree order and writes the record again. Flops on one leaf buffer
follow each other, and leaf buffers below one parent are adjacent, so
neighbours in a chain share most of their clock path and the scan path
between them rarely needs a hold buffer. Within a leaf buffer's group the
flops are ordered by location to keep the scan wires short. The chains
keep their flops, ports, clock and lane segments, and each keeps its last
flop. The step follows every chain in the database from ``scan_in`` to
``scan_out`` before and after the edit, and it stops the stage if a chain
forks, breaks or differs from the record.

Test mode, clock gates and resets
---------------------------------

``test_mode`` acts only on the resets. In ``csi_engine_reset`` it takes the
``rst_n`` and ``hresetn`` pins straight to the domain resets and to the
synchronized copies, past the two-flop synchronizer and the stretcher, so
the tester controls both resets directly and in step with its own clocks.
The lane has a ``test_mode`` port, which nothing inside the lane uses.

The clock gates are opened by ``scan_en``, not by ``test_mode``. Every root
gate (``csi_cg``) and every fine gate that synthesis inferred has its
``SE`` pin on ``scan_en``, so while ``scan_en`` is high every flop sees the
shift clock. In a capture cycle the gates follow their functional enables,
and a root gate is also open while its domain is in reset.

The SRAMs are in no chain. Their chip enables are held low while
``scan_en`` is high, so a shift never writes or reads them, and their
read data is registered by scan flops before any logic.

Scan shift check
================

``scripts/scan_shift.py`` checks a routed level against its chain record.
It first checks the record against the netlist, then shifts a random
pattern through every chain in a gate-level simulation. Sign-off has no
scan check, and its gate-level runs hold the scan inputs low.

Structure
---------

These rules are checked from the record and the netlist:

* The chain as wired equals the record. From each ``scan_in`` port the
  script follows the net through non-inverting buffers to the next ``SI``
  pin or lane ``scan_in`` pin, then on from that flop's ``QN`` or that lane's
  ``scan_out``, until it reaches the chain's ``scan_out`` port. A net that
  reaches no scan input or more than one fails.
* Every scan flop of the netlist, and every chain of every lane instance,
  is on exactly one chain.
* Every element is clocked from the chain's listed clock. The clock pin is
  traced back through buffers, inverters and clock gates to a port, and a
  lane segment from the lane instance's ``clk`` pin.
* The last element of a chain is not the first stage of a synchronizer. The
  ``csi_sync`` instances are found in the level's synthesized netlist, whose
  module names keep the instance path
  (``csi_sync$csi_engine.regs.ack_toggle_sync`` becomes
  ``regs/ack_toggle_sync/chain[0]$...`` in the flat netlist). If any of them
  cannot be found in the netlist the check cannot run.
* No net has more than one driver.

At the engine the lane's own netlist and record are checked by the same
rules.

Simulation
----------

The script writes a testbench, the cell models and the SRAM models into
its output folder and runs Icarus. The cells are the kit's RVT models, and
every LVT and SLVT cell gets a renamed copy of its RVT model. The kit
models have no delays, so the flop outputs are given 50 ps after the clock
edge. A shift then cannot depend on the order in which the simulator takes
an edge through the clock tree. On the lane, runs without the delay gave
the same result. At the engine the SRAMs are the kit's
``fakeram_256x128`` and ``fakeram_256x64`` models, with their write
corrected to store the new word, and ``tb/models/fakeram7_128x64.v``. Both
lanes are the lane's routed netlist.

The testbench holds ``test_mode`` and ``scan_en`` high, the resets inactive
and every other input low, and runs each clock of the record at a 10 ns
period, ``hclk`` a quarter period after ``clk``. Every ``scan_in`` gets its
own random sequence at once, of 2 L\ :sub:`max` + 64 bits, where
L\ :sub:`max` is the longest chain. On each falling edge of its clock the
bench strobes ``scan_out`` and then applies the next bit.

A chain of L elements passes when its ``scan_out`` at cycle t equals its
``scan_in`` at cycle t - L for every t from L on, inverted when L is odd,
and no other delay or polarity matches over 32 or more cycles. The script
searches every delay and both polarities, so a chain that is too short or
too long still prints the delay it has. An X on ``scan_out`` matches
nothing.

Running it
----------

.. code-block:: sh

   python3 scripts/scan_shift.py csi_lane
   python3 scripts/scan_shift.py csi_engine
   python3 scripts/scan_shift.py csi_lane --netlist build/csi_lane/place.v

==================  ===================================  =================================
Option              Default                              Use
==================  ===================================  =================================
``--netlist``       ``build/LEVEL/final.v``              netlist under test
``--chains``        ``build/LEVEL/scan_chains.json``     chain record
``--synth``         ``build/LEVEL/synth.v``              where the synchronizers are found
``--lane-netlist``  ``build/csi_lane/final.v``           lane netlist at the engine
``--lane-chains``   ``build/csi_lane/scan_chains.json``  lane record at the engine
``--lane-synth``    ``build/csi_lane/synth.v``           lane synchronizers at the engine
``--out``           ``build/scan/LEVEL``                 testbench, models and logs
``--seed``          1                                    random pattern
``--period-ns``     10                                   shift period
==================  ===================================  =================================

The script prints the commit and every input with the start of its
SHA-256, one ``FAIL`` line per broken rule, one line per chain (index,
clock, expected length, measured delay, inversion and result) and a last
line ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``. It exits with 0 on a pass,
1 when a rule or a chain fails, and 2 when the check cannot run (a missing
file, a netlist line it cannot read, a cell without a model, a simulator
error or a run longer than three hours).

The lane takes 5 to 7 minutes, nearly all of it in ``vvp``.

Results
=======

The lane has been stitched and routed, the engine stitched and placed.
All runs below used seed 1. The first seven netlists were built with the
flow scripts of commit b88c8ac and shifted for 3,806 cycles, before the
stitching fix. The last two come from the fixed stitching of 6647ea1. The two ``cts.v`` netlists were written with ``write_verilog``
from two successive builds of ``build/csi_lane/cts.odb``.

=====================================  =======================================================
Netlist (start of SHA-256)             Result
=====================================  =======================================================
``build/csi_lane/place.v``             FAIL. Both scan outputs have two drivers, and neither
(1d89cafb112f)                         chain matches any delay.
``place.v`` without the two stale      PASS. Chain 0 has 1,871 flops and returns the pattern
buffers (9fed4ba8d7e7)                 inverted after 1,871 cycles, chain 1 has 1,870 and
                                       returns it as it went in after 1,870 cycles.
first ``cts.v`` without the two stale  PASS, with the same lengths and delays.
buffers (2051fcdc256c)
second ``cts.v`` as written            FAIL, as ``place.v``.
(457def9fce8e)
``build/csi_lane/final.v``             FAIL, as ``place.v``.
(a32d2275ea57)
``final.v`` without the two stale      PASS, with the same lengths and delays.
buffers (d43eda4e693d)
``build/csi_lane/final.v`` of r08      PASS, chain 0 (1,871) inverted, chain 1 (1,870) not.
(5f5f05aba678)
``build/csi_engine/place.v`` of r10    PASS, every chain. Chains 0 to 5 are 2,710 long, 6 is
(fbc61ac51cff), lanes from r08         2,704 and 7 (``hclk``) 230, none inverted. 5,484 shift
                                       cycles, 57 minutes in Icarus.
=====================================  =======================================================

The engine's routed netlist of r12 (``build/csi_engine/final.v``, with the
lanes' routed netlist of the same run) passes every chain: chains 0 to 5
are 2,710 flops long, 6 is 2,704 and 7 (``hclk``) 230, none inverted, in
5,484 shift cycles. A run on the netlist written from r12's global-route
database, which equals ``final.v`` statement for statement apart from the
filler cells, passed the same way.

The routed netlists of r28 (``runs/r28_clean_run.rst``), the run from an
empty build folder, pass every chain. The engine's ``final.v`` (sha256
40db6194a658) has chains 0 to 5 of 2,734 flops, none inverted, chain 6
of 2,729 and chain 7 (``hclk``) of 227, both inverted, in 5,532 shift
cycles. The Icarus simulation took 2,846 s and the script 2,855 s at
3.8 GB. The lane's ``final.v`` has chain 0 of 1,871 flops, inverted, and
chain 1 of 1,870, not inverted. Both results come from the second
``make own-checks`` in r28's clone and build folder, at d686b09. The
first had been stopped before the engine's simulation ended.

The lane fails on a real fault of the stitched netlist. The lane's
``scan_out`` ports were tied low in the RTL, which left a ``TIELOx1`` and
two ``BUFx2`` (``_4245_`` and ``_4246_``) on the nets ``scan_out[0]`` and
``scan_out[1]``. The stitching moves each port to the last flop's net, but
the old nets keep their buffers and their names. ``write_verilog`` then
writes the old net under the port's own name, so each buffer drives the
port against the chain:

.. code-block:: text

   FAIL net scan_out[0] has 2 drivers: _4245_/Y, assign from scan_out[0]785
   FAIL net scan_out[1] has 2 drivers: _4246_/Y, assign from scan_out[1]783
       0    clk    1871    none         -  FAIL
       1    clk    1870    none         -  FAIL

In the simulation of ``place.v``, ``scan_out[0]`` was X in 2,831 of 3,806 cycles, which is
whenever the chain drove a 1. The two buffers must be removed with the tie
cell when the chains are stitched. The engine's ``scan_out`` ports are tied
the same way before stitching.

To try the engine side before the engine was stitched, we joined one chain
by hand in the engine's floorplan netlist. It runs from ``scan_in[0]``
through ``lane_0``'s chain 0 and then ``seq/cfg_cell_id[0]$_DFFE_PP_`` to
``scan_out[0]``, with both lanes as the lane's placed netlist
without the stale buffers. The chain returned the pattern as it went in
after 1,872 cycles (1,871 lane flops and one engine flop), as expected. The
run as a whole fails, because every other flop of that netlist is on no
chain. It took 7.5 minutes, but most of its flops hold X and never switch,
so a stitched engine will take longer.

Failures seen
-------------

The check was seen to fail on these inputs.

==============================================  ============================================================
Bad input                                       Result
==============================================  ============================================================
Lane record with elements 100 and 101 of        Fails because the wired order differs from the record at
chain 0 swapped, on ``place.v`` without the     position 100. Both chains pass the simulation, which cannot
stale buffers                                   see the order, so only the structure rule catches this.
The same netlist with ``SI`` of                 Fails because chain 1 reaches no scan input after
``gram/x_rows_q[4][31]$_DFF_P_`` (element 500   ``gram/x_rows_q[5][31]$_DFF_P_``. In the simulation chain 1
of chain 1) tied to ``1'b0``                    matches no delay, and chain 0 passes.
The same netlist, with chain 1 of the record    Fails because chain 1 is listed on ``hclk`` and its flops
listed on ``hclk``                              are clocked from ``clk``.
The engine netlist written from                 Fails because chain 0 ends on the first stage of
``build/csi_engine/floorplan.odb`` with         ``core_reset.pin_sync``, and chain 1 is listed on ``clk``
``write_verilog``, and a record of two chains   with flops clocked from ``clk`` and ``hclk``. The run found
of two flops, one ending on                     all 9 synchronizers. The flops of that netlist are not
``core_reset/pin_sync/chain[0]$_DFF_P_`` and    stitched, so both chains also fail to shift.
one with a ``seq`` flop and an ``hclk`` flop
==============================================  ============================================================

What is not checked
===================

* Capture. ``scan_en`` never falls in the run, so the functional paths into
  the scan flops and the clock gates in capture are not simulated.
* Shift timing. The run has no delays apart from the flop outputs. The shift
  mode is timed by sign-off with its own constraints, which hold the SE
  pins of the scan flops at 1, so that the clock passes every clock gate
  and the flops behind the gates are timed too (Layout figures and flat
  timing, Shift mode).
* Fault coverage. No ATPG has been run.
* The engine. No engine chain has been shifted. Its longest chains hold
  2,710 flops, so a run takes 5,484 cycles. The check is run with
  ``python3 scripts/scan_shift.py csi_engine`` once the engine is routed,
  or before that with ``--netlist build/csi_engine/place.v``.
