=====================================
Runs t3 to t5: top routed
=====================================

``osuna_a2a`` was laid out against the routed views of the partition at
``EB_DEPTH`` 8, to GDS with the partitions' layout merged. The SRAMs have
no layout in the kit and stay empty cells.

The first global route stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_snd_window.u_snd_bank0.u_ram/rd_out[0] (fakeram_256x128).
   4272 pins have none ... 4272 pins of blocks lie on no track of their layer

The banks' M4 pins sit 0.060 um above each bank's origin, on the track
grid only when the origin is a multiple of 0.048 um, and the SRAM row
stood on a whole row (121.50 um, 2,531.25 tracks). The row is now lifted
to a multiple of 2.16 um, which is whole rows and whole M4 tracks. After
that, every run ended global routing with 41 to 86 gcell edges over the
adjusted capacity, all with free tracks, and detailed routing without a
violation. The tightest gcells are in the crossbar band above ``u_port1``
and ``u_port2`` (``reports/congestion.png``).

.. table:: Runs

   =====  =============================================  ========  ==========  ========  ==========
   run    change                                         SS WNS    SS TNS      FF hold   SS shift
                                                                                         hold
   =====  =============================================  ========  ==========  ========  ==========
   first  first route, RTL a326ecb                       -287.3    -3,938.2    +18.7     -273.5
   t3     port buffers kept, at the partition pins       -297.8    -4,428.6    +5.5      -186.0
   t4     RTL 83fb2d6                                    -283.4    -4,318.9    +11.4     -210.5
   t5     t4 with repair closing the ends within reach   -257.1    -4,057.1    +20.2     -206.7
   =====  =============================================  ========  ==========  ========  ==========

All figures are in ps, from the flow's final report on the extracted
routing. Run t5 added 18,850 cells and left ``mm_ready`` as short as
before, so the setting was taken out again and t4 stands. A trial at
high repair effort, outside the flow, brought ``mm_ready`` to -7.8 ps but
the semaphore table to -50.4 ps for as many added cells, and was not taken
either. The failing ends of t4 at SS are grouped below.

.. table:: Failing ends of t4 at SS

   ===================================  ====  ==========  ==========================================
   path                                 ends  worst (ps)  cause
   ===================================  ====  ==========  ==========================================
   u_port<p>/scan_out to scan_out       13    -283.4      partition pin (north edge) to west-edge
                                                          port, up to 560 um, inside 470 ps
   scan_in to u_port<p>/scan_in         10    -113.6      the same wire the other way
   mm_ready to u_mm_reader              74    -18.6       port path after the RTL of 83fb2d6
   scan_in to u_snd_window              1     -15.7       head of a top chain
   u_sem_table to u_sem_table           1     -13.3       logic
   tx_data outputs in shift (hold)      512   -210.5      budget against the top registers' mean
   ===================================  ====  ==========  ==========================================

The scan ports take 470 ps outside in functional mode at both levels, as
if the top's scan ports were the partitions' own pins, but the ports are
on the west edge and the partitions' scan pins on their north edges. The
wire alone takes 400 to 450 ps buffered, so these paths can not meet
with the present constraints and pin plan. In shift mode the lane outputs
are timed against the mean ``scan_clk`` arrival at the top's registers,
about 630 ps, while they leave the partitions behind their lane clock
pins, which take ``scan_clk`` straight from the ports. Neither can be
mended in the layout. The lane nets are kept free of buffers by the
floorplan.

The partition views' hold at the lane inputs fits the top since the
partition is held against its clock pins (run p3). Before, the top had 512
lane inputs 151.7 ps short of hold.

Across the hierarchy, with each partition linked from its own netlist and
parasitics, ``core_clk`` reaches the last register of t4 561.9 ps after the
top pin at SS, with 55.0 ps of skew (t3: 556.1 and 64.9 ps), both within
budget by the own clock-tree check. Run t4 has 118,720 cells and 17,853 um2 of them, 63.5% of the core
with the SRAMs and taps.

Sign-off of slack and electrical rules on t4 reads the same ends.

.. code-block:: text

   fail setup/func/SS: -0.12305 ns (at least 0), scan_in[16] to u_port3/scan_in[0]; 56 of 50944 endpoints miss
   fail output_setup/func/SS: -0.28215 ns (at least 0), u_port0/scan_out[2] to scan_out[6]; 13 of 1185 endpoints miss
   fail output_hold/shift/SS: -0.13951 ns (at least 0), u_port0/tx_data_1[2] to tx_data_1[2]; 512 of 1185 endpoints miss
   fail port_buffers: 1036 ports meet logic with no buffer or pad between: rx_data_0[0], ...

The placement check of the top still fails on 12 unconstrained ends, the
partitions' lane and transmit reset pins, which have no timing arc in the
partition view. The full sign-off of the top was not run.
