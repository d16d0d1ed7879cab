=====================================================================
Runs p16, t19, p17 and t20: clean rebuild, sign-off and release 1.0
=====================================================================

The layouts p15 and t18 had passed every check, but piece by piece on a
working build. These runs rebuild both levels with ``make signoff`` from a
fresh clone of the repository, with an empty ``build/`` and eight threads,
and then apply the sign-off command's release bars to each level with
``signoff run signoff/LEVEL.toml --release``.

1. Clean run of commit b051fa6 (p16, t19)
==========================================

``make signoff`` took 147 minutes and ended with exit status 0. Both
routed layouts came out byte for byte equal to p15 and t18 (the same
``final.def``), so every layout figure of those runs stands unchanged.
The sign-off command gave these verdicts:

.. code-block:: text

   SIGNOFF PASS a2a_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS osuna_a2a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures a2a_port:  setup_slack_ns=0.002865 hold_slack_ns=0.007724 die_area_um2=8595 power_mw=15.225
   figures osuna_a2a: setup_slack_ns=0.02507 hold_slack_ns=0.018727 die_area_um2=1.6602e+05 power_mw=196.76

The own checks passed 12 of 12 at the partition and 24 of 24 at the top,
and the scan shift test passed through every chain (4 in the partition and
20 at the top, 256 bits each). The release runs then passed at both
levels (``SIGNOFF PASS``, with ``release`` true in each report). The main figures of the
own checks are listed below.

.. code-block:: text

   PASS func slow setup: WNS 41.6 ps, TNS 0.0 ps, limit 0 ps
   PASS func fast hold: worst 12.5 ps, TNS 0.0 ps, limit 0 ps
   PASS shift fast hold: worst 12.9 ps, TNS 0.0 ps, limit 0 ps
   PASS core_clk slow insertion: 514.6 ps from the top pin, limit 600 ps
   PASS core_clk slow skew: 50.8 ps across the hierarchy, limit 100 ps
   PASS func slow core_clk clock slew: 0 of 65611 pins over the limit, worst 61.3 ps at clockgate$_605/CLK, limit 73.0 ps
   PASS gray buses: 40 buses at 2 corners, 0 failed
   PASS xcheck_netlist

DRC is sampled by the sign-off command: the deck ran on 36 of the
partition's 98 windows and on 342 of the top's 1,708. The markers of the
rules that stock blocks also break are not judged (149,878 at the top).

2. Mutant survivors
===================

The sign-off runs of t19 listed six surviving mutants at the partition and
five at the top, within the bars (85% and 70%) but each without a test
that catches it. The testbench now answers most of them (commits 9fa7184
and 99ef0f4). The sign-off command allows at most 12 bench runs, so four
runs were extended instead of adding new ones: ``credit`` runs the
transmit clocks at 2 ns until the send-word credits run out, ``skew``
drifts the lanes of port 0 600 ppm apart while locked and checks the
marker periods through a core reset, and ``restart`` repeats the transmit
reset on a long link on ports 1 to 3. The peer model also checks that a
resent frame carries the data that it first accepted. The marker periods
of the transmit lane (896 cycles running, 64 restarting) were only in the
RTL and are now in the design specification, section 3.2.

The caught counts of the bench, coverage and mutant checks of the sign-off
command are listed below.

.. table:: Mutants caught

   ==========  ===============  ===============  ==================================
   level       all, t19         all, now         survivors now
   ==========  ===============  ===============  ==================================
   a2a_port    27 of 30         28 of 30         25, 30, 97, 100
   osuna_a2a   27 of 30         29 of 30         21, 107
   ==========  ===============  ===============  ==================================

The control draw went from 17 to 18 of 20 at the partition and from 18 to
19 of 20 at the top. The survivors
that remain are listed with what keeps them alive:

- 25 (the frame builder's room count with bit 2 of its FIFO count stuck at
  0) lets the core see 17 words of room instead of 16 for one cycle. The
  transmit side reads every cycle but one in 896, so the FIFO never fills
  at any allowed lane rate, and only the timing of ``snd_credit`` moves.
- 30 (the stream head stuck at entry 1) frees a send slot one cycle late,
  within the 16 cycles that the bench allows, or early in the ``crc``
  run, where the freed slot was never reused before the resend had been
  read. It was caught only by the test-mode phase named below.
- 97 (the skew persistence count not cleared outside LOCKED) carries at
  most three counts into the locked state, so an error for a skew that is
  already beyond the tolerance comes a few cycles early.
- 100 (``rcv_done_slot`` loaded while ``rcv_done_valid`` is 0) changes a
  partition output only in cycles in which the top does not read it. The
  sign-off command forbids a bench that reaches inside the design, so a
  check at the partition pins cannot be written from the top's bench.
- 107 (the transmit FIFO read while it looks empty) needs an empty FIFO
  inside a frame. A bounded formal comparison of the transmit lane with the
  mutated copy found no difference to depth 30 when that state is excluded,
  but induction did not close, so it is argued and not proved.
- 21 (``test_mode`` stuck at 0 in a lane clock multiplexer) was caught by a
  test-mode phase in the ``resets`` run, which stopped the lane clocks and
  ran every clock pin from ``scan_clk``. With that phase in, gate
  simulation of the partition netlists failed lane alignment from the
  start of the workload run (``sts_lane_error 00000010`` at 136.1 ns, seeds
  1 to 3), while every RTL run passed. The phase was taken out
  (commit e3010c3), and 21 and 30 survived again in release 1.0.
  Section 4 gives the cause and the phase's return.

All 14 runs of ``tests/run_bench.sh`` pass, and the workload figures are
unchanged (495.3 and 495.9 Gb/s, 13.85 cycles).

3. Clean run of commit e3010c3 (p17, t20), release 1.0
=======================================================

The same procedure was repeated on commit e3010c3, which holds the
testbench of section 2. ``make signoff`` took 130 minutes and ended
with exit status 0, and the layouts again equal p15 and t18. The bench,
coverage, mutant and gate simulation checks now run the extended
testbench.

.. code-block:: text

   SIGNOFF PASS a2a_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS osuna_a2a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   a2a_port  mutants 93.333 % (at least 85), 28 of 30 caught; control 90 % (at least 70), 18 of 20
   osuna_a2a mutants 96.667 % (at least 85), 29 of 30 caught; control 95 % (at least 70), 19 of 20
   a2a_port  coverage lines 100 %, branches 98.442 %
   osuna_a2a coverage lines 100 %, branches 99.227 %

The own checks passed 12 of 12 at the partition and 24 of 24 at the
top, and the scan shift test passed through all 4 and 20 chains. The
release runs passed at both levels. Commit e3010c3 is release 1.0.

4. After the release: test mode without forced clocks
=====================================================

The gate simulation failure of section 2 came from the ``force``
statements on the clock pins, not from the clock multiplexers. The
simulator reads a forced variable through a shadow copy that it computes
once at start-up, before the force is cleared, and gate simulation starts
every variable from random bits or from ones. Some ``rx_clk`` bits then
showed a pulse at 0 ns, the peer model took an extra edge, and lane 1 of
port 0 came up 4 words late where the run sets 3. The aligner flagged
that skew as it must. With the forces removed and the rest of the phase
unchanged, the workload passed, and with ``test_mode`` written but no
force it passed too, so the multiplexers are not the cause.

.. table:: Gate simulation of the workload run, final netlist, seed 1

   ====================================  ==========  ===============  ======================
   testbench                             test_mode   clocks forced    result
   ====================================  ==========  ===============  ======================
   commit 99ef0f4                        written     yes              lane error at 136.1 ns
   99ef0f4 without the test_mode writes  constant    yes              lane error at 136.1 ns
   99ef0f4 without the forces            written     no               pass
   commit e3010c3                        constant    no               pass
   ====================================  ==========  ===============  ======================

The phase is back in the ``resets`` run (commit e4aaacd), with the clock
generators held or fed from ``scan_clk`` instead of forced. The sign-off
command's design, bench, coverage, mutant and gate simulation checks were
run on it at both levels, against the netlists of p17 and t20, and all
passed (24 of 24 gate runs at each level). Mutants 21 and 30 are caught
again. The rest of the sign-off was not repeated on this commit, because
the layouts and every input other than the testbench are those of
release 1.0.

.. code-block:: text

   a2a_port  mutants 96.667 % (at least 85), 29 of 30 caught; control 90 %, 18 of 20
   osuna_a2a mutants 100 % (at least 85), 30 of 30 caught; control 95 %, 19 of 20
   survivors: 25, 97, 100 (a2a_port), 107 (osuna_a2a)

5. Before and after
===================

The figures of the working build (t18, run check by check) and of the
clean runs are compared below.

.. table:: Working build against the clean runs

   ==========================================  ===================  ===================  ===================
   item                                        p15 / t18, working   p16 / t19, clean     p17 / t20, release
   ==========================================  ===================  ===================  ===================
   partition sign-off                          SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS
   top sign-off                                DRC, record open     SIGNOFF PASS         SIGNOFF PASS
   release runs, partition / top               not run              PASS / PASS          PASS / PASS
   top setup / hold, sign-off timer            +25.1 / +18.7 ps     +25.1 / +18.7 ps     +25.1 / +18.7 ps
   flat setup at SS / hold at FF, functional   +41.6 / +12.5 ps     +41.6 / +12.5 ps     +41.6 / +12.5 ps
   own checks passed, partition / top          12 / 24              12 / 24              12 / 24
   scan chains shifted, partition / top        4 / 20               4 / 20               4 / 20
   mutants caught, partition / top (all)       27 / 27 of 30        27 / 27 of 30        28 / 29 of 30
   ==========================================  ===================  ===================  ===================

6. Not checked
==============

DRC covers the sampled windows named above and not the whole die. Release
1.0 has no test-mode bench run, which commit e4aaacd adds after it with
the partial sign-off runs of section 4. The send-slot watch of the bench
does not see a freed slot that becomes usable one cycle late. The capture
cycle of scan is not timed, as before.
