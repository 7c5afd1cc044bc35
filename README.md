# Serval-CSW

Serval-CSW is an eight-port shared-memory cell switch for regenerative satellite payloads, in IHP
SG13G2 with a 100 MHz core clock. Eight ingress ports bring 64-byte cells as 4-bit nibbles at
50 MHz; each cell is written once into eight single-port 1024x64 SRAM banks, queued on one of 256
connections and sent on every egress port of the connection's copy set with a new label. An SPI
port (mode 0, 10 MHz) programs the connection table and reads the counters. The chip,
`serval_chip`, is a 92-pad ring around one hardened partition, `serval_core`, which holds all the
logic and the 12 SRAMs.

<img src="doc/images/chip.png" width="320" alt="serval_chip, routed and filled">

*The chip (3,529 x 3,535 um): pad ring, bond pads and core ring around the partition. Made by
`flow/chip_picture.tcl` in run clean-8 (commit ffe6852; the same picture as clean-7's). The routed
partition is pictured below, the pad list is in doc/pads.rst and the bond diagram in
doc/images/bond_diagram.png.*

## Targets and results

Figures come from run clean-8 (runs/index.rst), `make signoff` on a clean checkout of commit
ffe6852, started at 20:24 on an idle machine, and the chip's verdict from run chip-9, the chip's
sign-off run again on clean-8's build. It built both levels from the RTL to GDS, ran
`signoff run` in full on the partition and then on the chip, and ran the own checks and the scan
shift check. Every figure below equals clean-7's, the run before it: the partition's databases
and netlist came out with the same MD5 sums.

Both levels are **signed off** on clean-8's build. The partition's run in clean-8 said **SIGNOFF
PASS serval_core**. The chip's run in clean-8 passed all 29 groups of the design but failed its
levels check on a stale row of `signoff/pending`, which commit af48d8f removed; the chip's whole
run again on the same build, in a checkout of commit cef45f8 (run chip-9), said **SIGNOFF PASS
serval_chip** with every figure of the design unchanged. One `make signoff` from a clean checkout that gives
both verdicts in one run has not yet been made: clean-9, started for that, was stopped when the
machine ran the core flow about 1.8 times slower than in clean-8.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 cells in and 8 out per 240 core cycles | 240 (worst of 16 phases) | clean-8, bench |
| Bank read and write latency | 6 and at most 4 core cycles, every bank | 6 and at most 4 for every bank, on the RTL and on the final netlist | clean-8, `make latency`, `make latency-netlist` |
| Size | about 31,000 cells, at most 62,000 | 38,374 logic cells, 49,256 with buffers and ties | clean-8, size |
| Utilization | 52% | 53.92% of the core rows of the frozen outline | clean-8, placement |
| Core setup at 100 MHz, slow corner | no negative slack | +0.286 ns | clean-8, slack |
| Core hold, every corner | no negative slack | +0.100 ns slow, +0.105 ns typical, +0.037 ns fast, both modes | clean-8, slack |
| Clock-pin slew | 150 ps at typical | 96.5 ps | clean-8, clocks |
| Slew, capacitance | the kit's limits | no pin over at any corner | clean-8, electrical |
| Antennas | the kit's ratios | no net over | clean-8, antenna |
| Flat timing across both levels | no negative slack | setup +0.070 ns, hold +0.056 ns slow and +0.011 ns fast | clean-8, `make check-flat-timing` |
| Line-clock insertion | at most 3.5 ns at the slow corner | 2.883 to 3.333 ns from the pad | clean-8, `make check-line-clock` |
| Scan | at most 32 chains, one clock each | 32 chains; every chain shifts without loss on the final netlist | clean-8, `make scan-sim` |
| Gate-level runs | every bench run on both netlists | partition 24 of 24, chip 24 of 24 | clean-8, gatesim |
| Coverage | 90% of lines and branches | 100% and 100% after 7 listed exclusions | clean-8, coverage |
| Mutants | 85% of 30 | 26 of 30 at the partition and 26 of 30 at the chip (86.7%) | clean-8, mutants |
| Static IR drop | 2% partition, 1% chip | 0.356% partition, 0.655% chip | clean-8, ir |
| Supply pads' DC current | within the kit's limits at the workload's power | 17.5 times below the limit at the worst pad and ring (74.15 mW) | clean-8, `make check-power-pads` |
| DRC, LVS | clean | partition drc (with the kit's extra rules) and lvs clean; chip drc (with density) and lvs clean | clean-8 |
| Die | frozen outlines | partition 2,776.80 x 2,782.08 um, die 3,529 x 3,535 um | clean-8, goals |
| Chip timing by the partition's views | no negative slack | setup +1.578 ns, hold +0.452 ns, every corner and mode | clean-8, chip slack |
| Power | | 74.15 mW partition, 81.23 mW chip with pads | clean-8, power |
| Sign-off | SIGNOFF PASS at both levels | partition **SIGNOFF PASS** (29 passed); chip **SIGNOFF PASS** (30 passed) on the same build | clean-8; chip-9 |

## Release 1.0

Release 1.0 is the design and flow of commit 582aa31 as checked out at commit cef45f8, with run
clean-8 as its run of record and run chip-9 for the chip's verdict. clean-8 ran commit ffe6852;
cef45f8 differs from it only in the removed pending row (af48d8f), a fixed table in
doc/checks.rst and these notes, and the commits after it change only the README, doc/ and runs/.
Both levels are **signed off** on clean-8's build: the partition by clean-8's run, the chip by
chip-9's. The release replaces the candidate of clean-7 (the same flow and figures), whose
partition failed only its record check on a count that the post-route passes had moved.

<img src="doc/images/core_routed.png" width="320" alt="Routed serval_core">

*The routed partition (2,776.80 x 2,782.08 um) of clean-7, whose database clean-8 repeated with
the same MD5: eight banks in two columns about the central street, the rotators and table SRAMs
across the middle. Made by `flow/picture.tcl`.*

What sign-off passed on the partition in clean-8 (1 h 48 min): every group, **SIGNOFF PASS
serval_core** (29 passed), among them function (bench, coverage, mutants, gate-level runs),
equivalence and the rtl check with every replicated register kept, crossings, constraints, slack
and clocks at every corner and mode, electrical, placement, routing, antennas, power grid and IR
drop, drc with the kit's extra rules (6,440 s), lvs and record.

What sign-off passed on the chip in clean-8 (alone after the partition's run, 2 h 49 min): 29
groups, among them slack and electrical (timed by the partition's Liberty views; setup +1.578 ns,
hold +0.452 ns), drc with the density rules (10,129 s), lvs (25 of 25), gate-level runs (24 of
24), mutants (26 of 30), coverage, power (81.23 mW with pads), IR drop (0.655%) and record. Its
levels check passed the partition's item (the partition's PASS on the same GDS and RTL) and
failed on the row that `signoff/pending` still held for it: sign-off fails a pending row under
which nothing fails. That row was the project's miss; commit af48d8f removed it. In chip-9 the
chip's whole sign-off run on clean-8's build, in a checkout of cef45f8 with nothing beside it,
said **SIGNOFF PASS serval_chip** (30 passed, 3 h 6 min): the same inputs by their SHA-256 sums,
every figure but the bench's simulation time equal to clean-8's, and the levels check passed on
the partition's PASS.

Open for release 1.0:

- One `make signoff` from a clean checkout that gives SIGNOFF PASS at both levels in one run. The
  two verdicts stand on one build but from two runs (clean-8 and chip-9). clean-9, a `make
  signoff` of cef45f8, was stopped after an hour, at the global route, with every database so far
  equal to clean-8's, because the machine ran it about 1.8 times slower than clean-8 and it could
  not have ended within the session.
- None at the chip's release bars: on clean-8's build they said **SIGNOFF PASS serval_chip** (30
  passed; runs/index.rst, release-chip-9). The partition's passed on clean-7's build, whose
  partition clean-8 repeated: `signoff run --release` gave **SIGNOFF PASS serval_core** (29
  passed); at a release, sign-off leaves out the kit's extra drc rules, which the ordinary runs
  passed on the same GDS (runs/index.rst, release-core-7).
- `make signoff` within six hours: clean-8 took 6 h 50 min to the end of the scan shift check
  (core flow 1 h 54 min, partition sign-off 1 h 48 min, chip sign-off 2 h 49 min, own checks
  and the scan shift check after them). The chip's sign-off process alone held up to 43.7 GB of
  the machine's 47 GB, so it can share the machine with nothing, and its drc (about an hour of
  sign-off's own preparation, then the density deck on one thread) is its critical path. The same
  chip run took 3 h 6 min in chip-9, and clean-9's first stages ran 1.7 to 1.9 times slower than
  clean-8's on the same machine, so the machine's own speed moves these times as much as the work.

The hand-off views of both levels (`make handoff`) come from clean-8's build, made after its
sign-off runs; the bank-bus note of doc/floorplan.rst comes from clean-7's routed partition, whose
database clean-8 repeated with the same MD5. The farthest bank's bus (bank 1, mean route
2,430 um) has +1.876 ns of setup and +0.064 ns of hold slack, and no bank-bus figure is negative.

Since clean-6, commit 582aa31 added the repair after the ECO's last route (`flow/post_route.tcl`,
`make core-post-route`): two passes that each read an extraction from a session of their own,
buffer SRAM outputs with a far load, repair slew, capacitance and hold, and route only the nets
they change. `make signoff` runs the chip's sign-off after the partition's, and detailed routing
runs on 14 threads. `make release` runs the release bars (`signoff run --release`) at the
partition and then at the chip, each in its own folder.

## RTL freeze

The RTL was frozen at commit e3c8018. Every later change to `rtl/` names the report or failing
test that requires it: commit 03c52e9 changed the SPI frame reset (chip gatesim failed 22 of 24
items from one random start), and commit 2fdc1c8 keeps the registers that the RTL replicates from
merging in synthesis (the rtl check failed on 5,315 registers, 84 resets and 72 mask inputs). The
outlines, which both levels' limits now hold as goals: die 3,529 x 3,535 um (12.475 mm2),
partition 2,776.80 x 2,782.08 um (7.725 mm2), partition rows 2,756.64 x 2,759.40 um (7.607 mm2).
doc/plan.rst gives them with the runs that set them.

## What is closed and what is open

Closed: the specification, interface and review table, the Murphi models, the reference model and
testbench (12 runs, 100% line and branch coverage, mutants over the bar at both levels), the whole
RTL, constraints of both modes at both levels, synthesis with every replicated register kept, scan,
floorplan, power grid, placement, clock trees, routing and GDS of both levels, timing, slew,
capacitance and antennas of the partition at every corner after the post-route passes (clean-7
and clean-8), sign-off at both levels on clean-8's build (**SIGNOFF PASS serval_core** in
clean-8, **SIGNOFF PASS serval_chip** in chip-9), the hand-off views of both levels, bond pads (the kit's, read from the flow's platform), seal ring and
fill, the pad list on the 100-lead package and the bond diagram, the integration notes, the
bank-bus note (clean-7), and the own checks of utilization, line-clock insertion, supply pads,
flat timing, bank latency on the RTL and the final netlist, minimum metal area and the chip's
signal layers, each passing in clean-7 and clean-8 and seen to fail on a bad input with `make own-checks-bad`
(9 of 9 on clean-7's build and on clean-8's).

Open:

- Both verdicts from one `make signoff` of a clean checkout: they stand on one build from two runs
  (clean-8 for the partition, chip-9 for the chip), and clean-9, the `make signoff` of cef45f8,
  was stopped (see release 1.0). Next: `make signoff` of the release commit at the start of a
  session, with nothing beside it.
- `make signoff` within six hours: 6 h 50 min in clean-8 (see release 1.0 and runs/index.rst,
  profile-4).
- Release bars: **SIGNOFF PASS** at the chip on clean-8's build (release-chip-9) and at the
  partition on clean-7's identical build (runs/index.rst, release-core-7).
- The SPI frame logic is out of reset between the release of `rst_n` and the arming of the port
  (about 50 ns with `core_clk` running). If `core_clk` stopped in that window, clock edges for
  another device on a shared SPI bus could set the port's request once `core_clk` ran again. The
  interface now says that the clocks run without a stop in functional operation and that the chip
  has no clock-stop mode (doc/interface.rst, section Resets); the design is unchanged, so this
  stays a limitation of use, and no test stops a clock.
- The queue manager is about 2.3 times its planned size, so the design is about 24% over the
  planned 31,000 logic cells.

## Using the repository

The tools are those of this machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, and the project's sign-off command `signoff`, which judges every result and which the
project needs. The IHP SG13G2 kit is read from `$PDK_ROOT` and OpenROAD-flow-scripts' utilities
from `$FLOW_HOME`. The Murphi models need Debian's `rumur` package.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: runs `make ci` |
| `make ci` | Sign-off's lock, design, bench, coverage and mutants checks at the partition, lock, design, bench and coverage at the chip, the core flow through global placement, early sign-off at both levels, and the floorplan checks |
| `make signoff` | Both levels from the RTL to GDS, `signoff run` at each, the pad list, pictures, own checks and the scan shift check |
| `make release` | The release bars, `signoff run --release`, at the partition and then the chip, on the build of `make signoff` |
| `make bench` | The twelve testbench runs on the RTL |
| `make own-checks`, `make own-checks-bad` | The own checks, and each check on its bad input |
| `make latency`, `make latency-netlist`, `make xcheck`, `make scan-sim`, `make gatesim` | Bank latency on the RTL and on the final netlist, four-state check after reset, scan shift on the final netlist, sign-off's gate-level check |
| `make core-bank-buses` | The bank-bus table of doc/floorplan.rst, from the routed partition |
| `make handoff` | The hand-off views of both levels, collected under `build/handoff` |
| `make model` | The Murphi models of the queue manager (outside CI, about 7 minutes) |
| `make spi-reset-proof`, `make spi-reset-proof-bad` | The proof that `rst_n` alone resets the SPI port in test mode, and the proof failing without the test-mode bypass |
| `make core-place`, `core-cts`, `core-grt`, `core-drt`, `core-eco`, `core-post-route`, `core-final` | The core flow by stage |
| `make core-patch` | An earlier timing patch on the routed core that splices held wires (not part of `core-final`; `core-post-route` replaced it, see runs/index.rst) |
| `make core-abstract`, `chip-final`, `chip-gds`, `chip-pads` | The partition's views, the chip flow, its GDS and pad list |

## Hand-off views

`make handoff` on clean-8's build collected 13 views of the partition and 8 of the chip (run
clean-8 in runs/index.rst gives the GDS checksums). It copies each level's views from the build
into `build/handoff/serval_core` and
`build/handoff/serval_chip`, with a `MANIFEST.tsv` that gives each file's size, MD5 and source,
and fails if any view is missing. The chip is the top level, so it has no LEF or Liberty of its
own.

| View | File | For | Made by |
|---|---|---|---|
| GDS | `serval_core.gds`, `serval_chip.gds` | layout merge and tape-out | `core-final` (`flow/stream_gds.py`), `chip-gds` (`flow/chip_fill.py`) |
| LEF | `serval_core.lef` | placing and routing the partition at the chip | `core-abstract` (`flow/core_abstract.tcl`) |
| Liberty, slow, typical and fast | `serval_core_<corner>.lib` | timing the partition at the chip | `core-abstract`, one session a corner |
| Verilog netlist | `serval_core.v`, `serval_chip.v` | LVS, gate-level simulation, timing | `flow/finish.tcl`, `flow/chip_finish.tcl` |
| SPEF, slow, typical and fast | `<level>_<corner>.spef` | timing at sign-off's corners | `signoff run`, under `build/signoff/<level>/parasitics` |
| SDC, func and shift | `<level>.func.sdc`, `<level>.shift.sdc` and the files they read | constraints of each mode | `constraints/` |

`build/` holds every result and is not part of the repository. Make it a link to a folder of
your own (for example under `/var/cache`) before a long run. Each stage keeps an MD5 list of its
inputs and runs again only when one of them changes. In clean-8, on an idle machine, the core
flow took 1 hour 54 minutes from the RTL to GDS, the partition's sign-off run 1 hour 48 minutes,
the chip's build 16 minutes beside it and the chip's sign-off run 2 hours 49 minutes
(runs/index.rst, clean-8 and profile-4; clean-7 took 2 h 19 min, 1 h 52 min and 2 h 23 min on the
same work). The chip's sign-off run needs up to 43.7 GB (clean-7 and clean-8) and must not run
beside anything else.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/`, `tests/` | Testbench, reference model, scan and latency checks |
| `checks/` | Own checks of targets that sign-off does not measure |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, and their make rules |
| `formal/` | Murphi models, the SPI reset proof |
| `signoff/`, `design.json`, `designs/` | Sign-off configurations, the specification's limits, open items |
| `doc/` | Specification, interface, review table, floorplan, chip, pad list, integration notes, checks, testbench plan, protocol models |
| `runs/` | The run table and records |
