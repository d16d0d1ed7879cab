=====================================
Osuna-A2A protocol models
=====================================

1. Models
=========

Two Murphi models check the rules of Osuna-A2A that are hardest to cover
by simulation. ``link.m`` holds the link protocol of one port between two
engines A and B: the link words, sequence numbers, acknowledges, credits,
negative acknowledges, the replay timer, hunting and the restart handshake,
with faults on the lanes and resets at either end. ``slots.m`` holds the
slot tables of the top cycle by cycle: the send and receive slot states,
find-first allocation and reservation, quotas, the partition's reserved
slot FIFO behind a boundary register, the staging registers on the bank
rotation and the matmul reader with its staged-word interlock.

Both models are checked by the explicit-state checker Rumur. The script
``model/murphi/run.sh`` builds and runs every configuration listed in
section 4, and ``make model`` calls it. It needs the Debian package
``rumur`` and uses four threads per run.

1.1 Link model
--------------

Each engine has a sender (the link controller with its queue of
unacknowledged frames) and a receiver (the parser with its last accepted
number, negative-acknowledge count and reserved slots). Each direction has
an in-order channel. A frame is two words: a header with its number and
fields, and a check word that stands for the data words and the check word
and carries the chunk. The receiver accepts a frame when the check word
follows its header and the number is the expected one. A check word that
does not belong to the header, or is corrupted, fails the frame.

Faults are applied to the word at the head of a channel. It can be lost, or
corrupted into a word that is neither a valid header nor a control word.
Applying them at the head loses no behaviour, because a word has no effect
before it is taken. Resets are core, lane and transmit resets of either
engine at any point of a run. The number of faults and of resets in one run
is bounded by a budget (section 4).

The top is reduced to a supply of chunks and a supply of reserved slots. A
reservation can happen at any time below the quota, and an accepted chunk
is released at once. Slots held by ready chunks only delay reservations,
which the free timing of the reservation rule covers.

1.2 Slot model
--------------

The receive side steps one cycle per rule. In a cycle the model reads,
releases, reserves, drains the staging entry of the bank each port owns,
takes the words and verdicts of the last cycle from the boundary register,
and advances the partition's frame. Decisions use the tables at the start
of the cycle, so a release, a free or a reservation is seen from the next
cycle. The partition takes a header only while it holds a reserved slot,
as the peer sends one only under credit. A frame that fails its check
leaves its slot at the head of the FIFO, and its retransmission fills it
again.

The send side steps one cycle per rule as well. A router row to a port
without an open chunk takes the lowest free slot, a chunk closes on a row or
on a CLOSE, and each port takes its oldest queued chunk while it has a free
entry. An acknowledge frees the oldest handed chunk of a port, at most one
per port in a cycle.

2. Sizes
========

The sizes of the link model are listed below against the design. Each is
the smallest at which two requests still meet.

.. table:: Link model sizes

   ========================  ====================  ======================
   item                      design                model
   ========================  ====================  ======================
   sequence numbers          256, window 128       8, window 4
   unacknowledged frames     8                     2
   receive quota             8                     2
   control-word run          67                    2 (1 in two runs)
   words after a header      2 to 65               1
   words in flight           FIFO, lanes, buffers  2 per direction
   negative-acknowledge      2 bits                2 bits
   chunks per direction      unbounded             2 (A), 0 or 2 (B)
   first frame numbers       any                   7, then 0
   ========================  ====================  ======================

The sequence space is derived as follows. A frame that reaches a receiver
was sent while the sender's acknowledged number was at least the
receiver's last accepted number minus the frames in flight, so every number
that can arrive lies within the last accepted number minus 3 and plus 2.
These six values fit the eight numbers without aliasing. The sender compares
a number against the credit limit, which lies between 2 below and 3 above
it (window plus quota minus 1), so the half window of 4 decides every
comparison as the design does with 128. The run of 2 control words keeps the
design's property that no frame can hold a run, because a frame has one
word after its header. The timed replay sends as many filler words.

The sizes of the slot model are listed below.

.. table:: Slot model sizes

   ========================  ====================  ======================
   item                      design                model
   ========================  ====================  ======================
   ports                     4                     2
   slots per window          32                    4
   receive quota             8                     2
   banks, staging entries    8                     4
   words per frame           up to 64              4 (one row pair)
   boundary registers        2 per direction       1 per direction
   chunks handed per port    8                     2
   ========================  ====================  ======================

With four banks, port ``p`` owns bank ``(f + 2p) mod 4`` and the reader the
two banks between, as in the design. A staged entry drains within three
cycles, and the words of a frame come back to back, which is the closest
that two words for one entry can be.

3. Properties
=============

The properties checked are listed below. An error statement fires on a
message that the receiving state does not expect.

.. table:: Link model properties

   ==============================  ================================================
   property                        check
   ==============================  ================================================
   ownership                       an acknowledge frees a send slot only after its
                                   chunk was accepted; otherwise only a renumber
                                   restart or the sender's core reset drops it
   unexpected acknowledge          an acknowledge never covers a frame that the
                                   sender has not queued
   data                            an accepted frame carries the chunk its sender
                                   holds under that number, except a frame sent
                                   before the sender's own core reset
   order and exactly once          chunks are accepted in send order, never twice;
                                   a chunk is skipped only after a core reset or a
                                   renumber dropped it
   late drop                       a renumber never drops a chunk handed to the
                                   port after its restart began
   credit                          a header with the expected number always finds a
                                   reserved slot
   numbering                       when both ends run, the receiver's last accepted
                                   number lies within the sender's queue
   deadlock                        Rumur's stuttering check: some rule always
                                   changes the state
   progress                        from every state, a state is reachable in which
                                   every chunk is handed and acknowledged or dropped
   ==============================  ================================================

The progress property is a liveness property of Rumur (from every state some
state satisfying it can be reached). With a finite chunk supply it shows
that no reachable state can stall the traffic for good, which the deadlock
check alone cannot, because idle words are always enabled. Its proof is
slow, so it runs on two smaller configurations.

The properties of the slot model are listed below.

.. table:: Slot model properties

   ==============================  ================================================
   property                        check
   ==============================  ================================================
   slot in one state               a slot in the partition FIFO or the reservation
                                   register is reserved to that port at the top and
                                   nowhere else; a queued or handed send slot is in
                                   exactly one list of its own port
   quota                           no port holds more receive slots than its quota
   credit                          a header finds a slot reserved to its port at the
                                   head of the FIFO; words and verdicts arrive only
                                   for slots reserved to their port
   staging                         no word is staged into an entry that has not
                                   drained, nor beside a staged word of its slot
   read order                      no read takes a bank while a word of its slot is
                                   staged for that bank, unless the slot was released
                                   during the read
   same-cycle rules                a reservation never takes a slot released in the
                                   same cycle, an allocation never takes a slot freed
                                   in the same cycle, a row is never accepted without
                                   a free send slot
   progress                        every port can be given a receive slot, every
                                   read finishes, the router can always be given a
                                   free slot, and every queued chunk can be sent
   ==============================  ================================================

4. Runs and results
===================

The configurations run by ``run.sh`` are listed below with their results
(four threads, generated with ``--pack-state off``). B sends no chunks except
in ``link_both``. The last four runs keep one rule as the interface
specification states it and pass only when the checker reports the expected
error, which shows that the model still finds each counterexample of
section 5.

.. table:: Runs

   ================  ===========================================  ==========  ======  ===========
   run               settings                                     states      time    result
   ================  ===========================================  ==========  ======  ===========
   link_restart      2 resets, no faults, run of 1                33,932,218  158 s   pass
   link_faults       3 faults, no resets                          27,992,640  173 s   pass
   link_mixed        1 reset, 1 fault, run of 1                   25,982,079  134 s   pass
   link_both         chunks both ways, no resets or faults         7,161,771   40 s   pass
   link_settle_r     1 reset, progress                             2,516,879   49 s   pass
   link_settle_f     1 fault, progress                             1,756,785   39 s   pass
   slots_receive     receive window, progress                        263,803   63 s   pass
   slots_send        send window, progress                             1,249    1 s   pass
   link_no_quiet     2 resets, no quiet time                             --      1 s   finding 5.1
   link_stale        1 core reset, no quiet time                         --      1 s   finding 5.2
   link_no_hold      1 reset, chunks handed during a restart             --      0 s   finding 5.3
   slots_no_lock     receive window without the interlock                --      0 s   finding 5.5
   ================  ===========================================  ==========  ======  ===========

The whole set takes about 11 minutes. No run found an error with the rules
of section 6 in place.

5. Findings
===========

Each finding is given as the shortest trace that the checker printed, the
rule that removed it and the directed test that covers it. Findings 5.1 to
5.4 are faults of the link protocol as the interface specification states
it (section 6.6). Finding 5.5 confirms a rule that the design already has.

5.1 Renumber request lost in a hunt
-----------------------------------

A core reset of A while B hunts can leave B with its old numbering.

1. A is reset and sends requests with renumber set.
2. B has a lane reset and hunts. The renumber requests are taken as part of
   its run of control words and ignored.
3. B sends a plain request. A takes it in request and moves to confirm, so
   it sends no further renumber request.
4. B takes A's confirm. Its acknowledge (last accepted 7 in A's new
   numbering) frees frames of B's old numbering that A never received.

The checker reports an acknowledge of a frame that was never queued. With
frames queued, they are freed without being accepted and lost. The fix is
the quiet time of section 6, rule 1. Directed test:
``model_renumber_lost_in_hunt``.

5.2 Old frame taken after a core reset
--------------------------------------

A core reset of B while A is sending makes B take A's old frames under its
new numbering.

1. A holds chunks 0 and 1 under numbers 7 and 0, with credit from B.
2. B is reset. It expects number 0 and has no reserved slot yet.
3. B syncs on A's idle words, which A keeps sending because it does not yet
   know of the reset.
4. A's frame 7 is discarded, and A's frame 0 (chunk 1 of the old numbering)
   arrives as the frame B expects.

The checker reports a header that finds no reserved slot. With a slot
reserved, B accepts chunk 1 as its new frame 0, acknowledges it, and the
chunk that A later sends as its new frame 0 is freed without delivery. Old
words also carry acknowledges and credit limits of the old numbering. The
fix is the quiet time. Directed test: ``model_stale_frame_after_reset``.

5.3 Chunk dropped by a second renumber request
----------------------------------------------

A chunk handed to a port during a restart is dropped by the peer's next
renumber request.

1. B is reset and sends renumber requests.
2. A takes the first, drops its frames, renumbers and moves to confirm.
3. The top hands A a new chunk.
4. A takes the next renumber request, which drops that chunk and frees its
   slot.

The chunk was created after A knew of B's reset and is lost without ever
being sent. The fix is section 6, rule 2. Directed test:
``model_chunk_dropped_in_restart``.

5.4 Renumber after traffic has started
--------------------------------------

The renumber of a core reset must last until the port leaves request, and
no longer.

1. B is reset. A takes one of its renumber requests and B, after its quiet
   time, moves to confirm and then A to run.
2. A sends frame 0 of the new numbering.
3. B has a transmit reset and goes back to request. If the renumber is kept
   until B runs, its requests carry it again.
4. A takes one, drops frame 0 and renumbers, while B accepts frame 0. The
   two ends now disagree by one number.

The checker reported an accepted frame with a number that its sender no
longer holds. The interface specification states that a lane or transmit
reset restarts without renumber, which would instead lose the renumber when
the reset falls before the peer has taken it. The fix is section 6, rule 3.
Directed test: ``model_renumber_after_transmit_reset``.

5.5 Read before the last words land
-----------------------------------

A slot becomes ready on its verdict, while its last words can still be
staged. Without the interlock the checker finds a read that starts in the
cycle the ready flag rises and takes banks whose words of that slot are
still staged. The interlock of the design specification (section 5) removes
it, and the model shows no other read that overtakes a staged word. Directed test:
``model_read_before_landing``.

6. Rules added by the models
============================

The link model applies three rules that the interface specification must
adopt. Rules 1 and 2 can be switched back in ``link.m`` to reproduce their
findings.

1. After its own core reset, a port stays in request, sends renumber
   requests and ignores every word it receives for a quiet time
   (``QUIET_AFTER_RESET``). The quiet time must be longer than the time the
   peer needs to take one of the requests (a hunt of 67 words included) plus
   the time for every word the peer sent before it to arrive (both transmit
   FIFOs, the lanes and the elastic buffers). The replay timeout is a
   suitable length if the link round trip stays below it. The model ends the
   quiet time exactly when both conditions hold.
2. While its port is in request or confirm, the link controller takes no
   queued chunk from the top (``HOLD_CHUNKS_IN_RESTART``).
3. The renumber of a core reset is kept through lane and transmit resets
   until the port leaves request, and is cleared when it does.

Rule 1 rests on timing. If the peer's receiver hunts through the whole quiet
time, for instance under repeated lane errors, findings 5.1 and 5.2 can
occur again. No rule without a timer can remove them, because an engine
that lost its state cannot tell an old word from a new one, so the bound
must be stated with the quiet time.

7. Decisions
============

The interface specification leaves the points below open. The models
decide them as listed.

.. table:: Decisions

   ===========================================  ==================================================
   point                                        decision in the models
   ===========================================  ==================================================
   words of a hunting run                       ignored, their fields are not taken
   frame in progress at a rewind                cut; the receiver counts the next words into it
   timed replay during a frame                  the frame is finished before the filler words
   slot freed while its frame is being sent     the frame is finished; it no longer names a chunk
   acknowledge of a renumber request            frees nothing, as every frame is dropped
   confirm received in run                      no state change, its fields are taken
   frames received in request or confirm        taken as in run
   leaving request                              only after the port has sent one request word,
                                                since its receiver hunts first
   acknowledge beyond the queued frames         an error (a message no state expects)
   reservation quota                            counted at the start of the cycle, so a release
                                                frees quota from the next cycle
   ready flag                                   raised on the verdict; reads wait on the
                                                staged-word interlock
   idle word identical to the one queued        not queued behind it, as the receiver cannot
                                                tell the two from one later idle
   ===========================================  ==================================================

8. Limits
=========

The models leave out the following. Markers and deskew are not modelled,
since in sync a marker only counts toward a run. Data values, CRCs and row
counts are abstracted to the chunk identity and a pass or fail. The link
model bounds each run to the budgets of section 4, and has B send chunks
only in ``link_both``, where no faults or resets occur. A run with chunks in
both directions and a reset did not finish within five minutes. The slot
model checks the two windows separately, uses one boundary register stage
instead of two, models no backpressure on the row stream and no send-bank
rotation, and lets the matmul request and release any ready slot at any
cycle. Progress is proved only in ``link_settle_r``, ``link_settle_f`` and
both slot runs.
