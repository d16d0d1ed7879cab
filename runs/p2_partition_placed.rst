=====================================
Run p2: partition placed
=====================================

``a2a_port`` at ``EB_DEPTH`` 12 was placed on a 138.672 x 70.2 um outline
without scan flops. Every clock meets at the slow corner, and the placement,
constraint and supply checks of the flow pass. The placed netlist was proved
equal to the RTL.

.. table:: Slack by clock

   ==========  ========  ========  =========
   clock       WNS (ps)  TNS (ps)  hold (ps)
   ==========  ========  ========  =========
   core_clk    66.9      0         -6.3
   rx_clk_0    460.0     0         7.5
   rx_clk_1    434.8     0         8.9
   tx_clk      224.7     0         18.8
   ==========  ========  ========  =========

The hold figures are with ideal clocks and before hold repair. Utilization
is 47.5% as placed, and 53.9% when the scan flops that replace the plain
ones are counted. A separate run with scan flops on the same netlist left
35.7 ps of setup slack on ``core_clk`` and added 14.3% of area. Global
routing was not run.
