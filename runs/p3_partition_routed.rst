=====================================
Run p3: partition routed with scan
=====================================

``a2a_port`` at ``EB_DEPTH`` 12 went from synthesis to GDS with the scan
flops swapped after the floorplan, the chains stitched after global
placement, a clock tree of LVT ``BUFx12`` with a skew limit of 80 ps, and
timing repair after the tree against the re-read constraints. Global
routing ended without overflow and detailed routing without violations.

.. code-block:: text

   [INFO GRT-9011] Tightest area (68.4, 0.0) (70.7, 2.3) um: 88% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

The figures at both corners, read on the extracted routing, are listed
below.

.. table:: Final figures

   ======  ========  ========  =========  ==============  ===========
   corner  WNS (ps)  TNS (ps)  hold (ps)  insertion (ps)  skew (ps)
   ======  ========  ========  =========  ==============  ===========
   SS      +1.9      0         +24.4      260             27
   FF      +83.9     0         +0.1       150             17
   ======  ========  ========  =========  ==============  ===========

Utilization came to 57.0% on the outline of the first derivation. Sign-off
of slack and electrical rules passed slack (+2.1 ps setup, +0.2 ps hold)
and failed one electrical item:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk

Port buffering leaves out inputs under case analysis, and ``scan_clk`` is
held at 0 in the functional constraints. ``flow/port_buffers.tcl`` now
buffers every input that still meets logic before detailed placement. Its
first version also buffered ``core_clk``, which put a ``BUFx4`` ahead of
the tree root, raised insertion from 211 to 257 ps and left 108 hold
misses at FF (-4.1 ps). Clock source ports are now left to the tree
builder.

The 600 ps budget of the top also showed that the top reads the lane
inputs against the clock at the partition pin, since no top register is on
a lane clock, while the partition budgets count from the mean register
arrival about 150 ps (FF) later. The top's flow reported -151.7 ps of hold
at all 512 ``rx_data`` pins. The partition flow therefore also holds the
lane inputs against the pin (``flow/a2a_port/lane_hold.sdc``), which only
tightens the committed constraints. It cost about 1,000 hold buffers and
about 270 ps of the lane inputs' setup slack at SS.
