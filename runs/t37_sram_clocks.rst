=================================================================
Runs t37 and t38: the SRAM banks' clock paths, top signed again
=================================================================

The top of release 1.3 as first laid out (run t35, taken through sign-off
as t36 at commit 4acb786) failed the project's own clock-slew check at
SS: two pins of the core clock's network stood over the 73 ps that the
top's constraints set on clock paths, in both modes. Runs t37 and t38 are
the top laid out again with the SRAM banks' clock paths built anew. The
RTL, the testbench, the constraints and the partition are unchanged.

1. The fault
============

After the tree is built, each SRAM bank's clock pin is hung on the
register tree three buffer levels above its nearest leaf, through a buffer
at the bank's pin (design specification, section 11.2). In t35 that buffer
was a load on the tap net itself, and the tap net's driver also fed its
own branch of the tree. Banks that lie far from the driver put a long wire
on a net that already carried 8 to 14 loads. Slew at the bank buffers'
inputs at SS, read on t36 by a timer session of the own check's loader
(figures in ps; the driver's distance as the layout gives it):

.. code-block:: text

   sram_clock_buffer_11  send bank 3     on clknet_8_12__f__029559_  11 loads  148.1 um   78.2
   sram_clock_buffer_6   receive bank 6  on clknet_8_12__f__029559_  11 loads  109.9 um   74.2
   sram_clock_buffer_7   receive bank 7  on clknet_8_14__f__029559_  14 loads  115.4 um   62.4
   sram_clock_buffer_3   receive bank 3  on clknet_8_14__f__029559_  14 loads   77.4 um   59.2
   sram_clock_buffer_10  send bank 2     on clknet_leaf_7__029559_    9 loads  117.7 um   59.0

The own check's failing lines of t36 (``signoff/scripts/clock_slew.tcl``,
SS; at FF the same pin read 72.4 ps, under the limit):

.. code-block:: text

   over     78.2 ps at sram_clock_buffer_11/A, limit 73.0 ps
   over     74.2 ps at sram_clock_buffer_6/A, limit 73.0 ps
   FAIL func slow core_clk clock slew: 2 of 67709 pins over the limit, worst 78.2 ps at sram_clock_buffer_11/A, limit 73.0 ps
   FAIL shift slow scan_clk_core clock slew: 2 of 73659 pins over the limit, worst 78.2 ps at sram_clock_buffer_11/A, limit 73.0 ps

2. The mend
===========

Commit 809d80d gives every one of the 16 banks a clock path of its own
(``flow/osuna_a2a/sram_clocks.tcl``). The tap is chosen as before, three
levels above the nearest leaf, but is no longer loaded: a twin of the
tap's driver (same cell, same input net) stands beside it and drives the
bank's path alone, with a repeater every 75 um or less of the way
(``SRAM_CLOCK_SPAN``) and the buffer at the bank's clock pin. Five banks
take one repeater each (send banks 2 and 3, receive banks 3, 6 and 7).
No tree net that feeds registers now carries a bank's clock load; each
tap's input net takes one to three twins beside the driver that it
already feeds.

3. Run t37
==========

Layout of commit 809d80d in the working tree with four threads, on the
partition of run p25. Flow report of the final database: setup +44.2 ps
at SS, hold +35.8 ps at SS and +6.0 ps at FF, 72,167 cells, 14,720.7 um2;
global route ended with 88 tracks of overflow and detailed routing without
violations. The timer session above read the inputs of the bank buffers
at 11.8 to 25.6 ps at SS, the repeaters' at 12.9 to 24.0 ps, and the
twins' at 16.3 to 38.3 ps (their input nets are the tree's own). The
banks' clock pins see the edge 388 to 436 ps after the clock pin at SS,
against 483 ps on average at the core clock's registers; their inputs
keep 76.6 ps of hold at SS and 8.2 ps at FF, their read data 58.0 and
110.4 ps. The sign-off command on slack and electrical alone passed
(setup +48.7 ps, hold +4.9 ps).

The own clock-slew check on t37, core clock lines:

.. code-block:: text

   PASS func slow core_clk clock slew: 0 of 67751 pins over the limit, worst 61.0 ps at u_port0/u_frame_builder.buf_data_q[8][114]$_DFFE_PP_/CLK, limit 73.0 ps
   PASS func fast core_clk clock slew: 0 of 67751 pins over the limit, worst 50.0 ps at clkbuf_6_1_0__029559_/A, limit 73.0 ps

4. Run t38: sign-off from a fresh clone
=======================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
3cfa53f with an empty build folder and four layout threads built both
levels again: run p27 for the partition and t38 for the top. Both DEFs are
byte for byte those of p25 and t37. The whole target took 196 minutes.

- p27: **SIGNOFF PASS**, 27 checks; setup +6.4 ps, hold +6.5 ps, IR drop
  0.38%, 14.97 mW, mutants 27 of 30 and 18 of 20, the same figures as p26.
- t38: **SIGNOFF OPEN**, 28 checks passed; open only the goal of 70,000
  placed cells (72,167, listed in the pending list). Setup +48.7 ps, hold
  +4.9 ps, clock-pin slew at TT 37.9 ps, IR drop 1.64%, 189.4 mW, mutants
  29 of 30 and 20 of 20 (survivor 3 as before), DRC clean on the 342 of
  1,708 windows that the command samples.
- Own checks: 12 of 12 at the partition, 24 of 24 at the top. The shift
  tests passed through the 4 chains of the partition and the 20 of the
  top, the chain traces passed, and ``make handoff`` passed its 25 checks.

The own clock-slew check on t38, the worst pin of each mode at SS and the
core clock at FF:

.. code-block:: text

   PASS func slow core_clk clock slew: 0 of 67751 pins over the limit, worst 61.0 ps at u_port0/u_frame_builder.buf_data_q[8][114]$_DFFE_PP_/CLK, limit 73.0 ps
   PASS shift slow scan_clk_core clock slew: 0 of 73701 pins over the limit, worst 61.0 ps at u_port0/u_frame_builder.buf_data_q[8][114]$_DFFE_PP_/CLK, limit 73.0 ps
   PASS shift slow scan_clk clock slew: 0 of 5996 pins over the limit, worst 52.7 ps at u_port2/clkbuf_0__10634_/A, limit 73.0 ps
   PASS func fast core_clk clock slew: 0 of 67751 pins over the limit, worst 50.0 ps at clkbuf_6_1_0__029559_/A, limit 73.0 ps

The sign-off command's verdict of the top (excerpt):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 2713 s
   PASS  ir           2 of 2 items passed, 3915 s
   PASS  mutants      2 of 2 items passed, 6349 s
   PASS  drc          3 of 3 items passed, 7694 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail placed_cells: 72167 (at most 70000)
   SIGNOFF OPEN osuna_a2a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's placed cells fell from 72,634 (t35) to 72,167, with 9,562
repair cells and ties against 9,978 and 4,580 hold buffers against 4,742
(``flow/cell_counts.py``). The goal stays missed for the cause that the
pending list gives.
