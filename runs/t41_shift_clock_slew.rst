=========================================================================
Runs p30, t41, p31 and t42: shift clock slew and replays under held slots
=========================================================================

The top's feed from ``scan_clk`` to the partitions broke the constraints'
clock-path slew limit in shift at SS, while the project's own check read
it under the limit. Separately, a one-line fault in the link controller
passed every testbench run. Runs p30 and t41 are both levels laid out in
the working tree with the clock-slew step after routing, and runs p31 and
t42 the same layouts built again by ``make signoff`` from a fresh clone.

1. The slew miss
================

``scan_clk`` is held by case analysis in the functional mode, so the tree
builder never sees it, and repair buffers its run from the west edge to
the four partitions and the core root multiplexer as a data net. In shift
that run carries the clock, and the constraints limit clock-path slew to
73 ps at SS. On the top of run t39 (and t40) the input of the repair
buffer ``load_slew70064``, on the branch to partitions 2 and 3, read
75.3 ps at SS in shift with the sign-off extraction. The sign-off
command's electrical check judges slew against the library's 320 ps only,
so it passed.

The project's own clock-slew check read the same pin at 70.4 ps. Its
export extracted the layout from the DEF and the technology LEF, which
gives the vias no resistance, while the layout flow and the sign-off
extraction set the platform's figures (17.2 ohm on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7, 6.3 on V8). With the export now setting them
(commit f60e5ab), the check fails on t39's layout as it should:

.. code-block:: text

   FAIL shift slow scan_clk_core clock slew: 1 of 73997 pins over the limit, worst 75.3 ps at load_slew70064/A, limit 73.0 ps

2. The mend
===========

Commit 91ee830 adds a step after the repair rounds on the extracted
routing, ahead of the hold ECO (``flow/clock_slew_eco.tcl``). It walks the
clock nets of both modes, and the driver of each net whose slowest load
pin is over 68 ps in any scene gets the next larger buffer of its
threshold, up to four steps. The moved cells' nets are then routed again.
The 5 ps kept under the limit covers the change in extraction after that
routing: the flow read the pin at 75.8 ps where sign-off's extraction read
75.3 ps. On the top the step changed one cell, ``wire70098``, from BUFx5
to BUFx6f, and left no clock net over 68 ps. At the partition it changed
nothing, and the partition's DEF is byte for byte that of run p28.

.. table:: Slew at the feed's worst pins in shift at SS, own check

   ============================  ===========  ===========
   pin                           t39          t41
   ============================  ===========  ===========
   ``load_slew70064/A``          75.3 ps      66.2 ps
   ``port_buffer64886/A``        72.6 ps      63.2 ps
   ``load_slew70094/A``          62.5 ps      62.5 ps
   ============================  ===========  ===========

The worst clock-path pin of the whole hierarchy in shift is now
``u_port2/u_rx_clk_mux_1/_03_/C1``, the partition's lane clock
multiplexer behind its own ``scan_clk`` port buffer, at 72.6 ps, 0.4 ps
under the limit. That net lies inside the partition, whose port buffer
is kept as placed, so the step at the top does not reach it. In the
functional mode the worst is 67.5 ps, at ``clockgate$_2953/CLK``.

3. The test
===========

With ``stream_seq_q`` indexed by ``stream_head_q | fetch_count_q[0]`` in
place of ``^`` (``rtl/a2a_link_ctrl.sv``), a port frees the head frame's
send slot while it is fetched again for a replay, once the frame's
acknowledge comes in. The top may then write a new chunk into the slot
under the replay, and the frame goes out again with other data. The
testbench already compared a frame sent again under an accepted number
with its first copy, but in no run was a slot freed under a replay while
every send slot was held, so the freed slot was not written again before
the replay had read it.

The ``crc`` run now ends with a phase in which rows go to one port at a
time, with a credit window of four, and each port is hunted twice. The
peer corrupts a header and keeps the engine hunting past its replay
timeout, so that it replays frames the peer has accepted, and ends the
hunt 60 or 75 ns after the replay's first header, so that the acknowledge
arrives while the replay is read. The run fails if a port replays no
accepted frame, if ``rt_ready`` was low in fewer than half the cycles of
a replay, or if a port had no resent frame acknowledged while it was
read. With the fault the run fails at elastic-buffer depth 8 and 16
(seeds 1 to 24 all failed at both depths in scratch copies):

.. code-block:: text

   BENCH ERROR 9708.170 ns: port 0 frame 107 sent again with other data
   BENCH ERROR 10379.170 ns: port 0 frame 111 sent again with other data
   BENCH ERROR 14183.800 ns: port 3 frame 110 sent again with other data
   RESULT port 0 with every send slot held: 8 accepted frames resent, 3 acknowledged while read
   BENCH FAIL (3 errors)

Without it all 14 runs pass, ``crc`` with 32 accepted frames resent and
12 acknowledged while read, and ``crc`` also passes at depth 16.

The phase is timed to the present replay hold and transmit path. If they
change, the count of frames acknowledged while read fails the run, but
that count rests on a bound of 36 transmit words from the slot's last
read to the check word, taken from the design's structure and not from
the interface specification. The ``crc`` run now simulates about 16 us
instead of 10 us.

4. Runs p30 and t41
===================

Both levels laid out from commit 91ee830 in the working tree with four
threads. Flow reports of the final databases:

.. table:: Flow figures before and after the clock-slew step

   =================================  ============  ============
   figure                             t39           t41
   =================================  ============  ============
   setup at SS                        +43.8 ps      +43.8 ps
   hold, worst of both modes          +5.1 ps       +5.1 ps
   cells                              71,838        71,838
   cell area                          14,684.5 um2  14,684.6 um2
   global-route overflow              115 tracks    115 tracks
   router violations                  0             0
   =================================  ============  ============

The sign-off command on slack and electrical alone read the top at
+50.2 ps setup and +3.3 ps hold, as on t39. The own checks passed 12 of
12 at the partition and 24 of 24 at the top. With the via resistances,
the flat timing across the hierarchy reads +42.5 ps setup at SS and
+3.3 ps hold at FF in the functional mode (t40: +44.3 and +4.2 ps).

5. Runs p31 and t42: sign-off from a fresh clone
================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
166e7d4 with an empty build folder and four layout threads built both
levels again: run p31 for the partition and t42 for the top. Both DEFs are
byte for byte those of p30 and t41. The layouts took 10 minutes and the
whole target about 2 hours 35 minutes.

- p31: **SIGNOFF PASS**, 27 checks; setup +5.8 ps, hold +3.5 ps, IR drop
  0.36%, 14.94 mW, coverage 100% of lines and 98.8% of branches, mutants
  29 of 30 and 18 of 20. Mutant 30 (``stream_head_q`` stuck at 1 where
  ``head_streaming`` reads it) is now caught by the ``crc`` run; 25, 96
  and 99 survive as before.
- t42: **SIGNOFF OPEN**, 28 checks passed; open only the goal of 70,000
  placed cells (71,838, listed in the pending list). Setup +50.2 ps, hold
  +3.3 ps, clock-pin slew at TT 38.2 ps, IR drop 1.64%, 189.6 mW, mutants
  29 of 30 and 20 of 20 (survivor 3 as before), coverage 100% and 99.4%,
  DRC clean on the 342 of 1,708 windows that the command samples.
- Own checks: 12 of 12 at the partition, 24 of 24 at the top, now with
  the via resistances. Flat timing across the hierarchy: functional
  +42.5 ps setup at SS and +3.3 ps hold at FF, shift +2592.1 and +3.3 ps
  (t40, without via resistances: +44.3, +4.2, +2595.6 and +4.6 ps). The
  worst clock-tree slew at SS is 67.5 ps in the functional mode and
  72.6 ps in shift, against 73 ps.
- The shift tests passed through the 4 chains of the partition and the 20
  of the top, and the chain traces passed.
  ``make handoff HANDOFF_RUNS='a2a_port=p31 osuna_a2a=t42'`` passed its
  25 checks.

The Gray-bus table (``runs/gray_buses.rst``) was written again from the
own check's reports of t42 with the commit given as 166e7d4.

The sign-off command's verdict of the top (excerpt):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1362 s
   PASS  slack        39 of 39 items passed, 1364 s
   PASS  ir           2 of 2 items passed, 3259 s
   PASS  mutants      2 of 2 items passed, 4571 s
   PASS  drc          3 of 3 items passed, 5838 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail placed_cells: 71838 (at most 70000)
   SIGNOFF OPEN osuna_a2a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Not checked: the sign-off command's electrical check does not judge the
constraints' clock-path slew limit, so that limit rests on the own check
alone. The pictures in the README are of run t39, which differs from t41
in one resized buffer, and were not drawn again.
