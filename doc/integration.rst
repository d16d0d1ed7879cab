=====================================
Osuna-A2A integration notes
=====================================

1. Block
========

Osuna-A2A is delivered as the hard block ``osuna_a2a``, a die of
610 x 272.16 um that contains four placed copies of the link-port partition
``a2a_port`` and 16 SRAM banks (``fakeram_256x128``). The chip carries four
engines, so it places four copies of the block and sixteen link ports. The
block is placed in R0, with its south edge towards the PHY, because its
lane pins run west to east in the PHY's lane order. Signals inside the
block use M2 to M7, and M8 and M9 carry only its power mesh. The
block's abstract blocks M1 to M9 over its whole area, so chip wiring
passes around it.

The partitions are placed by the block's own floorplan and come with it.
They stand in a row on a strip of standard-cell rows along the south edge,
with plain channels of 8.64 um between them. Their placement is listed
below (lower-left corners in block coordinates).

.. table:: Partition placement

   ==========  =========  ===========  ==========  ===================  ===========
   instance    ports      x (um)       y (um)      size (um)            orientation
   ==========  =========  ===========  ==========  ===================  ===========
   u_port0     lanes 0,1   35.424       8.640      128.304 x 64.260     R0
   u_port1     lanes 2,3  172.368       8.640      128.304 x 64.260     R0
   u_port2     lanes 4,5  309.312       8.640      128.304 x 64.260     R0
   u_port3     lanes 6,7  446.256       8.640      128.304 x 64.260     R0
   ==========  =========  ===========  ==========  ===================  ===========

The strip under the partitions is 24 rows (6.48 um) tall and holds one
buffer for every lane, lane clock and lane reset port of the block, right
under the partition pin that the port serves. The sixteen SRAM banks stand
in one row above the partitions, with the crossbar band between them, and
the router and matmul logic fills the band between the SRAM row and the
north edge. The design specification, section 11.2, gives the floorplan.

2. Pins
=======

Every pin of the block stands on one edge, as listed below.

.. table:: Pin sides

   ======  ============================================  ==========  ===========================================
   edge    pins                                          layers      order
   ======  ============================================  ==========  ===========================================
   south   ``rx_data_<l>``, ``tx_data_<l>``,             M5          under the partition pin that each serves,
           ``rx_clk_<l>``, ``rx_rst_n_<l>``,                         lanes 0 to 7 from west to east
           ``tx_clk_<p>``, ``tx_rst_n_<p>``
   south   ``scan_in[c]``, ``scan_out[c]``, c = 4 to 19  M5          in the channel west of partition p, for
                                                                     chains 4 + 4p to 7 + 4p
   north   ``rt_data``, ``mm_data``                      M5, M7      slice j (bits 128j to 128j + 127) above
                                                                     SRAM group j, groups 0 to 3 west to east
   north   ``mm_ready``                                  M5, M7      within 5 um of the middle of the edge
   north   other ``rt_*`` and ``mm_*``                   M5, M7      free
   west    ``core_clk``, ``scan_clk``                    M4, M6      within 3 um of the middle of the edge
                                                                     (136.08 um)
   west    ``cmd_*``, ``sts_*``, ``core_rst_n``,         M4, M6      free, from 79.52 um up to 271.08 um
           ``test_mode``, ``scan_en``,
           ``scan_in[3:0]``, ``scan_out[3:0]``
   ======  ============================================  ==========  ===========================================

The lane pins of partition ``p`` follow the pin order of the partition
itself, from west to east: ``rx_clk_<2p>``, ``rx_rst_n_<2p>``,
``rx_data_<2p>`` bits 0 to 63, ``tx_data_<2p>`` bits 0 to 63, then
``tx_clk_<p>`` and ``tx_rst_n_<p>``, then the same for lane ``2p+1``. The
262 pins of a partition are spread evenly over its width at about 0.485 um,
on M5 tracks. West of partition ``p`` the scan ports follow each other
0.48 um apart, beginning 1 um from its west edge and going west:
``scan_in[4+4p]``, ``scan_out[4+4p]``, then chains ``5+4p`` to ``7+4p``
in the same way.

3. Clocks
=========

The clocks and their insertion limits are listed below. Insertion counts
from the block's pin to the register clock pins, across the partitions.

.. table:: Clocks

   ==============  ===========  =========================  ==========  ========================
   clock           period       root                       insertion   skew
   ==============  ===========  =========================  ==========  ========================
   ``core_clk``    943 ps       multiplexer in the block   600 ps      100 ps over the block
   ``rx_clk_<l>``  999.7 ps     multiplexer in partition   350 ps      80 ps in a partition
   ``tx_clk_<p>``  1000 ps      multiplexer in partition   350 ps      80 ps in a partition
   ``scan_clk``    5000 ps      every root multiplexer     -           -
   ==============  ===========  =========================  ==========  ========================

Every lane and transmit clock is asynchronous to ``core_clk`` and to every
other clock, and all crossings lie inside the partitions. The 350 ps of a
lane or transmit clock includes the clock buffer of the block
(``BUFx12_ASAP7_75t_SL``) in the strip under the partition pin, which
matches the PHY macro's clock timing. The 600 ps of ``core_clk`` includes
the 350 ps allowed inside a partition. The chip tree balances
``core_clk`` to the block's pin against its other sinks by the insertion
that the block's views give.

In scan shift, ``test_mode`` and ``scan_en`` are 1 and ``scan_clk``
(200 MHz) drives every domain through the clock multiplexer at its root,
so the lane and transmit clocks are not used. The shift constraints still
define the scan clock on the lane and transmit clock pins as well, because
the partition's views launch and capture the lane-side registers from
those pins.

4. Resets
=========

Every reset input is asynchronous and active low, and is synchronized
inside the block. The resets are listed below. The interface
specification, section 7, gives what each one clears.

.. table:: Resets

   ==================  =================  ==============  ========================================
   reset               domain             minimum low     path bound
   ==================  =================  ==============  ========================================
   ``core_rst_n``      core, whole block  32 ns           560 ps to the core reset synchronizer
   ``rx_rst_n_<l>``    receive lane l     32 ns           560 ps to the partition pin
   ``tx_rst_n_<p>``    transmit of p      32 ns           560 ps to the partition pin
   ==================  =================  ==============  ========================================

Each minimum length holds with all clocks running. The path bounds have no
hold check, because the resets are synchronized where they arrive. A lane
or transmit reset may be applied alone at any time, and the port restarts
its link without losing a chunk. After a core reset each port stays in
restart for 512 core cycles, which keeps an old word from the peer from
ending the restart as long as the link round trip, with the peer's hunt of
67 words, stays below 400 ns (interface specification, section 6.6). The
chip must keep the round trip through the PHYs and the channel below that.
In shift mode ``test_mode`` holds every synchronized reset inactive.

5. Port budgets
===============

The block is timed with the external delays listed below. The chip must
meet them on its side. Every minimum delay is 0 ps.

.. table:: Port budgets, functional mode

   ===================================  ===================  ===============
   ports                                clock                external delay
   ===================================  ===================  ===============
   ``rx_data_<l>`` (in)                 ``rx_clk_<l>``       400 ps
   ``tx_data_<l>`` (out)                ``tx_clk_<l/2>``     400 ps
   ``cmd_*`` (in and out)               ``core_clk``         510 ps
   ``rt_*``, ``mm_*`` (in and out)      ``core_clk``         470 ps
   ``sts_*`` (out)                      ``core_clk``         470 ps
   ``scan_in[c]``, ``scan_out[c]``      clock of chain c     470 ps
   ===================================  ===================  ===============

Each budget counts from the mean clock arrival at the registers that
launch or capture the port, which is the reference of the sign-off timer
(design specification, section 10). For a core port these are the block's
boundary registers. For a lane port they are the partition's lane
registers, which the clock reaches through the block's clock buffer and
the partition's tree. The timing views of both levels hold that reference
in their lane and transmit arcs (section 8). In shift mode every port has
2,000 ps to the scan clock.

Each input was timed as driven by a ``BUFx2_ASAP7_75t_R`` and each output
with 5 fF of load, with 30 ps of setup and 8 ps of hold uncertainty and a
5% derate. Every input that meets logic has a buffer next to its pin. A
lane data or reset port sees one ``BUFx2_ASAP7_75t_R`` in the strip about
4 um from the pin, and a lane or transmit clock port one
``BUFx12_ASAP7_75t_SL``.

6. Power
========

The block's supply pins are its M9 straps (VDD and VSS), which reach the
die edge. The chip grid connects to them from above. The straps of the
block are listed below.

.. table:: Power grid of the block

   ======  ==========  ===========  ======================================
   layer   pitch       width        joins
   ======  ==========  ===========  ======================================
   M1, M2  each row    0.018 um     cell rails
   M5      5.4 um      0.120 um     M2 rails, SRAM M4 supply stripes
   M6      10.8 um     0.288 um     M5
   M7      10.8 um     0.544 um     M6, the partitions' M6 supply pins
   M8      21.6 um     1.600 um     M7
   M9      21.6 um     1.600 um     M8, supply pins of the block
   ======  ==========  ===========  ======================================

Inside a partition the M5 and M6 straps stand at 5.4 um, and its M6
straps are its supply pins.

The static IR drop is at most 3% per rail inside the block, counted from
its M9 pins, and is shared out as listed below. The drop of the chip grid
up to those pins is not part of it.

.. table:: IR-drop shares

   ======================  ===========
   level                   static drop
   ======================  ===========
   block grid              2.2%
   inside a partition      0.8%
   whole block             3.0%
   ======================  ===========

The drop is checked with 2 mW for each SRAM bank, at one access per
cycle.

7. Scan
=======

The block has 20 scan chains, which are stitched in the layout. They are
listed below with the clock whose budget their ports take in functional
mode.

.. table:: Scan chains

   ===========  ==========================  ================  ====================================
   chain        functional clock            flops             ports
   ===========  ==========================  ================  ====================================
   0 to 3       ``core_clk`` (block)        5,799 each        west edge
   4 + 4p       ``core_clk`` (partition p)  6,523             south edge, west of partition p
   5 + 4p       ``rx_clk_<2p>``             587               south edge, west of partition p
   6 + 4p       ``rx_clk_<2p+1>``           587               south edge, west of partition p
   7 + 4p       ``tx_clk_<p>``              222               south edge, west of partition p
   ===========  ==========================  ================  ====================================

Every partition copy has the same chains. Every chain shifts on
``scan_clk``, with ``test_mode`` and ``scan_en`` at 1. The RTL ties
``scan_out`` low, so only the final netlist carries the chains. Their
order is set once the clock tree is built, leaf by leaf, and the hand-off
gives it for each level in ``LEVEL_scan_order.txt`` (chain, position and
flop from ``scan_in`` on) with ``LEVEL_scan_chains.txt`` (clock, length,
head and tail), both traced from the final netlist. Each flop shifts
through its inverting output, so a bit leaves ``scan_out`` inverted once
for each flop of its chain.

After shift mode every reset must be applied, as at power-up, before
functional operation.

8. Views
========

The views that ``make handoff`` writes for each level are listed below.
The partition's views are those with which the block was laid out and
signed off.

.. table:: Hand-off views

   ==========  =========================  =============================  =========
   view        osuna_a2a                  a2a_port                       estimate
   ==========  =========================  =============================  =========
   GDS         block, partitions merged   partition                      no
   LEF         pins, obstructions to M9   pins, obstructions to M6       no
   Liberty     SS, FF                     SS, TT, FF                     see below
   netlist     final Verilog              final Verilog                  no
   SPEF        one extraction             one extraction                 no
   SDC         ``func``, ``shift``        ``func``, ``shift``            no
   scan        chains 0 to 3, order       chains 0 to 3, order           no
   ==========  =========================  =============================  =========

The kit has one set of extraction rules, so a level's single extraction
serves every corner. The kit's SRAM bank has an abstract and a Liberty
view at the typical corner only, and no layout. The block was therefore timed with
the typical view of the banks at SS and FF, under a 10% derate in place of
5%, so every figure and arc that passes through a bank is an estimate. The
IR-drop figures rest on the stated 2 mW a bank and are estimates as well.
The block's and the partition's Liberty views are timing models of their
layouts, without crosstalk.

The arcs of ``rx_clk_0``, ``rx_clk_1`` and ``tx_clk`` in the partition's
views count from the mean arrival of that clock at the partition's
registers, as its budgets do (147.7, 151.1 and 153.8 ps after the pin at
SS in run p28). The block's views are written from its layout with those
partition views, so their lane and transmit arcs count from the same
reference. At both levels the insertion from the pin is given by the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock
pin, which are not moved. ``core_clk`` keeps its whole tree
in the arcs of both levels.

9. Sign-off state
=================

Release 1.3 is the block and partition of runs p31 and t42, built by
``make signoff`` from a fresh clone with an empty build folder and four
layout threads, with the same layouts as runs p30 and t41 (commit
166e7d4). Against
release 1.1 (commit 35d4db1, runs p22 and t29), both levels are laid out
anew from the RTL. The README lists the measured figures against the
targets and the sign-off verdict of each level. The items still open are
listed below.

.. table:: Open items

   ==========================================  ==============================================
   item                                        state
   ==========================================  ==============================================
   placed cells of the block                   71,838 against the goal of 70,000 of release
                                               1.1, listed in the pending list
   DRC                                         run on the windows that the sign-off command samples
   scan capture cycle                          not timed
   placed cells of the hierarchy               178,170 against about 108,000 in the requirements
   clock-path slew in shift                    72.6 ps at SS at the partitions' lane clock
                                               multiplexers, 0.4 ps under the block's 73 ps;
                                               judged by the project's own check only
   ==========================================  ==============================================

10. Changes since release 1.1
=============================

Release 1.2 changed one rule of the matmul read port: a slot may be
released while reads of it are still delivering rows, and the release
waits for them (interface specification, section 5.1). A release that no
read protects takes the same cycles as in release 1.1. The matmul engine
can therefore release a slot as soon as it has requested its last read.
The slot then stops counting against its port's quota two cycles after the
release takes effect, at the earliest five cycles after the read's last
row.

Release 1.3 keeps that rule and mends five faults of the link ports and
the router side. No port, pin, command or other rule changes. What changes
for the chip is listed below.

.. table:: Changes of release 1.3 for the chip

   ===============================  ==================================================
   item                             change
   ===============================  ==================================================
   link receive                     frame data with the marker value on one lane is
                                    accepted as data (interface specification,
                                    section 6.3)
   renumber request                 chunks fetched but never sent are kept and sent,
                                    and every header and filler word built after the
                                    port takes the request carries the fields of the
                                    new numbering
                                    (sections 6.1 and 6.6)
   router side                      rows to the four ports in turn are taken at one
                                    a cycle while send slots are free
   layout                           both levels laid out anew: new GDS, LEF,
                                    Liberty, netlists and SPEF of the block and the
                                    partition; the die, the pins and their order
                                    and the partitions' places are unchanged
   scan chains                      5,799 flops in each of the block's chains 0 to 3,
                                    and 6,523, 587, 587 and 222 in each partition
   power grid                       the block's M5 straps at 5.4 um
   SRAM clocks                      each bank's clock pin on a path of its own from
                                    the block's tree (design specification,
                                    section 11.2)
   ===============================  ==================================================

Release 1.2 was an ECO on release 1.1's routed block. Its scripts and
patches stay in the tree and run at commit 5a74623, outside the build.
