=====================================
Run p6: partition outline at depth 8
=====================================

Commit d126c46 set ``EB_DEPTH`` to 8. On the outline derived for depth 12,
the routed partition came to 54.8%, below the 55% to 62.5% of the own
utilization check and far from the 62% target.

The first outline took a growth of 1.2 from the scan netlist to the routed
cells and taps. Run p3 grew by 1.14 only (5,578 um2 from 4,912 um2), so
the outline was derived again with 1.14:

.. table:: Outline derivation

   ==============================  ==================
   figure                          value
   ==============================  ==================
   synthesized cell area           4,001 um2
   scan swap (7,885 flops)         +575 um2
   scan netlist area A             4,576 um2
   core area, A x 1.14 / 0.62      8,414 um2
   die                             130.464 x 65.880 um
   core (240 rows)                 129.384 x 64.800 um, 8,384 um2
   ==============================  ==================

The die stays a multiple of 0.432 um wide for the top's M5 tracks. The
top keeps its 610 x 265 um die, and its core now starts at 69.12 um, 2.16
um above the lower partition row.

.. table:: Final figures, both corners

   ======  ========  ========  =========  ==========  ==============  =========
   corner  WNS (ps)  TNS (ps)  hold (ps)  shift hold  insertion (ps)  skew (ps)
   ======  ========  ========  =========  ==========  ==============  =========
   SS      +7.0      0         +25.2      +25.2       241             28
   FF      +87.1     0         +3.4       +2.1        137             17
   ======  ========  ========  =========  ==========  ==============  =========

The routed partition has 28,195 cells and 5,141 um2 of them, 61.7% with the
taps. Global routing left no overflow and detailed routing no violation.
The scan shift test passes on all four chains and fails as it should on
the cut chain, the floorplan check passes all ten items, and the placed
netlist is equivalent to the RTL with ``scan_en`` held at 0.

The full sign-off passed 25 checks, slack at +7.6 ps setup and +3.3 ps
hold. Two failed:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed2, ones: %Error: a2a_snd_window.sv:266:
         Assertion failed in osuna_a2a_tb.dut.u_snd_window.pair_held: pair withdrawn before its second half
   ERROR record       runs/signoff.csv has no row for a2a_port: run once with --record, and commit it

The assertion is in the top's RTL of commit a326ecb and fires at time 0,
before reset, under the gate simulation's random and all-ones start
states, on the synthesized and the final netlist alike. The partition
layout has no part in it. The record needs a run with ``--record``.
