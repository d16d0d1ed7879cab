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

![Floorplan of the release 1.3 top osuna_a2a](doc/images/osuna_a2a_floorplan.png)

The placed top of release 1.3 (run t39; t41 differs in one buffer), without wires
and power grid: the four partitions in a row on a strip of lane port buffers along the
south edge, the crossbar band above them, the row of 16 SRAM banks in four
groups, and the router, matmul and header logic towards the north edge,
cells coloured by unit. The release hold (magenta) stands east of send
banks 1 and 5, at the north end of the SRAM row. Drawn by
`make floorplan-picture-osuna_a2a` (`flow/layout_picture.py`);
`make picture-osuna_a2a` draws the routed layout.

## Status

Release 1.3 mends five faults at the ports of release 1.2 and lays both
levels out anew from the RTL, with release 1.2's release hold in it.

- A data word of a frame with the alignment marker value on one lane is
  data, and is not taken as lost alignment (design specification,
  section 3.1).
- A frame counts as sent only once its header has left for the lanes, so
  a peer's renumber request drops no chunk that was fetched but never
  sent (interface specification, section 6.6).
- A port that takes a peer's renumbering request restarts its last
  accepted number, credit limit and negative-acknowledge count on the
  clock edge at which its link state changes, so every header and filler
  word built after it carries the fields of the new numbering (design
  specification, section 3.1).
- The chunker's pair queue holds three pairs, so rows sent to the four
  ports in turn pass at one a cycle: 496.0 Gb/s in place of 482.5.
- The transmit lane's seen filler toggle follows its synchronizer through
  a transmit reset, so the filler fields are loaded only on a toggle
  change, as the crossing's written reason says.

Two later changes of release 1.3 leave the RTL as it was.

- The top's feed from `scan_clk` to the partitions, which repair buffers
  as data because `scan_clk` is held in the functional mode, carries the
  clock in shift. A step after routing now gives a larger driver to each
  clock net over 68 ps at SS (design specification, section 11.3). The
  pin that read 75.3 ps at SS in shift, against the constraints' 73 ps,
  reads 66.2 ps (`runs/t41_shift_clock_slew.rst`). The own checks now
  extract with the platform's via resistances, as the flow and the
  sign-off extraction do, and fail on the earlier layout.
- The testbench's `crc` run ends with replays of frames that the peer has
  already accepted, on each port in turn with every send slot held, so a
  send slot freed while its frame is read again for a replay shows as a
  frame sent again with other data.

Each mend has a test in the testbench, written from the specification,
that failed on the RTL before the mend and passes now. The faults, the
tests' failing lines and the runs are recorded in
`runs/t31_port_faults.rst` and, for the renumber fields, in
`runs/p28_renumber_fields.rst`. Each of the 16 SRAM banks is clocked
through a path of its own from the tree (design specification,
section 11.2, and `runs/t37_sram_clocks.rst`). The RTL and testbench of
release 1.1 are no longer locked, so release 1.2's patches (the release
hold and its testbench cases) were applied to `rtl/` and `tb/`.

Both levels were built by `make signoff` from a fresh clone with an empty
`build/` and four layout threads (runs p31 and t42, the same layouts as
p30 and t41), and the sign-off command ran on each with `--record`. The
partition gave **SIGNOFF PASS**, 27 checks (commit 166e7d4). The top gave
**SIGNOFF OPEN** (commit 166e7d4): 28 checks passed, among them lock,
equivalence, the RTL check, crossings, slack, IR drop, LVS, DRC on the
windows that the command samples, mutants and the gate-level simulation,
and the one open item is its goal of 70,000 placed cells (71,838), so
release 1.3 is not signed off. The shift tests passed through the 4
chains of the partition and all 20 of the top, and the chain traces
passed. The own checks passed 12 of 12 at the partition and 24 of 24 at
the top. `make handoff` wrote the views of both levels and passed its
checks. The later commits change documents and the run record only.

### Known issues

- The top places 71,838 cells against its goal of 70,000, which was set
  for release 1.1: the pair queue's third pair takes 1,043 registers and
  2,816 synthesized cells, and release 1.2's RTL laid out the same way
  placed 69,159 (run t31). The goal is listed in `signoff/pending`, so the
  top's sign-off is open on it.
- The sign-off command judges slew against the library's limit only, not
  against the constraints' clock-path limit of 73 ps at SS, so the own
  clock-slew check stands in for it. Its worst pin in shift is now inside
  the partitions, at the lane clock multiplexer behind the partition's
  `scan_clk` port buffer (72.6 ps, 0.4 ps under the limit), which the
  step after routing at the top does not reach.
- The mutants that survive the testbench (partition 25, 96 and 99, and
  top 3, in the aligner's lost-alignment logic) are within the bars and
  have not been read through.
- The replays of the `crc` run are timed to the present replay hold and
  transmit path, and their count of frames acknowledged while read rests
  on a bound of 36 transmit words taken from the design's structure.
- The testbench cannot read the filler's reload phase, so the renumber
  cases of the `restart` run do not check that they reach all eight
  phases. A probe run once, and not kept, saw all eight.
- The protocol models do not model markers, and they cut a frame at a
  rewind where the design finishes it, so neither the marker fault nor
  the design's order at a rewind is checked there.
- DRC is sampled by the sign-off command (36 of the partition's 91
  windows and 342 of the top's 1,708).
- The testbench's send-slot watch does not see a freed slot that becomes
  usable one cycle late, and the capture cycle of scan is not timed.
- The whole hierarchy places 178,170 cells against the requirements'
  108,000, which the synthesized cells already exceed.

The targets of the specification against what has been measured are
listed below, with the run and commit of each figure (runs are recorded in
`runs/`).

| target | limit | measured | run, commit |
|---|---|---|---|
| send throughput (+-300 ppm, 3 words of skew), the workload's random experts | at least 490 Gb/s | 495.7 Gb/s | bench in p31, 166e7d4 |
| send throughput, rows to ports 0, 1, 2, 3 in turn | at least 490 Gb/s | 496.0 Gb/s (482.5 in release 1.2) | bench in p31, 166e7d4 |
| send throughput, two rows to each port in turn / random experts after the rotation | at least 490 Gb/s | 495.9 / 496.0 Gb/s | bench in p31, 166e7d4 |
| receive throughput | at least 490 Gb/s | 495.9 Gb/s | bench in p31, 166e7d4 |
| ready latency (+-300 ppm, 3 words of skew) | at most 16 core cycles | 13.85, port 3 at +300 ppm | bench in p31, 166e7d4 |
| coverage, lines / branches | 90% / 90% | 100% / 98.8% partition, 100% / 99.4% top | p31, t42 |
| mutants caught, all / control | 85% / 70% | 97% / 90% partition (29 of 30, 18 of 20), 97% / 100% top (29 of 30, 20 of 20; survivor 3 in the aligner's lost-alignment logic) | p31, t42 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | p31, 166e7d4 |
| partition setup at SS / hold at FF, both modes | 0 ps or better | +5.8 / +3.5 ps | p31, 166e7d4 |
| partition utilization, routed | 62% | 61.8% | p31, 166e7d4 |
| partition clock insertion / skew per domain | 350 / 80 ps | 190.0 / 14.4 ps at SS, worst of each | p31 (own check) |
| partition static IR drop | 0.8% | 0.36% | p31, 166e7d4 |
| partition power in the workload | - | 14.94 mW | p31, 166e7d4 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, the placed-cells goal open | t42, 166e7d4 |
| top setup / hold, both modes and corners (sign-off timer, partition views) | 0 ps or better | +50.2 / +3.3 ps | t42, 166e7d4 |
| flat timing across the hierarchy, functional: setup at SS / hold at FF | 0 ps or better | +42.5 / +3.3 ps | t42 (own check) |
| flat timing across the hierarchy, shift: setup at SS / hold at FF | 0 ps or better | +2592.1 / +3.3 ps | t42 (own check) |
| core_clk insertion from the top pin / skew across the hierarchy | 600 / 100 ps | 516.3 / 54.8 ps at SS | t42 (own check) |
| lane and transmit clock insertion from the top pin | 350 ps | 201.0 ps at SS | t42 (own check) |
| Gray-bus path / spread, every pointer of every copy | 560 / 120 ps | 173.7 / 26.4 ps at SS, 81.4 / 9.9 ps at FF (`runs/gray_buses.rst`) | t42 (own check) |
| clock-pin slew at TT | 60 ps | 38.2 ps at the worst register (sign-off clocks); every clock-tree pin at SS at most 67.5 ps in the functional mode and 72.6 ps in shift, against the constraints' 73 ps (own check, with via resistances) | t42, 166e7d4 |
| a buffer at every switching port | every port | every port | t42, 166e7d4 |
| top static IR drop | 2.2% | 1.64% | t42, 166e7d4 |
| DRC, LVS | clean | clean at both levels; DRC on the windows that the sign-off command samples (36 of 91, 342 of 1,708) | p31, t42, 166e7d4 |
| SLVT share | at most 28% | 5.16% hierarchy, 2.79% partition | t42, p31 (own checks) |
| top placed cells, without taps and fillers (goal of release 1.1) | at most 70,000 | 71,838, listed in `signoff/pending` (release 1.2's RTL laid out whole: 69,159) | t39, b91f68e |
| top hold buffers (goal of release 1.1) | at most 5,000 | 3,988 | t39, b91f68e |
| top cell area (goal of release 1.1) | at most 15,793 um2 | 14,684.5 um2 | t39, b91f68e |
| top power in the workload (goal of release 1.1) | under 196.8 mW | 189.6 mW | t42, 166e7d4 |
| partition cells, synthesized | about 22,000 (estimate) | 22,931 | p31, 166e7d4 |
| top cells of its own, synthesized | about 20,000 (estimate) | 53,412; the planned size by unit is in the design specification, section 4.1 | t42 |
| placed cells of the whole hierarchy | about 108,000 | 178,170 (release 1.1: 175,416) | p31, t42 |


## Releases

Release 1.2 (commit 5a74623) is an ECO on the routed top of release 1.1:
the release hold added to the frozen layout, with release 1.1's partition
as it was. Its scripts and patches stay in the tree, outside the build and
CI: `eco/rtl.patch` and `eco/tb.patch`, `flow/eco1`,
`signoff/osuna_a2a_eco1.toml` and `signoff/osuna_a2a_eco1_ci.toml`,
`designs/osuna_a2a_eco1.json` and the ECO's synthesis and repair hook in
`tools/`. They run at commit 5a74623 (`make eco-layout`, `make signoff`),
whose README gives their figures; its release run failed only on the ECO's
own goal of 700 added cells (1,246). Release 1.1 is commit 35d4db1, whose
partition and top gave SIGNOFF PASS under the release bars (runs p22 and
t29, `runs/p18_hold_buffers.rst`). Release 1.0 is commit e3010c3; its
layouts were built with eight threads, and layouts repeat exactly only at
the thread count that built them, so `git checkout e3010c3` and
`make signoff NUM_CORES=8` rebuild them.

## Using it

The repository builds from its own checkout with the installed tools. It
needs the sign-off command `signoff` (the project's sign-off: only its
`SIGNOFF PASS` counts), OpenROAD-flow-scripts with the ASAP7 platform in
`/opt/orfs/flow`, and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of the partition, and of the top's units changed since release 1.1, the release hold's own testbench, partition placement with its checks, equivalence of the placed partition, early sign-off of both levels, floorplan and scan checks |
| `tests/run_bench.sh` | the fourteen testbench runs |
| `make place-a2a_port`, `make place-osuna_a2a` | synthesis and layout through placement |
| `make gds-a2a_port`, `make gds-osuna_a2a`, `make handoff` | layout to GDS, and the hand-off views of both levels with the scan chains |
| `make buffer-classes-LEVEL` | the hold buffers of a final layout by path class, scene and clock skew |
| `make release-check` | the release hold against a cycle model of its rule, and `release-check-test` the same on two broken copies, which must fail |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command on the partition and then on the top (`SIGNOFF_JOBS` jobs each), the own checks of both levels, the scan shift tests and the trace of the chains; a sign-off run or own check runs again only when the content of what it reads changes (`flow/run_key.py`), `SIGNOFF_FLAGS=--release` judges under the release bars, and `SIGNOFF_FLAGS=--record` renews the run record |
| `make signoff-LEVEL` | the same for one level, its sign-off run beside its own checks; the partition's run must stand before the top's, whose levels and power checks read it |
| `make model` | the protocol models of the link and the slot pipeline (needs the Debian package `rumur`) |
| `signoff/scripts/run_all.sh LEVEL` | the project's own checks of the targets that the sign-off command does not measure |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Documents

- `doc/spec.rst`: the design specification, with clocking, floorplan and budgets.
- `doc/interface.rst`: ports, commands, link protocol and resets, complete enough to verify from.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/protocol_models.rst`: what the protocol models check.
