========================================================================
Runs p18 to p22 and t21 to t29: hold buffers, layout growth, release 1.1
========================================================================

Release 1.0 placed 94,587 cells at the top (run t20) from 50,222
synthesized, and 28,145 in the partition (run p17) from 22,727. These runs
find where the growth came from, remove its causes with the RTL of the
freeze unchanged, and take the result through a clean rebuild to release
1.1.

1. Hold buffers of release 1.0 by class
=======================================

``make buffer-classes-LEVEL`` (``flow/buffer_classes.tcl`` and
``flow/buffer_classes.py``, commit b9cdae7) follows each hold buffer chain
of the routed layout to its ends and times every end in both modes at SS
and FF on the final extraction. The scene that called for a chain is the
one whose hold slack, with the chain's own delay taken out, is the worst.
The tables below are its output for t20 and p17, with the scan inputs
timed in shift alone, as sign-off times them.

.. code-block:: text

   t20: 28301 hold buffers in 15121 chains

   class               buffers  chains   func FF   func SS  shift FF  shift SS  miss (ps)  skew (ps)  one leaf
   scan hop              15139   11104         0         0     15138         1       12.9        9.1       253
   scan-in port              7       2         0         0         7         0      -12.7        nan         0
   SRAM input             6984    2025      6979         0         5         0      -13.9       28.6         0
   out of partition       1535     582      1529         0         6         0        3.2        nan         0
   port input             3747     761         0         0       599      3148      -41.3        nan         0
   port output               1       1         1         0         0         0       12.6        nan         0
   reset                     2       1         2         0         0         0       19.6        1.0         1
   register                886     645       884         0         2         0       30.8       18.4         0

   p17: 2656 hold buffers in 1787 chains

   scan hop               1034    1018         0         0      1034         0        8.8       12.2         0
   scan-in port             11       4         0         0         1        10      -45.6        nan         0
   port input             1097     381         6       620       342       129      -26.7        nan         0
   port output             187     186         0         0       187         0       23.7        nan         0
   reset                     2       1         0         2         0         0      -26.3        nan         0
   register                325     197        19         0       299         7       11.5       17.9         0

The miss column is the median of each class. A positive figure means that
the median chain's end meets hold without the chain. Among the top's scan
hops, 11,326 buffers stand on chains whose end keeps 5 ps or more without
them, and so do 698 of the 886 register buffers. In the flow the scan
inputs were also timed in func, where scan_en was left free, and there the
hops tie with shift at FF.

Followed forward through the chains to the pins that each buffer serves,
15,006 of the 28,301 serve scan inputs alone and 5,650 register D pins
alone, and the rest serve SRAM pins, logic or several kinds of end. Of the
12,092 cells that repair named as buffers, 3,782 are INVx1.

The worst chains of each class in t20 are listed below.

.. code-block:: text

   -27.6 ps  4 buffers  shift FF  skew 43.7  u_snd_window.g_stream[2].u_stream.req_addr[6]/QN -> u_snd_window.read_data[272]/SI
   -47.3 ps  8 buffers  func FF   skew 36.5  u_chunker.pq_data_q[523]/QN -> u_snd_window.u_snd_bank4.u_ram/wd_in[11]
   -15.0 ps  5 buffers  func FF   skew    -  u_port1/snd_free_slot[4] -> free_slot_q[9]/D
   -60.0 ps  4 buffers  shift SS  skew    -  mm_rel_slot[3] -> u_sem_table.rel_slot_q[3]/D
   -59.6 ps  8 buffers  shift SS  skew    -  rt_data[359] -> u_chunker.row_data_q[1383]/D
    -3.6 ps  2 buffers  func FF   skew 35.3  u_rcv_window.rd_data[133]/QN -> u_mm_reader.pair_data[133]/D

Every scan hop of t20 is counted below by whether its two flops hang on
the same clock leaf. The chains had been stitched by place after global
placement, before the tree existed.

.. code-block:: text

   leaf          buffered    hops  median skew  worst skew
   one leaf            no    8585          0.1         5.0
   one leaf           yes     257          0.8         2.7
   two leaves          no    2336          5.5        35.4
   two leaves         yes   10858          9.2        44.8

The margins that stack on each class are listed below. The 8 ps of hold
uncertainty and the 5% derate are the specification's. The derate acts on
the clock branches below the common point of launch and capture, which is
nearly nothing on one leaf and the skew column across leaves. At a port
the whole latency counts, because the outside clock is taken at the
registers' mean arrival with the early derate and the capture register at
its own arrival with the late one (404 ps against 510 ps at SS for
``rt_data[405]``).

.. table:: Hold margins of release 1.0

   ===========================  ==========================  ==========================================
   margin                       value                       classes
   ===========================  ==========================  ==========================================
   uncertainty                  8 ps                        all
   derate, unshared branches    5% of the branches          hops across leaves, SRAM inputs, ports
   SRAM derate                  10% of the bank's arcs      SRAM outputs only, 165 ps to spare
   flow margin                  5 ps top, 8 ps partition    all, at the tree, global and detailed route
   hold ECO target              3 ps                        ends left under it with setup room
   the router's own reserve     10 to 13 ps                 every end that met the flow margin narrowly
   ===========================  ==========================  ==========================================

The last row is the router's: its hold repair also pads ends that meet
the margin, unless told to keep nothing in hand there. After the tree,
with a 5 ps margin, its worst end came out at +16.7 ps. On one placement
of the top the same global-route repair took 9,560 buffers, and 3,682
with that reserve off. The SRAM banks ask 50 ps of hold, and were clocked
28.6 ps (median) after the registers that write them, behind buffers of
their own beside the leaves.

The repair cells other than hold buffers came from these steps (t20):

.. table:: Repair buffers of t20 by step

   ==========================================  ========  ===============================================
   step                                        cells     reason
   ==========================================  ========  ===============================================
   timing-driven global placement              11,453    slew, load and setup on ideal clocks together
   repair after placement                      852       274 slew and 2 load violations, 631 nets within
                                                         the router's reserve for routing
   setup repair against the tree               +1,935    setup, 2,195 buffers removed
                                               -2,195
   repair on global routes                     28        one slew violation, 14 nets into or over blocks
                                                         for sharper edges, which no limit asks for
   setup repair on global routes               +170      setup, 270 buffers removed
                                               -270
   ==========================================  ========  ===============================================

2. Fixes
========

Each fix follows a class of the table. The runs below judged them, the
partition and the top together unless one level is named.

.. table:: Runs of this record

   ======  =========  =============================================================================
   run     build      change over the one before
   ======  =========  =============================================================================
   p18     x1         chains reordered by clock leaf after the tree
   t21     x1         the same, and SRAM clock buffers fed three levels above the nearest leaf
   p19     x2         p18, placement keeps no buffers of its own
   t22     x2         t21, placement keeps no buffers of its own
   t23     y1         t21's placement, scan inputs false in func, no hold repair against the tree
   t24     y2         t23 with the global-route hold margin at 0 and the routed one at 2 ps
   t25     y3         t23 with hold repaired against the tree at a margin of -1 ps
   p20     x3         p18, scan inputs false in func, hold on routes only, the router's reserve off
   t26     x3         t21 with the same
   p21     x4         p20 on an outline of 128.304 x 64.260 um for 62%
   t27     x4         t26 on p21
   t28     x5         t27, placement keeps no buffers of its own
   p22     rel3       p21, clean rebuild from a fresh clone (release 1.1)
   t29     rel3       t28, clean rebuild from a fresh clone (release 1.1)
   ======  =========  =============================================================================

Scan order. ``flow/scan_reorder.tcl`` runs once the tree is built, before
any repair. Each chain keeps its flops and ports and takes them leaf by
leaf, the nearest leaf next, with the leaf nearest ``scan_out`` last so
that the tail's port path stays short. Hops on one leaf rose from 8,842 to
about 18,440 of the top's 22,036, and the scan hop buffers fell from 15,139 to
3,493 (t21). The first order ran the tail to a far leaf, and its path to
``scan_out`` missed setup by 700 ps in func, which the last-leaf rule
cured.

Scan links in func. The flow leaves ``scan_en`` free so that its net is
buffered, and setup repair then buffered links with 1,250 ps of wire for
the core clock (t21). The scan inputs are now false paths in the flow's
func mode, as in sign-off's, and are timed in shift.

SRAM clocks. Fed three levels above the nearest leaf, a bank captures
15 to 18 ps (median) ahead of the registers that write it, and its input
buffers fell from 6,984 to 366 (t21) and 30 (t26). Its read data, with
165 ps of hold at FF in t20, keeps 103 ps at FF and 54 ps at SS (t28).

Hold repair. Runs t23 to t25 showed that the repair on placement estimates
was not the cause alone: without it, the global-route repair still took
12,858 buffers (t23). In one session on t24's database after the tree, the
same repair on global routes took 9,560 buffers with the router's reserve
and 3,682 without, and this setting now goes with every repair call
(``tools/hooks/repair.tcl``). Repair against the tree mends setup alone,
and hold is repaired on global routes and on the extracted routing, each
at the level's margin.

Placement buffers. Timing-driven global placement of the top kept 11,453
buffers. Without them (``GPL_KEEP_OVERFLOW = 0``) the repair after
placement took 6,316 for 3,525 slew and 736 load violations, and setup
repair against the tree 5,304 for 1,880 removed. In t22, under the old
hold repair, this raised the hold buffers; with the fixed hold repair (t28)
it saved 2,383 cells and gained 10 ps of setup. The partition keeps its
placement buffers, since without them its setup fell to +2.1 ps (p19).

Partition outline. p20 came to 59.3% of its core. Its outline shrank to
128.304 x 64.260 um (234 rows), and p21 came to 61.8%. The top's
partition row narrowed by 8.6 um, and the SRAM row moved 2.16 um south.

3. Results
==========

The figures of the flow's reports for every run are listed below. Placed
cells leave out taps, fillers and macros. Repair cells are those that the
repair steps name as buffers; ``flow/cell_counts.py`` also counts rebuilt
logic and tie cells with them (12,221 in t20).

.. table:: Runs by flow report

   ===  ========  =========  ===============  ============  ============  ============  ===============  ========
   run  WNS (ps)  hold (ps)  shift hold (ps)  placed cells  hold buffers  repair cells  cell area (um2)  overflow
   ===  ========  =========  ===============  ============  ============  ============  ===============  ========
   p17  +2.5      +8.1       -                28,145        2,656         1,772         5,059            -
   p18  +4.8      +6.9       +8.7             27,087        1,631         1,775         4,978            1
   p19  +2.1      +8.8       +9.8             26,393        1,745         844           4,977            2
   p20  +2.6      +6.3       +8.2             26,526        1,146         1,698         4,940            1
   p21  +3.4      +8.4       +8.4             26,591        1,069         1,822         4,937            4
   t20  +22.6     +19.8      -                94,587        28,301        12,092        15,793           16
   t21  +20.3     +15.6      +60.3            76,382        10,659        11,563        14,510           34
   t22  +11.5     +17.3      +55.9            78,101        14,306        8,956         14,782           57
   t23  +28.6     +8.6       +60.3            78,971        12,878        11,864        14,678           38
   t24  +48.7     +4.6       +60.3            76,768        10,675        11,864        14,510           38
   t25  +6.9      +20.9      +60.3            75,420        9,325         11,866        14,368           44
   t26  +5.7      +6.1       +36.7            70,727        4,273         12,250        14,087           50
   t27  +19.0     +5.2       +24.4            71,435        4,709         12,437        14,187           41
   t28  +29.3     +6.5       +24.3            69,052        4,509         9,633         14,098           105
   ===  ========  =========  ===============  ============  ============  ============  ===============  ========

None of the routed layouts has a violation in the router's check.

The class table of t28 shows where the remaining hold buffers stand.
Two thirds of them sit on input ports, whose hold at SS is set by the
port budgets of the specification: the outside clock is taken at the
registers' mean arrival with the early derate, and the capture registers
of ``rt_data`` are among the latest of the tree (404 against 510 ps in
t21).

.. code-block:: text

   t28: 4509 hold buffers in 1310 chains

   class               buffers  chains   func FF   func SS  shift FF  shift SS  miss (ps)  skew (ps)  one leaf
   scan hop                603     337         0         0       603         0       -0.4       21.7         0
   scan-in port              9       3         0         0         9         0       -9.7        nan         0
   SRAM input              196      66       196         0         0         0        4.0       -2.3         0
   out of partition        589     305       589         0         0         0        3.2        nan         0
   port input             3067     578         0         0      1552      1515      -44.0        nan         0
   register                 45      21        45         0         0         0        4.6       36.7         0

   scan hops at FF     buffered    hops  median skew  worst skew
   one leaf                  no   18437          0.1         3.5
   two leaves                no    3262          8.2        44.2
   two leaves               yes     337         21.7        47.1

4. Release 1.1
==============

Runs p22 and t29 are ``make signoff SIGNOFF_JOBS=8`` from a fresh clone
with an empty ``build/`` and the default four layout threads. The clone
was made at commit bb282e5 while p21 and t28 were taken through the
sign-off command with ``--record``, and was moved forward to 6165b98 and
e0a82ce as their figures were committed, before each level's sign-off
read them. These commits change ``runs/signoff.csv`` alone, which only
the record check reads. Both layouts came out byte for byte equal to p21
and t28 (the same ``final.def``), from the same synthesis.

The partition gave SIGNOFF PASS. At the top every check passed but the
record check. The power of t28 had been recorded in a run that left out
the checks of levels, so the partitions counted by their views alone
(134.98 mW), while the whole run counts each with its own run's figure:

.. code-block:: text

   SIGNOFF PASS a2a_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 195.12, recorded as 134.98 (within 2.7)
   SIGNOFF FAIL osuna_a2a (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The power was recorded again from t29 with the checks of power and
levels (commit 35d4db1, release 1.1). On a copy of the same build at that
commit, the top's sign-off then passed, and ``signoff run --release``
passed at both levels on the clone itself:

.. code-block:: text

   SIGNOFF PASS osuna_a2a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   --release:
   SIGNOFF PASS a2a_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS osuna_a2a: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` took 177 minutes while the recording ran beside it.
The own checks passed 12 of 12 at the partition and 24 of 24 at the top,
the scan shift test passed through every chain (4 and 20, 256 bits each),
and the chains of both final netlists matched their reports, with the
trace's self-test failing as it must. Their main figures are listed
below.

.. code-block:: text

   PASS func slow setup: WNS 39.2 ps, TNS 0.0 ps, limit 0 ps
   PASS func fast hold: worst 5.7 ps, TNS 0.0 ps, limit 0 ps
   PASS shift fast hold: worst 6.4 ps, TNS 0.0 ps, limit 0 ps
   PASS core_clk slow insertion: 518.4 ps from the top pin, limit 600 ps
   PASS core_clk slow skew: 46.2 ps across the hierarchy, limit 100 ps
   PASS shift slow scan_clk_core clock slew: 0 of 71799 pins over the limit, worst 72.4 ps at load_slew74695/A, limit 73.0 ps
   PASS gray buses: 40 buses at 2 corners, 0 failed
   PASS utilization high: 61.84%, limit 63.0%

``make handoff`` on the release build then passed every check, the
trace of both levels' chains among them, and delivered the chain reports
with the views.

DRC ran on 342 of the top's 1,708 windows and 36 of the partition's 91,
as the sign-off command samples them. The worst clock slew in shift, at
the input of the repair buffer ``load_slew74695``, is 0.6 ps under its
limit; release 1.0 had 11.7 ps in hand there.

The top and the partition before and after are compared below, with the
sign-off command's figures for timing, power, wire length and IR drop,
and the cell classes of ``flow/cell_counts.py``.

.. table:: Top, release 1.0 and 1.1

   ==============================  =============  =============
   figure                          t20            t29
   ==============================  =============  =============
   placed cells                    94,587         69,052
   hold buffers                    28,301         4,509
   repair cells and ties           12,221         9,895
   cell area (um2)                 15,793         14,098
   power in the workload (mW)      196.8          195.1
   wire length (um)                1,355,537      1,335,798
   worst setup, sign-off (ps)      +25.1          +35.5
   worst hold, sign-off (ps)       +18.7          +4.6
   flat setup SS / hold FF (ps)    +41.6 / +12.5  +39.2 / +5.7
   core_clk insertion / skew (ps)  514.6 / 50.8   518.4 / 46.2
   static IR drop                  1.56%          1.80%
   ==============================  =============  =============

.. table:: Partition, release 1.0 and 1.1

   ==============================  =============  =============
   figure                          p17            p22
   ==============================  =============  =============
   placed cells                    28,145         26,591
   hold buffers                    2,656          1,069
   repair cells and ties           1,864          1,838
   cell area (um2)                 5,059          4,937
   die area (um2)                  8,595          8,245
   utilization                     60.8%          61.8%
   power in the workload (mW)      15.23          15.03
   wire length (um)                141,875        144,447
   worst setup, sign-off (ps)      +2.9           +3.4
   worst hold, sign-off (ps)       +7.7           +7.6
   static IR drop                  0.40%          0.37%
   ==============================  =============  =============

The power of the top's own cells in the workload is listed below by
class, from the sign-off command's power of each instance
(``runs/power_classes.py``). The command adds the SRAM banks and counts
each partition with its own run, 15.03 mW in p22 against 15.23 mW in p17,
which gives 195.1 mW for the top against 196.8 mW.

.. code-block:: text

   class               t20 cells       t20 mW      t29 cells       t29 mW
   clock tree               5959        21.31           6118        21.98
   hold buffers            28301         3.30           4509         0.96
   repair cells            12092         8.89           9633         8.99
   port buffers             1660         0.99           1673         1.01
   registers               22042        14.34          22042        14.44
   logic                   24533         6.28          25077         6.96
   top's own cells                     55.11                       54.33

The hold buffers saved 2.3 mW, but the clock tree drew 0.7 mW more and
the logic 0.7 mW more, so the top's own cells fell by 0.8 mW only. The
clock tree gained leaves, and the repair after placement, which now
buffers for the limits alone, spends its cells on the long nets of the
logic. The partitions saved 0.8 mW together.

5. Not done or not checked
==========================

The port inputs keep 3,067 hold buffers at the top and 935 in the
partition. They follow from the port budgets, and capture registers
clocked ahead of the mean would need setup slack on their output paths,
which was not measured. The router's hold repair chains about five
buffers on a port input whose miss at SS two would cover; it sizes them
at FF, and no fix was found in its options. It also took some delay
cells (``HB1xp67``) that the flow's barred-cell list names. The greedy
leaf order of the chains leaves some long hops; shift times them at
5 ns with room to spare. The scan capture cycle is still not timed.
