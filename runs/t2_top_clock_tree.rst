=====================================
Run t2: top clock tree
=====================================

The first tree of ``osuna_a2a``, of LVT ``BUFx12`` under a skew limit of
100 ps, put the top's registers 649 to 704 ps (SS) behind the ``core_clk``
pin, against 600 ps in all. One latest path is below.

.. code-block:: text

   core_clk (in) -> 2 BUFx12 -> u_core_clk_mux OA222 (104 ps)
     -> 6 BUFx12 across the die, 70 to 84 ps each (590 ps)
     -> ICGx1 (639 ps) -> BUFx12 -> SDFHx1/CLK (670 ps)

The port is on the west edge and the tree goes to the middle of the 610 um
die first. Every register of the top is balanced against the 3,104 gated
groups, whose clock gate and leaf buffer add 80 ps, and the partitions'
clock pins are reached about 240 ps before the top's registers, the
latency inside them. Larger buffers, shorter buffer distances, tighter
slew, non-default rules, clustering, clock-gate copies and a locked port
net all left the latest arrival within 40 ps of this, or made it later.

SLVT clock buffers were the one change that moved it. The top now loads
the SLVT libraries, and the tree is of ``BUFx12_ASAP7_75t_SL``.

.. table:: Before and after

   ==============================  ===================  =================
   tree                            SS at the tree (ps)  SS extracted (ps)
   ==============================  ===================  =================
   LVT BUFx12                      649 to 704           -
   SLVT BUFx12                     533 to 581           -
   SLVT BUFx12, depth 8 partition  587 to 635           513 to 560
   ==============================  ===================  =================

The estimates after the tree read the latency 75 ps longer than the
extraction of the routed top. The budget across the hierarchy, with the
partitions' registers counted from the top pin, is not measured by the
flow.
