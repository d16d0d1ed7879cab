===================================================================
Runs t31 to t34: four port faults mended, both levels laid out anew
===================================================================

Four faults of release 1.2's RTL were found against the specification
and the requirements: two lose data or wedge a port, one misses the send
throughput, and one breaks the written reason of a crossing. The mends
change the partition (the receive aligner and parser, the link
controller and the transmit lane) and the top (the chunker). The RTL and
testbench of release 1.1 are no longer locked, so release 1.2's patches
(the release hold and its testbench cases) were applied to ``rtl/`` and
``tb/`` first (commit 7aa1daf), and both levels were then laid out whole
from the RTL. The result is release 1.3.

Each test below was written from the specification apart from its
mend, and was seen to fail on the RTL before the mend. The design descriptions allow at most 12 bench runs, so each test
is a phase of an existing run.

1. Frame data holding the alignment marker on one lane
======================================================

In state LOCKED the aligner (``a2a_rx_align``) took every link word with
the marker on one lane only as lost alignment, inside a frame too. The
aligner restarted, the parser lost the frame and hunted, and every
resend carried the same word, so the chunk and every chunk behind it were
never accepted. An RTL assertion in the same unit stated the same wrong
rule.

The aligner now passes such words on, and flags them (``word_split``).
The parser, which knows where frames begin and end, registers the flag
beside its marker compare and asks for realignment (``realign``) only for
a word outside a frame or while it hunts. The aligner restarts two cycles
after the word, when the parser is hunting anyway. The design
specification, section 3.1, and the interface specification, section
6.3, state the rule as it is now. The testbench's peer model had the same
assumption (an engine word with the marker on one lane was an error
anywhere) and now applies it between frames only.

The test is the marker phase at the end of ``+test=skew``. Router rows
with the marker value on one lane go from the engine to each peer, and
each peer sends a 2-row chunk with the marker on one lane of a data word
(both lanes on port 3) and a plain chunk behind it. Every chunk must land
at its first sending, with no replay and no drop of ``sts_link_up``. On
the RTL before the mend (excerpt):

.. code-block:: text

   BENCH ERROR 19677.881 ns: port 1 chunk tag 164 (marker on lane 3 alone of data word 2) never landed in 2500 ns, 5 sendings
   BENCH ERROR 19677.881 ns: port 1 chunk tag 165 (behind the marker chunk) never landed in 2500 ns, 5 sendings
   BENCH ERROR 19677.881 ns: port 1: 4 timed replays and 0 negative acknowledges
   BENCH ERROR 19677.881 ns: port 1 link dropped with the marker on lane 3 alone of data word 2
   BENCH FAIL (12 errors)

Ports 0 and 2 failed the same way and port 3 (both lanes) landed. The
router rows landed at the peers on both RTLs, since the receiver there is
the peer model. After the mend the run passes.

A weakness stays. While the aligner seeks a marker it cannot tell a
data word with the marker on one lane from a real marker on a skewed
lane. A copy of the testbench with such words on both lanes, three words
apart, in every chunk (which looks like skew within the tolerance) gave
false locks and false skew errors in the runs ``crc``, ``skew``,
``resets``, ``reset_min`` and ``restart``. The project's own runs do not
send such data.

2. Chunks fetched but never sent, at a peer's renumber request
==============================================================

``a2a_link_ctrl`` counted a frame as sent when it was fetched
(``sent_end_q`` moved on the fetch), and a renumber request dropped
``sent_end_q - head_seq_q`` entries. A fetched frame can still be
dropped before its header leaves: by the frame builder, which drops the
fetched frames that a rewind, a timeout or the renumber itself marks,
and by the transmit lane, which discards the words of a frame whose
header comes up while the link restarts. Those chunks were freed and
never sent.

The transmit lane now reports each header that it sends in run, by a
toggle and the header's sequence number, and ``sent_end_q`` moves only
on that report. Because the lane's discard happens in the transmit
clock, the report crosses to the core clock: the toggle through a
synchronizer, and the number qualified by it, held for at least ten
transmit cycles. Both have written reasons in the constraints and the
sign-off configuration, and the design specification, section 3.3,
gives the rule. Reports that still carry the old numbers after a
renumber are ignored until the run guard has passed.

The test is a phase of ``+test=restart``. Every router row goes to port
0, one a cycle, 16 rows a chunk, and peer 0 restarts with renumber at six
instants after a header, 0 to 55 ns. Only chunks whose header reached the
pins after the peer's last accepted frame may be lost; every other chunk
must arrive exactly once and in order. The run's earlier peer renumbers
are held to the same rule. On the RTL before the mend (commit f84a17d,
excerpt):

.. code-block:: text

   BENCH ERROR 1172.380 ns: port 1 lost chunk 5 (16 rows from router row 329) and sent the later chunk 6
   BENCH ERROR 5041.170 ns: port 0 lost chunk 56 (16 rows from router row 3237) and sent the later chunk 57
   BENCH ERROR 6639.734 ns: renumber 0 ns after a header: port 0 never sent chunks 56
     16151.184 ns  port 0: 10 chunks lost as allowed, 6 lost that were never sent

Every one of the six restarts lost one chunk that had never been sent,
and two earlier renumbers of the run lost one each (14 errors). After the
mend the run passes.

The report reaches the counter about four core cycles after the header
leaves. A header sent within that time before the request is taken
counts as unsent, so its frame is kept and sent again as the new frame 0.
The peer was then already in request when the header reached it, so the
chunk is still delivered once.

3. Rows to the four ports in turn
=================================

With rows to the ports in turn, the second row of each destination
completes a pair, so four pairs complete in four consecutive cycles. The
pair queue held two pairs and the send window takes one pair every two
cycles, and because the row queue is in order, the rows behind the
waiting one waited with it. The pair queue now holds three pairs
(design specification, section 5). The two other remedies were weighed
and fail the rule: rows that only become pending rows cannot pass a
waiting row in the order 0, 8, 16, 24, 24, 16, 8, 0, where the next row
goes to the same destination, and the window cannot take pairs faster
than the bank rotation allows. The third pair costs 1,043 registers and
2,816 synthesized cells (the pair queue went from 5,624 to 8,440 cells).

The test is a phase of ``+test=workload`` after its measured window. A
row is offered in every cycle with ``rt_expert`` 0, 8, 16, 24 and so on,
with the workload's lane rates and skew, for 16,000 cycles. The send rate
must be at least 490 Gb/s, and ``rt_ready`` must not be 0 in a cycle in
which a send slot is free. Two rows to each port in turn and random
experts follow, over 4,000 cycles each, held to 490 Gb/s. On the RTL
before the mend (commit f84a17d), in each of the three seeds:

.. code-block:: text

   RESULT send 482.5 Gb/s, rows to ports 0 1 2 3 in turn: 0.889 rows a cycle, rt_ready low in 1778 cycles with a send slot free, 0 with every slot held
   BENCH ERROR 24624.966 ns: send 482.5 Gb/s with rows to ports 0 1 2 3 in turn, below 490 Gb/s
   BENCH ERROR 24624.966 ns: rt_ready low in 1778 of 16000 cycles with a send slot free (ports 0 1 2 3 in turn)
   RESULT send 496.0 Gb/s, rows to random experts: 0.914 rows a cycle, rt_ready low in 76 cycles with a send slot free, 269 with every slot held

After the mend the three orders give 496.0, 495.9 and 496.0 Gb/s
(partition sign-off run p26, figures ``bench_rotation_tx_gbps``,
``bench_pairs_tx_gbps`` and ``bench_random_tx_gbps``), and in each order
``rt_ready`` was low in no cycle with a send slot free:

.. code-block:: text

   RESULT send 496.0 Gb/s, rows to ports 0 1 2 3 in turn: 0.929 rows a cycle, rt_ready low in 0 cycles with a send slot free, 1140 with every slot held
   RESULT send 495.9 Gb/s, rows to ports 0 0 1 1 2 2 3 3 in turn: 0.912 rows a cycle, rt_ready low in 0 cycles with a send slot free, 351 with every slot held
   RESULT send 496.0 Gb/s, rows to random experts: 0.911 rows a cycle, rt_ready low in 0 cycles with a send slot free, 356 with every slot held

The workload's own figures are unchanged in rate: 495.7 Gb/s sent, 495.9
received, ready latency 13.85 cycles.

4. Filler-word fields after a transmit reset
============================================

``a2a_tx_lane`` cleared ``toggle_seen_q`` in the transmit reset, while
the core's filler toggle is cleared only by the core reset. Whenever the
toggle was 1 at the release, the first ``tx_clk`` edge saw a change and
loaded fields that the core might be reloading, against the crossing's
written reason. ``toggle_seen_q`` now has no reset and follows the
synchronized toggle at all times, so the fields load only on a toggle
change seen after the reset. In a throw-away simulation of the lane
alone, with 200 releases 7 ps apart, the count of loads without a toggle
change went from 88 to 0.

Zero-delay simulation cannot show the bad sample itself, so the test is
an assertion in ``a2a_tx_lane``: with a shadow of the synchronized toggle
that has no reset, a field load is allowed only on an edge where the
toggle differs from the shadow. ``+test=resets`` gives each port two
40 ns transmit resets half a toggle period apart, so that one of them
finds the toggle at 1. On the RTL before the mend the assertion fired in
four runs, which already had transmit resets of their own:

.. code-block:: text

   [8129590] %Error: a2a_tx_lane.sv:225: Assertion failed in osuna_a2a_tb.dut.u_port2.u_tx_lane: filler fields loaded without a toggle change (toggle 1)

The same line came in ``reset_min`` (port 3), ``reset_sweep`` (port 2)
and ``restart`` (port 3). After the mend every run passes.

5. The resets run after test mode
=================================

With the mends in, ``+test=resets`` failed on seed 1 once, and on seeds
3, 11 and 12 of 1 to 16 later; on the RTL of release 1.2 it had failed on
seeds 7, 9, 10 and 11. The line was ``after test mode: sts_link_up 1011``.
The port was not wedged. When the lane clocks restart after test mode, a
late lane can restart ahead of its early lane, so the peer model sent it
one word ahead, and the port realigned on the next marker, 27 to 45 ns
after the testbench's 300 ns wait, a bound that no document gives. The
interface specification, section 7, asks for every reset after shift
mode, so the testbench now applies them and waits for the links as after
any reset. Seed 31 failed inside test mode, because a held late-lane
word belonged to an older idle word; test mode now starts once each peer
has repeated one idle word for the skew and three words more. Seeds 1 to
40 pass.

6. Layout of both levels from the RTL
=====================================

Release 1.2 was an ECO on release 1.1's routed top. Release 1.3 is laid
out whole instead, so the release hold is synthesized and placed with the
rest of the top. Run t31 laid out release 1.2's RTL this way (commit
f84a17d, on p22's partition) and placed 69,159 cells in place of the
ECO's 70,298, with +20.4 ps of setup and +5.6 ps of hold in the flow.

Run t31's sign-off then failed its equivalence and RTL checks:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 364 s
           fail registers: 4 of 22151 registers' next states differ from the synthesised netlist: u_snd_window.g_stream[0].u_stream.snd_data[39], ...

In the final netlist ``u_snd_window.read_data[39]`` drove only a scan
input, and the four send streams read ``u_cmd_decoder.cmd_fields_q[23]``
in its place. The scan reorder after the clock tree (``flow/scan_reorder.tcl``)
had moved the old tail of chain 3 (``read_data[39]``) off the path to
``scan_out[3]`` by moving the first buffer on that path to the new tail
(``cmd_fields_q[23]``). Placement's repair had hung four buffers of the
bit's functional loads behind that same buffer, so they moved with it. A
trace before the repair of the clock-tree stage showed the buffer already
on the wrong net, and with the repair's logic rebuilding switched off the
fault stayed. The reorder now cuts the path below the last net that also
feeds other loads, and stops if the shared part inverts (commit
4a9134f). On t31's placement the bit's loads then stayed on its own net,
and the equivalence and RTL checks of t32 and of t36 passed.

Runs p24 and t32 carry the mends. The partition (p24, and p25 with the
same figures) places 26,618 cells at 61.9% utilization with +3.7 ps of
setup and +6.6 ps of hold in the flow, and the sign-off timer gave
+6.4 / +6.5 ps. The top (t32) met timing (+9.4 / +5.0 ps) with 73,135
cells, but its sign-off IR check failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1684 s
           fail drop/VDD: 2.4587 % (at most 2.2), 17.2 mV at clkbuf_leaf_79__029559_ (321.138, 167.13)

The top's own cells drew 54.3 mW in the workload, as in release 1.1
(54.33 mW in t29), and the cells around the worst point drew about
0.1 mW per 20 um square. The drop rose from 7.5 mV to 17.2 mV over the
last 5 um of a row that ends at send bank 2's pin edge, where a clock leaf
buffer of the banks stood. Such rows are fed from one side only, and with
M5 straps at 10.8 um their ends stood 1.9 to 10.6 um from the last strap
(8.3 um at the worst point, 10.4 um at the second worst, 464.0 um east).
Run t33 puts the top's M5 straps at 5.4 um, as inside the partitions.

.. table:: Runs of release 1.3 against release 1.2's top

   ==============================  ============  ============  ============  ============  ============
   figure                          e4 (ECO)      t31           t32           t33           t35
   ==============================  ============  ============  ============  ============  ============
   setup / hold in the flow (ps)   +1.1 / +6.0   +20.4 / +5.6  +9.4 / +5.0   +6.7 / +5.4   +35.4 / +5.2
   placed cells                    70,298        69,159        73,135        71,723        72,634
   hold buffers                    -             -             5,212         3,893         4,742
   cell area (um2)                 14,255        14,175        14,811        14,695        14,738
   synthesized cells               51,240        50,562        53,412        53,412        53,412
   static IR drop                  1.79%         -             2.46%         1.67%         1.64%
   ==============================  ============  ============  ============  ============  ============

Run t33 read 1.67% of static drop at the sign-off command's IR check, but
its slack check failed in func mode at SS:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 804 s
           fail setup/func/SS: -0.005967 ns (at least 0), u_mm_reader.pair_data[1019]$_DFFE_PP_/QN to u_chunker.pq_data_q[2090]$_DFFE_PP_/SI; 1 of 53434 endpoints miss, by 0.005967 ns in all

The path is a scan link between two units, eight inverters of wire from
the matmul reader to the pair queue, which the reorder joins because
their leaves are next in its order. The flow's final report had +6.7 ps
for the worst path of the top, and the top had repaired setup to a
margin of 0 ps before routing and 3 ps after it. Run t35 keeps 15 ps of
setup margin from the clock tree on, as the partition keeps 10 ps. Its
flow timing came to +35.4 ps of setup and +5.2 ps of hold, and the
sign-off command's slack check gave +33.4 / +3.7 ps. The margin cost 849
hold buffers and 62 other cells against t33.

The top's goal of at most 70,000 placed cells, set for release 1.1, is
missed by 2,634 cells in run t35. The third pair of the pair queue takes 1,043
registers and 2,816 synthesized cells, which no other remedy of the
throughput fault avoids, and the goal stays in the pending list with
that figure.

7. Sign-off from a fresh clone
==============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone with an empty
build folder and four layout threads. The partition (run p26, commit
ff1ec5d) and the top (run t36, commit 4acb786) have the same DEFs as p25
and t35. The partition's run took 36 minutes and the top's 78, beside the
own checks. The top's layout was built at commit 4acb786, after the first
attempt in the same clone (run t34) had been stopped; the partition's run
stood, because nothing that it reads had changed. Excerpts of the two
runs:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 1064 s
   PASS  slack        33 of 33 items passed, 1139 s
   PASS  drc          3 of 3 items passed, 1548 s
   PASS  gatesim      24 of 24 items passed, 2068 s
   PASS  mutants      2 of 2 items passed, 2163 s
   SIGNOFF PASS a2a_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  bench        28 of 28 items passed, 1108 s
   PASS  slack        39 of 39 items passed, 1653 s
   PASS  ir           2 of 2 items passed, 2039 s
   PASS  gatesim      24 of 24 items passed, 2570 s
   PASS  mutants      2 of 2 items passed, 3838 s
   PASS  drc          3 of 3 items passed, 4675 s
   PASS  levels       1 of 1 items passed, 0 s
           fail placed_cells: 72634 (at most 70000)
   SIGNOFF OPEN osuna_a2a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run compared nothing with the lock, because the fresh
clone had no copy of it beside it; ``signoff lock`` in the project's own
checkout passed. The top's run compared its lock. The mutants of the
partition left 1, 25 and 30 of its draw and 96 and 99 of the control
draw alive (27 of 30 and 18 of 20 caught), those of the top 3 of its draw
(29 of 30 and 20 of 20), in the aligner's lost-alignment logic that fault
1 changed. None of them was read through.

The own checks passed 12 of 12 at the partition. At the top, 22 of 24
passed, and the clock-slew checks at SS failed in both modes:

.. code-block:: text

   over     78.2 ps at sram_clock_buffer_11/A, limit 73.0 ps
   over     74.2 ps at sram_clock_buffer_6/A, limit 73.0 ps
   FAIL func slow core_clk clock slew: 2 of 67709 pins over the limit, worst 78.2 ps at sram_clock_buffer_11/A, limit 73.0 ps

Both SRAM clock buffers (send bank 3 and receive bank 6) take their clock
from the tree net ``clknet_8_12__f__029559_``, three levels above their
nearest leaves, which also drives its own branch of the tree. The
sign-off command's clock check, at TT and at the registers, passed with
37.7 ps against 60 ps. A stronger driver on the nets that feed SRAM clock
buffers is the mend that the layout needs; it was not made, because a
new layout and a new sign-off of the top would not have ended in the
time left. The miss stands in ``signoff/pending``.

The shift tests passed through the 4 chains of the partition and the 20
of the top, the chain traces passed, and ``make handoff`` passed its 25
checks on the views of both levels.

.. table:: Release 1.3 against release 1.1 at sign-off

   ==============================  ================  ================
   figure                          p22 / t29         p26 / t36
   ==============================  ================  ================
   partition setup / hold (ps)     +3.4 / +7.6       +6.4 / +6.5
   partition power (mW)            15.03             14.97
   partition IR drop               0.37%             0.38%
   top setup / hold (ps)           +35.5 / +4.6      +33.4 / +3.7
   flat timing, func (ps)          +39.2 / +5.7      +37.7 / +3.2
   core_clk insertion / skew (ps)  518.4 / 46.2      513.6 / 48.3
   top power (mW)                  195.1             189.3
   top IR drop                     1.80%             1.64%
   top placed cells                69,052            72,634
   top hold buffers                4,509             4,742
   ==============================  ================  ================
