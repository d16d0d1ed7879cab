=====================================
Run p5: hold in shift mode
=====================================

Sign-off of the partition after run p4's first margins passed setup and
functional hold and failed hold in shift mode at FF.

.. code-block:: text

   fail hold/shift/FF: -0.005218 ns (at least 0), u_tx_fifo.wr_gray_q[0]$_DFF_P_/QN to
        u_tx_fifo.u_wr_gray_sync.meta_q[0]$_DFF_P_/D; 9 of 17261 endpoints miss

In functional mode every crossing has its hold check removed. In shift,
``scan_clk`` drives every domain, so the Gray pointers become hold paths
between the core tree (rooted at ``core_clk``) and the transmit tree
(behind the root multiplexer), which is 37 ps later at FF. The flow had
repaired the functional mode alone.

``flow/modes.tcl`` now reads the committed shift constraints as a second
mode, with a scene at each corner, into the repair after the clock tree,
the repair on global routes, the repair after routing and the reports.
Its first version read the shift constraints before their scenes existed,
so the port budgets found no register arrival and fell back to the ideal
clock. Repair then chased 253 input ends 146 ps short at SS and thinned
the functional setup margin to 0.5 ps. The scenes are now defined first.

.. table:: Before and after

   =================================  ==============  ==============
   run                                FF func hold    FF shift hold
   =================================  ==============  ==============
   functional mode repaired           +5.7            -5.2 (sign-off)
   shift read before its scenes       +0.2            -0.8
   shift scenes first                 -1.1            -2.1
   with run p4's changes              +3.4            +2.1
   =================================  ==============  ==============
