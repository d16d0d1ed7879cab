=====================================
Osuna-A2A integration notes
=====================================

1. Hand-off
===========

Osuna-A2A is delivered as a hard block of the top level ``osuna_a2a``, which
contains four placed copies of the link-port partition ``a2a_port`` and 16
SRAM banks. The chip carries four engines, so it places four copies of the
top and sixteen link ports. The views that ``make handoff`` builds are listed
below.

.. table:: Hand-off views

   ====================  ========================================================
   view                  content
   ====================  ========================================================
   GDS                   ``osuna_a2a`` with its partitions and SRAMs merged
   LEF                   abstract of ``osuna_a2a``, pins and obstructions to M9
   Liberty               one timing view per corner (slow, fast), each written in
                         a session of its own
   netlist               the final Verilog netlist of each level
   SPEF                  extracted parasitics of each level and corner
   SDC                   the per-mode constraints (``func``, ``shift``)
   ====================  ========================================================

The state of sign-off is given in the README. A view of a level that has not
signed off carries that level's open items.

2. Clocks
=========

``core_clk`` comes from the chip clock tree at up to 1.06 GHz. Each receive
lane clock comes from the PHY's clock recovery at 1.0 GHz +-300 ppm, and each
transmit clock from the PHY transmit PLL at 1.0 GHz. All of them are
asynchronous to each other. The block's own insertion delay is at most 600 ps
on ``core_clk`` and 350 ps on each lane and transmit clock, which matches the
PHY macro's clock timing, so the chip tree must balance ``core_clk`` to the
block's pin against its other sinks.

In scan shift, ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` (200 MHz)
drives every domain through a clock multiplexer at its root. The chains are
listed in the interface specification, section 2.1.

3. Resets
=========

Each reset input is asynchronous and active low, and is synchronized inside
the block. Every reset must be held low for at least 32 ns with all clocks
running. A lane or transmit reset may be applied alone at any time; the port
restarts its link and loses no chunk. A core reset clears the whole engine,
and the peers of its four ports drop the chunks that it had not
acknowledged. The router, command and matmul ports refuse transfers while
the core is in reset and accept them from the first cycle after
``rt_ready``, ``cmd_ready`` or ``mm_req_ready`` rises.

Software should wait for ``sts_link_up`` on the ports it dispatches to. Rows
accepted before a link is up are held in the send window and sent once it
runs.

4. Pins and floorplan
=====================

The partitions sit in a row along the block's south edge, and their lane
pins meet the block's ``rx_data_<l>`` and ``tx_data_<l>`` pins there in lane
order, lane 0 to the west. The router and matmul ports are on the north edge,
with slice ``j`` of ``rt_data`` and ``mm_data`` above SRAM group ``j``. ``mm_ready``
stands at the middle of the north edge. The command channel, ``core_clk``,
``core_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode`` and the scan ports
of chains 0 to 3 are on the west edge. The scan ports of chains 4 to 19
(the partitions' chains) are on the south edge, in the channel west of
their partition. Signals use M2 to M7. M7 also carries power straps every
10.8 um, and M8 and M9 carry only the power mesh at 21.6 um, which the chip
grid joins from above.

5. Port timing
==============

The block is timed with the budgets listed below, measured from the mean
clock arrival at the block's port registers. The chip must meet them on its
side.

.. table:: Port budgets

   ==============================  =========================================
   ports                           external delay
   ==============================  =========================================
   rx_data_<l>                     400 ps to rx_clk_<l>
   tx_data_<l>                     400 ps to tx_clk_<l/2>
   cmd_*                           510 ps to core_clk
   rt_*, mm_*, sts_*               470 ps to core_clk
   scan_in, scan_out (functional)  470 ps to the clock of the chain
   every port in shift             2000 ps to the scan clock
   ==============================  =========================================

In shift the scan clock is constrained twice with the same waveform:
``scan_clk_core`` at the ``scan_clk`` pin, for the block's own registers,
the core ports and the core-side chains, and ``scan_clk`` at the lane and
transmit clock pins, for the lane ports and the lane-side chains. Inside
the partitions every lane and transmit domain takes ``scan_clk`` through
its clock multiplexer, but the partitions' timing views launch and capture
those registers from the lane and transmit clock pins, so the shift
constraints place the scan clock there.

Each input is driven as by a BUFx2 cell and each output sees 5 fF.

6. Power
========

The static IR-drop budget is 3% per rail: 2.2% in the block's grid and 0.8%
inside a partition. The SRAM banks are counted at 2 mW each, at one access
per cycle.
