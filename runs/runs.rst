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
   p3      a2a_port   GDS              +1.9         0            +0.1       0         0          5,384 (30,138 cells)
   p6      a2a_port   GDS, sign-off    +7.0         0            +3.4       0         0          5,141 (28,195 cells)
   t3      osuna_a2a  GDS              -297.8       -4,428.6     -186.0     46        0          17,965 (119,514 cells)
   p7      a2a_port   GDS, sign-off    +2.2         0            +3.1       0         0          5,167 (28,682 cells)
   t4      osuna_a2a  GDS              -283.4       -4,318.9     -210.5     86        0          17,853 (118,720 cells)
   t5      osuna_a2a  GDS              -257.1       -4,057.1     -206.7     -         0          18,954 (137,570 cells)
   p8      a2a_port   GDS              +6.1         0            +0.3       -         0          5,198 (28,938 cells)
   t6      osuna_a2a  GDS, sign-off    -7.4         -27.0        +18.6      -         0          18,134 (124,096 cells)
   p9      a2a_port   GDS              +5.6         0            -6.3       -         0          5,172 (28,667 cells)
   t7      osuna_a2a  GDS              +14.5        0            +5.7       -         0          18,027 (119,022 cells)
   p10     a2a_port   GDS              +2.3         0            +2.4       1         0          5,155 (28,543 cells)
   t8      osuna_a2a  GDS              -14.2        -325.2       +18.7      -         0          18,424 (126,728 cells)
   t9      osuna_a2a  GDS              +12.2        0            +9.7       94        0          17,734 (116,247 cells)
   t10     osuna_a2a  GDS              +10.5        0            +18.8      76        0          18,282 (124,863 cells)
   t11     osuna_a2a  GDS              +11.0        0            +19.1      103       0          18,277 (126,189 cells)
   p12     a2a_port   GDS              +4.8         0            +2.4       2         0          5,164 (28,588 cells)
   t12     osuna_a2a  GDS, sign-off    +27.0        0            +20.4      82        0          18,068 (122,835 cells)
   p14     a2a_port   GDS, sign-off    +3.6         0            +4.3       -         0          5,044 (28,108 cells)
   p15     a2a_port   GDS, sign-off    +2.5         0            +8.1       -         0          5,059 (28,145 cells)
   t14     osuna_a2a  global route     -8.7         -281.4       +12.8      7         -          14,842 (87,902 cells)
   t15     osuna_a2a  GDS, sign-off    +42.6        0            +15.8      11        0          15,880 (95,348 cells)
   t16     osuna_a2a  GDS              +9.4         0            +14.7      13        0          16,002 (96,967 cells)
   t17     osuna_a2a  GDS, sign-off    +17.4        0            +21.6      7         0          15,979 (97,030 cells)
   t18     osuna_a2a  GDS, sign-off    +22.6        0            +19.8      16        0          15,793 (94,587 cells)
   p16     a2a_port   GDS, release     +2.5         0            +8.1       -         0          5,059 (28,145 cells)
   t19     osuna_a2a  GDS, release     +22.6        0            +19.8      16        0          15,793 (94,587 cells)
   p17     a2a_port   GDS, release     +2.5         0            +8.1       -         0          5,059 (28,145 cells)
   t20     osuna_a2a  GDS, release     +22.6        0            +19.8      16        0          15,793 (94,587 cells)
   p18     a2a_port   routed           +4.8         0            +6.9       1         0          4,978 (27,087 cells)
   t21     osuna_a2a  routed           +20.3        0            +15.6      34        0          14,510 (76,382 cells)
   p19     a2a_port   routed           +2.1         0            +8.8       2         0          4,977 (26,393 cells)
   t22     osuna_a2a  routed           +11.5        0            +17.3      57        0          14,782 (78,101 cells)
   t23     osuna_a2a  routed           +28.6        0            +8.6       38        0          14,678 (78,971 cells)
   t24     osuna_a2a  routed           +48.7        0            +4.6       38        0          14,510 (76,768 cells)
   t25     osuna_a2a  routed           +6.9         0            +20.9      44        0          14,368 (75,420 cells)
   p20     a2a_port   routed           +2.6         0            +6.3       1         0          4,940 (26,526 cells)
   t26     osuna_a2a  routed           +5.7         0            +6.1       50        0          14,087 (70,727 cells)
   p21     a2a_port   GDS, sign-off    +3.4         0            +8.4       4         0          4,937 (26,591 cells)
   t27     osuna_a2a  routed           +19.0        0            +5.2       41        0          14,187 (71,435 cells)
   t28     osuna_a2a  GDS, sign-off    +29.3        0            +6.5       105       0          14,098 (69,052 cells)
   p22     a2a_port   GDS, release     +3.4         0            +8.4       4         0          4,937 (26,591 cells)
   t29     osuna_a2a  GDS, release     +29.3        0            +6.5       105       0          14,098 (69,052 cells)
   e1      osuna_a2a  ECO, GDS,        +7.4         0            +6.5       -         0          14,279 (70,511 cells)
                      sign-off
   e2      osuna_a2a  ECO, GDS         -29.0        -203.3       +6.3       -         0          14,225 (69,988 cells)
   e3      osuna_a2a  ECO, GDS         -3.4         -3.4         +6.2       -         0          14,252 (70,264 cells)
   e4      osuna_a2a  ECO, GDS,        +1.1         0            +6.0       -         0          14,255 (70,298 cells)
                      sign-off
   p23     a2a_port   GDS, release     +3.4         0            +8.4       4         0          4,937 (26,591 cells)
   t30     osuna_a2a  GDS, release     +29.3        0            +6.5       105       0          14,098 (69,052 cells)
   e5      osuna_a2a  ECO, GDS,        +1.1         0            +6.0       -         0          14,255 (70,298 cells)
                      release
   t31     osuna_a2a  GDS              +20.4        0            +5.6       -         0          14,175 (69,159 cells)
   p24     a2a_port   GDS              +3.7         0            +6.6       1         0          4,940 (26,618 cells)
   t32     osuna_a2a  GDS              +9.4         0            +5.0       -         0          14,811 (73,135 cells)
   p25     a2a_port   GDS              +3.7         0            +6.6       1         0          4,940 (26,618 cells)
   t33     osuna_a2a  GDS              +6.7         0            +5.4       75        0          14,695 (71,723 cells)
   t35     osuna_a2a  GDS              +35.4        0            +5.2       120       0          14,738 (72,634 cells)
   p26     a2a_port   GDS, sign-off    +3.7         0            +6.6       1         0          4,940 (26,618 cells)
   t36     osuna_a2a  GDS, sign-off    +35.4        0            +5.2       120       0          14,738 (72,634 cells)
   t37     osuna_a2a  GDS              +44.2        0            +6.0       88        0          14,721 (72,167 cells)
   p27     a2a_port   GDS, sign-off    +3.7         0            +6.6       1         0          4,940 (26,618 cells)
   t38     osuna_a2a  GDS, sign-off    +44.2        0            +6.0       88        0          14,721 (72,167 cells)
   p28     a2a_port   GDS              +2.1         0            +8.1       1         0          4,931 (26,583 cells)
   t39     osuna_a2a  GDS              +43.8        0            +5.1       115       0          14,685 (71,838 cells)
   p29     a2a_port   GDS, sign-off    +2.1         0            +8.1       1         0          4,931 (26,583 cells)
   t40     osuna_a2a  GDS, sign-off    +43.8        0            +5.1       115       0          14,685 (71,838 cells)
   p30     a2a_port   GDS              +2.1         0            +8.1       1         0          4,931 (26,583 cells)
   t41     osuna_a2a  GDS              +43.8        0            +5.1       115       0          14,685 (71,838 cells)
   p31     a2a_port   GDS, sign-off    +2.1         0            +8.1       1         0          4,931 (26,583 cells)
   t42     osuna_a2a  GDS, sign-off    +43.8        0            +5.1       115       0          14,685 (71,838 cells)
   ======  =========  ===============  ===========  ===========  =========  ========  =========  ==========================

Run p1 used the RTL of the working tree before commit 8902554, with the
bit-serial CRC. Runs p2 and t1 used commit c9aeea1, and run p3 the partition of commit
54002eb at ``EB_DEPTH`` 12. Runs p6 and t3 used the RTL of commit a326ecb
(the partition as of commit d126c46, at depth 8) and the flow committed as
74f66f1. Hold is the worst of both corners and both
modes; for t3 it is the shift mode at SS, and functional hold is +25.3 ps.
The overflow of t3 counts gcell edges over the adjusted capacity, all with
free tracks; detailed routing ended without violations.
Run p7 used commit 8dceba0, which changed assertions alone, and runs t4
and t5 commit 83fb2d6.
The worst setup of t3 to t5 is on scan ports, and their hold on the lane
outputs in shift. Functional hold is met in all of them. Run t5 was taken
back, and t4 stands. The overflow of t5 was not read before its logs were
replaced.
Runs p8 to p12 and t6 to t12 are built from the frozen RTL of commit
1a3cddd, with the flow and constraints of the commits named in their
record. The overflow of p8, p9 and t6 to t8 was not read before their
logs were replaced. Run t6 had a sign-off run of everything but DRC. The
sign-off run of t9 was stopped once t12 was built, before its DRC,
mutant, clock and constraint checks had ended. Run p11 gave the same
partition as p10.
Runs p13 and t13 were cut off with the machine that ran them, and p14 is
p13 built again from the same stage keys. Runs p14 to t18 are recorded in
``p13_south_edge.rst``, with the commits that they used. The sign-off run
of t15 took only some checks, and that of t17 was stopped in its DRC once
t18 was built. Runs p16 and t19 (commit b051fa6) and p17 and t20
(commit e3010c3) are p15 and t18 built again by ``make signoff`` from a
fresh clone with an empty build folder, with the same layouts, and each
was taken through the sign-off command's release bars. The hold figure
of p1 to t1 is with ideal clocks. Area is the standard-cell area without
macros. The sign-off command passes on runs p6 and p7.

Runs p18 to p21 and t21 to t28 are recorded in ``p18_hold_buffers.rst``,
which names the change of each. They are built from the frozen RTL with
the flow of commits 924229d to bb282e5 and of the working tree between
them, and each reached the final extraction; p21 and t28 were also taken
to GDS and through the sign-off command without its DRC, LVS, mutant,
coverage and gate-level checks. Their overflow is that of the global
route's last pass, in tracks, before detailed routing ended without
violations. Runs p22 and t29 are p21 and t28 built again by
``make signoff`` from a fresh clone with an empty build folder and four
layout threads, with the same layouts, and taken through the sign-off
command's release bars (release 1.1, commit 35d4db1).

The records are ``p1_crc_chain.rst``, ``p2_partition_placed.rst``,
``t1_top_placed.rst``, ``p3_partition_routed.rst``,
``p4_input_window.rst``, ``p5_shift_hold.rst``, ``p6_outline_eb8.rst``,
``t2_top_clock_tree.rst``, ``t3_top_routed.rst`` (runs t3 to t5),
``p7_port_buffers.rst``, ``p8_restart_guard_scan_ports.rst`` (runs p8 to
p12 and t6 to t12), ``p13_south_edge.rst`` (runs p13 to p15 and t13 to
t18), ``p16_clean_release.rst`` (runs p16, p17, t19 and t20),
``p18_hold_buffers.rst`` (runs p18 to p22 and t21 to t29),
``e1_release_hold.rst`` (run e1, the release 1.2 ECO on t29),
``e2_added_cells.rst`` (runs e2 to e4, the cells that the ECO adds),
``t31_port_faults.rst`` (runs t31 to t36 and p24 to p26),
``t37_sram_clocks.rst`` (runs t37, t38 and p27),
``p28_renumber_fields.rst`` (runs p28, t39, p29 and t40),
``t41_shift_clock_slew.rst`` (runs p30, t41, p31 and t42) and, for
synthesis alone, ``s1_cell_counts.rst``.
``signoff.csv`` holds the main figures that the sign-off command compares
with each later run. It is written by ``signoff run --record``;
``record_figures.py`` wrote the earlier figures of p15 and t18 from their
reports.
Run t31 is release 1.2's RTL, the release hold in the sources, laid out
whole on p22's partition (commit f84a17d); its sign-off equivalence
failed on a net that the scan reorder moved, which commit 4a9134f mends.
Runs p24 and t32 carry the four port mends (p24 commit 4a9134f with the
partition's mends, t32 commit 3091b17 with the chunker's), and run p25
is the partition of commit 3091b17, whose final report repeats p24's.
Run t33 is t32 with the top's M5 straps at 5.4 um (commit 602f406), after
t32 read 2.46% of static drop. Run t34 built t33's inputs again in a
fresh clone (commit ff1ec5d) and has no row: its sign-off was stopped
when t33's sign-off missed setup by 6.0 ps on a scan link, and its layout
was replaced before it was compared with t33's. Run t35 keeps
15 ps of setup margin at the top from the clock tree on (commit c08fe49).
Runs p26 and t36 are p25 and t35 built again by ``make signoff`` from a
fresh clone with an empty build folder and four layout threads (commits
ff1ec5d and 4acb786), with the same DEFs, and taken through the sign-off
command with ``--record``: SIGNOFF PASS for the partition and SIGNOFF
OPEN for the top, on its placed-cells goal. The top's own clock-slew
check failed on t35. Run t37 is the top with each SRAM bank's clock on a
path of its own (commit 809d80d), on p25's partition. Runs p27 and t38
are p25 and t37 built again by ``make signoff`` from a fresh clone with
an empty build folder and four layout threads (commit 3cfa53f), with the
same DEFs, and taken through the sign-off command with ``--record``.
Runs p28 and t39 are both levels of commit b91f68e, whose parser restarts
its receive fields on the edge at which the link state takes a renumber,
laid out in the working tree. Runs p29 and t40 are p28 and t39 built
again by ``make signoff`` from a fresh clone with an empty build folder
and four layout threads (commit 1426329), with the same DEFs, and taken
through the sign-off command with ``--record``. Runs p30 and t41 are both
levels of commit 91ee830, which gives larger drivers to clock nets near
the slew limit after routing, laid out in the working tree; the partition
is byte for byte p28, and the top differs from t39 in one buffer. Runs
p31 and t42 are p30 and t41 built again by ``make signoff`` from a fresh
clone with an empty build folder and four layout threads (commit
166e7d4), with the same DEFs, and taken through the sign-off command with
``--record``. ``signoff.csv`` now holds their figures for both levels.
The rows of ``osuna_a2a_eco1`` hold the figures of run e1, written by
``signoff run signoff/osuna_a2a_eco1.toml --record`` on that run. Run e1
is the ECO of commit f969ca2 on t29's database, and its row gives the
flow's final report, as the other rows do.

Runs e2 to e4 are recorded in ``e2_added_cells.rst``. Each is the ECO on
t29's database with one more change against the cells-added goal: the
unit synthesized for its place and repair under the library's slew
limits (e2), repair priced for period with up to six rounds (e3, commit
29e2bd4; with three rounds it ended at -10.4 ps and 70,225 cells), and
the release hold's logic rewritten so that its late signals enter last
(e4, commit 5473977). Runs e2 and e3 miss setup. Run e4 is release 1.2,
and its sign-off timing was +8.3 ps of setup and +2.8 ps of hold.
Runs p23, t30 and e5 are p22, t29 and e4 built again from a fresh clone
with an empty build folder and four layout threads (commits 050180e to
417b5fd), with the same layouts, and taken through ``make signoff-LEVEL``
and the sign-off command's release bars. The partition and the top gave SIGNOFF PASS under the release bars (p23, t30). The release run of e5 gave SIGNOFF FAIL with 30 checks passed, the one failure being the pending cells-added goal.
