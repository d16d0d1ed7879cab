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
lanes are read together. A word with a marker on one lane only is lost
alignment between frames and while the parser hunts, and is data inside a
frame.

The parser hunts and syncs as the interface specification states, checks each
header's CRC-16, tracks each frame from its row count, and computes the
CRC-32 over the frame one word per cycle. Reserved receive slots wait in a
FIFO of eight. The credit limit sent to the peer is the last accepted number
plus the FIFO's occupancy. When the port takes a renumbering request, the
last accepted number, the credit limit and the negative-acknowledge count
restart (FF, FF plus the occupancy, 0) on the clock edge at which the link
state changes. Every filler and header field loaded after that edge is
therefore of the new numbering, in whichever cycle of its eight-cycle reload
the filler register is.

3.2 Transmit path
-----------------

The top streams a fetched send slot into a send buffer of 16 words, and the
partition returns a word credit for each word that leaves it. The frame
builder writes the header, the data words and the check word into the
transmit FIFO, computing the CRC-32 as the words pass. The transmit FIFO has
16 entries of 130 bits (the word and its first and last flags) and Gray
pointers in both directions. The transmit side sends FIFO words when a frame
is available and otherwise idle or restart words, whose fields come from the
core through a holding register and a toggle synchronizer. A marker falls
due 896 cycles after the last one while the link runs, and 64 cycles after it
while the link restarts, so that a peer whose lanes realign finds one soon. A
marker that falls due during a frame waits for its end, which keeps markers at
most 896 + 66 = 962 cycles apart, within the 1024 that the link protocol
allows. Without frames, markers are thus 897 cycles apart between idle words
and 65 cycles apart between restart words. After a reset of its transmit
side or core the port sends markers until the first filler fields arrive.
The first of these markers is due at once, and the next falls due 64 cycles
after it.

3.3 Link control
----------------

The link controller holds the restart state, the next sequence number, and
the unacknowledged frames as a queue of eight entries (send slot and
sequence number). It accepts a queued chunk from the top for each free entry,
fetches each frame's slot from the top when the frame is due and the peer's
credit allows it, frees slots as acknowledges arrive, and rewinds on a new
negative-acknowledge count or at the replay timeout. Before a timed replay it
holds frames back until at least 67 filler words have been sent.

A frame counts as sent once its header has left for the lanes. The transmit
side reports the sequence number of every header that it sends, and the
controller raises its end of the numbers sent to follow these reports. A
frame that is fetched and then dropped unsent never counts, whether the
frame builder drops it after a rewind, a timeout or a renumber, or the
transmit side discards it while the link restarts. A peer's renumber
request drops only the frames below that end, and the replay timer runs only
while one of them is unacknowledged.

A report reaches the controller about four core cycles after its header
left. A header sent that shortly before a renumber request is taken is
therefore counted as unsent, and its frame is kept and sent again with the
new numbers. The peer had already reset when that header reached it, since
its request takes much longer to arrive, so the chunk is still delivered
once. Reports that arrive after a renumber carry the old numbers and are
ignored until the link runs again and its run guard has passed.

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

4.1 Planned size
----------------

The requirements estimate the top's own logic at about 20,000 cells. Its
synthesis gives 53,412 cells, 23,198 of them registers, and the top is
planned at that size. The estimate is below the registers alone, because
the wide state takes 12,960 of them: the staging registers (4 ports x
8 entries of 137 bits), the pair queue (three pairs of 1,024 bits), the
chunker's pending row for each destination (4 x 512 bits) and the two
header tables (32 x 53 and 32 x 55 bits). The synthesized top stays under
the sign-off bar of 60,000 cells, which is 1.5 times its setting of
40,000.

The cells of each unit are listed below, as ``flow/cell_counts.py`` counts
them in the synthesized netlist of run t32 (commit 3091b17). A clock gate
counts with the registers that it clocks, and other logic with the unit
whose registers it feeds. The crossbars are the four port word selects
behind the send banks' read registers and the bank inputs that more than
one unit drives.

.. table:: Top cells by unit, synthesized

   ==================  ===============================  =========  ========
   unit                RTL                              registers  cells
   ==================  ===============================  =========  ========
   staging             a2a_rcv_stage                        4,384     5,789
   pair queue          a2a_chunker (pq_*)                   3,123     8,440
   matmul reader       a2a_mm_reader                        2,596     9,101
   header tables       a2a_hdr_table                        3,456     4,339
   semaphore table     a2a_sem_table                          685     4,461
   release hold        a2a_rel_hold                           109     1,006
   crossbars           port word selects, bank inputs           0     5,018
   chunker             a2a_chunker (other)                  4,053     6,255
   port streams        a2a_snd_stream                       1,476     4,036
   window read side    a2a_snd_window, a2a_rcv_window       2,078     2,591
   command decoder     a2a_cmd_decoder                        251       660
   integration         osuna_a2a                              987     1,716
   total                                                   23,198    53,412
   ==================  ===============================  =========  ========

The requirements give the whole hierarchy as about 108,000 placed cells,
from 22,000 a partition and 20,000 for the top. The placed cells of
release 1.0 (runs p17 and t20, commit e3010c3), release 1.1 (runs p22
and t29, commit 35d4db1) and release 1.3 (runs p28 and t39) are compared
with that figure below. They are counted by the same script in the final
layouts, without taps and fillers (decaps among them), and the partition
counts four times.

.. table:: Placed cells of the hierarchy

   ============  ======  =====  ===========  ===========  ============
   level         copies  run    synthesized  placed       in hierarchy
   ============  ======  =====  ===========  ===========  ============
   a2a_port      4       p17         22,727       28,145       112,580
   osuna_a2a     1       t20         50,222       94,587        94,587
   release 1.0                                                 207,167
   a2a_port      4       p22         22,727       26,591       106,364
   osuna_a2a     1       t29         50,222       69,052        69,052
   release 1.1                                                 175,416
   a2a_port      4       p28         22,931       26,583       106,332
   osuna_a2a     1       t39         53,412       71,838        71,838
   release 1.3                                                 178,170
   requirement                                                 108,000
   ============  ======  =====  ===========  ===========  ============

The hierarchy comes to 1.65 times the requirement, which the synthesized
cells already exceed. Of the top's 71,838 placed cells, 3,988 are hold
buffers, 9,867 repair cells and ties, 3,156 clock tree cells and 1,658
port buffers. In release 1.0 the top held 28,301 hold buffers. Most stood
on scan links between flops on different clock leaves, on SRAM data
inputs of banks clocked after their writers, and on ends that met hold
without them, which the router's hold repair had padded beyond the flow's
margin. Now the chains are ordered leaf by leaf after the tree, the banks
are clocked ahead of their writers, and hold is repaired only where the
routed layout misses the margin.

The hold margins that the layout keeps are derived below. The 8 ps of
uncertainty and the 5% derate, with the common clock path credited, are
the specification's own and need no margin beside them. The flow repairs
hold on global routes and again on the extracted routing, each time to
the level's margin, and only at the ends that miss it.

.. table:: Hold margins of the layout

   =====================  ==========  ==============================================================
   margin                 value       derivation
   =====================  ==========  ==============================================================
   partition              8 ps        flat timing at the top read a lane input 6 ps worse than
                                      the partition alone (design review, section 4); in release
                                      1.1 it reads no end below 5.7 ps, the partition alone 7.6 ps
                                      in sign-off and 8.4 ps in the router
   top                    5 ps        sign-off's timer read the worst end 1.9 ps below the router
                                      (4.6 against 6.5 ps, run t28), and flat timing 0.8 ps below
                                      (5.7 ps); the rest is kept for the routing of an ECO
   hold ECO               3 ps        one BUFx2 on an end left under 3 ps where setup has room
   SRAM banks             10% derate  in place of 5% on the banks' own arcs, whose view is typical
                                      only; their read data keeps 58 ps of hold
   =====================  ==========  ==============================================================

Setup is repaired to a margin from the clock tree on: 10 ps in the
partition, whose inputs have a window of about 35 ps on the core side,
and 15 ps at the top, where sign-off's timer read a 600 ps scan link
between units at -6.0 ps while the router's worst path stood at +6.7 ps
(run t33). After routing, each level repairs to 3 ps on the extracted wires.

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
queue of three pairs in front of the send window. A chunk that closes on an odd
row writes its last pair with a zero row.

The queue size follows from the pending rows. A destination holds at most one
pending row, so any run of rows completes at most two pairs more than one for
every two rows, which is the rate at which the window takes them. Rows sent to
the four destinations in turn reach that bound, with four pairs completed in
four consecutive cycles. A pair is counted from the cycle that completes it
until the window takes it, and one pair more than the queue holds may be
completed while the window writes the head pair. With three pairs the chunker
takes a row in every cycle while send slots are free, whatever the order of
destinations. Close requests and ``rt_last`` add pairs without rows and can
still fill the row pipeline for a few cycles.

6. Semaphore table
==================

The semaphore table tracks 32 send slots and 32 receive slots. Each allocate,
reserve, free and release, with its find-first over 32 slots, takes one
cycle. Up to four send slots are freed per cycle, one per port. Each port may
hold eight receive slots (reserved, filling or ready), and one slot is
reserved per cycle.

6.1 Release hold
----------------

Release 1.2 holds a release while reads of its slot are still delivering
rows (interface specification, section 5.1). The release hold
(``a2a_rel_hold``) sits in the top beside the semaphore table, and the
partitions do not change. It keeps a list of the reads that give rows, in
the order in which they were accepted. A read enters the list one cycle
after its acceptance, when the matmul reader's copy of the ready flags of
that cycle shows whether it gives rows, and leaves it one cycle after its
last row is taken. Reads are served in order, so the head of the list is
the read whose last row comes next.

The port's release is compared in its own cycle with the slots in the
list, the read accepted in the cycle before and the one accepted in the
same cycle. The outcome (passed or held) is registered beside the
semaphore table's own release registers. In the next cycle the hold drives
the table's release channel: the port's release when it passed, and
otherwise the due slot staged in the cycle before. The table then masks
and applies the release exactly as in release 1.1, so a release that is not
held takes the same cycles as before.

A held release that counts marks every read of its slot in the list. When
the head leaves with a mark and no younger read of the same slot carries
one, the slot becomes due. The due flag is registered once more, and the
lowest due slot is then staged for the channel. These three registers
between the last row and the channel give the three cycles of the
interface rule (l+3), and keep the list search, the lowest-slot search and
the comparison with the release pins in separate cycles.

The list needs six entries. The reader holds at most five reads that
still owe their last row (one request, two chunk descriptors, and last rows
in the skid entry and the output register), and a read stays in the list
for one cycle after its last row. It has eight, and an assertion checks
that it never overflows. The registers are listed below.

.. table:: Release hold registers

   =================  ======  =============================================
   register           bits    holds
   =================  ======  =============================================
   read list          8 x 7   slot, valid and mark of each read
   head, tail         2 x 3   list pointers
   last row taken     1       the head's last row was taken
   pass, held         2       the port's release of the cycle before
   new due slot       6       the slot that became due, and its valid
   due slots          32      releases waiting for the channel
   staged slot        6       the slot for the next channel cycle
   =================  ======  =============================================

The 109 flip-flops and their gates are added to release 1.1's routed top as
an ECO. The channel adds one multiplexer between the release registers and
the table's release logic, whose path to the quota counters had 59 ps of
setup slack at SS in release 1.1. The release pins reach the pass and held
registers through the slot comparisons alone.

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
   header toggle                       tx_clk    core_clk  synchronizer
   last header sequence number         tx_clk    core_clk  qualified by the toggle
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
   wait for acceptance at the semaphore table                 0 to 3
   semaphore ready and ``mm_slot_ready`` output register      2
   total                                                      14.3 core cycles
   =========================================================  ==================

The semaphore table accepts one finished chunk per cycle, lowest port first,
so a chunk of port 3 waits up to three cycles when all four ports finish in
the same cycle. That leaves about 1.7 cycles for further pipeline stages on
long top wires.

8.1 Measurement
---------------

The bound is measured by the workload run of the testbench
(``+test=workload``, seed 1, ``core_clk`` at 0.943 ns). The same run gives
the throughput figures of section 9 and the switching activity for power.
Ports 0 and 2 start with both lanes at +300 ppm (0.9997 ns) and ports 1 and
3 at -300 ppm (1.0003 ns). Both lanes of a port change to the other rate
together at 3332 ns, halfway through the throughput window of 1332 to
5332 ns, because they come from one transmitter. Lane 1 is 3 words late on
ports 0 and 1, and lane 0 is 3 words late on ports 2 and 3, which is the
skew that depth 8 tolerates. At a whole-word skew the two lanes of a port
are clocked in phase, and both lanes carry one extra word of delay. The
testbench's two lane processes may then run in either order within a time
step without changing the skew.

The latency of every chunk that the matmul model reads is taken from the
later lane's check word at the pins to the ``core_clk`` edge that launches
the chunk's ready flag. The run fails on any chunk above 16 cycles. It also
fails if a port has no measured chunk at either rate, if the check words of
a port are not 3 words apart at the pins (within 0.01 word), or if a chunk
was sent more than once before its flag rose.

The results of the workload run at commit 9a80bad are listed below.
All 396 chunks of the run were read and measured. The run gives the same
figures with the routed partition netlist in all four ports of the top,
simulated without cell delays.

.. table:: Worst ready latency by port and lane rate

   ====  ===============  =============  ===============  =============
   port  chunks +300 ppm  worst, cycles  chunks -300 ppm  worst, cycles
   ====  ===============  =============  ===============  =============
   0     42               11.10          57               11.11
   1     57               12.09          42               11.08
   2     42               12.86          57               12.88
   3     57               13.85          42               12.85
   ====  ===============  =============  ===============  =============

The worst latency of the run is 13.85 cycles against the bound of 16. It
occurred on port 3 at +300 ppm, for the 16-row chunk with tag 98 in slot 26,
whose check word reached the pins of lane 6 (lane 0 of port 3) at
7084.253 ns and whose ready flag was launched at 7097.318 ns. That is after
the throughput window, while all rows go to one destination. The run prints
it as ``FIGURE ready_latency_cycles``, with a ``RESULT`` line for each port
and rate.

The step of about one cycle from each port to the next is the wait for
acceptance. The simulation has no metastable miss, but a miss only delays a
pointer to the next sample, which the sweep of sampling phases in the run
already covers. The run fails as intended with the bound lowered to 13.5
cycles (``+latency_limit=13.5``, twelve chunks of port 3 above it), with 2.5
words of skew (``+skew_words=2.5``), without the change of rate
(``+rate_swap=0``), and with one CRC fault on port 0 (``+crc_faults=1``).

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

Both levels count every port budget from the mean clock arrival at the
registers that launch or capture the port, as the sign-off timer does. A
lane or transmit clock reaches no register of the top, so the top would
count its lane budgets from the partition pin, about 150 ps (SS, run p15) ahead of
the partition's own reference. The partition's timing views are therefore
written with the arcs of ``rx_clk_0``, ``rx_clk_1`` and ``tx_clk`` moved to
count from the mean register arrival of that clock at each corner, so that
the top's timing on views and its timing on the flat netlists agree.
``core_clk`` keeps its tree in the views, because the top's clock tree is
balanced against it.

Every core-side port of ``a2a_port`` is registered inside the partition. The
partition is allowed 200 ps from a pin to its register and from a register
to its pin, so its constraints place an external delay of 943 - 200 = 743 ps
on each core-side port against ``core_clk``. The top then has the rest of
the cycle, about 700 ps after its own uncertainty, for its wiring between
its boundary registers and the partition pins.

Each lane port of the top has 400 ps to its own clock. It is shared between
the top's lane buffer with its wire and the partition's pin-to-register
path, as listed below. The lane clock passes a clock buffer of the top as
well, but that delay is left out of both shares, because both levels count
from the mean register arrival behind it.

.. table:: Lane port budget at SS

   =====================================  ===========  ===================
   part                                   input        output
   =====================================  ===========  ===================
   outside the top's pin                  400 ps       400 ps
   top lane buffer (BUFx2) and wire        40 ps        40 ps
   outside the partition pin              440 ps       440 ps
   =====================================  ===========  ===================

The lane buffer is a ``BUFx2_ASAP7_75t_R``, the cell that the partition's
constraints name as the driver of every input, so the partition is closed
against the transition and minimum delay that the top really gives it. At
SS it takes 34 to 38 ps with the 5% derate, for 10 to 20 ps at its input
and 3 fF of pin and wire, and the 7 um to the partition pin add less than
1 ps. The minimum delay stays 0 ps at both levels, which the buffer only
lengthens.

The own checks time the top twice, on the partition views as sign-off
does and flat with the partitions' netlists, and compare the worst slack
through the partition pins by port class. The figures of run t18 are
listed below, as view-based against flat slack in ps.

.. table:: View-based against flat slack by port class, run t18

   ==========  =====  =============  =============  =============  =============
   class       mode   setup SS       hold SS        setup FF       hold FF
   ==========  =====  =============  =============  =============  =============
   lane rx     func   271.7 / 235.1  154.2 / 171.1  430.0 / 409.9   58.6 / 69.5
   tx          func   214.2 / 276.1  173.3 / 149.2  399.3 / 434.7   80.6 / 66.2
   core side   func   256.3 / 256.2   70.4 / 64.8   578.2 / 584.1   37.4 / 32.5
   scan in     func   129.4 / 141.6   93.0 / 88.2   265.0 / 268.3   31.3 / 28.3
   scan out    func   145.6 / 183.4  180.0 / 180.7  319.8 / 320.6   89.0 / 88.6
   tx          shift  2614 / 2676    173.3 / 149.0  2799 / 2835     80.6 / 66.2
   scan in     shift  2659 / 2565     92.1 / 95.6   2788 / 2758     35.3 / 39.5
   scan out    shift  2616 / 2654    181.4 / 164.8  2792 / 2814     85.4 / 77.5
   ==========  =====  =============  =============  =============  =============

The core side and the scan ports in functional mode agree within 6 ps,
except the scan ports' setup at SS (12 and 38 ps), whose worst paths lie
on the lane-side chains and differ as the lane classes do. Those differ
by 11 to 62 ps, for three reasons read off their paths. The top's
``BUFx12`` on the lane clock takes 24 to 29 ps at SS, which the views
count ahead of the partition's mean arrival and flat timing after it, so
the views read receive setup better and transmit setup worse by about that
much. The flat reference register is taken at its late arrival against an
early capture, about 14 ps at SS that the views' mean leaves out. The
views also give the transmit pins a slower output edge than the routed
netlist (153 against 104 ps of slew), about 20 ps. In shift the views
clock the lane-side registers from the lane clock pins, while the silicon
clocks them through the partition's ``scan_clk`` pin, which the top
reaches through a buffered wire of up to 690 ps (port 3, SS), so the
scan input setup differs by up to 94 ps. The lane receive and core side
classes have no flat path in shift, because all their paths end on the D
pins of scan flops, which do not take data with ``scan_en`` at 1. Flat
timing judges the hierarchy, and it meets in both modes at both corners.

The scan chains of a partition run from the top's scan ports up the channel
beside it, which took up to 87 ps (run t6). Both directions therefore keep
100 ps of the top's 470 ps for that link, and the partition's scan inputs
and outputs take 570 ps outside.

11. Floorplan
=============

11.1 Partition
--------------

The partition outline is 1:2 with its long edge horizontal. Its core is
sized from the scan netlist's cell area, grown by the 8.7% that the routed
layout adds for repair, the clock tree and taps (run p20), over the 62%
utilization target. The derivation is given below.

.. table:: Partition outline

   ==================================  ==========================
   figure                              value
   ==================================  ==========================
   synthesized cell area, depth 8      4,001 um2
   scan flops in place of plain ones   +575 um2
   scan netlist area A                 4,576 um2
   core area, A x 1.087 / 0.62         8,023 um2
   die                                 128.304 x 64.260 um
   core (234 rows)                     127.224 x 63.180 um
   ==================================  ==========================

Release 1.0 had grown by 14% on an outline of 130.464 x 65.880 um, and
came to 60.8%. With hold repaired only where the routed layout misses it,
the partition takes 4,971 um2 of cells and taps, 61.8% of the new core.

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

The top die is 610 x 272.16 um. The four partitions stand in a row near
its south edge with plain channels of 8.64 um, from x = 35.424 um. Under the row, a strip of
24 standard-cell rows (6.48 um) above the core's lower edge holds the
top's buffer of every lane, lane clock and lane reset port. Each port is
on the die edge under its partition pin, on the same M5 track, and its
buffer stands in the strip between them, so the buffers keep the lane
order of the pin plan. The 2 um next to the partitions are kept free for
their halo, which leaves 16 rows for the 262 buffers of a partition, which
take about 5% of their length. Data and reset ports get a BUFx2 and clock
ports a BUFx12, whose delay counts into the 350 ps of lane and transmit
clock insertion. The channels and the ends of the row hold no cells, and the
placer keeps other logic out of the strip. Partition origins are
multiples of 0.432 um, so that their pins stay on the top's M5 tracks.
The scan ports of each partition's four chains stand on the south edge in
the channel west of it, so that a chain link runs from a buffer in the
strip about 75 um up the channel to the partition's pin. Across the die
from the west edge it took 400 to 450 ps, which left the functional budget
of 470 ps outside no room.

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
west edge. Signals route on M2 to M7. The grid has M5 straps at 5.4 um,
M6 and M7 straps at 10.8 um and an M8 and M9 mesh at 21.6 um that joins
each partition's M6 pins through M7 and M8. The rows that end at an SRAM's
pin edge are fed from one side only and hold the banks' clock and input
buffers, so M5 stands as close as in the partitions.

Each SRAM bank's clock pin is taken off the tree builder's macro tree and
fed from the register tree, three buffer levels above the nearest leaf, on
a path of its own: a twin of that level's buffer beside it on the same
input net, a repeater every 75 um or less on the way, and a buffer at the
bank's clock pin. No tree net that feeds registers carries a bank's clock
load, and the inputs of the path's buffers stay under 40 ps of slew at SS.
At SS the banks' clock pins see the edge 388 to 436 ps after the core clock
pin, ahead of the registers on core_clk (483 ps on average), which a bank's
50 ps of hold needs; the banks' inputs keep 77 ps of hold at SS and 8 ps at
FF, and their read data 58 ps at SS and 110 ps at FF (run t37). The scan
chains of both levels are ordered once the tree is built, leaf by leaf, so
that most shifts stay on one leaf.

11.3 Clock slew
---------------

Sign-off allows at most 60 ps of slew at a register clock pin at TT. Each
level's constraints limit the slew on clock paths at SS to 60 ps times the
smallest SS to TT ratio of its tree buffers, which the tree builder aims at
and repair keeps. The ratios below are taken from the buffers' output
transition at equal input slew and load (20 to 40 ps in, 6 to 92 fF out).

.. table:: SS to TT ratio of the tree buffers and the slew limit

   ======================  ===========  ============  ==============
   cell                    used in      SS / TT       limit at SS
   ======================  ===========  ============  ==============
   BUFx12_ASAP7_75t_SL     both levels  1.30 to 1.41  78 ps partition
   BUFx16f_ASAP7_75t_SL    top          1.25 to 1.37
   BUFx24_ASAP7_75t_SL     top          1.22 to 1.30  73 ps top
   ======================  ===========  ============  ==============

A slew set by a long wire rather than by the buffer's edge changes less
between corners, so sign-off's reading at TT, not the ratio, decides. The
project's own check reads the slew at every pin of each clock network at SS
and FF in both modes against the limit.

The top's feed from ``scan_clk`` to the partitions and to the core root
multiplexer is not built by the tree builder. ``scan_clk`` is held in the
functional mode, so repair buffers that feed as a data net, and in shift
it carries the clock. After the repair rounds on the extracted routing,
the driver of each clock net of either mode whose slowest load pin is
over 68 ps at SS is given the next larger buffer, up to four steps, and
the moved cells are routed again. The 5 ps kept under the 73 ps limit
covers the change in extraction after that routing.

12. RTL freeze
==============

The RTL of both levels is frozen at commit 1a3cddd, which added the guard
after a core reset (interface specification, section 6.6). The layouts,
the sign-off runs and the figures of the run table from runs p8 and t6 on
are built from it. A later change to the RTL needs a reason from a
sign-off report, a review or a failing test, and its commit names that
reason.

The RTL and testbench of release 1.1 are locked. Release 1.2 changes them
by the patches in ``eco/``, which make applies to a copy under ``build/``,
and its layout is an ECO on release 1.1's routed top (section 6.1). The
patches add the release hold and its testbench cases, and they change
nothing else of either level.
