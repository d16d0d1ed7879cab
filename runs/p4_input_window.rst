=====================================
Run p4: core-side input window
=====================================

After the lane inputs were held against the clock pin, the partition
missed setup and hold by less than 2 ps at a few core-side inputs, and no
setting of the repair margins closed both. The worst pair, after routing
at ``EB_DEPTH`` 8, is below.

.. code-block:: text

   snd_data[9] -> snd_data_q[9]   SS setup +33.1 ps   two BUFx4 hold buffers of 40 ps each
   snd_data[9] -> snd_data_q[9]   FF hold   -0.3 ps   the same buffers, 16 ps each

These inputs carry 743 ps of the 943 ps cycle outside, measured from the
register nearest the mean clock arrival. The timer gives no reconvergence
credit between that register and the capturing one, so the 5% clock
derates take about 30 ps, and the window left between setup at SS and
hold at FF is about 35 ps: one hold buffer at SS. A third ``BUFx4`` breaks
setup, and the router's repair rounds undid every round that tried.

Three changes closed it. The margins were set to 10 ps of setup and 8 ps
of hold from the first repair on. ``flow/hold_eco.tcl`` gives each end
still under 3 ps of hold one ``BUFx2`` (25 ps at SS) where setup has 28 ps
for it, and routes only its nets again. The constraints of the repair
after routing are read on extracted wires: the reference register of the
port budgets is chosen when they are read, and on the stage's estimates
the choice had moved these inputs by 4 ps against the final extraction.

.. table:: Before and after

   ==========================================  ========  =========  ==========
   run                                         SS WNS    FF hold    shift hold
   ==========================================  ========  =========  ==========
   margins 5/0, no repair after routing        -0.6      +4.2       -
   margins 15/0                                -0.8      +5.1       +4.3
   margins 8/10, hold buffers on estimates     -5.1      +3.7       +2.4
   margins 8/10, buffers, extracted reference  +7.0      +3.4       +2.1
   ==========================================  ========  =========  ==========

All figures are in ps, from the flow's final report on the extracted
routing.
