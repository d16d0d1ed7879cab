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

![Floorplan of the top osuna_a2a](doc/images/osuna_a2a_floorplan.png)

The placed top of release 1.1 (run t29), without wires and power grid:
the four partitions in a row on a strip of lane port buffers along the
south edge, the crossbar band above them, the row of 16 SRAM banks in four
groups, and the router, matmul and header logic towards the north edge,
cells coloured by unit. Drawn by `make floorplan-picture-osuna_a2a`
(`flow/layout_picture.py`); `make picture-osuna_a2a` draws the routed
layout.

## Status

The RTL of both levels is frozen at commit 1a3cddd (design specification,
section 12). Release 1.1 is commit 35d4db1. From a fresh clone with an
empty `build/`, `make signoff SIGNOFF_JOBS=8` rebuilt both levels to GDS
with four layout threads (runs p22 and t29), the same layouts as runs p21
and t28. The clone was moved forward to 35d4db1 during the run by
commits that change only `runs/signoff.csv`, the figures that the
sign-off command's record check compares. The partition `a2a_port` gave
**SIGNOFF PASS**. The top `osuna_a2a` passed every check but that one,
whose power had been recorded with the partitions counted by their views
alone. With the power recorded again from t29 (commit 35d4db1), the
sign-off command gave **SIGNOFF PASS** for the top on the same build.
Every own check passed: flat timing across the hierarchy in both modes at
SS and FF, the Gray buses of every copy at both corners, clock insertion,
skew and slew, SLVT share, utilization, the four-state check, the scan
shift test through every chain (4 in the partition, 20 at the top) and the
trace of every chain in the final netlists. `signoff run --release` then
passed at both levels. The runs are recorded in
`runs/p18_hold_buffers.rst`, and `signoff/pending` holds no row.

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

Some things are still open. DRC is sampled by the sign-off command (342 of
the top's 1,708 and 36 of the partition's 91 windows). Mutants 25, 97 and
100 of the partition and 107 of the top survive the testbench, each within
the bars, and `runs/p16_clean_release.rst` gives what keeps each alive. The
testbench's send-slot watch does not see a freed slot that becomes usable
one cycle late, and the capture cycle of scan is not timed. The whole
hierarchy places 175,416 cells against the requirements' 108,000, which the
synthesized cells already exceed. The targets of the specification against
what has been measured are listed below, with the run and commit of each
figure (runs are recorded in `runs/`).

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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, partition placement with its checks, equivalence of the placed partition, early sign-off of both levels, floorplan and scan checks |
| `tests/run_bench.sh` | the fourteen testbench runs |
| `make place-a2a_port`, `make place-osuna_a2a` | synthesis and layout through placement |
| `make gds-a2a_port`, `make gds-osuna_a2a`, `make handoff` | layout to GDS, and the hand-off views with the scan chains |
| `make buffer-classes-LEVEL` | the hold buffers of a final layout by path class, scene and clock skew |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each level (`SIGNOFF_JOBS` jobs), the own checks of both levels, the scan shift tests and the trace of the chains |
| `make model` | the protocol models of the link and the slot pipeline (needs the Debian package `rumur`) |
| `signoff/scripts/run_all.sh LEVEL` | the project's own checks of the targets that the sign-off command does not measure |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Documents

- `doc/spec.rst`: the design specification, with clocking, floorplan and budgets.
- `doc/interface.rst`: ports, commands, link protocol and resets, complete enough to verify from.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/protocol_models.rst`: what the protocol models check.
