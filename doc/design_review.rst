======================================
Osuna-A2A design review record
======================================

1. Scope
========

The architecture was reviewed before design work by reviewers who had only
the requirements and the plan, and a second set of cases was read against
the plan later. Each finding below was worked through a concrete case. Every
fix is part of the interface and design specifications, and each finding is
covered by a named testbench run, model or flow run of this repository.
Testbench runs are named by their ``+test`` plusarg.

2. First review
===============

The findings of the first review are listed below.

.. table:: First review

   ==  =========================================================  ========  ==========================================================  ============================================
   #   failing case                                               severity  fix                                                         covered by
   ==  =========================================================  ========  ==========================================================  ============================================
   1   A 1- to 4-row tail chunk is ready 2 cycles after its last  serious   Staging entries carry a slot tag, and a pair read waits     ``+test=tails`` (1 to 16 rows and 256 B
       word lands, while its staged words can wait 7 cycles for             while any of its banks holds a staged word of that slot.    chunks at every rotation phase), with the
       their banks, so the first pair read returns old data.                                                                            no-overtake assertion on every read
   2   Eight credits plus one reservation per port claim 36 of    serious   Quota of eight slots per port (reserved, filling, ready),   slot model (``make model``);
       32 slots, so a credited header can find no slot.                     and a credit limit of last accepted plus reserved slots.    ``+test=credit`` with a slow matmul engine
                                                                                                                                        releasing in a skewed port order
   3   One pending row per destination accepts the router at 8    serious   A queue of two completed pairs in front of the send         ``+test=workload`` with round-robin and
       rows in 11 cycles when destinations rotate.                          window.                                                     random destinations, FIGURE tx_gbps
   4   Overflow judged through the read pointer fires at the      serious   Overflow judged in core_clk from the synchronized write     ``+test=skew`` at the tolerated skew at
       tolerated skew (depth 8, 3 words).                                   pointer, plus a marker-offset check.                        +300 and -300 ppm, and beyond it
   5   A plain Gray pointer at depth 12 changes three bits at     serious   Codes 4 to 27 of the 5-bit reflected Gray sequence, and an  one-bit assertion in every run
       the wrap, so a sample can read a wrong lap.                          assertion of one-bit steps after the synchronizer.
   6   Go-back-N hangs on a double failure or a lost frame.       serious   Two-bit negative-acknowledge count, one rewind per new      link model (``make model``);
                                                                            value, drop without count, and a replay timer.              ``+test=crc``
   7   A one-sided reset leaves sequence numbers of the two ends  serious   Restart handshake with request and confirm words, and       link model; ``+test=restart``,
       outside each other's windows.                                        renumber only after a core reset.                           ``+test=resets``
   8   The matmul engine never receives the row counts, and a     moderate  Receive header table in the top, presented with every row;  ``+test=tails`` checks counts and rows of
       3-row tail is delivered as 4 rows.                                   rows beyond the count are not presented.                    every delivered chunk
   9   A partition outline at 62% of the scan netlist ends at 67  serious   Outline from the scan netlist's area times 1.2 over 0.62.   floorplan check in CI; utilization on the
       to 77% after repair and the tree.                                                                                                routed partition
   10  An 18 um band between partitions and SRAMs carries 656     serious   Band of at least 45 um, SRAMs grouped by slice.             top global route with no overflow
       tracks against about 1,090 crossbar wires.
   11  set_max_delay -datapath_only does not exist in the timer,  moderate  set_max_delay -ignore_clock_latency with set_false_path     Gray-bus spread report at both corners
       and the spread left out launch clock skew.                           -hold; each pointer register on one leaf buffer.
   ==  =========================================================  ========  ==========================================================  ============================================

3. Second review
================

The cases of the second review, read against the plan, are listed below.
Each of them held for the plan.

.. table:: Second review

   ==  =========================================================  ========  ==========================================================  ============================================
   #   failing case                                               severity  fix                                                         covered by
   ==  =========================================================  ========  ==========================================================  ============================================
   1   Per-expert counts do not say which row goes to which       serious   Each row's 3-bit remote expert index travels in the check   ``+test=tails``, ``+test=workload``: every
       expert when the router interleaves experts.                          word under the CRC, is stored with the slot and given on    row's ``mm_expert`` checked
                                                                            ``mm_expert``.
   2   A 15-row chunk ends on bank 3, so the next chunk's word 0  serious   Frames carry whole row pairs, padded with a zero row, so    ``+test=tails`` with odd row counts at every
       can replace a staged word before its bank turn.                      two words for one staging entry are at least 8 cycles       phase; staging overwrite assertion
                                                                            apart.
   3   After a lost header, payload words can pass as control     serious   A receiver that loses a header or alignment hunts until 67  ``+test=crc`` (corrupted header, timed
       words or markers and acknowledge an unaccepted frame.                consecutive control words or markers; a timed replay and    replay); lane reset during a header
                                                                            a restart send such a run.
   4   A restart after a lost acknowledge delivers an accepted    serious   Lane and transmit resets keep the sequence numbers and the  ``+test=resets``: no chunk lost or
       chunk a second time under a new number.                              last accepted number; restart words carry the acknowledge.  delivered twice
                                                                            Only a core reset renumbers, and then the peer drops its
                                                                            unacknowledged chunks (at most once).
   5   Repeated restart words cannot be told from a new reset,    serious   Request until a restart word returns, then confirm; only a  link model; ``+test=restart``, with core
       so the link restarts forever or hangs.                               request restarts a running link. After a core reset a port  resets on a 300 ns round trip
                                                                            stays in request for 512 core cycles, so that no old
                                                                            confirm ends its restart.
   6   An asynchronously asserted reset reaches synchronous       serious   Each reset synchronizer is followed by two plain stages,    ``+test=reset_sweep`` (assertion swept over
       logic inside its setup window in a running domain.                   which alone drive synchronous resets; the minimum reset     a lane and transmit cycle); crossings check
                                                                            length includes them.
   ==  =========================================================  ========  ==========================================================  ============================================
