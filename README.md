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

The routed top of run t18 (commit 7d23882): the four partitions in a row
on a strip of lane port buffers along the south edge, the crossbar band
above them, the SRAM row and the router and matmul logic towards the north
edge, and the M8 and M9 power mesh over all. Drawn by
`make picture-osuna_a2a` (`flow/picture.py`).

## Status

The RTL of both levels is frozen at commit 1a3cddd (design specification,
section 12). The partition `a2a_port` of run p15 (commit 3e02dcd) gives
**SIGNOFF PASS** from the sign-off command. The top `osuna_a2a` of run t18
(commit 7d23882) is **not signed off**: its sign-off run passed every check
that had ended when this commit was made (electrical, clocks, slack, LVS,
IR drop, mutants and 20 more), but DRC and the record were still
running. On both layouts every own check passed: flat
timing across the hierarchy in both modes at SS and FF, the Gray buses of
every copy at both corners, clock insertion, skew and slew, SLVT share,
utilization, the four-state check, and the scan shift tests through every
chain (4 in the partition, 20 at the top). These runs were made on the
working build, piece by piece; `make signoff` from a clean checkout has not
been run on this commit, and release 1.0 is not made. `signoff/pending`
lists every item that still fails. The workload run stopped at seeds 5
and 8 because the testbench watched the send slots from the very cycle at
which it switched to one destination, while rows to other ports still
filled the pair queue, which the interface allows. The watch now starts 16
cycles later, and both seeds are in the run list. The targets of the specification
against what has been measured are listed below, with the run and commit
of each figure (runs are recorded in `runs/`).

| target | limit | measured | run, commit |
|---|---|---|---|
| send throughput (+-300 ppm, 3 words of skew) | at least 490 Gb/s | 495.3 Gb/s | bench workload, 9a80bad |
| receive throughput | at least 490 Gb/s | 495.9 Gb/s | bench workload, 9a80bad |
| ready latency (+-300 ppm, 3 words of skew) | at most 16 core cycles | 13.85, port 3 at +300 ppm | bench workload, 9a80bad |
| coverage, lines / branches | 90% / 90% | 100% / 98.1% partition, 100% / 99.1% top | sign-off, a6d76a6 |
| mutants caught, all / control | 85% / 70% | 90% / 85% partition, 90% / 90% top | sign-off, a6d76a6 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | p15, 3e02dcd |
| partition setup at SS / hold at FF, both modes | 0 ps or better | +2.9 / +7.7 ps | p15, 3e02dcd |
| partition utilization, routed | 62% | 60.8% | p15, 3e02dcd |
| partition clock insertion / skew per domain | 350 / 80 ps | 183.4 / 13.7 ps at SS, worst of each | p15, 3e02dcd (own check) |
| Gray-bus path / spread, every pointer of every copy | 560 / 120 ps | 253.1 / 37.6 ps at SS, 115.4 / 13.5 ps at FF | t18, 7d23882 (own check, `runs/gray_buses.rst`) |
| partition static IR drop | 0.8% | 0.40% | p15, 3e02dcd |
| top sign-off | SIGNOFF PASS | not reached: every finished check passed, DRC unfinished | t18, 7d23882 |
| top setup / hold, both modes and corners (sign-off timer, partition views) | 0 ps or better | +25.1 / +18.7 ps | t18, 7d23882 |
| flat timing across the hierarchy, functional: setup at SS / hold at FF | 0 ps or better | +41.6 / +12.5 ps | t18, 7d23882 (own check) |
| flat timing across the hierarchy, shift: setup at SS / hold at FF | 0 ps or better | +2565.1 / +12.9 ps | t18, 7d23882 (own check) |
| core_clk insertion from the top pin / skew across the hierarchy | 600 / 100 ps | 514.6 / 50.8 ps at SS | t18, 7d23882 (own check) |
| lane and transmit clock insertion from the top pin | 350 ps | 198.2 ps at SS | t18, 7d23882 (own check) |
| clock-pin slew at TT | 60 ps | under 60 ps at every register (sign-off clocks, 10 of 10 items) | t18, 7d23882 |
| a buffer at every switching port | every port | every port | t18, 7d23882 |
| top static IR drop | 2.2% | 1.56% | t18, 7d23882 |
| DRC, LVS | clean | both clean for the partition; LVS clean, DRC unfinished for the top | p15, t18 |
| SLVT share | at most 28% | 3.7% partition, 5.0% hierarchy | p15, t18 (own check) |
| partition cells, synthesized | about 22,000 (estimate) | 22,727 | p15, 3e02dcd |
| top cells of its own, synthesized | about 20,000 (estimate) | 50,222; the planned size by unit is in the design specification, section 4.1 | t18, 7d23882 |
| placed cells of the whole hierarchy | about 108,000 | 207,167 | p15, t18 |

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
