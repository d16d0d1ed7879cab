==========================
Osuna-A2A run table
==========================

Each run that reached a layout stage is listed below, with the commit of the
RTL and scripts that it used. Timing is at the slow corner (SS, 0.63 V,
100 C) with 30 ps setup uncertainty and 5% derates, on ``core_clk`` unless a
clock is named. Before the clock tree, clocks are ideal. A dash marks a
figure that the stage does not produce.

.. table:: Runs

   ======  =========  ===============  ===========  ===========  =========  ========  =========  ==========================
   run     level      stage reached    WNS (ps)     TNS (ps)     hold (ps)  overflow  DRC count  area (um2)
   ======  =========  ===============  ===========  ===========  =========  ========  =========  ==========================
   p1      a2a_port   detailed place   -607.8       -348,669     -4.5       -         -          5,008 (33,611 cells)
   p2      a2a_port   detailed place   +66.9        0            -6.3       -         -          4,476 (28,087 cells)
   t1      osuna_a2a  detailed place   -415.8       -472,245     -19.6      -         -          73,953 (84,100 cells)
   ======  =========  ===============  ===========  ===========  =========  ========  =========  ==========================

Run p1 used the RTL of the working tree before commit 8902554, with the
bit-serial CRC. Runs p2 and t1 used commit c9aeea1. The records are
``p1_crc_chain.rst``, ``p2_partition_placed.rst``, ``t1_top_placed.rst`` and,
for synthesis alone, ``s1_cell_counts.rst``.
