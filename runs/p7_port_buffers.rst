=====================================
Run p7: kept port buffers
=====================================

Sign-off of the top on run t3 failed slew at the partitions' ``scan_clk``
pins and counted ``core_rst_n`` among the ports without a buffer:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst u_port3/scan_clk 0.5696 ns (at most 0.3198)

``scan_clk`` is held at 0 in functional mode, so no tree serves it there,
and repair leaves a net that is a clock in one mode to the tree builder.
One ``BUFx4`` at the west-edge port drove the four partitions about 500 um
away. Repair had also taken out the port buffer of ``core_rst_n``, which
only met an OR gate.

``flow/port_buffers.tcl`` now marks its buffers as kept, and a port that
also feeds partition pins gets a buffer beside each of them. The partition
changed only by its four kept buffers, but its core-side inputs fell 0.1 ps
short at SS after the repair on the extracted routing, which had spent
8 ps of setup for 2 ps of hold. That repair now keeps 3 ps of setup in
hand.

.. table:: Before and after, partition

   =====================================  ========  =========  ==========
   run                                    SS WNS    FF hold    shift hold
   =====================================  ========  =========  ==========
   p6                                     +7.0      +3.4       +2.1
   kept buffers                           -0.1      +3.6       +2.0
   kept buffers, 3 ps setup in hand       +2.2      +4.7       +3.1
   =====================================  ========  =========  ==========

The partition has 28,682 cells and 5,167 um2 of them, 62.1% with the taps.
The full sign-off passes on it, 27 checks, with +2.1 ps of setup and +4.3 ps
of hold. Gate simulation, which failed on run p6 at an RTL assertion before
reset, passes since commit 8dceba0. At the top the slew misses are gone, and the port check counts the
1,024 lane ports, which the floorplan wires straight to partition pins,
and 12 others that its report does not name.
