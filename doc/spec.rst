=====================================
Osuna-A2A design specification
=====================================

1. Design
=========

Osuna-A2A is built as two levels on ASAP7. The top ``osuna_a2a`` holds the
command decoder, the chunker, the semaphore table, the send and receive
windows with their crossbars, and the router and matmul ports. The link-port
partition ``a2a_port`` is hardened once and placed four times, as
``u_port0`` to ``u_port3``. What is seen at the ports is given in the
interface specification. This document gives the structure behind it, the
clocking, the floorplan and the budgets.

2. Clocks, resets and modes
===========================

The clocks are listed below with the fastest period that each source can
produce.

.. table:: Clocks

   =============  =====================  ===========  =================================
   clock          source port            period       domain
   =============  =====================  ===========  =================================
   core_clk       core_clk               943 ps       top and partition core logic
   rx_clk_0..7    rx_clk_<l>             999.7 ps     lane l receive front
   tx_clk_0..3    tx_clk_<p>             1000 ps      port p transmit output
   scan_clk       scan_clk               5000 ps      every domain in shift
   =============  =====================  ===========  =================================

Every lane and transmit clock is asynchronous to ``core_clk`` and to every
other clock. ``core_clk`` is always faster than a lane, so an elastic buffer
never needs clock compensation.

Each domain root has a clock multiplexer (``a2a_clk_mux``) that selects
``scan_clk`` when ``test_mode`` is 1. The core root is in the top, and the
lane and transmit roots are in the partition.

Each raw reset is synchronized into its domain by ``a2a_reset_sync``, with
asynchronous assertion, synchronous release and two further plain stages.
Every other flip-flop has a synchronous reset driven only from the last of
those stages, so an asserting reset reaches the logic on a clock edge and
never inside a setup window. A domain's reset is also synchronized into
every domain with which it shares a FIFO. The top synchronizes
``core_rst_n`` once and sends each partition a registered copy. In shift
mode ``test_mode`` holds every synchronized reset inactive.

The two modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (both 1).

3. Partition structure
======================

The units of ``a2a_port`` are listed below.

.. table:: Partition units

   ===================  ========  =================================================
   module               domain    function
   ===================  ========  =================================================
   a2a_rx_lane          rx_clk    input register, elastic buffer write, Gray
                                  write pointer (one per lane)
   a2a_rx_align         core      pointer synchronizers, buffer read, deskew on
                                  markers, overflow and skew checks
   a2a_rx_parser        core      hunt and sync, header check, CRC-32 check, frame
                                  tracking, expected sequence, reserved slots
   a2a_link_ctrl        core      restart, sequence numbers, unacknowledged
                                  frames, credits, rewinds, replay timer, fetches
   a2a_frame_builder    core      send buffer, header, data and check words,
                                  CRC-32 generator
   a2a_tx_fifo          core, tx  transmit FIFO with Gray pointers
   a2a_tx_lane          tx_clk    idle, restart and marker words, lane output
                                  registers
   a2a_port             all       clock multiplexers, reset synchronizers,
                                  boundary registers
   ===================  ========  =================================================

3.1 Receive path
----------------

The elastic-buffer depth ``EB_DEPTH`` is 8. Of the three depths that the
requirements allow, it came nearest the planned 22,000 partition cells at
synthesis (22,815 cells, against 25,807 at depth 12 and 27,548 at depth 16),
and it tolerates a lane-to-lane skew of 3 words.

Each lane's input register feeds an elastic buffer of ``EB_DEPTH`` entries of
64 bits, written every ``rx_clk`` cycle. The write pointer counts modulo
``2 * EB_DEPTH`` and crosses to ``core_clk`` in a reflected Gray code that
uses the codes ``16 - EB_DEPTH`` to ``15 + EB_DEPTH`` of the 5-bit sequence,
so that the wrap also changes one bit (depth 12 uses codes 4 to 27). The
core side converts the synchronized pointer back to binary, and reads a word
from each lane when both lanes hold one. Occupancy is judged from the
synchronized write pointer, which can only understate it, and an occupancy
above ``EB_DEPTH`` is an overflow.

Alignment holds a lane whose oldest word is a marker and drops words from the
other lane until it too shows a marker. The number of words dropped is the
skew, which is checked against the tolerance of the depth. Once aligned, both
lanes are read together, and a marker on one lane only is lost alignment.

The parser hunts and syncs as the interface specification states, checks each
header's CRC-16, tracks each frame from its row count, and computes the
CRC-32 over the frame one word per cycle. Reserved receive slots wait in a
FIFO of eight. The credit limit sent to the peer is the last accepted number
plus the FIFO's occupancy.

3.2 Transmit path
-----------------

The top streams a fetched send slot into a send buffer of 16 words, and the
partition returns a word credit for each word that leaves it. The frame
builder writes the header, the data words and the check word into the
transmit FIFO, computing the CRC-32 as the words pass. The transmit FIFO has
16 entries of 130 bits (the word and its first and last flags) and Gray
pointers in both directions. The transmit side sends FIFO words when a frame
is available and otherwise idle or restart words, whose fields come from the
core through a holding register and a toggle synchronizer. It inserts a
marker between frames at least once in every 1024 cycles.

3.3 Link control
----------------

The link controller holds the restart state, the next sequence number, and
the unacknowledged frames as a queue of eight entries (send slot and
sequence number). It accepts a queued chunk from the top for each free entry,
fetches each frame's slot from the top when the frame is due and the peer's
credit allows it, frees slots as acknowledges arrive, and rewinds on a new
negative-acknowledge count or at the replay timeout. Before a timed replay it
holds frames back until at least 67 filler words have been sent.

4. Top structure
================

The units of ``osuna_a2a`` are listed below.

.. table:: Top units

   ===================  =========================================================
   module               function
   ===================  =========================================================
   a2a_cmd_decoder      command channel, configuration registers, CLOSE requests
   a2a_chunker          router input, expert map, open chunks, pending rows, pair
                        queue, per-chunk header fields
   a2a_sem_table        send and receive slot states, find-first allocation and
                        reservation, quotas, send queues, header tables
   a2a_snd_window       eight send banks, router pair writer, four port streams
   a2a_rcv_window       eight receive banks, four staging registers, matmul pair
                        reads with the staged-word interlock
   a2a_mm_reader        matmul requests and the row stream
   a2a_sram             wrapper of one fakeram_256x128 bank
   osuna_a2a            integration, core clock root, core reset, partitions
   ===================  =========================================================

5. Windows and crossbars
========================

Each window is eight banks of 256 x 128 bits. Word ``w`` (0 to 63) of slot
``s`` is stored in bank ``w mod 8`` at address ``8s + w/8``. A 512-bit row
``r`` is words ``4r`` to ``4r+3``, so slice ``j`` of a row always goes to
bank ``j`` or ``j+4``.

Bank access follows a fixed rotation with phase ``f`` counting 0 to 7 on
``core_clk``. Port ``p`` owns bank ``(f + 2p) mod 8``, and the router writer
(send window) or the matmul reader (receive window) owns the four banks
``(f + 2p + 1) mod 8``. Any two consecutive cycles give the wide side all
eight banks, so it moves one row pair every two cycles. A port moves one word
per cycle in word order. A transmit stream without a word credit at its
bank's turn skips a whole rotation and resumes at the same word.

A receive port places each word in an eight-entry staging register indexed by
``w mod 8``, tagged with its slot, and each entry is written within seven
cycles. Frames carry whole row pairs, so two words for one entry are at least
eight cycles apart. A matmul pair read waits while any of its banks holds a
staged word of the same slot.

The chunker keeps one pending row per destination and completes pairs into a
queue of two pairs in front of the send window. A chunk that closes on an odd
row writes its last pair with a zero row.

6. Semaphore table
==================

The semaphore table tracks 32 send slots and 32 receive slots. Each allocate,
reserve, free and release, with its find-first over 32 slots, takes one
cycle. Up to four send slots are freed per cycle, one per port. Each port may
hold eight receive slots (reserved, filling or ready), and one slot is
reserved per cycle.

7. Clock-domain crossings
=========================

The crossings of each partition are listed below. No crossing is a false
path.

.. table:: Partition crossings

   ==================================  ========  ========  ==========================
   crossing                            from      to        scheme
   ==================================  ========  ========  ==========================
   lane l write pointer (Gray)         rx_clk_l  core_clk  synchronizer
   lane l buffer words                 rx_clk_l  core_clk  qualified by the pointer
   transmit FIFO write pointer (Gray)  core_clk  tx_clk    synchronizer
   transmit FIFO words                 core_clk  tx_clk    qualified by the pointer
   transmit FIFO read pointer (Gray)   tx_clk    core_clk  synchronizer
   filler-word fields                  core_clk  tx_clk    qualified by a toggle
   resets                              each      others    reset synchronizer
   ==================================  ========  ========  ==========================

Each Gray pointer bit is bounded to 560 ps with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, and the bits of one
pointer must arrive within 120 ps of each other at both corners.

8. Ready latency
================

A receive chunk's ready flag must reach ``mm_slot_ready`` within 16 core
cycles of the later lane's check word at the partition pins. The budget is
given below, with 943 ps core cycles and lane cycles of up to 1000.3 ps.

.. table:: Ready-latency budget

   =========================================================  ==================
   step                                                       time
   =========================================================  ==================
   lane input register, buffer write and Gray pointer update  1.6 ns
   Gray pointer path to the first synchronizer stage          0.56 ns (bound)
   pointer synchronizer, sampling phase, one metastable miss  3 core cycles
   buffer read and alignment register                         1
   CRC compare and verdict register                           1
   partition output register, top input register              2
   semaphore ready and ``mm_slot_ready`` output register      2
   total                                                      11.3 core cycles
   =========================================================  ==================

That leaves about 4.7 cycles for further pipeline stages on long top wires.
The testbench measures the latency on every chunk.

9. Throughput
=============

A 1 KB chunk takes 66 transmit cycles, so the payload ceiling is 4 ports x
128 bits x 1.0 GHz x 64/66, which is 496.5 Gb/s each way. A marker in every
1024 cycles costs 0.1%, which leaves 496.0 Gb/s. The target of 490 Gb/s
therefore allows about one lost cycle in every 80, and no bubble between
back-to-back frames. The router side can accept 512 bits per core cycle,
543 Gb/s, and the send window reads one word per port and cycle, 10% above
the lane rate. A transmit stream that skips a rotation for lack of credit
must not starve the link, which sets the send buffer at 16 words (skip of 8
cycles, read latency of about 5 cycles and credit return of 2).

10. Partition port budgets
==========================

Every core-side port of ``a2a_port`` is registered inside the partition. The
partition is allowed 200 ps from a pin to its register and from a register
to its pin, so its constraints place an external delay of 943 - 200 = 743 ps
on each core-side port against ``core_clk``. The top then has the rest of
the cycle, about 700 ps after its own uncertainty, for its wiring between
its boundary registers and the partition pins. The lane ports keep the
requirement's 400 ps to their own clocks. The scan outputs of the
partition take 570 ps outside, which leaves 100 ps of the top's 470 ps for
the link from the partition pin down the channel to the top's scan port.
The scan inputs take the top's 470 ps, because a lane-side chain head
needs hold buffers against its clock pin that a tighter setup budget
leaves no room for.

11. Floorplan
=============

11.1 Partition
--------------

The partition outline is 1:2 with its long edge horizontal. Its core is
sized from the scan netlist's cell area, grown by the 14% that the routed
layout was seen to add for repair, the clock tree and taps, over the 62%
utilization target. The derivation is given below.

.. table:: Partition outline

   ==================================  ==========================
   figure                              value
   ==================================  ==========================
   synthesized cell area, depth 8      4,001 um2
   scan flops in place of plain ones   +575 um2
   scan netlist area A                 4,576 um2
   core area, A x 1.14 / 0.62          8,414 um2
   die                                 130.464 x 65.880 um
   core (240 rows)                     129.384 x 64.800 um
   ==================================  ==========================

The receive lanes' pins are on the south edge in lane order, lane 0 to the
west, each lane's clock and reset ahead of its data, with the transmit
clock and reset between the two lanes. The input registers and buffer write
side of each lane sit above its pins, and the core-domain logic fills the
northern half towards the core-side pins on the north edge. The scan chain
pins take the west end of the north edge, next to the top's scan ports for
that partition. Signals route on M2 to M6. The power grid has M5 and M6 straps at a 5.4 um pitch, and the
M6 straps are the partition's supply pins.

11.2 Top
--------

The top die is 610 x 265 um. The four partitions stand in a row on its
south edge with plain channels of 8.64 um, and their lane pins meet the
top's lane ports at the die edge. Partition origins are multiples of
0.432 um, so that their pins stay on the top's M5 tracks. The scan ports of
each partition's four chains stand on the south edge in the channel west of
it, so that a chain link runs about 75 um up the channel to a buffer at the
core edge and on to the partition's pin. Across the die from the west edge
it took 400 to 450 ps, which left the functional budget of 470 ps outside
no room.

The sixteen SRAM banks stand in one row as eight back-to-back pairs with
channels of 37.8 um between pairs, in four groups from west to east. Group
``j`` holds send banks ``j`` and ``j+4`` and receive banks ``j`` and
``j+4``, because slice ``j`` of a router or matmul row always goes to bank
``j`` or ``j+4``. The band between the partitions' north edges and the SRAM
row is 50 um tall and carries the crossbars and staging registers, above
the 45 um that about 1,100 horizontal crossbar wires need. The router pair
queue, the matmul reader and the header tables sit between the SRAM row and
the north edge, with slice ``j`` of ``rt_data`` and ``mm_data`` above
group ``j``. The command channel and the configuration registers sit at the
west edge. Signals route on M2 to M7. The grid has M5 and M6 straps at
10.8 um, M7 at 21.6 um, and an M8 and M9 mesh at 43.2 um that joins each
partition's M6 pins through M7 and M8.

12. RTL freeze
==============

The RTL of both levels is frozen at commit 1a3cddd, which added the guard
after a core reset (interface specification, section 6.6). The layouts,
the sign-off runs and the figures of the run table from runs p8 and t6 on
are built from it. A later change to the RTL needs a reason from a
sign-off report, a review or a failing test, and its commit names that
reason.
