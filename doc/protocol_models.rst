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
rotation, the matmul reads with their staged-word interlock and the slot
release of release 1.2.

Both models are checked by the explicit-state checker Rumur. The script
``model/murphi/run.sh`` (``make model``) builds and runs every configuration listed in
section 4, and takes the build folder as its first argument. It needs the
Debian package ``rumur`` and uses four threads per run.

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

The restart follows section 6.6 of the interface specification and the link
controller. The sender counts the frames of its queue that it has sent at
least once, which in the RTL are those whose header the transmit side has
reported as sent. Every restart state
other than run rewinds the sender, and a port that takes a renumber request
sets its peer-renumber flag until it runs again.

Faults are applied to the word at the head of a channel. It can be lost, or
corrupted into a word that is neither a valid header nor a control word.
Applying them at the head loses no behaviour, because a word has no effect
before it is taken. Resets are core, lane and transmit resets of either
engine at any point of a run. A transmit reset also loses any number of the
newest words in flight, as it clears the transmit FIFO. The number of
faults and of resets in one run is bounded by a budget (section 4).

The top is reduced to a supply of chunks and a supply of reserved slots. A
chunk can be handed to the port in any restart state. A reservation can
happen at any time below the quota, and an accepted chunk is released at
once. Slots held by ready chunks only delay reservations, which the free
timing of the reservation rule covers.

1.2 Slot model
--------------

The receive side steps one cycle per rule. In a cycle the model accepts a
read, reads banks, takes a last row, releases, frees, reserves, drains the
staging entry of the bank each port owns, takes the words and verdicts of
the last cycle from the boundary register, and advances the partition's
frame. Decisions use the tables at the start of the cycle, so a free or a
reservation is seen from the next cycle. The partition takes a header only
while it holds a reserved slot, as the peer sends one only under credit. A
frame that fails its check leaves its slot at the head of the FIFO, and its
retransmission fills it again.

The send side steps one cycle per rule as well. A router row to a port
without an open chunk takes the lowest free slot, a chunk closes on a row or
on a CLOSE, and each port takes its oldest queued chunk while it has a free
entry. An acknowledge frees the oldest handed chunk of a port, at most one
per port in a cycle.

1.3 Reads and releases
----------------------

The matmul port of the slot model follows section 5 of the interface
specification for release 1.2. An accepted read of a ready slot joins a
list of reads in flight. The oldest read with banks left reads them in two
cycles once the staged-word interlock lets it start, and its rows then wait
for the matmul engine. The last row of the oldest read can be taken in any
cycle after its banks are read, and the read leaves the list in that cycle.
Every read in the list was therefore accepted while its slot was ready, and
has its last row taken in the present cycle or later.

A release of slot ``s`` counts when ``s`` is ready and no release of ``s``
took effect in the cycle before. It is protected when the list holds a read
of ``s``, and it passes straight through when the list holds no read of
``s`` and no read of ``s`` is accepted in the same cycle. The outcomes in
the model are listed below.

.. table:: Release outcomes

   ===================================  ==========================================
   release                              outcome
   ===================================  ==========================================
   counts, passes straight through      takes effect in its own cycle and drops a
                                        held or due release of its slot
   counts, protected                    held; every read of its slot in the list
                                        is marked, and a held or due release of the
                                        slot is joined and held again
   ignored, passes straight through     no release takes effect in its cycle
   ignored, does not pass               none
   held, reads end in cycle ``l``       due three cycles later, in ``l+3``
   lowest due                           takes effect unless a release passes
                                        straight through or joins it
   ===================================  ==========================================

At most one release takes effect in a cycle. A release that takes effect in
cycle ``e`` leaves its slot ready in cycle ``e+1`` and frees it at the end
of that cycle, so the slot can be reserved and leaves its port's quota from
cycle ``e+2``. A core reset returns the model to its start state, which
drops every held and due release and frees every slot.

Two inputs are left out because they add no behaviour. An ignored release
that does not pass straight through, or one given while no release is due,
acts as a cycle without release. A read of a slot that is not ready gives
no rows, and with a release of the same slot it too acts as a cycle without
release.

The constants that switch one part of the rule off are listed below. Each
has an expected-error run (section 5.7).

.. table:: Release switches

   ================  =========================================================
   constant          when false
   ================  =========================================================
   ``RELEASE_12``    a release that counts takes effect in its own cycle, as
                     in release 1.1
   ``DUE_WAITS``     a due release that cannot take effect in its first due
                     cycle is dropped
   ``DUE_DROPPED``   a held or due release stays after a release of its slot
                     has taken effect
   ================  =========================================================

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
   control-word run          67                    2 (1 in four runs)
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

The model has no clock, so a word can wait in a channel while any number of
words pass in the other direction. The link round trip is therefore not
bounded by the hunt, which matters for finding 5.6.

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
   reads in flight           5                     2 (1 with staging; 5
                                                   over 3 slots)
   rows of a read            1 to 16               last row only
   ========================  ====================  ======================

The design figure for reads in flight is that of the design specification,
section 6.1. Two reads are the fewest with which a release is protected by
reads of different ages. With staging and two reads the receive side ran
past 6.8 million states without finishing. The runs with two reads
therefore leave out the staging registers (words land in the cycle they
arrive), and the runs with staging keep one read. Staging only delays words
and, through the interlock, reads. ``slots_hold``, ``slots_settle`` and
``slots_hold_settle`` also leave out frames that fail their check, which
only delay a fill.

The design holds up to five reads in flight, and ``slots_hold_reads5``
checks the release hold with five, over three slots a window. Over four
slots, three reads took 6.9 million states and 21 minutes in a run outside
the set, and the count
grew about seven times for each read added, so four or five reads over
four slots were not run. The hold of a slot depends on the other slots'
reads only through their place in the list, so three slots with five
reads give every order of five reads of one or two slots (such as s, t,
s, t, s with two held releases), reads of an earlier fill beside marked
reads of the new one, two due releases for the lowest-first choice and a
slot that is not ready. They do not give four slots in use, both ports at
full quota or more than three due releases to order. This is an argument
from the model's structure, not a proof of symmetry, and progress is
checked with two reads only.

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
                                   sender has not sent, except an old one that
                                   reaches a port with nothing sent since its core
                                   reset, which then frees nothing
   data                            an accepted frame carries the chunk its sender
                                   holds under that number, except a frame sent
                                   before the sender's own core reset
   order and exactly once          chunks are accepted in send order, never twice;
                                   a chunk is skipped only after a core reset or a
                                   renumber dropped it
   unsent chunks kept              a renumber never drops a chunk that was never
                                   sent
   restart loss                    a renumber drops a chunk only after a core reset
                                   of the peer that the port has not yet taken
   credit                          a header with the expected number always finds a
                                   reserved slot
   numbering                       when both ends run, the receiver's last accepted
                                   number lies within the sender's sent frames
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
                                   staged for that bank, unless the slot was freed
                                   after the read was accepted
   protected reads                 no slot is reserved, and no word is written to it,
                                   while a read of it is unfinished that a release
                                   which counts protected
   pending release                 a release that counts and has not taken effect is
                                   held or due and keeps its slot ready; a release
                                   held for reads has a marked read in the list
   released once                   a release takes effect only for a ready slot
                                   whose release did not take effect in the cycle
                                   before
   same-cycle rules                an allocation never takes a send slot freed in
                                   the same cycle, a row is never accepted without a
                                   free send slot
   progress                        every port can be given a receive slot, every
                                   read finishes, every release that counts takes
                                   effect, the router can always be given a free
                                   slot, and every queued chunk can be sent
   ==============================  ================================================

The protected-read check reads the guard of each read, which is set when a
release that counts is given while the read is in the list, whatever the
release rule does with it. Every receive run must also reach the cases
listed below, each a cover statement of the model. A case that is not
reached fails the run.

.. table:: Release cases reached

   ==================================================  =========================
   case                                                runs
   ==================================================  =========================
   release held                                        all
   release joins a held one                            all
   release joins one whose reads have ended            all
   release joins the lowest due one                    all
   release held by a read in its last row              all
   due release waits                                   all
   ignored release keeps a due release waiting         all
   held release dropped by a release that passes       all
   two releases due                                    all
   read accepted after its slot's release took effect  all
   read of an earlier fill protects a release          with backpressure
   ==================================================  =========================

4. Runs and results
===================

The configurations run by ``run.sh`` are listed below with their results
(four threads, generated with ``--pack-state off``). B sends no chunks except
in ``link_both``. Every link run applies the restart rules of section 6,
the guard of rule 6 included, unless its settings switch one off. Every
slot run except ``slots_send`` checks the receive window, and every one
without progress has the core reset. The runs whose result is a finding
switch one rule off and pass only when the checker reports the expected
error, which shows that the rule removes the counterexample of its finding
in section 5.

.. table:: Runs

   =====================  ===============================================  ==========  ======  ===========
   run                    settings                                         states      time    result
   =====================  ===============================================  ==========  ======  ===========
   link_restart           2 resets, no faults, run of 1                    35,487,461   209 s  pass
   link_faults            3 faults, no resets                              29,312,220   204 s  pass
   link_mixed             1 reset, 1 fault, run of 1                       28,306,811   184 s  pass
   link_both              chunks both ways, no resets or faults             7,161,771    46 s  pass
   link_settle_r          1 reset, progress                                 3,103,204    71 s  pass
   link_settle_f          1 fault, progress                                 1,834,577    45 s  pass
   link_renumber_each     2 resets, run of 1, every renumber request acts  35,495,901   213 s  pass
   slots_receive          one read, staging, no backpressure, core reset    1,372,915   135 s  pass
   slots_hold             two reads, no staging, core reset                   920,490   160 s  pass
   slots_settle           one read, staging, no backpressure, progress        739,819   204 s  pass
   slots_hold_settle      two reads, no staging or backpressure, progress     264,490   111 s  pass
   slots_send             send window, progress                                 1,249     0 s  pass
   link_open_request      1 core reset, rule 1 off                                 --     1 s  finding 5.2
   link_plain_request     2 resets, rule 2 off                                     --     1 s  finding 5.1
   link_drop_unsent       1 reset, rule 3 off                                      --     0 s  finding 5.3
   link_reset_clears      2 resets, rule 4 off                                     --     0 s  finding 5.4
   link_clear_in_run      3 resets, run of 1, rule 5 off                           --    57 s  finding 5.4
   link_no_guard          2 resets, rule 6 off                                     --     7 s  finding 5.6
   slots_no_lock          receive window without the interlock                     --     0 s  finding 5.5
   slots_no_hold          two reads, no staging, release 1.1 rule                  --     0 s  finding 5.7
   slots_due_once         two reads, no staging, due releases never wait           --     0 s  finding 5.7
   slots_due_kept         two reads, no staging, due releases kept                 --     0 s  finding 5.7
   slots_hold_reads5      five reads, three slots, no staging, core reset   7,809,513  1223 s  pass
   slots_no_hold_reads5   as slots_no_hold, five reads, three slots                --     0 s  finding 5.7
   slots_due_once_reads5  as slots_due_once, five reads, three slots               --     1 s  finding 5.7
   slots_due_kept_reads5  as slots_due_kept, five reads, three slots               --     1 s  finding 5.7
   =====================  ===============================================  ==========  ======  ===========

The whole set took 51 minutes 49 seconds (commit c3ec8ac), one run at a
time with four threads each, beside other runs on the machine. No run found an
error with the rules of section 6 and the release rule of release 1.2 in
place. The times of the failing runs vary from run to run, because the four
threads race to the first error. For the same reason the checker reports
one of two traces of findings 5.1 and 5.6, so ``link_plain_request`` and
``link_no_guard`` accept either error.

``link_clear_in_run`` needs a third reset, because a port keeps its own
renumber into confirm only when both ends had a core reset (rule 2).

The receive window was checked in one run before release 1.2, with 263,803
states and progress in 62 s. With the list of reads, the hold, the three
cycles to a due release and backpressure on the last row, the same
configuration has 1,957,623 states and takes 223 s without progress. The
receive window is therefore checked in the four runs of the table, and
backpressure only in ``slots_hold``.

The budgets of the passing runs are those of the first version of the
model. Its state counts are compared below with the present ones. The
growth comes from the count of sent frames, the rewind on entering a
restart state and the words lost at a transmit reset.

.. table:: States against the first model

   ================  ==========  ==========  ======
   run               first       present     change
   ================  ==========  ==========  ======
   link_restart      33,932,218  35,487,461  +4.6 %
   link_faults       27,992,640  29,312,220  +4.7 %
   link_mixed        25,982,079  28,306,811  +8.9 %
   link_both          7,161,771   7,161,771  0
   link_settle_r      2,516,879   3,103,204  +23 %
   link_settle_f      1,756,785   1,834,577  +4.4 %
   ================  ==========  ==========  ======

5. Findings
===========

Each finding is given as the trace that the checker printed, the rule that
removes it and the directed test that covers it. Findings 5.1 to 5.4 were
found against the first restart rules of the interface specification, and
the rules that it has adopted since answer them. Finding 5.5 confirms a
rule that the design already has. Finding 5.6 remains with the adopted
rules and is removed only by the guard of rule 6, which the interface
specification does not yet state. Finding 5.7 confirms the release rule of
release 1.2.

5.1 Renumber request lost in a hunt
-----------------------------------

A core reset of A while B hunts can leave B with its old numbering.

1. A is reset and sends requests with renumber set.
2. B has a lane reset and hunts. The renumber requests are taken as part of
   its run of control words and ignored.
3. B sends a plain request. A takes it in request and moves to confirm, so
   it sends no further renumber request.
4. B takes A's confirm. Its acknowledge (last accepted 7 in A's new
   numbering) covers a frame that B never sent in its old numbering.

The checker reports an acknowledge of a frame that was never sent. With
frames sent, they are freed without being accepted and lost. In some runs
it first reports the invariant ``running ends agree on the numbering``,
where A runs after a plain request in its new numbering while B keeps the
old one. Rule 2 removes it, as A takes the plain request for its fields and
stays in request until B has taken a renumber request (run
``link_plain_request``). Directed test: ``model_renumber_lost_in_hunt``.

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
reserved, B accepts chunk 1 as its new frame 0, and old idle words and
headers also carry acknowledges and credit limits of the old numbering.
Rule 1 removes it, as B in request writes no frame and takes no field from
a header or idle word (run ``link_open_request``). Directed test:
``model_stale_frame_after_reset``.

5.3 Unsent chunk dropped by a renumber
--------------------------------------

A renumber that drops every unacknowledged frame also drops chunks that
were never sent.

1. The top hands A a chunk. A has no credit for it yet.
2. B is reset and sends renumber requests.
3. A takes one and drops its whole queue, so the chunk is lost without ever
   being sent.

In the first model the same loss appeared for a chunk handed to A during
the restart and dropped by B's next renumber request. Rule 3 removes both,
as a renumber drops only the frames sent at least once and keeps the others,
numbered from 0 (run ``link_drop_unsent``). Run ``link_renumber_each``
lets every renumber request act and passes, so the model needs no
once-per-restart limit once unsent chunks are kept. The RTL has the limit
(``peer_renumber_q``), and the model keeps it. Directed test:
``model_chunk_dropped_in_restart``.

5.4 Renumber lost or repeated around a lane or transmit reset
-------------------------------------------------------------

The own renumber of a core reset must last until the port leaves request,
and no longer. One trace shows each bound.

The first trace has a lane reset that clears it (run ``link_reset_clears``).

1. A is reset and has a lane reset before B has taken a renumber request.
2. A sends plain requests. B takes one, keeps its old numbering, and A's
   acknowledge (last accepted 7) covers a frame that B never sent.

The second trace keeps it until the port runs (run ``link_clear_in_run``).

1. B and then A are reset. B takes A's renumber request and moves to
   confirm, A takes B's confirm and runs.
2. A sends frame 0 of the new numbering.
3. B has a lane reset before it runs, and its requests carry renumber again.
4. A takes one and drops frame 0, although B kept its state.

Rules 4 and 5 remove them. Lane and transmit resets keep the own renumber,
and it is cleared when the port leaves request. Directed test:
``model_renumber_after_transmit_reset``.

5.5 Read before the last words land
-----------------------------------

A slot becomes ready on its verdict, while its last words can still be
staged. Without the interlock the checker finds a read that starts in the
cycle the ready flag rises and takes banks whose words of that slot are
still staged. The interlock of the design specification (section 5) removes
it, and the model shows no other read that overtakes a staged word.
Directed test: ``model_read_before_landing``.

5.6 Old restart word after a core reset
---------------------------------------

With the adopted rules, a port can leave request after its core reset on a
confirm or a renumber request that its peer sent before taking any of the
port's renumber requests. The checker prints one of two traces. The first
has an old confirm and breaks the invariant ``running ends agree on the
numbering``.

1. A has a transmit reset and sends a plain request. B takes it and moves
   to confirm.
2. A takes B's confirm and runs. B goes on sending confirm words until it
   takes A's idle word.
3. A is reset. B's confirm words are still in flight, and A takes one
   after its hunt.
4. A runs with sequence number 0 next while B runs on its old numbering and
   has not yet taken A's renumber request.

The second has an old renumber request and ends in the error ``header
finds no reserved slot``.

1. A is reset. B takes its renumber request and sends confirm words with
   credit for one slot.
2. B is reset. A takes B's confirm, which was sent before the reset, and
   runs with that credit.
3. B takes one of A's renumber requests, sent before A knew of B's reset,
   and leaves request for confirm.
4. A sends frame 0 under the old credit. B has no reserved slot for it, and
   with a slot it would number the frame in a restart that A has not yet
   seen.

Both traces need the old word to arrive after the hunt of the reset port,
which takes a link round trip longer than the reset and the 67-word hunt
together. The interface specification bounds neither the round trip nor the
lane latency. No rule without a timer removes the fault, because a port that
lost its state cannot tell a word that its peer sent before the renumber
request arrived from one sent after. The smallest change found is the guard
of rule 6. Run ``link_no_guard`` shows the traces with it switched off. The
directed test ``model_old_restart_word`` describes the case. It has not been
run, and the present RTL is expected to fail it.

5.7 Release during a read
-------------------------

The release rule of release 1.2 (interface specification, section 5.1)
shows no counterexample in the runs of section 4. Three expected-error runs
show what its parts guard against. With the hold switched off
(``RELEASE_12`` false, run ``slots_no_hold``) the checker finds the case
that release 1.2 was made for.

1. Slot 2 becomes ready. The matmul engine requests a read of slot 2 and
   releases the slot in the same cycle.
2. The release takes effect at once, and the slot is freed at the end of
   the next cycle while the read waits for its last row.
3. Slot 2 is reserved again before the read has delivered its last row.

With due releases dropped when they cannot take effect at once
(``DUE_WAITS`` false, run ``slots_due_once``), a release held by a read of
its slot becomes due in a cycle in which a release of another slot passes
straight through. The due release is lost, and its slot stays ready with a
release that counted and never takes effect (invariant ``counted release
kept until it takes effect``).

With a held release kept after a release of its slot has taken effect
(``DUE_DROPPED`` false, run ``slots_due_kept``), a release of a slot is held
by a read of it. In the cycle after the read's last row a further release
of the slot passes straight through and takes effect. The held release
becomes due two cycles later and takes effect as well (error ``slot freed
twice for one fill``).

The directed tests ``model_release_during_read`` (the edge cases of the
rule on one read) and ``model_due_release_order`` (two due releases, a drop
and a join) describe the cases at the pins. Neither has been run.

6. Restart rules
================

The link model applies the restart rules listed below. Rules 1 to 5 are
those of section 6.6 of the interface specification and of the link
controller. Rule 6 is added by the model, and the interface specification
and the RTL must still adopt it. Each rule can be switched off in
``link.m``.

.. table:: Restart rules

   ====  ============================================  ==========================  ==============
   rule  rule                                          constant                    answers
   ====  ============================================  ==========================  ==============
   1     a port in request takes only request and      ``RESTART_WORDS_ONLY``      5.2
         confirm words, and writes no frame
   2     a port with its own renumber leaves request   ``HOLD_FOR_RENUMBER``       5.1
         only on a confirm or a renumber request
   3     a renumber drops only the frames sent at      ``DROP_SENT_ONLY``          5.3
         least once, and keeps and renumbers the rest
   4     lane and transmit resets keep the own         ``RESETS_KEEP_RENUMBER``    5.4
         renumber
   5     the own renumber is cleared when the port     ``CLEAR_RENUMBER_ON_EXIT``  5.4
         leaves request
   6     after its core reset, a port leaves request   ``REQUEST_GUARD``           5.6
         on a confirm or a renumber request only once
         a guard time has passed
   ====  ============================================  ==========================  ==============

The renumber of rule 3 acts once per restart (``RENUMBER_ONCE``), as in the
RTL. The model passes without that limit.

The guard of rule 6 starts at the release of the core reset. It must be
longer than the link round trip, from the port's first renumber request to
the peer and the peer's words back to the port, with both transmit FIFOs,
the lanes, the elastic buffers and the peer's restart decision. A peer whose
receiver hunts in confirm (after a header that fails its check) sends
confirm words for one further hunt, so the guard must also cover a hunt of
67 words at the peer. During the guard the port still takes the fields of
request and confirm words and acts on a renumber request. The model ends the
guard exactly when every confirm and renumber request that the peer sent
before taking one of the port's renumber requests is gone. Repeated lane
errors at the peer can stretch that time beyond any guard, as with any timed
rule.

Plain requests are left out of the guard, because rule 2 already holds the
port. A guard over every restart word would make rule 2 redundant. With
such a guard and rule 2 switched off, the configuration of
``link_plain_request`` passed (53,225,920 states, 265 s).

7. Decisions
============

The interface specification leaves the points below open. The models
decide them as listed.

.. table:: Decisions

   ===========================================  ==================================================
   point                                        decision in the models
   ===========================================  ==================================================
   words of a hunting run                       ignored, their fields are not taken
   header received in request                   counted as a frame that is never accepted
   timed replay during a frame                  the frame is finished before the filler words
   slot freed while its frame is being sent     the frame is finished; it no longer names a chunk
   acknowledge of a renumber request            frees nothing, as the peer's numbering is new
   negative-acknowledge count at a renumber     cleared, as the peer's count is cleared
   confirm received in run                      no state change, its fields are taken
   frames received in confirm                   taken as in run
   entering request or confirm                  rewinds the sender
   leaving request                              after a hunt, only once the port has sent one
                                                request word
   acknowledge beyond the sent frames           an error (a message no state expects), except as
                                                in section 3
   reservation quota                            counted at the start of the cycle; a released
                                                slot leaves it from the second cycle after its
                                                release takes effect
   ready flag                                   raised on the verdict; reads wait on the
                                                staged-word interlock
   last row in the cycle of a release           the read still has its last row to come, so the
                                                release is protected and does not pass straight
                                                through
   lowest due release joined by the port        no release takes effect in that cycle, not even
                                                the next due one
   read of an earlier fill still in the list    protects a release of the slot's next fill, as
                                                the rule does not name the fill
   idle word identical to the one queued        not queued behind it, as the receiver cannot
                                                tell the two from one later idle
   ===========================================  ==================================================

The models cut a frame in progress at a rewind, and the receiver counts
the next words into it. The design finishes the frame in flight instead
(interface specification, section 6.4): only a reset of the transmit side
or core cuts a frame, and no frame data follows the cut until the link has
restarted. The models therefore do not check the order of words that the
design sends at a rewind.

8. Limits
=========

The models leave out the following. Markers and deskew are not modelled,
since in sync a marker only counts toward a run. Data values, CRCs and row
counts are abstracted to the chunk identity and a pass or fail. A header
stands for the fetch of its frame, so a frame fetched and then dropped from
the send buffer before its header goes out is not modelled. The RTL also
holds back every frame at or below the peer's stored acknowledge. The model
stores no acknowledge. An old one that reaches a port in request frees
nothing, and the word that ends request replaces it, as in the RTL. A core
reset delivers the words already in flight. Losing the newest of them as
well adds no state, as was checked on ``link_restart`` and ``link_mixed``.

The link model bounds each run to the budgets of section 4, and has B send
chunks only in ``link_both``, where no faults or resets occur. A run with
chunks in both directions and a reset did not finish within five minutes.
The slot model checks the two windows separately, uses one boundary
register stage instead of two, models only the last row of each read and no
send-bank rotation, and lets the matmul request any ready slot and release
any slot at any cycle. Two or more reads in flight and backpressure on the
last row are checked only without staging, five reads only over three slots
and without progress, and frames that fail their check only in
``slots_receive``. Progress is proved only in ``link_settle_r``,
``link_settle_f``, ``slots_settle``, ``slots_hold_settle`` and
``slots_send``.
