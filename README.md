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

![Placed partition a2a_port](doc/images/a2a_port.png)

The placed partition of run p2, cells coloured by unit: the two receive lanes
(brown, pink) above their pins in the south-west, the transmit FIFO (olive)
in the south-east, the parser (grey) and the frame builder (orange) towards
the core pins on the north edge. Drawn by `flow/layout_picture.py`.

## Status

The design is **not signed off**. Both levels are synthesized and placed on
their floorplans; clock trees, routing and the full sign-off are open, and
each open item stands in `signoff/pending` with its figure. The table below
gives the targets of the specification against what has been measured, with
the run and commit of each figure (runs are recorded in `runs/`).

| target | limit | measured | run, commit |
|---|---|---|---|
| send throughput (workload, +-300 ppm, 6-word skew) | at least 490 Gb/s | 495.3 Gb/s | bench workload, c9aeea1 |
| receive throughput | at least 490 Gb/s | 496.0 Gb/s | bench workload, c9aeea1 |
| ready latency | at most 16 core cycles | 13.3 | bench workload, c9aeea1 |
| partition setup at SS, placed | 0 ps or better | +66.9 ps | p2, c9aeea1 |
| top setup at SS, placed | 0 ps or better | -415.8 ps | t1, c9aeea1 |
| partition cells (synthesized) | about 22,000 planned, 66,000 limit | 22,815 at EB_DEPTH 8 | s1, c9aeea1 |
| top cells (synthesized) | about 20,000 planned, 60,000 limit | 50,866 | s1, c9aeea1 |
| Gray-bus spread | at most 120 ps | not yet measured on the final layout | |
| clock insertion and skew | 600/350 ps, 80/100 ps | not yet measured | |
| partition utilization, routed | 62% | not yet routed (53.9% placed with scan) | p2 |
| static IR drop | 3% per rail | not yet measured | |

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
| `make model` | the protocol models of the link and the slot pipeline |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Documents

- `doc/spec.rst`: the design specification, with clocking, floorplan and budgets.
- `doc/interface.rst`: ports, commands, link protocol and resets, complete enough to verify from.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/protocol_models.rst`: what the protocol models check.
