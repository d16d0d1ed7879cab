===========================================================
Run e1: release 1.2, the release hold as an ECO
===========================================================

Release 1.2 lets the matmul engine release a receive slot while reads of
it are still delivering rows (interface specification, section 5.1). The
change adds the release hold ``a2a_rel_hold`` beside the semaphore table,
and is made as a functional ECO on the routed top of release 1.1 (run t29,
commit 35d4db1), with release 1.1's partition (run p22) as it is. The RTL
and testbench of release 1.1 are locked, so both changes are patches
(``eco/rtl.patch`` and ``eco/tb.patch``) that make applies to a copy in
``build/osuna_a2a_eco1/src``.

1. The failing test
===================

The release cases of the patched testbench run in ``+test=directed``
after its reference-model case. The first case accepts a read of a
16-row slot, releases the slot in the next cycle, holds ``mm_ready`` low
for 400 cycles while the slot's port lands a new frame, and checks every
row against the scoreboard. ``make eco-bench-release11`` runs the patched
testbench on release 1.1's RTL and passes only when it fails. On release
1.1 the directed, workload and tails runs fail (commit 2bf2c7c):

.. code-block:: text

   BENCH ERROR 2786.865 ns: slot 11 ready flag fell in cycle 2955, but no release took effect
             in cycle 2953, while its release of cycle 2953 is held
   BENCH ERROR 3166.894 ns: slot 11 row 4: expert 6 data e42a877ea954000b..., expected 6
             b349bf2aa9540003... (port 1 tag 3 rows 16 row0 db8f5976a9500003)
     ... rows 5 to 15 alike ...
   BENCH ERROR 3182.504 ns: refill: port 1 credit limit moved in cycle 2966, slot 11 reserved
             before cycle 3374
   BENCH FAIL (20 errors)

The slot is freed two cycles after the release and reserved again, and
rows 4 to 15 come from the next frame (tag 11 in place of 3). The same
testbench passes all twelve runs on release 1.2's RTL.

2. The patch
============

``a2a_rel_hold`` (design specification, section 6.1) keeps a list of the
reads that give rows, compares the port's release in its own cycle with
the list and the acceptance registers, and drives the semaphore table's
release channel one cycle later: the port's release when no read protects
it, and otherwise the lowest due slot, staged a cycle ahead. The table
masks and applies the channel as release 1.1 applied its own release
registers, so a release with no protecting read takes the same cycles as
before. The matmul reader brings out its acceptance registers, and the
table brings out its release registers and takes the channel in their
place. The unit has 109 flip-flops.

The patch was worked in a testbench of the table, the reader and the hold
against a cycle model of the interface text (``tests/release``, run by
``make release-check``). That found three faults of the first RTL beyond
the review's (design review record, section 5): a release of a slot that
was not ready was protected by a read accepted in the same cycle, a
release in the cycle after a release that did not take effect was taken
for a repeat, and the lowest due slot was staged again after it took
effect, which delayed the next one by a cycle. The text and the RTL were
changed until every run passed. Its runs on the final RTL are listed
below (commit f1d6a9d). ``make release-check-test`` sees the same runs
fail on two broken copies of the hold.

.. table:: Release hold testbench on the final RTL

   =================================  ======  =======  ===========  ======
   runs                               count   cycles   held, least  errors
   =================================  ======  =======  ===========  ======
   directed (edges, joins, reset)      7      20-162   0            0
   rows 1-16, ready 50%, release 30%   4      100,000  5,238        0
   rows 1, ready 20%, release 60%      2       60,000  4,110        0
   rows 1-2, window reads stalled      2       60,000  2,387        0
   rows 1-16, ready 10%, release 80%   2       60,000  7,650        0
   =================================  ======  =======  ===========  ======

3. The testbench
================

The patched testbench checks the release rule cycle by cycle in every run,
through a model of section 5.1 in the matmul checks: every fall of a ready
flag must come two cycles after a release took effect, and every row of
every read is compared with the scoreboard. The directed run adds the
release cases: a release at each point of a read, the cycle after the
last row, joins, two slots held at once, a slot that is not ready, due
releases taken lowest slot first over slots 0 to 14, a read accepted with
the last row of the one before, and a core reset while releases wait. The
workload and tails runs release half and a third of their reads early.
The bench keeps its twelve runs, and its figures are those of release 1.1
(495.3 and 495.9 Gb/s, ready latency 13.85 cycles).

The mutants of the changed logic (the hold, the semaphore table and the
top, with every other module kept as written) were 25 of 30 caught with
the first release cases. The survivors 17 (a staged slot picked again)
and 21 (a read accepted with the last row of the read before) got the two
last directed cases, and the check then caught 27 of 30 and 17 of 20 in
control logic, with 2 more proved equivalent. The three left are
``held_q`` stuck at 1, which changes no output because a release that
passes straight through marks nothing, and two mutants of release 1.1's
send side (the reset value of ``alloc_valid_q`` and bit 5 of a send queue
depth, which never reaches 32). Each was read through, and no input was
found that shows them.

4. The ECO
==========

``make eco-layout`` (``flow/eco1``) runs the ECO on release 1.1's routed
database in stages that each save a database. The unit is synthesized
alone inside a wrapper whose ports take the inverted outputs of the top's
scan flops, with clock gating off. Its cells are added by name and joined
to the release and matmul pins after their port buffers, to the register
outputs that the patch names, to the nearest net of the core reset tree
and to 15 ``core_clk`` leaves near the table. The 40 loads of
``rel_valid_q`` and ``rel_slot_q`` in the table's release logic move to the
channel. The 109 flops become scan flops in chain 2, stitched leaf by
leaf. The new cells are placed with every start cell locked, routed
incrementally and repaired, with every start cell and net held, and the
fillers are put back. The open flow's finish and GDS steps then write the
final views. A whole run takes under five minutes with eight threads.

The cells that the ECO added are listed below by function (run e1, commit
f969ca2), from ``build/osuna_a2a_eco1/reports/eco_summary.txt``.

.. table:: Cells added by the ECO

   ==========  ===========  =========  ======
   function    synthesized  by repair  total
   ==========  ===========  =========  ======
   flops       109          0          109
   logic       641          0          641
   inverters   159          29         188
   buffers     0            521        521
   all         909          550        1,459
   ==========  ===========  =========  ======

Repair also resized 383 of the unit's cells. 1,503 fillers were taken out
and 899 put back. No start cell moved, changed or was removed, and the
sign-off command counts 2,239 nets whose routing changed. Every added cell
is named ``u_rel_hold.*``, and the hold buffer of section 5 makes 1,459.

5. Timing of the paths that the change joins
============================================

The worst slack of each group of paths before and after the ECO is listed
below, from the flow's timer on the extracted routing (func mode).

.. table:: Worst slack (ps), release 1.1 and release 1.2

   ===========================================  ============  ============
   paths                                        SS setup      FF hold
   ===========================================  ============  ============
   release pins to release registers            67.7 / 33.9   33.5 / 37.6
   release pins to the hold                     - / 7.4       - / 10.4
   matmul pins to the hold                      - / 73.9      - / 18.5
   release registers to the table's state       58.9 / 30.9   73.8 / 85.4
   the hold to the table's state                - / 35.2      - / 73.7
   whole design                                 29.3 / 7.4    6.5 / 6.5
   ===========================================  ============  ============

The release pins arrive late from the north edge, and their comparisons
with the list set the new worst path (``mm_rel_slot`` to ``held_q`` and
``stage_valid_q``). The unit's own synthesis estimate missed 943 ps by
44 ps on these paths before layout. The release registers lost 28 ps to the
channel's multiplexer. The clock leaves that took new flops grew 6 to 12 ps
later, and a scan hop of release 1.1 beside them fell to 0.1 ps of hold at
FF in the first sign-off run. The route stage now gives each start end
under the 3 ps ECO target one small buffer and routes only its nets again.
It found that one hop, whose hold rose to 2.8 ps at sign-off. Sign-off's
timer gave +12.8 ps of setup at SS on ``mm_rel_slot[4]`` to
``u_rel_hold.stage_valid_q``, against +35.5 ps for release 1.1.

6. Sign-off
===========

``signoff run signoff/osuna_a2a_eco1.toml --record`` on the build of run
e1 (commit f969ca2) judged the ECO's top with the top's locked limits,
modes and partition views. Its result was **SIGNOFF OPEN**, with
29 checks passed. The one miss is the goal of 700 added cells,
which ``signoff/pending`` lists. The goal was set from the patch before
the first run, for the unit's cells and a few buffers, and repair put 550
buffers and inverters on the release pins' paths and on the unit's
fan-out. The report's main lines follow.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           ports, pins, pin_order, outline, placement, clock_tree: 0 changes
           cells_added 1459, cells_removed 0, cells_moved 0, nets_rerouted 2239
   PASS  equiv        6 of 6 items passed
           registers 22157 of 22157 registers' next states proved equal to the synthesised netlist
   PASS  slack        39 of 39 items passed
           setup/func/SS 0.012821 ns, mm_rel_slot[4] to u_rel_hold.stage_valid_q$_SDFF_PP0_/D
           hold/func/FF 0.002751 ns (shift and func, a scan hop of release 1.1)
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed (VDD 1.674 %, VSS 1.795 %, at most 2.2)
   PASS  mutants      2 of 2 items passed (30 of 30 all, 19 of 20 control)
   PASS  drc          3 of 3 items passed (342 of the die's 1708 windows)
   OPEN  goals        cells_added: 1459 (at most 700)
   SIGNOFF OPEN osuna_a2a_eco1 (not signed off): 29 passed; open: goals

The frozen check compared the layout with release 1.1's routed top: no
port, pin, pin order, outline or placement changed, and the clock tree
changed only by the 109 flops that ``frozen.except`` names. The
equivalence check proved the ECO's netlist equal to the resynthesized
patched RTL (``build/osuna_a2a_eco1/synth``), and the RTL check matched it
to the patched RTL. The own checks (``run_all.sh osuna_a2a_eco1``) passed
24 of 24, and the shift test through all 20 chains and the chain trace
passed on the ECO's netlist.

7. Not checked
==============

Release 1.2 was built on release 1.1's build folder, not from a fresh
clone, and ``signoff run --release`` was not run on it, since the
cells-added goal is still open. The protocol model holds two reads in
flight against five in the design. Bits 15 to 31 of the staged-slot mask
are reached only by the random runs of ``make release-check``, not by a
directed case of the top's testbench. A port that gives an unprotected
release in every cycle keeps due releases waiting without bound, which
the interface text allows. No second attempt was made at the cells-added
goal.
