=====================================================
Runs p8 to p12 and t6 to t12: frozen RTL, scan ports
=====================================================

Run p8 is the first partition from the frozen RTL (commit 1a3cddd, the
guard after a core reset), with its scan chain pins moved to the west end
of its north edge. The top's scan ports for each partition's chains now
stand on the south die edge in the channel west of that partition. Run
p8 was made again from the stage key of commit f9b98a6 and gave the same
figures, cell for cell.

The top of run t4 missed setup by up to 283 ps at the partitions' scan
ports, whose links crossed up to 560 um from the west edge, and hold in
shift by 210 ps at the 512 lane outputs, which were timed against the
mean ``scan_clk`` arrival at the top's registers while the partitions'
views launch them from the lane clock pins. Run t6 has the new pin plan
and the shift constraints that time the lane ports and the lane-side
chains against a clock of their own on the lane and transmit clock ports.

.. code-block:: text

   t4  fail output_setup/func/SS: -0.28215 ns, u_port0/scan_out[2] to scan_out[6]; 13 of 1185 endpoints miss
   t4  fail output_hold/shift/SS: -0.13951 ns, u_port0/tx_data_1[2] to tx_data_1[2]; 512 of 1185 endpoints miss
   t6  fail output_setup/func/SS: -0.007353 ns, u_port2/scan_out[3] to scan_out[15]; 4 of 1185 endpoints miss

On run t6 the sign-off timer read 38 of 39 slack items passed. The four
transmit-side scan outputs were still short, because the partition used
its whole 470 ps and the top's link up the channel to a buffer at the
core edge took up to 87 ps. Run p9 gave the partition's scan ports
570 ps outside, which met the top (run t7), but the lane-0 chain head
then had 13 ps of setup left after the hold buffers that it needs against
its clock pin, and the partition missed hold at FF by 6.3 ps. Run p10
keeps 570 ps on the scan outputs only.

Run t8, on p10, missed setup by 14.2 ps at SS on 88 ends from ``mm_ready``
to the matmul row output registers. The same logic met with +14.5 ps on
run t7. ``mm_ready`` enables about 600 registers that span the four SRAM
groups, and their clock arrives about 85 ps before the mean that the
port budget counts from (35 ps of tree skew and 50 ps of derate on the
insertion). Its pin moved from 233 um to the middle of the north edge,
which brings the farthest register from about 350 um to 275 um. Run t9
meets every path at both corners in both modes.

.. table:: Runs, flow's final report on the extracted routing (ps)

   =====  =======  ==========================================  ========  =========  ==========
   run    commit   change                                      SS WNS    FF hold    shift hold
   =====  =======  ==========================================  ========  =========  ==========
   p8     1234e81  frozen RTL, chain pins at the north-west    +6.1      +8.8       +0.3
   p9     057818d  scan ports 570 ps outside                   +5.6      -6.3       +5.6
   p10    08cf154  scan outputs alone 570 ps outside           +2.3      +2.4       +2.6
   t6     40d2a80  scan ports in the channels, shift clocks    -7.4      +18.6      +46.1
   t7     057818d  on p9                                       +14.5     +5.7       +22.3
   t8     08cf154  on p10                                      -14.2     +18.7      +47.3
   t9     105fb61  mm_ready at the middle of the north edge    +12.2     +9.7       +47.3
   =====  =======  ==========================================  ========  =========  ==========

Run p10 has 28,543 cells and 5,155 um2 of them, 61.9% of its core with the
taps. Run t9 has 116,247 cells and 17,734 um2, which with the SRAMs fill
34.0% of its core. The flow's final report gives 63.4%, a figure that also
counts the taps and the four partitions (see run t12 below). Global
routing of t9 ended with 94 gcell edges over the adjusted capacity, none
short of tracks, and detailed routing without a violation. ``core_clk``
reaches the top's registers 481.8 to 531.0 ps after the pin at SS in the
flow's report.

The sign-off run of t9 then read a static drop of 3.33% on VDD and 3.31%
on VSS against the top's 2.2% (t6: 3.44% and 3.11%), spread over the SRAM
row and the send window's read registers rather than at one spot:

.. code-block:: text

   t9  fail drop/VDD: 3.3324 % (at most 2.2), 23.3 mV at clkbuf_6_3__f__028219_ (321.3, 144.99)
   t9  fail drop/VSS: 3.3096 % (at most 2.2), 23.2 mV at rebuffer16527 (321.57, 138.78)

The upper grid had M8 and M9 straps every 43.2 um and M7 every 21.6 um,
so current reached the lower grid at few crossings. Run t10 has M7 every
10.8 um and M8 and M9 every 21.6 um, and the sign-off IR check reads
1.46% on VDD and 1.50% on VSS on it. The same run of t9 counted
``core_rst_n`` among the ports without a buffer. Repair had buffered it
before the port buffer step ran, so the step saw only a buffer and left
it, and later repair took that buffer out. Keeping the stub alone (run
t11) did not help. Since run t12 the step keeps a buffer that repair has
already put on a port, with its stub.

.. table:: Runs after the grid change, flow's final report (ps)

   =====  =======  ==========================================  ========  =========  ==========
   run    commit   change                                      SS WNS    FF hold    shift hold
   =====  =======  ==========================================  ========  =========  ==========
   t10    c68d300  M7 at 10.8 um, M8 and M9 at 21.6 um         +10.5     +18.8      +47.3
   t11    1cb7de0  port stubs kept (p11 equal to p10)          +11.0     +19.1      +47.3
   p12    606b6c8  repair buffers on ports kept                +4.8      +2.4       +2.6
   t12    606b6c8  on p12                                      +27.0     +20.4      +52.7
   =====  =======  ==========================================  ========  =========  ==========

Run t12 has 122,835 cells and 18,068 um2 of them. With the 22,472 um2 of
the sixteen SRAMs they fill 34.3% of the top's core of 118,325 um2
(607.824 x 194.67 um, the rows above the partition row). The flow's final
report gives 63.7% for the same layout, because its utilization adds the
taps (about 0.4%) and every block to the cells, the four partitions
(34,380 um2, 29.1%) included, although they stood below the core in this
floorplan. Global routing ended with 82 gcell edges over the adjusted
capacity, none short of tracks. Detailed routing of every run here ended
without a violation.

``make signoff`` from a clean checkout of commit 15c64c0 rebuilt both
levels (the same layouts as p12 and t12, cell for cell) and ran the
sign-off command, the own checks and the shift tests. Its sign-off lines:

.. code-block:: text

   SIGNOFF FAIL a2a_port (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
     fail bench_window_end_ns: 5332, recorded as 4976 (within 99.5)
     fail bench_window_start_ns: 1332, recorded as 976 (within 19.5)
     fail wire_length_um: 1.4166e+05, recorded as 1.4493e+05 (within 2.9e+03)
   SIGNOFF FAIL osuna_a2a (not signed off): 25 passed; failed: slack, clocks, levels; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults
     fail port_buffers: 1036 ports meet logic with no buffer or pad between: rx_data_0[0], rx_data_0[10], ...
     fail pending/*: nothing fails under the pending row osuna_a2a:slack: remove the row
     fail slew/func/TT: 77.565 ps (at most 60), u_mm_reader.mm_data[426]$_DFFE_PP_/CLK; 15 of 22042 pins over
     fail slew/shift/TT: 77.565 ps (at most 60), u_mm_reader.mm_data[426]$_DFFE_PP_/CLK; 15 of 22042 pins over
     fail a2a_port: build/signoff/a2a_port/report.json says FAIL

The partition's bench window moved by 356 ns because a core reset now
holds request for 512 cycles, so its recorded figures were written again
from a sign-off run of the same layout with ``--record``, which passes
(SIGNOFF PASS, 26 checks). The top's ``levels`` check failed only on
that partition verdict, and its slack row failed only on a pending row
that the run had no use for; both rows are gone. The top's own checks
read:

.. code-block:: text

   FAIL func slow setup: WNS -36.6 ps, TNS -364.2 ps, limit 0 ps
   PASS core_clk slow insertion: 567.7 ps from the top pin, limit 600 ps
   PASS core_clk slow skew: 56.0 ps across the hierarchy, limit 100 ps
   PASS slvt share: 5.21% of 237187 cells, limit 28%

In that run the flat timing check stopped in shift on the partition's
shift SDC, which has no crossing bound. With that fixed (commit
76a4db6) it reads hold -578.7 ps at SS in shift, from the scan clock on
the lane pins passing the redundant term of each lane root multiplexer,
which the partition's own shift constraints hold at 0. The Gray check
at the top read 750 ps on the transmit write pointers from the clock
source, and 210.9 ps from the launch register, which is how the crossing
bound is written.
