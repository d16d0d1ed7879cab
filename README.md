# Osuna-A2A

Osuna-A2A is the expert-parallel all-to-all dispatch engine of a MoE training
accelerator, built for ASAP7 at a 943 ps core clock. Token rows from the
expert router are cut into chunks of up to 1 KB per destination, held in a
32-slot send window and sent over four link ports of two SerDes lanes each,
with a CRC-32 per chunk and go-back-N replay. Chunks from the four remote
engines land in a 32-slot receive window, and the matmul engine reads them
as soon as they are ready. The top `osuna_a2a` holds 16 SRAM banks, two
crossbars, the chunker and the semaphore table, and places the hardened
link-port partition `a2a_port` four times.

![Floorplan of the release 1.2 top osuna_a2a](doc/images/osuna_a2a_eco1_floorplan.png)

The placed top of release 1.2 (run e5), without wires and power grid:
the four partitions in a row on a strip of lane port buffers along the
south edge, the crossbar band above them, the row of 16 SRAM banks in four
groups, and the router, matmul and header logic towards the north edge,
cells coloured by unit. The 973 cells of the release hold (magenta) and the
273 buffers and inverters that repair put on its nets (turquoise) stand in
the channel between send banks 1 and 5 and receive banks 1 and 5, beside
the semaphore table, and every other cell is where release 1.1 placed it.
Drawn by `make floorplan-picture-osuna_a2a_eco1`
(`flow/layout_picture.py`); `make picture-osuna_a2a` draws the routed
layout of release 1.1.

## Status

Release 1.2 lets the matmul engine release a receive slot while reads of
it are still delivering rows: the release waits for them, and a release
with no such read behaves as in release 1.1, cycle for cycle (interface
specification, section 5.1). The RTL and testbench of release 1.1 are
locked, so the change is two patches in `eco/` (the release hold
`a2a_rel_hold` and its testbench cases), and its layout is an ECO on the
routed top of release 1.1 (`flow/eco1`, `make eco-layout`) with release
1.1's partition as it is. Release 1.2 is that ECO's top, `osuna_a2a_eco1`
in the build and the hand-off, with release 1.1's partition.

From a fresh clone with an empty `build/`, the partition, release 1.1's
top and the ECO were rebuilt with four layout threads (runs p23, t30 and
e5, the same layouts as p22, t29 and e4), and `make signoff-LEVEL` ran the
sign-off command, the own checks, the shift test and the chain trace of
each level (commits 050180e to 417b5fd, which changed only the ECO and the
build's keys). The partition gave **SIGNOFF PASS**, under the release bars
too. Release 1.1's top gave **SIGNOFF PASS** under the release bars, with its figures unchanged (+35.5 / +4.6 ps, 195.1 mW), and its own checks (24 of 24), shift test through 20 chains and chain trace passed. On release 1.2's top every own check passed (24 of 24: flat
timing across the hierarchy in both modes at SS and FF, clock insertion,
skew and slew, SLVT share, the Gray buses and the four-state check), as
did the shift test through all 20 chains and the chain trace. Its plain
sign-off run was ended by the machine's out-of-memory killer after 20 of
its checks had passed, while three top-level sign-off runs and the own
checks ran side by side, so the keyed `make signoff` of release 1.2 did
not complete. `signoff run signoff/osuna_a2a_eco1.toml --release` on the
same build (commit 417b5fd) then passed every check that it reached,
among them lock, design, bench, coverage, frozen, equivalence with the
resynthesized patched RTL, the RTL check, LVS, slack, power, IR drop and
the gate-level simulation, DRC on the 342 sampled windows, the mutants (30 of 30, 19 of 20 control) and the record. It gave **SIGNOFF FAIL** with 30 checks passed: under the release bars nothing may be open, and the one failure is the pending goal of 700 added cells (1,246). Release 1.2 cannot pass its release
bars while its cells-added goal is pending.

The ECO adds 1,246 cells against its own goal of 700: the release hold's
973 (`u_rel_hold.*`) and 273 buffers and inverters that repair put on its
nets (`u_rel_hold_repair.*`). Run e1 added 1,459. Runs e2 to e4 read where
the cells came from and tried three changes: the hold synthesized for the
wire of its place, repair priced for period without the ECO's own slew
limit, and the hold's logic rewritten so that its late signals enter last
(the same registers and next-state functions, proved equal). Only the
last met timing, with the fewest cells of the runs that did. The hold
alone synthesizes to more than 700 cells, since the rule needs a 32-slot
due mask, a lowest-first search over it and a read list with its
compares, so the goal stays in `signoff/pending` with what limits it. The
runs are recorded in `runs/e2_added_cells.rst`, and run e1 in
`runs/e1_release_hold.rst`.

Release 1.1 stays as it was built. Its RTL and testbench are the locked
sources, and `make signoff` still rebuilds its partition and top exactly,
then the ECO on that top. Release 1.1 is commit 35d4db1. From a fresh
clone with an empty `build/`, `make signoff SIGNOFF_JOBS=8` rebuilt both
levels to GDS with four layout threads (runs p22 and t29), the same
layouts as runs p21 and t28, and the sign-off command gave **SIGNOFF
PASS** for both, under the release bars too, with every own check, the
scan shift test through every chain (4 in the partition, 20 at the top)
and the trace of every chain passing. The runs are recorded in
`runs/p18_hold_buffers.rst`.

Release 1.1 keeps the RTL and testbench of release 1.0 and lays both
levels out anew. The top places 69,052 cells in place of 94,587, of which
4,509 are hold buffers in place of 28,301: the scan chains are ordered by
clock leaf once the tree is built, the SRAM banks are clocked ahead of the
registers that write them, hold is repaired only where the routed layout
misses its margin, and placement keeps no buffers of its own. The
partition's outline shrank with its cells to 128.304 x 64.260 um.

Release 1.0 is commit e3010c3. Its layouts (runs p17 and t20) were built
with eight threads, and layouts repeat exactly only at the thread count
that built them, so `git checkout e3010c3` and `make signoff NUM_CORES=8`
rebuild them.

Some things are still open. Release 1.2 misses its own goal of 700 added
cells (1,246), so its release run fails, and `runs/signoff.csv` still holds run e1's
figures for it, since the run that was to renew them was the one that the
out-of-memory killer ended. Its setup slack at SS is +8.3 ps at
sign-off, on the release pins' paths into the release hold, and a port that
gives an unprotected release in every cycle keeps due releases waiting
without bound, which the interface specification allows. The slot model
checks five reads in flight only over three slots a window. DRC is sampled
by the sign-off command (342 of the top's 1,708 and 36 of the partition's
91 windows). Mutants 25, 97 and 100 of the partition and 107 of the top
survive the testbench, each within the bars, and `runs/p16_clean_release.rst`
gives what keeps each alive; in release 1.2's full draw the one control
survivor is 108, in the partition's transmit lane, not read through. In the draw of release 1.2's changed logic
that CI runs, mutants 10, 15 and 18 and the control mutants 91, 102 and
104 survive, within the bars; 91, 102 and 104 lie in release 1.1's logic of
the top and the table and have not been read through. The testbench's
send-slot watch does not see a freed slot that becomes usable one cycle
late, and the capture cycle of scan is not timed. The whole hierarchy
places 175,416 cells against the requirements' 108,000, which the
synthesized cells already exceed. The targets of the specification against
what has been measured are listed below, with the run and commit of each
figure (runs are recorded in `runs/`).

The figures of release 1.2 that differ from release 1.1's, and its own
goals, are listed first. Every other figure of the block is release 1.1's,
in the second table.

| release 1.2 target | limit | measured | run, commit |
|---|---|---|---|
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL under the release bars: 30 checks passed, the pending cells-added goal failed | e5, 417b5fd |
| frozen against release 1.1's routed top | no change but the ECO's cells | 0 changes of ports, pins, pin order, outline, placement and clock tree; 0 start cells moved or removed | e5, 417b5fd |
| cells added (goal) | at most 700 | 1,246 (973 of the release hold, 273 of its repair) | e4, 5473977 |
| start cells moved (goal) | 0 | 0 | e4, 5473977 |
| nets rerouted (goal) | at most 2,500 | 2,013 | e4, 5473977 |
| top setup / hold, both modes and corners (sign-off timer, partition views) | 0 ps or better | +8.3 / +2.8 ps | e4, 5473977 (`--only slack`); passed again in e5 |
| flat timing across the hierarchy, functional: setup at SS / hold at FF | 0 ps or better | +19.1 / +4.9 ps | e5, 417b5fd (own check) |
| flat timing across the hierarchy, shift: setup at SS / hold at FF | 0 ps or better | +2544.8 / +7.2 ps | e5, 417b5fd (own check) |
| core_clk insertion from the top pin / skew across the hierarchy | 600 / 100 ps | 522.0 / 49.5 ps at SS | e5, 417b5fd (own check) |
| SLVT share of the hierarchy | at most 28% | 5.25% | e5, 417b5fd (own check) |
| top static IR drop | 2.2% | 1.79% | e5, 417b5fd |
| top power in the workload | - | 195.4 mW | e5, 417b5fd |
| mutants caught (full draw), all / control | 85% / 70% | 100% / 95% (30 of 30, 19 of 20; survivor 108 in the partition's transmit lane) | e5, 417b5fd |
| bench throughput / ready latency, early releases in the workload | 490 Gb/s / 16 cycles | 495.3 and 495.9 Gb/s / 13.85 | e5, 417b5fd |
| mutants of the changed logic (CI draw), all / control | 85% / 70% | 90% / 85% (27 of 30, 17 of 20) | `make bench-osuna_a2a_eco1`, 7fdf9f4 |
| release 1.2 testbench on release 1.1's RTL | fails | fails (directed, workload, tails) | `make eco-bench-release11`, 7fdf9f4 |
| slot model, release 1.2 rule | no error | 26 of 26 runs as expected, five reads over three slots among them | `make model`, c3ec8ac |

| target | limit | measured | run, commit |
|---|---|---|---|
| send throughput (+-300 ppm, 3 words of skew) | at least 490 Gb/s | 495.3 Gb/s | bench workload in the release sign-off, 35d4db1 |
| receive throughput | at least 490 Gb/s | 495.9 Gb/s | bench workload in the release sign-off, 35d4db1 |
| ready latency (+-300 ppm, 3 words of skew) | at most 16 core cycles | 13.85, port 3 at +300 ppm | bench workload in the release sign-off, 35d4db1 |
| coverage, lines / branches | 90% / 90% | 100% / 98.8% partition, 100% / 99.4% top | release sign-off, 35d4db1 |
| mutants caught, all / control | 85% / 70% | 97% / 90% partition, 100% / 95% top | release sign-off, 35d4db1 |
| partition sign-off and release bars | SIGNOFF PASS | SIGNOFF PASS | p22, 35d4db1 |
| partition setup at SS / hold at FF, both modes | 0 ps or better | +3.4 / +7.6 ps | p22, 35d4db1 |
| partition utilization, routed | 62% | 61.8% | p22, 35d4db1 |
| partition clock insertion / skew per domain | 350 / 80 ps | 206.5 / 28.3 ps at SS, worst of each | p22, 35d4db1 (own check) |
| Gray-bus path / spread, every pointer of every copy | 560 / 120 ps | 199.1 / 19.3 ps at SS, 93.1 / 8.0 ps at FF | t29, 35d4db1 (own check, `runs/gray_buses.rst`) |
| partition static IR drop | 0.8% | 0.37% | p22, 35d4db1 |
| top sign-off and release bars | SIGNOFF PASS | SIGNOFF PASS | t29, 35d4db1 |
| top setup / hold, both modes and corners (sign-off timer, partition views) | 0 ps or better | +35.5 / +4.6 ps | t29, 35d4db1 |
| flat timing across the hierarchy, functional: setup at SS / hold at FF | 0 ps or better | +39.2 / +5.7 ps | t29, 35d4db1 (own check) |
| flat timing across the hierarchy, shift: setup at SS / hold at FF | 0 ps or better | +2544.8 / +6.4 ps | t29, 35d4db1 (own check) |
| core_clk insertion from the top pin / skew across the hierarchy | 600 / 100 ps | 518.4 / 46.2 ps at SS | t29, 35d4db1 (own check) |
| lane and transmit clock insertion from the top pin | 350 ps | 216.0 ps at SS | t29, 35d4db1 (own check) |
| clock-pin slew at TT | 60 ps | 37.4 ps at the worst register (sign-off clocks) | t29, 35d4db1 |
| a buffer at every switching port | every port | every port | t29, 35d4db1 |
| top static IR drop | 2.2% | 1.80% | t29, 35d4db1 |
| DRC, LVS | clean | clean at both levels; DRC on the windows that the sign-off command samples | p22, t29, 35d4db1 |
| SLVT share | at most 28% | 3.05% partition, 5.07% hierarchy | p22, t29 (own check) |
| top placed cells, without taps and fillers (goal of this release) | at most 70,000 | 69,052 (release 1.0: 94,587) | t29, 35d4db1 |
| top hold buffers (goal of this release) | at most 5,000 | 4,509 (release 1.0: 28,301) | t29, 35d4db1 |
| top cell area (goal of this release) | at most 15,793 um2 | 14,097.7 um2 | t29, 35d4db1 |
| top power in the workload (goal of this release) | under 196.8 mW | 195.1 mW (release 1.0: 196.8 mW) | t29, 35d4db1 |
| partition cells, synthesized | about 22,000 (estimate) | 22,727 | p22, 35d4db1 |
| top cells of its own, synthesized | about 20,000 (estimate) | 50,222; the planned size by unit is in the design specification, section 4.1 | t29, 35d4db1 |
| placed cells of the whole hierarchy | about 108,000 | 175,416 (release 1.0: 207,167) | p22, t29 |

## Using it

The repository builds from its own checkout with the installed tools. It
needs the sign-off command `signoff` (the project's sign-off: only its
`SIGNOFF PASS` counts), OpenROAD-flow-scripts with the ASAP7 platform in
`/opt/orfs/flow`, and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of the partition, the bench of release 1.1's top, the bench, coverage and mutants of release 1.2's changed logic, the release hold's own testbench, partition placement with its checks, equivalence of the placed partition, early sign-off of both levels, floorplan and scan checks |
| `tests/run_bench.sh` | the fourteen testbench runs |
| `make place-a2a_port`, `make place-osuna_a2a` | synthesis and layout through placement |
| `make gds-a2a_port`, `make gds-osuna_a2a`, `make handoff` | layout to GDS, and the hand-off views of the partition and of both releases' tops with the scan chains |
| `make buffer-classes-LEVEL` | the hold buffers of a final layout by path class, scene and clock skew |
| `make eco-sources` | the RTL and testbench of release 1.2: release 1.1's locked sources with the patches in `eco/`, in `build/osuna_a2a_eco1/src` |
| `make eco-layout` | the release 1.2 ECO on release 1.1's routed top (`flow/eco1`), to GDS, with its figures in `build/osuna_a2a_eco1/reports/eco_summary.txt` |
| `make release-check`, `make eco-bench-release11` | the release hold against a cycle model of its rule, and the release 1.2 testbench on release 1.1's RTL, which must fail |
| `make signoff` | every level from a clean checkout to GDS and the release 1.2 ECO, then the sign-off command on the partition and on both tops side by side (`SIGNOFF_JOBS` jobs each), the own checks of every level, the scan shift tests and the trace of the chains; a sign-off run or own check runs again only when the content of what it reads changes (`flow/run_key.py`), and `SIGNOFF_FLAGS=--release` judges under the release bars |
| `make signoff-LEVEL` | the same for one level, its sign-off run beside its own checks; the partition's run must stand before a top's, whose levels and power checks read it |
| `make model` | the protocol models of the link and the slot pipeline (needs the Debian package `rumur`) |
| `signoff/scripts/run_all.sh LEVEL` | the project's own checks of the targets that the sign-off command does not measure |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Documents

- `doc/spec.rst`: the design specification, with clocking, floorplan and budgets.
- `doc/interface.rst`: ports, commands, link protocol and resets, complete enough to verify from.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/protocol_models.rst`: what the protocol models check.
