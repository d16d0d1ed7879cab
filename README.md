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

![Routed top osuna_a2a](doc/images/osuna_a2a.png)

The routed top of run t18 (commit 7d23882), which the release runs rebuilt
unchanged: the four partitions in a row on a strip of lane port buffers
along the south edge, the crossbar band above them, the SRAM row and the
router and matmul logic towards the north edge, and the M8 and M9 power
mesh over all. Drawn by
`make picture-osuna_a2a` (`flow/picture.py`).

## Status

The RTL of both levels is frozen at commit 1a3cddd (design specification,
section 12). Release 1.0 is commit e3010c3 (tag `v1.0`). From a fresh clone of it,
with an empty `build/`, `make signoff` rebuilt both levels to GDS (runs
p17 and t20, the same layouts as p15 and t18) and gave **SIGNOFF PASS** from
the sign-off command for the partition `a2a_port` and for the top
`osuna_a2a`. Every own check passed: flat timing across the hierarchy in
both modes at SS and FF, the Gray buses of every copy at both corners,
clock insertion, skew and slew, SLVT share, utilization, the four-state
check, and the scan shift test through every chain (4 in the partition,
20 at the top). `signoff run --release` then passed at both levels.
The run is recorded in `runs/p16_clean_release.rst`, and
`signoff/pending` holds no row.

Some things are still open. DRC is sampled by the sign-off command (342 of
the top's 1,708 windows and 36 of the partition's 98). In release 1.0,
mutants 25, 30, 97 and 100 of the partition and 21 and 107 of the top
survive the testbench, each within the bars, and the run record gives
what keeps each alive. After the release, commit e4aaacd put a test-mode
phase into the `resets` run with the clock pins driven instead of forced.
On it the sign-off command's design, bench, coverage, mutant and gate
simulation checks pass at both levels and mutants 21 and 30 are caught,
but the rest of the sign-off was not repeated. The testbench's send-slot
watch does not see a freed slot that becomes usable one cycle late, and
the capture cycle of scan is not timed. The targets of the specification
against what has been measured are listed below, with the run and commit
of each figure (runs are recorded in `runs/`).

| target | limit | measured | run, commit |
|---|---|---|---|
| send throughput (+-300 ppm, 3 words of skew) | at least 490 Gb/s | 495.3 Gb/s | bench workload in the release sign-off, e3010c3 |
| receive throughput | at least 490 Gb/s | 495.9 Gb/s | bench workload in the release sign-off, e3010c3 |
| ready latency (+-300 ppm, 3 words of skew) | at most 16 core cycles | 13.85, port 3 at +300 ppm | bench workload in the release sign-off, e3010c3 |
| coverage, lines / branches | 90% / 90% | 100% / 98.4% partition, 100% / 99.2% top | release sign-off, e3010c3 |
| mutants caught, all / control | 85% / 70% | 93% / 90% partition, 97% / 95% top | release sign-off, e3010c3 |
| partition sign-off and release bars | SIGNOFF PASS | SIGNOFF PASS | p17, e3010c3 |
| partition setup at SS / hold at FF, both modes | 0 ps or better | +2.9 / +7.7 ps | p17, e3010c3 |
| partition utilization, routed | 62% | 60.8% | p17, e3010c3 |
| partition clock insertion / skew per domain | 350 / 80 ps | 183.4 / 13.7 ps at SS, worst of each | p17, e3010c3 (own check) |
| Gray-bus path / spread, every pointer of every copy | 560 / 120 ps | 253.1 / 37.6 ps at SS, 115.4 / 13.5 ps at FF | t20, e3010c3 (own check, `runs/gray_buses.rst`) |
| partition static IR drop | 0.8% | 0.40% | p17, e3010c3 |
| top sign-off and release bars | SIGNOFF PASS | SIGNOFF PASS | t20, e3010c3 |
| top setup / hold, both modes and corners (sign-off timer, partition views) | 0 ps or better | +25.1 / +18.7 ps | t20, e3010c3 |
| flat timing across the hierarchy, functional: setup at SS / hold at FF | 0 ps or better | +41.6 / +12.5 ps | t20, e3010c3 (own check) |
| flat timing across the hierarchy, shift: setup at SS / hold at FF | 0 ps or better | +2565.1 / +12.9 ps | t20, e3010c3 (own check) |
| core_clk insertion from the top pin / skew across the hierarchy | 600 / 100 ps | 514.6 / 50.8 ps at SS | t20, e3010c3 (own check) |
| lane and transmit clock insertion from the top pin | 350 ps | 198.2 ps at SS | t20, e3010c3 (own check) |
| clock-pin slew at TT | 60 ps | under 60 ps at every register (sign-off clocks, 10 of 10 items) | t20, e3010c3 |
| a buffer at every switching port | every port | every port | t20, e3010c3 |
| top static IR drop | 2.2% | 1.56% | t20, e3010c3 |
| DRC, LVS | clean | clean at both levels; DRC on the windows that the sign-off command samples | p17, t20, e3010c3 |
| SLVT share | at most 28% | 3.7% partition, 5.0% hierarchy | p17, t20 (own check) |
| partition cells, synthesized | about 22,000 (estimate) | 22,727 | p17, e3010c3 |
| top cells of its own, synthesized | about 20,000 (estimate) | 50,222; the planned size by unit is in the design specification, section 4.1 | t20, e3010c3 |
| placed cells of the whole hierarchy | about 108,000 | 207,167 | p17, t20 |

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
| `make gds-a2a_port`, `make gds-osuna_a2a`, `make handoff` | layout to GDS, and the hand-off views |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each level, the own checks of both levels and the scan shift tests |
| `make model` | the protocol models of the link and the slot pipeline (needs the Debian package `rumur`) |
| `signoff/scripts/run_all.sh LEVEL` | the project's own checks of the targets that the sign-off command does not measure |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Documents

- `doc/spec.rst`: the design specification, with clocking, floorplan and budgets.
- `doc/interface.rst`: ports, commands, link protocol and resets, complete enough to verify from.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/protocol_models.rst`: what the protocol models check.
