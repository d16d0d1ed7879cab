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

The routed top of run t12 (commit 606b6c8): the four partitions in a row on
the south edge, the crossbar band above them, the sixteen SRAM banks (dark)
in four groups, the router and matmul logic towards the north edge, and
the M8 and M9 power mesh over all. Drawn by `make picture-osuna_a2a`
(`flow/picture.py`).

## Status

The RTL of both levels is frozen at commit 1a3cddd (design specification,
section 12). `make signoff` was run from a clean checkout of commit
15c64c0 (runs p12 and t12). The partition `a2a_port` passed every check
but the comparison with its recorded figures, which were then recorded
from the same layout, where the sign-off command gives **SIGNOFF PASS**.
The top `osuna_a2a` is **not signed off**: the sign-off command reads a
clock-pin slew miss at typical on 15 registers and counts the 1,036 lane
ports wired straight to partition pins as ports without a buffer, and the
own flat timing check misses in both modes. Each miss stands in
`signoff/pending` with its figure and cause. In the same run the scan
shift tests passed through every chain (4 in the partition, 20 at the
top), and the four-state check found no control output unknown in the
400 core cycles after reset, on the RTL and on both netlists. The targets
of the specification against what has been measured are listed below, with the run and commit of each figure (runs are recorded in
`runs/`).

| target | limit | measured | run, commit |
|---|---|---|---|
| send throughput (+-300 ppm, tolerated skew) | at least 490 Gb/s | 495.3 Gb/s | bench workload, 15c64c0 |
| receive throughput | at least 490 Gb/s | 495.9 Gb/s | bench workload, 15c64c0 |
| ready latency | at most 16 core cycles | 12.91 | bench workload, 15c64c0 |
| coverage, lines / branches | 90% / 90% | 100% / 98.1% partition, 100% / 99.1% top | sign-off, 15c64c0 |
| mutants caught, all / control | 85% / 70% | 90% / 85% partition, 90% / 90% top | sign-off, 15c64c0 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | p12, 606b6c8 |
| partition setup at SS / hold at FF, both modes | 0 ps or better | +6.7 / +2.8 ps | p12, 606b6c8 |
| partition utilization, routed | 62% | 62.0% | p12, 606b6c8 |
| partition clock insertion / skew per domain | 350 / 80 ps | 233.1 / 26.9 ps at SS, worst of each | p12, 606b6c8 |
| Gray-bus path / spread, every pointer of the four partition copies | 560 / 120 ps | 210.9 / 14.0 ps at SS | t12, 76a4db6 (own check) |
| partition static IR drop | 0.8% | 0.38% | p12, 606b6c8 |
| top setup at SS / hold at FF, both modes (sign-off timer, partition views) | 0 ps or better | +30.4 / +20.3 ps | t12, 606b6c8 |
| top flat timing across the hierarchy, setup at SS, functional | 0 ps or better | -36.6 ps, lane-side scan inputs | t12, 606b6c8 |
| top flat timing across the hierarchy, hold at SS, shift | 0 ps or better | -578.7 ps, lane-side chains (see `signoff/pending`) | t12, 76a4db6 |
| core_clk insertion from the top pin / skew across the hierarchy | 600 / 100 ps | 567.7 / 56.0 ps at SS | t12, 606b6c8 (own check) |
| clock-pin slew at TT | 60 ps | 77.6 ps on 15 matmul output registers | t12, 606b6c8 |
| a buffer at every switching port | every port | 1,036 lane ports wired straight to partition pins | t12, 606b6c8 |
| top static IR drop | 2.2% | 1.59% | t12, 606b6c8 |
| DRC, LVS | clean | clean at both levels | p12, t12, 606b6c8 |
| SLVT share | at most 28% | 0% partition, 5.2% top | p12, t12, 606b6c8 |
| partition cells (synthesized) | 22,000 planned | 22,857 at EB_DEPTH 8 | p12, 606b6c8 |
| top cells (synthesized) | 40,000 planned, at most 1.5 times | 50,222 | t12, 606b6c8 |

## Using it

The repository builds from its own checkout with the installed tools. It
needs the sign-off command `signoff` (the project's sign-off: only its
`SIGNOFF PASS` counts), OpenROAD-flow-scripts with the ASAP7 platform in
`/opt/orfs/flow`, and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, partition placement with its checks, equivalence of the placed partition, early sign-off of both levels, floorplan and scan checks |
| `tests/run_bench.sh` | the twelve testbench runs |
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
