==================================================================
Runs e2 to e4: the cells that release 1.2 adds, at their cause
==================================================================

Release 1.2 as first built (run e1, commit f969ca2) added 1,459 cells to
release 1.1's routed top, against the ECO's own goal of 700. These runs
read where the cells came from, and try three changes that the reading
suggests. Each attempt is one ``make eco-layout`` from release 1.1's
routed top (run t29), with four threads. The partition and release 1.1's
top are unchanged.

1. Where the cells of run e1 came from
======================================

The unit was synthesized alone, with the synthesis estimate of 0.17 fF of
wire a sink. At the ECO's first route its nets came out at 0.5 to 1.0 fF a
sink, and the slow corner missed setup by 635 ps. The worst path ran from
``u_sem_table.rel_slot_q`` through one inverter with 16 loads, a second
with 15 and an AND3x1 with 16 (slews of 200 to 280 ps) into the list
compare, the mark and the younger-read search, and on to ``due_new_q``.
Before layout, synthesis had given the same logic a few picoseconds of
slack.

The unit's 909 cells are listed below by the registers that they feed
(``flow/eco1/unit_functions.py`` on the unit's netlist). A cell that feeds
the registers of several functions is counted as shared.

.. table:: Synthesized cells of the release hold by function, run e1

   =============================================  =====  =====
   function (registers fed)                       flops  logic
   =============================================  =====  =====
   read list (valid, hold, slot, head, tail)      63     110
   release decision (pass_q, held_q)              2      2
   due detection (due_new_q, due_new_slot_q)      6      96
   due mask (due_q, 32 bits)                      32     128
   due search and staging (stage_*)               6      161
   channel outputs                                0      7
   shared by two or more of these                 0      296
   all                                            109    800
   =============================================  =====  =====

The goal of 700 assumed about 400 gates and 103 flops. The 32-bit due mask
with its three slot decoders, and the lowest-first search over 32 slots
with its encoder and the comparison with the staged slot, took 289 gates
on their own, and the compares of the read list with the release and
head slots most of the 296 shared ones.

Repair then added 550 cells. The cells are listed below by the signal that
they carry, found by following each back through other repair cells to its
driver (``flow/eco1/repair_cells.py``), and by the repair that added them
(repair's own names: ``rebuffer`` for setup, ``load_slew`` for slew and
load, ``hold`` for hold).

.. table:: Repair cells of run e1 by signal and repair

   =============================================  =====  =============  ====  =====
   signal driven by                               setup  slew and load  hold  all
   =============================================  =====  =============  ====  =====
   the unit, logic shared by functions            130    62             0     192
   the unit, read list                            61     25             4     90
   the unit, due mask                             34     22             1     57
   the unit, due search and staging               50     1              0     51
   the unit, due detection                        2      14             0     16
   the unit, release decision                     1      0              0     1
   the matmul reader's ready flags                7      32             0     39
   the semaphore table's ready flags              22     13             0     35
   release 1.1's repair buffers (reset, pins)     11     20             0     31
   release pins' input buffers                    5      6              3     14
   other registers of the reader and table        12     9              2     23
   hold buffer on a scan hop of release 1.1       0      0              1     1
   all                                            335    204            11    550
   =============================================  =====  =============  ====  =====

The 204 ``load_slew`` buffers come from the ECO's own slew limit of 90 ps,
which the top's own repair does not use. To measure what the limit
brought, run e1's placed database was routed again without it (same
script, up to six rounds of repair). Repair then added 25 cells, sized
the unit's cells, and stopped 44 ps short of setup after six rounds, so
the limit accounted for nearly all of the 550 cells, and was what let
repair close the unit's timing at all.

2. The attempts
===============

Each attempt is a different change that the reading points to.

* **e2**: the unit's synthesis estimates the wire of its place (0.7 fF a
  sink, the middle of the measured range) and keeps the buffers it builds,
  and repair runs under the library's slew limits, without the ECO's 90 ps.
  The first route missed setup by 404 ps. Repair sized 182 of the unit's
  cells and added 15, and ended after three rounds at -29.0 ps. Its log
  gave the reason: each further step cost more area than the period that
  it gained was worth, at the router's default price (1.2 % of area for
  1 % of period), so it stopped with room to spare on a die that is mostly
  free.
* **e3**: as e2, with repair allowed to spend up to 20 % of area on 1 % of
  period, and up to six rounds of repair, since each round on extracted
  wires sizes a few cells and gains less than the one before. Three
  rounds reached -8.7 ps with 252 repair cells. Six rounds added 290 and
  stalled between -3 and -6 ps on the release pins' paths into
  ``stage_valid_q``.
* **e4**: as e3, with the hold's logic rewritten so that the late signals
  enter last (``eco/rtl.patch``). The ready flags of the release
  register's slot are ANDed before one 32-to-1 selection, where two
  selections were made before. The due detection forms its terms from the
  list and the registers first, and the record of a held release, which
  waits for those ready flags, chooses between two results at the end. The
  search decides "a lower slot is due" from a mask of the slots below the
  staged one, without waiting for its encoder, and the release pins meet
  the two slots that may be staged apart, with the choice last. The
  rewrite keeps every register and its next-state function: a Yosys
  equivalence run (``equiv_make``, ``equiv_simple``, ``equiv_induct``)
  proved the new hold equal to run e1's, register by register. Synthesis
  gave 64 more gates, the first route missed by 324 ps, and repair met
  setup in three rounds with 273 cells.

The figures of each attempt are listed below, from each run's
``reports/eco_summary.txt`` (flow timer on the extracted routing, func
mode; nets rerouted as the flow counts them, start nets and new nets).

.. table:: Attempts at the cells-added goal

   =======  ====  ======  ========  =====  ========  =======  =============  =====
   run      unit  repair  hold fix  total  SS setup  FF hold  shift FF hold  nets
   =======  ====  ======  ========  =====  ========  =======  =============  =====
   e1       909   549     1         1,459  +7.4      +6.5     +2.6           2,180
   e2       921   15      0         936    -29.0     +6.3     +2.8           1,540
   e3 (3)   921   252     0         1,173  -10.4     +6.3     +3.6           1,766
   e3 (6)   921   290     1         1,212  -3.4      +6.2     +2.1           1,891
   e4       973   273     0         1,246  +1.1      +6.0     +2.7           1,950
   =======  ====  ======  ========  =====  ========  =======  =============  =====

Runs e2 and e3 miss setup and cannot be released. Run e4 meets it with the
fewest cells of the runs that do, and is release 1.2. Its repair cells are
listed below as for run e1.

.. table:: Repair cells of run e4 by signal and repair

   =============================================  =====  =============  ====  =====
   signal driven by                               setup  slew and load  hold  all
   =============================================  =====  =============  ====  =====
   the unit, logic shared by functions            94     1              0     95
   the unit, read list                            25     0              4     29
   the unit, due search and staging               15     0              0     15
   the unit, due detection                        12     0              0     12
   the unit, due mask and release decision        4      0              0     4
   the matmul reader's ready flags                43     0              0     43
   the semaphore table's ready flags              24     0              0     24
   release 1.1's repair buffers (reset, pins)     17     3              0     20
   release pins' input buffers                    1      0              8     9
   other registers of the reader and table        19     2              1     22
   all                                            254    6              13    273
   =============================================  =====  =============  ====  =====

3. What limits the count
========================

The unit's own 973 cells are already over the goal. The due mask and the
lowest-first search over 32 slots are what the interface rule asks for
(due releases take effect lowest slot first, and any of the 32 receive
slots can be due at once), and the read list with its compares is what
the rule's protection needs. A smaller structure would change the rule
or the number of slots that may wait. Of the repair cells, two thirds
buffer the ready flags of the matmul reader and the table and the unit's
shared compare logic, which fan out to every list entry and to both
searches. The release pins arrive about 680 ps after the clock from the
north edge, and their paths into the hold set the worst slack in every
attempt.

4. Sign-off timing of run e4
============================

``signoff run signoff/osuna_a2a_eco1.toml --only slack,frozen,equiv`` on
the build of run e4 gave +8.3 ps of setup and +2.8 ps of hold, against
+12.8 and +2.8 ps for run e1, and proved the netlist equal to the
resynthesized patched RTL. Its frozen check failed on the first form of
the configuration, which also excepted the names of the repair cells and
hold-fix buffers: the check fails an except pattern that matches no
change, and those cells change no kept item. The configuration now
excepts only ``u_rel_hold.*``, whose 109 flops join the clock tree, and
describes the other names.

5. Review findings on run e1
============================

The cells that the ECO adds are now named for what they are: the unit's
own cells ``u_rel_hold.*``, the buffers and inverters that repair puts on
its nets ``u_rel_hold_repair.*`` (after repair's own name, so that the
record keeps which repair added each), and hold buffers on release 1.1's
paths ``eco_hold_fix*``. The summary of ``make eco-layout`` counts the
three apart. Run e4 needed no hold-fix buffer.

The directed run of the top testbench now takes due releases over slots
15 to 31, lowest slot first. With port 0's peer switched off to give the
idle slot, six rounds of four reads on ports 1 to 3 each pile up behind
ignored releases and then drain in slot order. The case checks that slot
15 and every slot of ports 2 and 3 take effect as due releases in slot
order, and that slots 15 to 30 are each staged while a higher slot is due
(slot 31 cannot be). On a copy of the hold whose search takes the highest
of slots 16 to 31 when no lower slot is due, the directed run failed with
eight errors, all in the new case:

.. code-block:: text

   due upper slots: slots 16, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31
     not taken as due releases in slot order
   due upper slots: slots 16, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30
     not staged while a higher slot was due
   BENCH FAIL (8 errors)

On the patched RTL the bench passes all twelve runs, and the directed run
ends with the line ``due upper slots: slots 15 to 31 taken as due releases
in slot order, slots 15 to 30 each staged while a higher slot was due``.
``make eco-bench-release11`` still fails on release 1.1's RTL, in the
directed, workload and tails runs, as it must.

6. The clean rebuild and the release bars
=========================================

A fresh clone with an empty ``build/`` rebuilt the partition and release
1.1's top (runs p23 and t30, in 13 minutes with four layout threads),
then the ECO of run e4 (run e5). The final DEFs equal those of runs p22,
t29 and e4. ``make signoff-LEVEL`` ran each level's sign-off command, own
checks, shift test and chain trace, and the partition and release 1.1's
top were taken through the release bars. The clone started at commit
050180e and was brought to commit 417b5fd once the ECO was final; the
commits between change only the ECO, its records and the build's keys,
and the partition's and release 1.1's keys stayed the same. The results
are listed below.

.. table:: Clean rebuild and release runs

   ============================  ==============================================  ===========
   level and run                 result                                          commit
   ============================  ==============================================  ===========
   partition, sign-off           SIGNOFF PASS, 28 checks                         050180e
   partition, release bars       SIGNOFF PASS, 28 checks                         19dc97d
   partition, own checks         12 of 12, shift test of 4 chains, chain trace   050180e
   release 1.1 top, release      SIGNOFF PASS, 30 checks, +35.5 / +4.6 ps        417b5fd
   release 1.1 top, own checks   24 of 24, shift test of 20 chains, chain trace  417b5fd
   release 1.2 top, sign-off     20 checks passed, then ended by the             417b5fd
                                 out-of-memory killer
   release 1.2 top, release      SIGNOFF FAIL, 30 checks passed, goals failed    417b5fd
                                 (cells added 1,246, at most 700)
   release 1.2 top, own checks   24 of 24, shift test of 20 chains, chain trace  417b5fd
   ============================  ==============================================  ===========

The first sign-off run of release 1.1's top in the clone failed its
levels and record checks: the partition's release run, started beside it,
had emptied the partition's report, so the top found no run that had
judged the partition's GDS and counted no power for the partitions (135
mW against 195.1). It was run again under the release bars once the partition's report
stood, and passed with release 1.1's figures. ``make handoff`` then wrote
the views of all three levels from the clean build, and its 34 checks
passed.
The plain sign-off run of release 1.2's top was ended by the machine's
out-of-memory killer, with three top-level sign-off runs and the own
checks side by side, after lock, design, size, structure, placement,
frozen, equivalence, LVS, grid, electrical, parasitics, slack, corners,
bench, crossings, power, RTL, coverage, macros and IR drop had passed.

The main lines of the release runs of runs p23 and t30 follow
(``signoff run signoff/LEVEL.toml --release``).

.. code-block:: text

   a2a_port (p23)
   PASS  slack        33 of 33 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS a2a_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   osuna_a2a (t30)
   PASS  slack        39 of 39 items passed
   PASS  power        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS osuna_a2a: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run of run e5 (``signoff run signoff/osuna_a2a_eco1.toml
--release``, 104 minutes) ended as follows.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed (30 of 30, 19 of 20 control)
   PASS  drc          3 of 3 items passed (342 of the die's 1708 windows)
   PASS  levels       1 of 1 items passed
   FAIL  goals        6 of 7 items passed
           fail cells_added: 1246 (at most 700) [open: ...]
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL osuna_a2a_eco1 (not signed off): 30 passed; failed: goals

Its record check passed against run e1's rows (setup +8.3 ps against
+12.8, power 195.4 mW, 50,542 synthesized cells), and its one control
survivor, 108, lies in the partition's transmit lane.

7. Not checked
==============

The sign-off run that was to renew release 1.2's rows of
``runs/signoff.csv`` by ``--record`` is the one that was killed, and an
earlier recording was stopped after it had counted the partitions' power
while the partition's report was being rewritten, so the rows still hold
run e1's figures. Release 1.2's keyed ``make signoff`` therefore did not
complete, and ``make signoff`` will run its sign-off again. In the
draw of the changed logic that CI runs, control mutants 91 and 102
(``port_done_valid`` held at 1 in the top's frame fields) and 104 (a
send-fetch queue condition of the table) survive; they lie in release
1.1's logic and were not read through. The five-read model run covers
three slots a window, not four. The cells-added goal stays missed.
