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

The routed top of run t3: the four partitions in a row on the south edge,
the crossbar band above them, the sixteen SRAM banks (dark) in four groups,
and the router and matmul logic towards the north edge. Drawn by
`make picture-osuna_a2a` (`flow/picture.py`).

## Status

The partition `a2a_port` is signed off: the sign-off command gives
**SIGNOFF PASS** on its routed layout (run p6, commit 74f66f1). The top
`osuna_a2a` is **not signed off**. It has been taken to GDS once (run t3).
The sign-off timer reads setup misses at scan ports and hold misses in
shift mode there, and its whole sign-off has not been run yet. Each open item stands in `signoff/pending` with its
figure. The targets of the specification against what has been measured
are listed below, with the run and commit of each figure (runs are recorded
in `runs/`).

| target | limit | measured | run, commit |
|---|---|---|---|
| send throughput (+-300 ppm, tolerated skew) | at least 490 Gb/s | 495.4 Gb/s | bench workload, 8dceba0 |
| receive throughput | at least 490 Gb/s | 496.1 Gb/s | bench workload, 8dceba0 |
| ready latency | at most 16 core cycles | 12.9 | bench workload, 8dceba0 |
| partition setup, SS / hold, SS and FF, both modes | 0 ps or better | +7.0 / +3.4 ps | p6, 74f66f1 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | p6, 74f66f1 |
| partition utilization, routed | 62% | 61.7% | p6, 74f66f1 |
| partition clock insertion / skew per domain | 350 / 80 ps | 241 / 28 ps at SS | p6, 74f66f1 |
| Gray-bus path / spread, partition | 560 / 120 ps | 437.8 / 16.0 ps at SS | p6, 74f66f1 |
| SLVT share, partition | at most 28% | 0% | p6, 74f66f1 |
| top setup at SS, routed (sign-off timer) | 0 ps or better | -290.3 ps, worst at scan ports in functional mode | t3, 74f66f1 |
| top hold in shift at SS (sign-off timer) | 0 ps or better | -163.0 ps on the tx_data outputs | t3, 74f66f1 |
| core_clk insertion from the top pin, top registers | 600 ps | 491 to 536 ps at SS, skew 45 ps | t3, 74f66f1 |
| partition cells (synthesized) | 22,000 planned | 22,830 at EB_DEPTH 8 | p6, 74f66f1 |
| top cells (synthesized) | 20,000 planned, 60,000 limit | 51,257 | t3, 74f66f1 |
| static IR drop | 3% per rail (0.8% partition, 2.2% top) | partition 0.42%; top not measured | p6, 74f66f1 |

## Using it

The repository builds from its own checkout with the installed tools. It
needs the sign-off command `signoff` (the project's sign-off: only its
`SIGNOFF PASS` counts), OpenROAD-flow-scripts with the ASAP7 platform in
`/opt/orfs/flow`, and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks of both levels, partition placement with its checks, equivalence of the placed partition, early sign-off of both levels, floorplan and scan checks |
| `tests/run_bench.sh` | the twelve testbench runs |
| `make place-a2a_port`, `make place-osuna_a2a` | synthesis and layout through placement |
| `make gds-a2a_port`, `make gds-osuna_a2a`, `make handoff` | layout to GDS, and the hand-off views |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each level |
| `make model` | the protocol models of the link and the slot pipeline (needs the Debian package `rumur`) |
| `signoff/scripts/run_all.sh LEVEL` | the project's own checks of the targets that the sign-off command does not measure |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Documents

- `doc/spec.rst`: the design specification, with clocking, floorplan and budgets.
- `doc/interface.rst`: ports, commands, link protocol and resets, complete enough to verify from.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/protocol_models.rst`: what the protocol models check.
