======================================
Osuna-A2A design review record
======================================

1. Scope
========

The architecture was reviewed before design work by reviewers who had only
the requirements and the plan, and a second set of cases was read against
the plan later. A later change of the top's south edge, the lane port
budgets and the clock slew limit was reviewed in the same way. Each finding
below was worked through a concrete case. Every fix is part of the
interface and design specifications, and each finding is covered by a
named testbench run, model or flow run of this repository. Testbench runs
are named by their ``+test`` plusarg.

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

4. Review of the south edge, port budgets and clock slew
========================================================

The change stands the partition row on a strip of lane port buffers,
shares each lane budget between the top's buffer and the partition, moves
the lane arcs of the partition's views to the mean register arrival and
limits clock-path slew to 80 ps at SS, as first proposed. Its timing cases were read on the
routed partition of run p14 at SS and FF with the sign-off derates, alone,
through its views and as a netlist under a top of one copy that holds the
strip's lane buffers but no top wiring. Slew was also read at TT, and the
grid cases were worked on a scratch floorplan with the top's grid script.
Cases 1 to 5 failed. Their fixes are in the constraints, the top's flow,
the flat timing check and the design specification (runs p15 and t18).

The cases and their results are listed below.

.. table:: Review of the south edge, port budgets and clock slew

   ==  =========================================================  ========  ==========================================================  ============================================
   #   failing case                                               severity  fix                                                         covered by
   ==  =========================================================  ========  ==========================================================  ============================================
   1   In shift, flat timing counts the lane-side chain heads     serious   The flat check carries the partition's case analysis into   flat timing own check, shift, SS and FF
       and lane data inputs from the port edge and captures them            every copy and counts each copy's lane port groups from     (run t18)
       on the scan clock at their registers, but the partition              the register nearest their mean arrival, the reference of
       now repairs their hold only against the mean. On a top of            sign-off, since the clock on the lane clock ports reaches
       one p14 copy, whose scan clock reaches the copy through              no register of a linked copy. The scan flops' checks on D
       one BUFx12, scan_in[1] reads hold -63.8 ps at FF and                 are left out in shift, where the Liberty shows the next
       -76.7 ps at SS, and all 128 lane data inputs fail (worst             state free of D. The skew between a partition's core and
       -108.3 ps, rx_data_1[62], SS). The views read +47.7 and              lane domains in shift (up to 390 ps at SS) stays, and
       +113.0 ps.                                                           would matter only in a capture cycle, which is not a
                                                                            signed-off mode.
   2   The views and flat timing do not agree. The views move     moderate  None in the views, which cannot hold the top's clock path.  view-against-flat table of the own checks,
       the lane arcs by the mean insertion behind the partition             The design specification, section 10, gives the causes of   both modes, SS and FF (run t18)
       pin, but the top counts from its port, ahead of its own              each difference by port class, and flat timing rather than
       clock path (port drive and BUFx12, 26.0 ps at SS), and               the top's timing on views judges the lane ports.
       flat timing counts from the derated arrival of a
       reference register. On p14 the views read lane input
       setup 43 to 44 ps better than flat timing and transmit
       output setup 38 to 48 ps worse at SS, and hold at
       rx_data_1[53] 12.3 ps better at FF (49.7 against 37.4
       ps).
   3   The top's buffer shortens the minimum delay. The           moderate  The top's lane buffer is now the BUFx2_ASAP7_75t_R that     flat timing own check, func, FF and SS
       partition models its lane input driver as a                          the partition's constraints name as the driver, so both
       BUFx2_ASAP7_75t_R, but the top's BUFx4_ASAP7_75t_L drives            levels repair hold against the same edge (runs p15, t18).
       the pin faster and with a sharper edge. At rx_data_1[51]
       (FF) the partition reads hold 51.8 ps, the views 50.3 ps
       and flat timing 38.1 ps, and lane 1 loses up to 24.0 ps
       at SS. A bit closed at the partition's 8 ps repair margin
       fails flat timing by about 6 ps.
   4   The top's 30 ps share is used up. Its BUFx4_ASAP7_75t_L    minor     The top keeps 40 ps of the 400 ps and the partition takes   flat timing own check, func, SS
       takes 29.5 ps at SS and the port drive 1.8 ps before any             440 ps outside. The BUFx2 takes 34 to 38 ps at SS
       top wire, against the 15 to 20 ps stated. On p14 flat                (design specification, section 10; run p15).
       top wire, against the 15 to 20 ps stated. On p14 flat
       setup on lane 0 is up to 0.1 ps below the partition's own
       figure, so no reserve is left. No path fails, with 252 ps
       of lane input setup slack.
   5   The SS to TT slew ratio at the register clock pins of p14  moderate  Each level's limit is 60 ps times the smallest ratio of     clock-slew own check at SS and FF; sign-off
       falls to 1.32 (u_frame_builder.s1_word_q[27], 45.8                   its tree buffers: 78 ps in the partition (BUFx12, 1.30)     clock-pin slew at TT, runs p15 and t18
       against 34.7 ps), at tree buffer inputs to 1.23, and the             and 73 ps at the top (BUFx24, 1.22). Sign-off reads
       BUFx12_ASAP7_75t_SL fall edge gives 1.30 at 90 fF. A                 register clock pins at TT against 60 ps.
       clock pin at 80 ps at SS then reads 60.7 to 65 ps at TT
       (80/1.33 is already 60.2 ps). Sign-off fails it there,
       while the own check, run at SS and FF only, passes it.
   6   A partition has 262 south pins (256 data, 3 resets, 3      held      None for the plan. The design specification, section 11.2,  floorplan check in CI (port strip, strip
       clocks), and their buffers take 100.5 um of row, 4.8% of             should give 262 buffers and 5% of the rows instead of       cells, lane buffers within 3 um of their
       the 16 rows left beside the halo. Placed at y = 4.40 um              about 259 and a quarter.                                    pins)
       under pins 0.480 to 0.528 um apart, the 0.378 um BUFx4
       cells fit in lane order in one row, and a BUFx12 or a tap
       moves its neighbours by less than 1 um.
   7   34 of the 1,048 lane pins lie on the track of a core M5    held      None. The grid script's note that the partitions lie below  top detailed route and grid checks of run
       strap. With the top's grid script on a scratch floorplan             the core is out of date.                                    t14
       the straps run from the core edge and stop at 6.23 um
       (VDD) and 6.50 um (VSS), 2.1 um under the partitions, so
       these nets step one track aside on M4 and reach their
       pins. The straps feed the strip's rails, and the core M7
       stops at the partitions, whose own M7 covers them.
   8   With the top's BUFx12 the largest lane or transmit clock   held      None. The partition's own 350 ps from its pin leaves out    clock-tree own check at the top, from the
       insertion from the top port is 237.4 ps at SS (tx_clk,               the top's 26 ps, which the top's check from the port        port
       p14, flat), of which the port drive and the BUFx12 take              covers.
       26.0 ps, against 350 ps.
   9   Channels are 8.64 um, under 10 um. Rows from 8.64 to       held      None.                                                       floorplan check in CI (channels, partition
       74.52 um are removed across the core before the taps go                                                                          row free of cells)
       in, so no tap, filler or buffer stands in a channel or at
       a row end.
   10  Setup and recovery arcs move by the mean register arrival  held      None. The clock-tree-path arcs are listed as kept, so a     flat timing own check, func, SS and FF
       T of their clock, and hold, removal and clock-to-output              view that gives them a related pin still keeps the real
       arcs by -T, which is the same as counting each lane port             insertion.
       from T. The clock-tree-path arcs carry no related pin and
       keep the real insertion (rx_clk_0 at SS, 186.8 to 250.9
       ps on p14). No clock-to-output arc turns negative (least
       52.9 ps, FF).
   ==  =========================================================  ========  ==========================================================  ============================================

5. Review of release 1.2
========================

Release 1.2 holds a slot release while reads of the slot are still
delivering rows (interface specification, section 5.1). The change was
reviewed with the requirements, the specification and the RTL patch, and
its cases were worked in a standalone simulation of the semaphore table,
the matmul reader and the release hold against a model of the text. The
first RTL took a due release in the same cycle as a protected release of
its slot, and the text allowed either outcome (case 1). The RTL and the
text were changed, and the cases below were run again on the changed RTL
with no mismatch, in eight random runs of 100,000 cycles and twelve of
60,000 with other traffic mixes.

Run e1 was then reviewed, which gave findings 4 to 6. The findings are
listed below.

.. table:: Review of release 1.2

   ==  =========================================================  ========  ==========================================================  ============================================
   #   failing case                                               severity  fix                                                         covered by
   ==  =========================================================  ========  ==========================================================  ============================================
   1   Read A of slot 0 is accepted, release R1 is held by it,    serious   The lowest due slot is staged one cycle ahead of the        ``+test=directed``, case "due held again";
       read B is accepted, and A's last row is taken. In the                channel. A protected release that names the staged slot     early releases in ``+test=workload`` and
       cycle in which R1 becomes due and takes effect, release              stops it and joins it, and the text says so: nothing        ``+test=tails``
       R2 of slot 0 is given to protect B. The RTL dropped R2,              takes effect in that cycle.
       the slot was reserved again, and rows 4 to 15 of B came
       from the next frame.
   2   The table of requests that meet (interface                 minor     Both rows give the release 1.2 outcome.                     ``+test=directed``, release cases
       specification, section 8) still gave release 1.1's
       outcome for a release during a read and for a release
       and a reservation of one slot.
   3   The pass and held registers took a 32-to-1 selection of    serious   The port's release is compared with the list and the        ECO timing of the release paths (run e1)
       the ready flags by the release pins, and the due slot                acceptance registers alone, and the ready flags are read
       was found from the list in the cycle that fed the                    one cycle later. The due flag is registered, and the
       channel. Synthesis of the unit alone missed 943 ps by 44             lowest due slot is staged, so a held release takes effect
       ps before layout.                                                    in cycle l+3.
   4   Every cell that run e1 added was named u_rel_hold.*, the   minor     Repair cells on the hold's nets are u_rel_hold_repair.*     ``make eco-layout`` summary (run e4)
       hold buffer on a scan hop of release 1.1 too, so the                 and hold buffers on release 1.1's paths eco_hold_fix*.
       hold's own cells could not be told from repair buffers               The ECO's summary counts the three apart, and the
       or from fixes of release 1.1's paths.                                frozen configuration describes each name.
   5   Due releases of slots 15 to 31 were reached only by        minor     A directed case takes slot 15 and every slot of ports 2     ``+test=directed``, case "due upper slots"
       random runs of the release hold's own testbench.                     and 3 as due releases in slot order, each of 15 to 30
                                                                            staged while a higher slot is due, and checks it.
   6   The slot model held two reads in flight against five in    minor     The hold runs with five reads over three slots, which       ``slots_hold_reads5`` and its three
       the design.                                                          finishes in 19 minutes; over four slots three reads took    rule-off runs (protocol models, section 4)
                                                                            21 minutes and more would take hours.
   ==  =========================================================  ========  ==========================================================  ============================================
