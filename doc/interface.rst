==========================================
Osuna-A2A interface specification
==========================================

1. Overview
===========

Osuna-A2A is the expert-parallel all-to-all dispatch engine of a MoE
training accelerator. Token rows from the expert router are cut into chunks
of up to 1 KB per destination and sent over four link ports, two SerDes
lanes each. Chunks that arrive from the four remote engines are placed in a
receive window and read by the matmul engine. This document gives what is
seen at the ports of the top level ``osuna_a2a`` and of the link-port
partition ``a2a_port``, and the link protocol on the lanes. It is complete
enough to verify from. The internal structure is described in the design
specification.

All data ports use valid/ready handshakes. A transfer takes place on a
``core_clk`` edge at which both valid and ready are 1. Once valid is 1 it
stays 1, with its data unchanged, until the transfer. Ready is a register
output and never depends on valid in the same cycle.

2. Top-level ports
==================

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. Lane ``l`` (0 to 7)
belongs to port ``p = l / 2``. Every reset input is asynchronous and active
low.

.. table:: Clock, reset and test ports

   ===============  =====  =====  ==============================================
   port             dir    width  description
   ===============  =====  =====  ==============================================
   core_clk         in     1      core clock, 943 ps
   core_rst_n       in     1      core reset of the whole engine
   rx_clk_<l>       in     1      recovered clock of lane l, 1.0 GHz +-300 ppm
   rx_rst_n_<l>     in     1      receive reset of lane l
   tx_clk_<p>       in     1      transmit clock of port p, 1.0 GHz
   tx_rst_n_<p>     in     1      transmit reset of port p
   scan_clk         in     1      shift clock, 200 MHz, drives every domain
   test_mode        in     1      1 in shift mode: selects scan_clk, holds resets
   scan_en          in     1      1 in shift mode: scan flip-flops shift
   scan_in[19:0]    in     20     chain inputs
   scan_out[19:0]   out    20     chain outputs
   ===============  =====  =====  ==============================================

Chains 0 to 3 are the top's own ``core_clk`` chains. Chain ``4 + 4p + k`` is
chain ``k`` of partition ``p``: 0 core, 1 lane ``2p``, 2 lane ``2p+1``,
3 transmit. The chains are stitched in the layout, so the RTL ties
``scan_out`` low.

2.2 Lanes
---------

The lane ports are listed below. Each lane carries one 64-bit lane word per
cycle of its clock, in each direction.

.. table:: Lane ports

   ===============  =====  =====  ==============================================
   port             dir    width  description
   ===============  =====  =====  ==============================================
   rx_data_<l>      in     64     receive lane l, sampled on rx_clk_<l>
   tx_data_<l>      out    64     transmit lane l, launched on tx_clk_<l/2>
   ===============  =====  =====  ==============================================

2.3 Router write port
---------------------

The router port is listed below. Each transfer is one 512-bit token row.

.. table:: Router write port

   ===============  =====  =====  ==============================================
   port             dir    width  description
   ===============  =====  =====  ==============================================
   rt_valid         in     1      a row is offered
   rt_ready         out    1      the engine accepts a row
   rt_data          in     512    the row
   rt_expert        in     5      global expert of the row, 0 to 31
   rt_last          in     1      last row of the dispatch: closes every chunk
   ===============  =====  =====  ==============================================

``rt_ready`` is 0 while the core is in reset, while the chunker's row
pipeline of three rows is full, and from the cycle after the last free send
slot is allocated until the cycle after one is freed. A row's slot is
allocated when the row leaves that pipeline, so up to two rows taken after
the one that claims the last free slot wait there for a slot.

2.4 Command channel
-------------------

The command channel is listed below. Each transfer is one 64-bit command.

.. table:: Command channel

   ===============  =====  =====  ==============================================
   port             dir    width  description
   ===============  =====  =====  ==============================================
   cmd_valid        in     1      a command is offered
   cmd_ready        out    1      the engine accepts a command
   cmd_data         in     64     the command
   ===============  =====  =====  ==============================================

2.5 Matmul read port
--------------------

The matmul port is listed below. It has four parts: the ready flags, the
read request, the row stream and the release.

.. table:: Matmul read port

   ===================  =====  =====  ==========================================
   port                 dir    width  description
   ===================  =====  =====  ==========================================
   mm_slot_ready        out    32     receive slot s holds a ready chunk
   mm_req_valid         in     1      a slot read is requested
   mm_req_ready         out    1      the request is accepted
   mm_req_slot          in     5      the slot to read
   mm_valid             out    1      a row is offered
   mm_ready             in     1      the row is taken
   mm_data              out    512    the row
   mm_slot              out    5      slot of the row
   mm_row               out    4      row index in the chunk
   mm_expert            out    3      expert index of the row at this engine
   mm_first             out    1      first row of the chunk
   mm_last              out    1      last row of the chunk
   mm_rows              out    5      row count of the chunk, 1 to 16
   mm_counts            out    40     per-expert row counts, 5 bits each
   mm_port              out    2      port on which the chunk arrived
   mm_addr              out    32     byte address of the row in the window
   mm_rel_valid         in     1      a slot is released
   mm_rel_slot          in     5      the slot released
   ===================  =====  =====  ==========================================

``mm_counts[5e+4:5e]`` is the number of rows for expert ``e`` (0 to 7).
``mm_addr`` is the receive window base plus ``1024 * slot + 64 * row``.
Every field is valid with every row.

2.6 Status
----------

The status outputs are listed below. They change only on ``core_clk``.

.. table:: Status outputs

   ===================  =====  =====  ==========================================
   port                 dir    width  description
   ===================  =====  =====  ==========================================
   sts_link_up          out    4      port p runs and its receive side is in sync
   sts_lane_error       out    8      sticky: lane l overflowed or exceeded the
                                      tolerated skew; cleared by core reset
   ===================  =====  =====  ==========================================

``sts_link_up`` follows the port's restart state (section 6.6). The port's
transmit lanes show a change of that state up to 16 core cycles after the
flag, or after the frame in flight.

3. Commands
===========

A command's type is ``cmd_data[63:60]``. Unused bits are ignored. A command
of an unknown type is accepted and has no effect. The types are listed
below.

.. table:: Command types

   ====  ========  =========================================================
   type  name      fields
   ====  ========  =========================================================
   1     WINDOW    ``[31:10]`` receive window base, in 1 KB units
   2     CHUNK     ``[4:0]`` rows per chunk, an even value from 2 to 16
   3     EXPERT    ``[41:40]`` group g, ``[39:0]`` entries of experts 8g to 8g+7
   4     CLOSE     ``[3:0]`` mask of destination ports whose open chunks close
   5     LINK      ``[15:0]`` replay timeout in core cycles, 256 or more
   ====  ========  =========================================================

An EXPERT entry ``[5i+4:5i]`` maps global expert ``8g+i`` to destination
port ``[5i+4:5i+3]`` and remote expert index ``[5i+2:5i]``. A CHUNK value
that is odd, below 2 or above 16, and a LINK value below 256, are ignored.
The values after core reset are listed below.

.. table:: Configuration after core reset

   ==================  ==================================================
   setting             value
   ==================  ==================================================
   window base         0
   rows per chunk      16 (1 KB)
   expert map          expert e to port e / 8, remote index e mod 8
   replay timeout      2048 core cycles
   ==================  ==================================================

A command is applied in the order of acceptance relative to router rows: a
row accepted in the same cycle as the command, or earlier, is handled under
the old setting and is closed by a CLOSE. Rows per chunk applies to chunks
opened after the command. The window base applies to the rows of reads
accepted after the command. A read accepted in the same cycle or earlier
can give its remaining rows with either base, the old one first. The replay
timeout applies from the next timer start.

4. Send behaviour
=================

4.1 Chunks
----------

Each router row is mapped by the expert map to a destination port ``d`` and
a remote expert index ``x``. If ``d`` has no open chunk, the lowest-numbered
free send slot is allocated and becomes its open chunk. The row becomes the
next row of that chunk. A chunk closes when its row count reaches the rows
per chunk that applied when it was opened, after a row with ``rt_last``
(every open chunk closes), or on a CLOSE for its port. A CLOSE for a port
without an open chunk has no effect.

Closed chunks of one port are sent in the order in which they closed. Rows
within a chunk keep their order of acceptance. The rows of one destination
are never reordered.

4.2 Send slots
--------------

The send window has 32 slots of 1 KB. A slot is free, filling (the open
chunk of one port), queued for its port, or sent and waiting for the
acknowledge. It becomes free in the cycle after the acknowledge from the
remote engine covers its frame, or after a link restart in which the remote
engine lost its state (section 6.6). A slot freed by an acknowledge in
cycle t can be allocated from cycle t+1, never in cycle t.

5. Receive behaviour
====================

5.1 Receive slots
-----------------

The receive window has 32 slots of 1 KB. Each port has a quota of eight
slots, counting the slots reserved to it, the slot being filled and its
ready slots. In each cycle at most one free slot is reserved, the
lowest-numbered one, to the lowest-numbered port below its quota. A frame
is written into the oldest slot reserved to its port. A frame that fails
its check leaves the slot reserved, and its retransmission fills it again.

A slot becomes ready when its frame has passed the CRC check and all its
data words have landed. ``mm_slot_ready[s]`` is then 1 until a release of
the slot takes effect. A release that takes effect in cycle e behaves the
same in both releases: ``mm_slot_ready[s]`` is still 1 in cycle e+1 and 0
from cycle e+2, the slot can be reserved from cycle e+2, and from cycle e+2
it no longer counts against its port's quota.

Release 1.1 (the rule of that release). A release with ``mm_rel_valid`` and
``mm_rel_slot`` = s in cycle t takes effect in cycle t. A release of a slot
that was not ready in cycle t is ignored.

Release 1.2. A release may be given while reads of its slot are still
delivering rows, and it then waits for them:

- A release of slot s in cycle t counts if ``mm_slot_ready[s]`` is 1 in
  cycle t and no release of s took effect in cycle t-1. Any other release
  is ignored.
- A read protects the release if it is a read of s accepted in cycle t or
  earlier while ``mm_slot_ready[s]`` was 1, and its last row (the transfer
  with ``mm_last``) is taken in cycle t or later.
- A release that counts and that no read protects takes effect in cycle t,
  as in release 1.1.
- A release that counts and that a read protects is held. With the last row
  of its last protecting read taken in cycle l, it becomes due in cycle
  l+3.
- A release of s that counts and is protected, given while an earlier
  release of s is held or due, joins it. The slot is then released once,
  when the last of the reads that protect either has delivered its last row.
- At most one release takes effect in a cycle. In each cycle the release
  of the lowest due slot takes effect, unless the port gives a release
  that passes straight through, or a protected release of that slot, which
  joins it. A release passes straight through when no read of its slot
  accepted in an earlier cycle while the slot was ready still has its last
  row to come, and no read of its slot is accepted in the same cycle. This
  holds for releases that are ignored as well. A held or due release of s
  is dropped when a release of s from the port takes effect, which can
  happen between the last row of its reads and cycle l+3.
- A release given in the cycle after a release of the same slot took effect
  is ignored, since the slot is then released already. Reads accepted after
  a release are not protected by it.
- A core reset drops every held and due release, and frees every slot.

A release with no protecting read therefore behaves exactly as in release
1.1, cycle for cycle. The cases at the edges are listed below, for one read
of s accepted in cycle a whose last row is taken in cycle l, with no other
release.

.. table:: Release 1.2 at the edges

   ==============================  ==============  ==================
   release in cycle t              held            takes effect in
   ==============================  ==============  ==================
   t = a                           yes             l+3
   a < t < l (first or middle      yes             l+3
   row)
   t = l (last row)                yes             l+3
   t = l+1                         no              l+1
   s not ready in cycle t          ignored         never
   core reset while held or due    dropped         never
   ==============================  ==============  ==================

5.2 Reads
---------

Requests are served one at a time, in order. A request for a ready slot
with ``n`` rows gives ``n`` transfers on the row stream, rows 0 to ``n-1``,
with ``mm_first`` on row 0 and ``mm_last`` on row ``n-1``. A request for a
slot that is not ready is accepted and gives no rows. A slot may be read
more than once before it is released. The ready flag that decides is the
one of the cycle in which the request is accepted.

Release 1.1 (the rule of that release): if a slot is released while its
read is still in progress, the rows that follow are unspecified.

Release 1.2: a read of a ready slot delivers every row of the chunk that
was ready when it was accepted, whatever releases of the slot are given
while it runs, unless a release of the slot given before its acceptance
takes effect before its last row (section 5.1). The rows of such a read
are unspecified from the cycle after that release takes effect.

5.3 Ready latency
-----------------

``mm_slot_ready[s]`` rises at most 16 core cycles after the later of the two
lane words of the frame's check word is present at the ``rx_data`` pins.

6. Link protocol
================

6.1 Link words
--------------

Each direction of a port carries one 128-bit link word per transmit cycle,
bits 63:0 on lane ``2p`` and bits 127:64 on lane ``2p+1``. A link word is a
header, a data word, a check word, a control word or an alignment marker.
Headers and control words share the layout below.

.. table:: Header and control word

   ==========  =====  ====================================================
   bits        width  field
   ==========  =====  ====================================================
   127:120     8      type: C1 header, C2 idle, C3 request, C4 confirm
   119:112     8      sequence number (header), otherwise 0
   111:104     8      acknowledge: last sequence number accepted
   103:96      8      credit limit: highest sequence number that may be sent
   95:94       2      negative-acknowledge count
   93          1      renumber (request only), otherwise 0
   92:88       5      row count, 1 to 16 (header), otherwise 0
   87:48       40     per-expert row counts, expert e in bits
                      48+5e+4:48+5e (header), otherwise 0
   47:16       32     0
   15:0        16     check: CRC-16 of bits 127:16
   ==========  =====  ====================================================

The CRC-16 uses the polynomial 0x1021, starts from 0xFFFF, takes bit 127
first and is not inverted. A word whose type is not one of the four, or
whose check fails, is not a valid header or control word, and neither is a
header whose row count is 0 or above 16.

The alignment marker is the value ``F0E1D2C3B4A59687`` (hexadecimal) on both
lanes in the same transmit cycle.

6.2 Frames
----------

A frame carries one chunk. It is a header, then ``8 * ceil(rows / 2)`` data
words, then a check word. Data word ``w`` is word ``w`` of the chunk, and
row ``r`` of the chunk is made of words ``4r`` to ``4r+3`` (bits
``128j+127:128j`` of the row are word ``4r+j``). A chunk with an odd row
count is padded with one row of zeros, so that the data is always a whole
number of row pairs. A full 1 KB chunk therefore takes 66 transmit cycles.

The check word is listed below.

.. table:: Check word

   ==========  =====  ====================================================
   bits        width  field
   ==========  =====  ====================================================
   127:80      48     remote expert index of rows 0 to 15, 3 bits each
   79:32       48     0
   31:0        32     CRC-32
   ==========  =====  ====================================================

The expert index of row ``r`` is in bits ``80+3r+2:80+3r``. Indices of rows
at or beyond the row count are 0. The CRC-32 uses the polynomial
0x04C11DB7, starts from 0xFFFFFFFF, is not inverted, and runs over the
header, every data word and the check word with bits 31:0 taken as 0, each
word from bit 127 down to bit 0.

6.3 Receiving
-------------

A receiver is either hunting or in sync. After a reset, after lost
alignment and after a header whose check fails, it hunts. It then ignores
every word until it has seen 67 consecutive words that are valid control
words or markers, and is then in sync. No frame can hold such a run,
because a frame has at most 65 words after its header.

In sync, between frames, a marker is skipped, a valid control word is
taken, and a valid header starts a frame. Any other word sends the receiver
back to hunting. Once a header is taken, the receiver counts the frame's
data words and its check word from the header's row count, whatever they
hold. Markers are sent only between frames, but a data word can hold the
marker value on either lane or on both.

A frame whose sequence number is the expected one (the last accepted plus
1) is written into a reserved slot as it arrives. At its check word it is
accepted if the CRC-32 and the expert indices beyond the row count are
correct, and otherwise discarded with the negative-acknowledge count
advanced by one, modulo 4. A frame with any other sequence number is
discarded and nothing is counted. Accepting a frame makes its sequence
number the last accepted.

The acknowledge, credit limit and negative-acknowledge count of every valid
header and control word are taken by the sender side of the same port. A
header carries the values of the cycle in which its frame was built, so they
can be older than those of filler words sent just before it. An older
acknowledge frees nothing, an older credit limit only delays a frame, and an
older negative-acknowledge count causes one more rewind.

6.4 Sending
-----------

Each port keeps up to eight unacknowledged frames, in sequence order.
Sequence numbers are 8 bits and compare modulo 256 within a window of 128.
A new frame takes the next sequence number. A frame may be sent only if its
number is at or below the peer's credit limit. The credit limit a receiver
sends is its last accepted number plus the number of slots reserved to its
port and not yet accepted, so every credit stands for a slot.

An acknowledge ``a`` frees every unacknowledged frame up to ``a`` and their
send slots. Each change of the peer's negative-acknowledge count rewinds
the sender once: it finishes the frame in flight and resends from the oldest
unacknowledged frame, in order. Frames that were already handed to the
transmit path before the rewind may still be sent, and the receiver drops
them by their numbers.

A replay timer runs while frames are unacknowledged, and restarts when the
acknowledge moves. When it reaches the replay timeout, the sender sends at
least 67 consecutive control words or markers and then rewinds. This
recovers a lost header or a lost last frame.

When no frame word is ready, the sender sends idle words (or restart words,
section 6.6). A marker is sent between frames, or in place of an idle word,
at least once in every 1024 transmit cycles.

6.5 Deskew
----------

The two lanes of a port may arrive with a skew of some words. The receiver
aligns them on a marker. The skew that it tolerates depends on the elastic
buffer depth ``EB_DEPTH`` of the partition, as listed below. Skew counts
the whole words dropped to align the lanes. A larger skew sets
``sts_lane_error`` of the later lane, and an elastic buffer overflow that of
the lane that overflowed. Either sends the receiver back to alignment and
hunting. Throughput does not depend on the skew.

While the receiver aligns, a data word that holds the marker value on a
lane can be taken for a marker. The lanes then realign at a later marker,
and the words dropped count as skew, so ``sts_lane_error`` can be set with
the lanes in tolerance.

.. table:: Tolerated lane-to-lane skew

   ===========  ==================
   EB_DEPTH     tolerated skew
   ===========  ==================
   8            3 words
   12           6 words
   16           10 words
   ===========  ==================

6.6 Link restart
----------------

A port restarts its link after its own core reset (with renumber), after a
reset of either of its receive lanes or of its transmit side (without
renumber), and when a running link receives a request word. It has three
states: request, confirm and run.

.. table:: Restart states

   =========  ==================  =============================================
   state      sends               leaves on
   =========  ==================  =============================================
   request    request words       a request (to confirm), or a confirm (to run)
   confirm    confirm words       a confirm, an idle word or a header (to run)
   run        frames and idles    a request (to confirm)
   =========  ==================  =============================================

Only a request restarts a running link, and a confirm received in run is
ignored. A port already restarting does not start again on a request, but
it still takes the request's fields. A link is in order, so no old request
can arrive once the peer sends confirm words or traffic.

A port in request takes only restart words. It writes no frame and takes
no field from a header or idle word, because such a word can have been sent
before the peer heard of the restart.

A port whose own requests carry renumber leaves request only on a confirm
or on a request that also carries renumber. A request without renumber is
taken for its fields, and the port stays in request. Otherwise a peer whose
receive lane is held in reset could miss the renumbering request, see only
confirm words, and run on its old numbers.

When a port takes a request's fields, it frees every unacknowledged frame up
to the request's acknowledge. If the request has renumber set, the peer has
lost its state: the port drops every unacknowledged frame whose header it
sent before that request reached its lanes, and may drop one sent later,
and frees their slots, and both of its directions restart from sequence
number 0 (the next frame sent is 0, and the next expected is 0). The chunks
that it keeps are numbered from 0, whether it has sent them or not. The
peer, being in request, wrote none of them. Otherwise the port resends from
the frame after the request's acknowledge, with the same numbers.

After a core reset a port stays in request for 512 core cycles (483 ns
at the 943 ps period), whatever it receives, and takes fields from restart
words only. A confirm or a renumbering request that the peer sent before
it took this port's first request can then no longer end the restart, as
long as the link round trip, with the peer's hunt of 67 words, stays below
400 ns. The link model without this guard shows such an old word ending a
core-reset restart once the round trip exceeds the reset and the hunt.
A lane or transmit reset has no guard.

Sequence numbers and the last accepted number live in the core domain, so a
lane or transmit reset keeps them. Such a restart loses no chunk and
delivers none twice. A core reset loses every chunk held in that engine's
windows. Its peers drop every chunk that the reset engine had not
acknowledged, so such a chunk is delivered at most once: never, or once
before the reset if the acknowledge was lost. A chunk that its peer had not
yet sent is not lost.

7. Resets
=========

Each reset input clears one domain and, through synchronizers, the other
side of every FIFO that the domain shares. While a domain is in reset, no
port behind it accepts a transfer. What each reset does on its own is
listed below.

.. table:: Resets

   =============  ===============================================================
   reset          effect
   =============  ===============================================================
   core_rst_n     Clears every state of the engine. Both windows are empty, every
                  slot is free, the configuration returns to its reset values,
                  and every port restarts its link with renumber. rt_ready,
                  cmd_ready and mm_req_ready are 0, and mm_valid is 0, from
                  the third core_clk edge after core_rst_n falls until the
                  reset ends. A router row, command or matmul request
                  accepted at one of the first three edges is lost with the
                  reset.
   rx_rst_n_<l>   Clears lane l's input and elastic buffer. The other lane's
                  words are dropped until the reset ends, and the reset sets
                  no lane error. Both lanes of the port then realign and the
                  receiver hunts. A frame being received is discarded, and
                  the port restarts its link without renumber.
   tx_rst_n_<p>   Clears port p's transmit output and transmit FIFO. A frame
                  being sent is cut, and the port restarts its link without
                  renumber.
   =============  ===============================================================

Every reset must be held low for at least 32 ns, with all clocks running.
That covers the two-stage synchronizer and the two further stages of each
domain, the registered core reset into the partitions, and the clearing of
every pipeline and handshake that the reset reaches. After shift mode every
reset must be applied, as at power-up, before functional operation.

8. Requests that meet
=====================

The cases in which two requests can meet on one address or resource are
listed below with their outcome.

.. table:: Requests that meet

   ==================================================  ==================================================
   case                                                outcome
   ==================================================  ==================================================
   router pair write and port read on one send bank    cannot meet: the bank rotation gives each bank to
                                                       one requester per cycle
   port staging write and matmul read on one bank      cannot meet, as above; a read waits while a word
                                                       of the same slot is still staged
   release and reservation of one slot in one cycle    the reservation in that cycle or the next does not
                                                       see the release; the slot can be reserved from the
                                                       second cycle after the release takes effect
                                                       (section 5.1)
   acknowledge free and chunk allocation in one cycle  the allocation does not see the free; the slot can
                                                       be allocated from the next cycle
   several acknowledges in one cycle                   up to four send slots are freed in one cycle, one
                                                       per port
   command and router row in one cycle                 the row is handled under the old setting
   release during a read of that slot                  the read delivers every row, and the release waits
                                                       (section 5.1); in release 1.1 the remaining rows
                                                       were unspecified
   reset of one domain during traffic                  section 7
   ==================================================  ==================================================

9. Partition ports
==================

``a2a_port`` is placed four times. Its lane, clock, reset and scan ports
have the top's names for lanes 0 and 1 and its one transmit clock
(``rx_data_0``, ``rx_data_1``, ``tx_data_0``, ``tx_data_1``, ``rx_clk_0``,
``rx_clk_1``, ``tx_clk``, ``rx_rst_n_0``, ``rx_rst_n_1``, ``tx_rst_n``,
``core_clk``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``,
``scan_out[3:0]``). ``core_clk`` comes from the top's clock multiplexer,
and ``core_rst_n`` is the top's synchronized core reset, a timed signal.

Every core-side port is registered at the partition boundary, inside the
partition and inside the top. Pulses carry one event per cycle. The
core-side ports are listed below.

.. table:: Partition core-side ports

   ====================  =====  =====  =============================================
   port                  dir    width  description
   ====================  =====  =====  =============================================
   cfg_timeout           in     16     replay timeout in core cycles (static)
   snd_chunk_valid       in     1      a queued chunk is handed to the port
   snd_chunk_slot        in     5      its send slot
   snd_chunk_credit      out    1      pulse: one unacknowledged-frame entry freed;
                                       the top starts with 8 after reset
   snd_fetch_valid       out    1      pulse: stream this send slot
   snd_fetch_slot        out    5      the slot
   snd_valid             in     1      a data word of a fetched slot
   snd_data              in     128    the word
   snd_first             in     1      first word of the slot
   snd_last              in     1      last word of the slot
   snd_rows              in     5      row count (with snd_first)
   snd_counts            in     40     per-expert counts, expert e in bits
                                       5e+4:5e (with snd_first)
   snd_experts           in     48     row expert indices (with snd_first)
   snd_credit            out    1      pulse: one word of send buffer freed; the
                                       top starts with 16 after reset
   snd_free_valid        out    1      pulse: a send slot is free
   snd_free_slot         out    5      the slot
   rcv_resv_valid        in     1      pulse: a receive slot is reserved to the port
   rcv_resv_slot         in     5      the slot
   rcv_valid             out    1      a data word of a frame
   rcv_slot              out    5      its receive slot
   rcv_word              out    6      its word index, 0 to 63
   rcv_data              out    128    the word
   rcv_done_valid        out    1      pulse: a frame is accepted
   rcv_done_slot         out    5      its slot
   rcv_done_rows         out    5      its row count
   rcv_done_counts       out    40     its per-expert counts, expert e in
                                       bits 5e+4:5e
   rcv_done_experts      out    48     its row expert indices
   sts_link_up           out    1      the link runs and the receiver is in sync
   sts_lane_error        out    2      sticky lane errors, as at the top
   ====================  =====  =====  =============================================

The top streams a fetched slot in word order, one word per cycle at most,
and sends a word only while it holds a word credit. Once a slot's first
word is sent, the top sends each later word in the cycle after the one
before it, or at most 13 cycles after the ``snd_credit`` pulse that returns
the credit it uses. The partition keeps at most two fetches outstanding.
A frame's words on ``rcv_`` are given in word order, at most one per cycle,
and ``rcv_done_valid`` follows the frame's last data word by at least one
cycle. ``rcv_valid`` words of a frame that is later discarded are written
into the slot and overwritten by its retransmission.
