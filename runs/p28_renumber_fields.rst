=====================================================================
Runs p28, t39, p29 and t40: receive fields restarted with the renumber
=====================================================================

A port that took a peer's renumbering request could send, for one filler
reload, confirm words that still carried the acknowledge, credit limit
and negative-acknowledge count of the numbering it had just dropped. Runs
p28 and t39 are both levels laid out from the mended RTL, and runs p29 and
t40 the same layouts built again by ``make signoff`` from a fresh clone.

1. The fault
============

The link controller moved to confirm on the clock edge at which it
registered the renumber, and the parser restarted its fields (last
accepted FF, credit limit FF plus the reserved slots, negative-acknowledge
count 0) on that registered renumber, one core cycle later. The filler
holding register is loaded every eight core cycles with the type and the
fields of the same cycle. A load in the cycle between the two edges paired
the confirm type with the old fields, and the transmit side sent them for
one reload period. A peer that left request on such a word, as the
interface specification, section 6.6, allows once its 512 cycles are
over, would by section 6.4 free frames of its new numbering up to the old
acknowledge.

2. The mend
===========

Commit b91f68e hands the parser the renumber in the cycle in which the
link controller takes it (``renumber_take``), and the parser restarts the
four registers (``rx_ack``, ``expected_q``, ``rx_nack``, ``rx_credit``) on
the same edge at which the link state changes. The registered renumber
still holds frame writes and checks off in the following cycle, as
before. A frame accepted in the cycle of the take is still delivered,
and its acknowledge is dropped with the old numbering. Every filler and
header field loaded after that edge is of the new numbering, whichever
cycle of its reload the filler register is in. An assertion in the link
controller checks that no filler load in the cycle after a renumber takes
an acknowledge other than FF or a nonzero negative-acknowledge count.

3. The test
===========

The testbench's ``restart`` run now begins with 32 cases (commits 3f3ab46
and 1b96999), eight on each port with traffic both ways. The peer resets
its core and sends renumbering requests, holding request for 512 core
cycles, and one receive lane of the port is held in reset from 0 to 20 ns
later for 566 to 683 ns, so that the port takes the request after the
peer's 512 cycles. Each case starts the peer's markers one word later,
which steps the take one lane word against the core clock. From the
port's first confirm word, the peer checks every header and control word:
acknowledge FF, credit limit FF plus at most the receive quota and
negative-acknowledge count 0 until it has sent a new frame's check word,
and after that no acknowledge beyond the last check word sent.

The bench cannot read the reload phase, since the sign-off command bars a
testbench from reaching inside the design. A probe of the link
controller's reload counter, run once in a scratch build and not kept,
saw the 32 cases take the request at all 8 phases (phase 6, the failing
one, in 3 cases). The phases are not checked by the committed run.

On the RTL of commit 8914a0b the run fails in 3 of the 32 cases:

.. code-block:: text

   BENCH ERROR 1536.380 ns: port 1 sent fields of the old numbering 0.0 ns after its first confirm
     1536.380 ns    port 1 c4 sent at 1536.380 ns: ack 13 credit 21 nack 0, no new frame sent
     ...
   RESULT port 0 renumbers: 8 cases, 457 words checked, 8 wrong, 8 with new frames acknowledged
   RESULT port 1 renumbers: 8 cases, 498 words checked, 7 wrong, 8 with new frames acknowledged
   RESULT port 2 renumbers: 8 cases, 484 words checked, 8 wrong, 8 with new frames acknowledged
   RESULT port 3 renumbers: 8 cases, 470 words checked, 0 wrong, 8 with new frames acknowledged
   BENCH FAIL (3 errors)

With the mend it passes:

.. code-block:: text

   RESULT port 0 renumbers: 8 cases, 457 words checked, 0 wrong, 8 with new frames acknowledged
   RESULT port 1 renumbers: 8 cases, 498 words checked, 0 wrong, 8 with new frames acknowledged
   RESULT port 2 renumbers: 8 cases, 484 words checked, 0 wrong, 8 with new frames acknowledged
   RESULT port 3 renumbers: 8 cases, 470 words checked, 0 wrong, 8 with new frames acknowledged
   BENCH PASS

The link controller's new assertion, added alone to the RTL of commit
8914a0b, stops the same run at the first such load:

.. code-block:: text

   [1531732] %Error: a2a_link_ctrl.sv:611: Assertion failed in osuna_a2a_tb.dut.u_port1.u_link_ctrl: filler loaded after a renumber with acknowledge 13 and nack count 0

4. Runs p28 and t39
===================

Both levels laid out from commit b91f68e in the working tree with four
threads. Flow reports of the final databases:

.. table:: Flow figures before and after the mend

   =================================  ============  ============  ============  ============
   figure                             p25           p28           t37           t39
   =================================  ============  ============  ============  ============
   setup at SS                        +3.7 ps       +2.1 ps       +44.2 ps      +43.8 ps
   hold, worst of both modes          +6.6 ps       +8.1 ps       +6.0 ps       +5.1 ps
   cells                              26,618        26,583        72,167        71,838
   cell area                          4,940 um2     4,930.9 um2   14,720.7 um2  14,684.5 um2
   global-route overflow              1 track       1 track       88 tracks     115 tracks
   router violations                  0             0             0             0
   =================================  ============  ============  ============  ============

The sign-off command on slack and electrical alone read the partition at
+5.8 ps setup and +3.5 ps hold (p25: +6.4 and +6.5), the worst hold on
the path from ``scan_in[0]`` to ``rcv_data[19]`` at FF under the port's
input budget, and the top at +50.2 ps and +3.3 ps (t37: +48.7 and
+4.9).

5. Runs p29 and t40: sign-off from a fresh clone
================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
1426329 with an empty build folder and four layout threads built both
levels again: run p29 for the partition and t40 for the top. Both DEFs are
byte for byte those of p28 and t39. The whole target took 163 minutes.

- p29: **SIGNOFF PASS**, 27 checks; setup +5.8 ps, hold +3.5 ps, IR drop
  0.36%, 14.94 mW, coverage 100% of lines and 98.8% of branches, mutants
  28 of 30 and 18 of 20 (survivors 25, 30, 96 and 99).
- t40: **SIGNOFF OPEN**, 28 checks passed; open only the goal of 70,000
  placed cells (71,838, listed in the pending list). Setup +50.2 ps, hold
  +3.3 ps, clock-pin slew at TT 38.2 ps, IR drop 1.64%, 189.6 mW, mutants
  29 of 30 and 20 of 20 (survivor 3 as before), DRC clean on the 342 of
  1,708 windows that the command samples.
- Own checks: 12 of 12 at the partition, 24 of 24 at the top. Flat timing
  across the hierarchy: functional +44.3 ps setup at SS and +4.2 ps hold
  at FF, shift +2595.6 and +4.6 ps. The worst clock-tree slew at SS is
  61.1 ps in the functional mode and 70.4 ps in shift (at
  ``load_slew70064/A``), against 73 ps.
- The shift tests passed through the 4 chains of the partition and the 20
  of the top, and the chain traces passed. ``make handoff`` passed its
  25 checks.

The Gray-bus table (``runs/gray_buses.rst``) was written again from the
own check's reports of t40 with the commit given as 1426329. The check
itself had named the commit 1426329-dirty, because the partition's run
had already rewritten ``runs/signoff.csv`` in the clone.

The sign-off command's verdict of the top (excerpt):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1561 s
   PASS  ir           2 of 2 items passed, 2980 s
   PASS  mutants      2 of 2 items passed, 4956 s
   PASS  drc          3 of 3 items passed, 6339 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail placed_cells: 71838 (at most 70000)
   SIGNOFF OPEN osuna_a2a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Not checked: the reload phase at which each case takes the request is
not read by the committed run (section 3). The hold slack of the
partition fell from +6.5 to +3.5 ps and that of the top from +4.9 to
+3.3 ps; both are met, and no margin was added for them. The SRAM clock
figures of the design specification, section 11.2, are those of run t37
and were not read again on t39.
