=================
Integration notes
=================

``csi_engine`` is delivered as a hard macro with ``N_LANES`` = 2. It needs
its two clocks, two active-low resets, the three streams and an AHB-Lite
port, and nothing else. Everything a chip integrator sees at the pins is in
``interface.rst``. This page covers what the surrounding design must
provide and what it must not assume.

Clocks and resets
=================

``clk`` runs at 1105.92 MHz (36 times the 30.72 MHz sample rate) and
``hclk`` at 400 MHz. The two are asynchronous to each other, and every
crossing inside the macro is synchronized and bounded to one core period.
Both resets are asynchronous at the pins and are synchronized inside, so
they may be asserted at any time. ``hresetn`` must be released on an
``hclk`` edge, as AHB-Lite requires: a transfer in the first cycle after
release is held until the internal reset has released and then completes.
The core reset is stretched to 16 core cycles inside the macro and the
fabric reset to four ``hclk`` cycles, so a short pulse still resets every
flop, the lanes included.

A core reset alone aborts the running report. The engine then shows idle,
accepts a new START and, once armed, discards serving channel beats until
``ch_first`` arrives with the report number of the next locked RE report. A
fabric reset alone restores the registers and lets a running report finish
with the configuration it captured, while START and debug reads get ERROR.

Streams
=======

The RE stream has no backpressure. The front end must send the 5,200 beats
of a report in the order of the specification's stream order table, with
``re_first`` and the report number on beat 0. Beats may come in every cycle.
REs that arrive while the engine is not armed are dropped and counted in
DROPPED, so the front end needs no knowledge of the engine's state.

The serving channel source must hold a beat until ``ch_ready`` takes it,
and must send ``ch_first`` with the same report number as the RE stream.
A source that runs a report ahead of the RE stream loses that report,
because the engine discards unmatched reports until the numbers agree.

The report sink may stall with ``rpt_ready``. A report is four beats with
``rpt_last`` on the fourth, and the report number comes back in beat 0.

Timing at the boundary
======================

Every data port is registered at the boundary. The budgets assume the
front end and the report sink are adjacent: 410 ps of input delay on
``re_*`` and ``ch_*``, 410 ps output delay on ``ch_ready``, 450 ps on
``rpt_*`` and 1.25 ns in and 1.1 ns out on the AHB port. Two paths are
combinational from the pin by design: ``rpt_ready`` drives the load enable
of the report output register, and ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` decide the response and the address phase.

Test
====

``test_mode`` and ``scan_en`` are static in functional use and must be tied
low. In test mode both reset trees follow their pins. The eight scan chains
are stitched after placement (chain 7 is the ``hclk`` domain). SRAM chip
enables are held low while ``scan_en`` is high.

Power and physical
==================

Supplies are VDD and VSS, brought in on M8 and M9 straps. Signals use M1 to
M7, so the parent may route over the macro only above M7. The SRAMs are
taken at 4.5 mW per 256x128, 2 mW per 128x64 and 3 mW for the 256x64 in the
power and drop figures. These are estimates, because the kit's SRAM
models are abstract and carry typical timing only.

What is not delivered yet
=========================

The macro has been placed but not yet built through clock tree, routing
and GDS, so the LEF, Liberty, netlist and parasitics of the engine itself
are not available. The README's table lists what has been measured and
what is open.
