=====================================
Run t3: top routed
=====================================

``osuna_a2a`` of commit a326ecb was laid out against the routed views of
the partition at ``EB_DEPTH`` 8, to GDS with the partitions' layout merged.
The SRAMs have no layout in the kit and stay empty cells.

The first global route stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_snd_window.u_snd_bank0.u_ram/rd_out[0] (fakeram_256x128).
   4272 pins have none ... 4272 pins of blocks lie on no track of their layer

The banks' M4 pins sit 0.060 um above each bank's origin, on the track
grid only when the origin is a multiple of 0.048 um. The SRAM row stood on
a whole row (121.50 um, 2,531.25 tracks). It is now lifted to a multiple
of 2.16 um, which is whole rows and whole M4 tracks.

Global routing then ended with 46 gcell edges over the adjusted capacity,
all with free tracks, and detailed routing without violations. The
congestion map shows the tightest gcells in the crossbar band above
``u_port1`` and ``u_port2``.

.. table:: Final figures

   ======  ========  ===========  =========  ==========  =========================
   corner  WNS (ps)  TNS (ps)     hold (ps)  shift hold  core_clk insertion (ps)
   ======  ========  ===========  =========  ==========  =========================
   SS      -297.8    -4,428.6     +25.3      -186.0      491 to 536, skew 45
   FF      +50.0     0            +5.5       -157.3      319 to 353, skew 34
   ======  ========  ===========  =========  ==========  =========================

The failing ends at SS, all but one on scan ports, are grouped below.

.. table:: Failing ends at SS

   ===================================  ====  ==========  ==========================================
   path                                 ends  worst (ps)  cause
   ===================================  ====  ==========  ==========================================
   u_port<p>/scan_out to scan_out       13    -297.8      partition pin (north edge) to west-edge
                                                          port, up to 560 um, inside 470 ps
   scan_in to u_port<p>/scan_in         10    -239.3      the same wire the other way
   cmd_data to u_cmd_decoder            1     -3.0        port path
   tx_data outputs in shift (hold)      512   -186.0      budget against the top registers' mean
   ===================================  ====  ==========  ==========================================

The scan ports take 470 ps outside in functional mode at both levels, as
if the top's scan ports were the partitions' own pins, but the ports are
on the west edge and the partitions' scan pins on their north edges. The
wire alone takes 400 to 450 ps buffered, so these paths can not meet
with the present constraints and pin plan. In shift mode the lane outputs
are timed against the mean ``scan_clk`` arrival at the top's registers,
about 630 ps, while they are launched behind the partitions' lane clock
pins, which take ``scan_clk`` straight from the ports.

The partition views' hold at the lane inputs now fits the top, after the
partition was held against its clock pins (run p3). Before, the top had
512 lane inputs 151.7 ps short of hold. ``mm_ready`` met after the RTL of
commit a326ecb (-33.4 ps at 23 ends in the run before, on the same RTL,
and met in this one).

The top has 119,514 cells and 17,965 um2 of them, 63.6% of the core with
the SRAMs and taps.
