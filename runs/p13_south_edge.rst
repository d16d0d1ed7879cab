================================================================
Runs p13 to p15 and t13 to t18: south edge, views, clock slew
================================================================

Run t12 failed two sign-off items at the top. Its 1,036 lane, lane clock
and lane reset ports met partition pins with no buffer of the top between,
and 15 matmul row registers read 77.6 ps of clock-pin slew at TT against
60 ps. The own flat timing check missed setup by 36.6 ps in functional
mode and hold by 578.7 ps in shift. These runs take each class to its
cause. Runs p13 and t13 were cut off with the machine they ran on, and
run p14 is p13 built again from the same keys, with the same figures.

South edge
==========

The partition row now stands on a strip of 24 standard-cell rows above
the core's lower edge, and every lane port has its buffer in the strip
under its partition pin (commit 412813f). The data and reset buffer is the
``BUFx2_ASAP7_75t_R`` that the partition's constraints name as the driver
of every input, so the partition is closed against the edge that the top
really gives it, and the lane budget is shared as 40 ps for the top and
440 ps outside the partition pin (commit 3e02dcd, design specification,
section 10). Global placement left cells over the partitions, where no row
is, and legalizing dropped four of them into the strip on run t15, 120 um
from their SRAM. Such cells are now lifted above the row before legalizing
(578 on run t16). Run t15 also showed 12 partition scan outputs that drove
their top port with nothing between, and each now gets a buffer at the
foot of its channel (commit 33e2282, run t17).

.. code-block:: text

   t12  fail port_buffers: 1,036 lane, lane clock and lane reset ports are wired straight to partition pins
   t15  fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[10], scan_out[12], ...
   t17  electrical: every port buffered, so the pending row of t12 was stale and was removed

Clock tree
==========

With the clock-path slew limit in both levels' constraints, the top's
tree grew to 642.7 ps of core_clk insertion at SS on run t14 (global
route), against 600 ps from the top pin. Three changes took it back, each
read off the clock paths: the partition's tree of SLVT BUFx12 (core_clk
insertion 206 to 174 ps, run p15), core_clk and scan_clk halfway up the
west edge instead of at its lower end (55 ps at the tree stage), and
BUFx16f and BUFx24 in the top's tree, whose trunk is wire-bound (38 ps).
On run t17 sign-off still read 117.5 ps of slew at TT on 49 registers of
one leaf that also carried two SRAM clock pins, 44 and 78 um from its
driver. Each SRAM clock pin now has a buffer of its own at the pin, fed
from the net of the nearest leaf buffer (commit 1232ba0, run t18).

Flat timing
===========

The partition's views count the lane and transmit arcs from the mean
register arrival of their clock (commit 0f2c387), and the flat check
carries the partition's case analysis into every copy. In functional mode
flat timing then met on run t17. In shift the clock that the top puts on
the lane and transmit clock ports for the views reaches no register of a
linked copy, so the lane port budgets counted from the port edge, while
the copies' lane registers are clocked through their scan_clk pin 350 to
900 ps later. The check now counts them from the register nearest their
mean arrival, as sign-off counts every budget, and leaves out the scan
flops' checks on D, on which the next state does not depend with SE at 1
(commit 7d23882). The shift-mode skew between a partition's core domain,
clocked through the top's tree, and its lane domains, clocked through the
scan_clk pin, remains (390 ps at port 3, SS) and would matter in a capture
cycle, which is not a mode of this sign-off.

Runs
====

The runs are listed below. Timing is at SS for setup and the worst of SS
and FF for hold, functional mode, from the flow's final reports.

.. table:: Runs p13 to p15 and t13 to t18

   =====  =========  ===================  =========  =========  =========  =========  ================
   run    level      stage reached        WNS (ps)   hold (ps)  overflow   insertion  cells
   =====  =========  ===================  =========  =========  =========  =========  ================
   p14    a2a_port   GDS, sign-off        +3.6       +4.3       -          206.3      28,108
   p15    a2a_port   GDS, sign-off        +2.5       +8.1       -          173.7      28,145
   t14    osuna_a2a  global route         -8.7       +12.8      7          642.7      87,902
   t15    osuna_a2a  GDS, part sign-off   +42.6      +15.8      11         508.9      95,348
   t16    osuna_a2a  GDS                  +9.4       +14.7      13         -          96,967
   t17    osuna_a2a  GDS, sign-off        +17.4      +21.6      7          538.5      97,030
   t18    osuna_a2a  GDS, sign-off        +22.6      +19.8      16         526.4      94,587
   =====  =========  ===================  =========  =========  =========  =========  ================

Insertion is the latest core_clk arrival at a register of the level from
its clock pin at SS, as the flow reports it (for the top, its own
registers; the own clock-tree check judges the partitions' registers
from the top pin). Overflow counts gcell edges over the adjusted capacity
at global route, all with free tracks. Run t16 was built with the cells
over the row lifted but without the scan output buffers, and was not
signed off.

Sign-off
========

The partition of run p15 gives ``SIGNOFF PASS`` (lines from the sign-off
command, run on the layout of commit 3e02dcd with the testbench of commit
9a80bad):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  clocks       19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS a2a_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

For the top of run t18 the sign-off command was run twice. A run of the
checks that give the main figures passed all of them, and its figures
are those in ``signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  power        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  sdc          35 of 35 items passed
   figures: ... setup_slack_ns=0.02507 hold_slack_ns=0.018727 power_mw=196.76 ...
   SIGNOFF PARTIAL osuna_a2a (not signed off): 11 passed; not run: lock, coverage, mutants, ...

The full run on t18 passed every check that had ended when this record was
written, and DRC and the record comparison had not ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed

An earlier full run on t18 was killed by the kernel for lack of memory,
while other runs shared the machine, before its timing checks ended.

The own checks passed on p15 (12 of 12) and on t18: flat timing in both
modes at SS and FF (functional setup +41.6 ps at SS and hold +12.5 ps at
FF, shift hold +35.9 ps at SS and +12.9 ps at FF), the view-against-flat
comparison, the Gray buses of every copy at both corners
(``gray_buses.rst``), clock insertion and skew (core_clk 514.6 ps from the
top pin and 50.8 ps across the hierarchy at SS), clock slew at every tree
pin, the SLVT share (5.0% of the hierarchy) and the four-state check on the
RTL and both netlists. The scan shift tests passed through all 4 chains
of the partition and all 20 of the top, and ``make handoff`` passed its 24
checks. These runs were made on the working build, piece by piece;
``make signoff`` from a clean checkout was not run on these commits.

Before and after
================

The sign-off items that t12 missed are listed below against run t18.

.. table:: Run t12 against run t18

   =========================================  ==========================  ==========================
   item                                       t12                         t18
   =========================================  ==========================  ==========================
   top ports without a buffer                 1,036                       0
   clock-pin slew at TT (limit 60 ps)         77.6 ps on 15 registers     under 60 ps (clocks passed)
   flat setup at SS, functional               -36.6 ps                    +41.6 ps
   flat hold at SS, shift                     -578.7 ps                   +35.9 ps
   core_clk insertion from the top pin, SS    567.7 ps                    514.6 ps
   top setup / hold, sign-off timer           +30.4 / +20.3 ps            +25.1 / +18.7 ps
   =========================================  ==========================  ==========================

Testbench slot watch
====================

The workload run of the testbench stopped at seed 5 (``rt_ready`` low while
28 of 32 send slots were held, at 5535.7 ns), and at seed 8 as well. A row
to port 3, offered before the switch to one destination, completed a pair
while the pair queue was full, so ``rt_ready`` was low for one cycle, as the
interface allows when the row pipeline is full. The testbench's slot watch
had started in the same time step as the switch. It now starts 16 core
cycles later, and seeds 5 and 8 are in the run list. All 14 runs pass, and
a change that holds ``rt_ready`` low with one slot free still fails the
workload runs. A freed slot that becomes usable one cycle late is not seen
by this watch.
