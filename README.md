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
`flow/chip_picture.tcl` in run clean-11, byte for byte the picture of release 1.0. The routed
partition is pictured below, the pad list is in doc/pads.rst and the bond diagram in
doc/images/bond_diagram.png.*

## Targets and results

This commit's design is release 1.0's with two mends to the RTL (commit 746e90b). A cell cut short
inside chunk 0 is counted at its ingress port, so every runt reaches `RX_DROPS` and `DROP_RUNT` at
any `rx_sync` spacing. Each FIFO side is reset only by a level of its own clock domain, so an
egress FIFO's core side leaves the ready state only after `line_held` has closed its port. `make
signoff` also runs the four-state check and the project's bench with its reset checks (commit
0e1e913), the post-route passes give a delay cell to each hold endpoint that repair leaves within
its margin (commit 7078e25) and a buffer to each net that repair leaves over its capacitance limit
(commit 7eef949), and the first clock-tree session moves only functional port registers to their
pins (commit 60ba35a).

**This design is not signed off.** Both of its levels are at **SIGNOFF OPEN**, each on the
partition's mutants alone. Run clean-12, `make signoff` of commit ac01bc4 on a clean checkout with
nothing beside it, built both levels from the RTL in 5 h 7 min and repeated clean-11 (`make
signoff` of ebabd48, 4 h 23 min) database for database (runs/index.rst, clean-11 and clean-12):

- The partition's sign-off run said **SIGNOFF OPEN serval_core**: 28 groups passed (slack, clocks,
  electrical, drc, lvs, gatesim, coverage and record among them), open: mutants. In clean-11 the
  same build failed record on one exact count, which runs/signoff.csv then held from hold-10;
  record-11 wrote clean-11's figures there (commit 83c9201).
- The chip's sign-off run said **SIGNOFF OPEN serval_chip**: 29 groups passed (mutants 26 of 30,
  gate-level runs 24 of 24, drc and lvs clean), open: levels, on the partition's OPEN. chip-11
  gave the same verdict on clean-11's build.
- Mutants: 25 of 30 caught at the partition, one below the bar, and `signoff/pending` lists the
  item. The five survivors change nothing that an input within the interface reaches; the newest,
  bit 0 of port 6's ingress read-pointer synchronizer stuck at 0, changes only a write into an
  ingress FIFO that already holds an entry, and the mended port writes at most one chunk per 16
  line cycles while the core takes each within about 10.
- Sign-off exits 0 on SIGNOFF OPEN, so `make signoff` counts its nine steps as passed; that tally
  signs nothing off.
- The own checks passed 10 of 10 (the four-state check and the bench among them) and the scan
  shift check 32 of 32 chains, in both runs.

<img src="doc/images/core_routed_clean11.png" width="320" alt="Routed serval_core, clean-11">

*The routed partition of clean-11, the layout that this commit's figures judge. Made by
`flow/picture.tcl` from clean-11's `build/core/final.odb` (`QT_QPA_PLATFORM=offscreen
IN_ODB=build/core/final.odb OUT_PNG=... openroad -no_init -gui -exit flow/picture.tcl`).*

Figures below come from clean-11; clean-12 repeated its build and every figure that sign-off and
the own checks print.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 cells in and 8 out per 240 core cycles | 240 (worst of 16 phases) | clean-11, bench |
| Every runt counted | `DROP_RUNT` up by 8k per burst of k runts on 8 ports, any length | 1,672 of 1,672 over 55 bursts, nominal and 240/128 clocks | `make bench`, run `drops` |
| Bank read and write latency | 6 and at most 4 core cycles, every bank | 6 and at most 4 for every bank, on the RTL and on the final netlist | clean-11, `make latency`, `make latency-netlist` |
| Size | about 31,000 cells, at most 62,000 | 38,685 logic cells, 49,601 with buffers and ties | clean-11, size |
| Utilization | 52% | 54.02% of the core rows | clean-11, `make check-utilization` |
| Core setup at 100 MHz, slow corner | no negative slack | +0.415 ns | clean-11, slack |
| Core hold, every corner | no negative slack | +0.084 ns slow, +0.124 ns typical, +0.058 ns fast, both modes | clean-11, slack |
| Clock-pin slew | 150 ps at typical | 87.1 ps | clean-11, clocks |
| Slew, capacitance | the kit's limits | no pin over at any corner | clean-11, electrical |
| Antennas | the kit's ratios | no net over | clean-11, antenna |
| Flat timing across both levels | no negative slack | setup +0.214 ns, hold +0.058 ns slow and +0.026 ns fast | clean-11, `make check-flat-timing` |
| Line-clock insertion | at most 3.5 ns at the slow corner | 2.758 to 3.138 ns from the pad | clean-11, `make check-line-clock` |
| Scan | at most 32 chains, one clock each | 32 chains with 13,594 flip-flops; every chain shifts without loss on the final netlist | clean-11, `make scan-sim` |
| No unknown control output after reset | none | none (`tx_sync`, `tx_data`, `irq`, `spi_miso`) | clean-11, `make xcheck` |
| Gate-level runs | every bench run on both netlists | partition 24 of 24, chip 24 of 24 | clean-11, gatesim |
| Coverage | 90% of lines and branches | 100% and 100% after 9 listed exclusions | clean-11, coverage |
| Mutants | 85% of 30 | 25 of 30 at the partition (83.3%, open), 26 of 30 at the chip | clean-11, mutants |
| Static IR drop | 2% partition, 1% chip | 0.178% partition, 0.654% chip | clean-11, ir |
| Supply pads' DC current | within the kit's limits at the workload's power | 17.5 times below the limit at the worst pad and ring (74.10 mW) | clean-11, `make check-power-pads` |
| DRC, LVS | clean | partition drc (with the kit's extra rules) and lvs clean; chip drc (with density) and lvs clean | clean-11 |
| Die | frozen outlines | partition 2,776.80 x 2,782.08 um, die 3,529 x 3,535 um | clean-11, goals |
| Chip timing by the partition's views | no negative slack | setup +1.663 ns, hold +0.410 ns, every corner and mode | clean-11, chip slack |
| Power | | 74.10 mW partition, 81.19 mW chip with pads | clean-11, power |
| `make signoff` time | within six hours | 4 h 23 min (clean-11) and 5 h 7 min (clean-12) on a clean checkout | clean-11, clean-12 |
| Sign-off | SIGNOFF PASS at both levels | partition **SIGNOFF OPEN** (mutants), chip **SIGNOFF OPEN** (levels, on the partition's OPEN) | clean-12 |

## Release 1.0

Release 1.0 is the design and flow of commit 582aa31 as checked out at commit cef45f8, with run
clean-8 as its run of record. Both of its levels are **signed off** on clean-8's build: **SIGNOFF
PASS serval_core** in clean-8 (29 passed) and **SIGNOFF PASS serval_chip** in chip-9, the chip's
sign-off run again on that build (30 passed). Its release bars passed at both levels (runs/index.rst,
release-core-7 and release-chip-9). Its RTL has the two faults that commit 746e90b mends: short
runts in a row are lost at a full ingress FIFO (1,409 of 1,672 counted in the runt-burst case), and
a line hold resets an egress FIFO's core side between core clock edges, under the running egress
rotator. Its `make signoff` does not run the four-state check. The hand-off views of `make
handoff` and the bank-bus note of doc/floorplan.rst come from release 1.0's builds (clean-8 and
clean-7).

<img src="doc/images/core_routed.png" width="320" alt="Routed serval_core">

*The routed partition (2,776.80 x 2,782.08 um) of clean-7, whose database clean-8 repeated with
the same MD5: eight banks in two columns about the central street, the rotators and table SRAMs
across the middle. Made by `flow/picture.tcl`.*

## RTL freeze

The RTL was frozen at commit e3c8018. Every later change to `rtl/` names the report or failing
test that requires it: commit 03c52e9 changed the SPI frame reset (chip gatesim failed 22 of 24
items from one random start), and commit 2fdc1c8 keeps the registers that the RTL replicates from
merging in synthesis (the rtl check failed on 5,315 registers, 84 resets and 72 mask inputs).
Commit 746e90b counts every runt at its port and resets each FIFO side from its own domain (the
runt-burst case of the bench counted 1,409 of 1,672 runts, and the bench's reset checks fired on
every line hold). The
outlines, which both levels' limits now hold as goals: die 3,529 x 3,535 um (12.475 mm2),
partition 2,776.80 x 2,782.08 um (7.725 mm2), partition rows 2,756.64 x 2,759.40 um (7.607 mm2).
doc/plan.rst gives them with the runs that set them.

## What is closed and what is open

Closed: the specification, interface and review table, the Murphi models, the reference model and
testbench (12 runs, 100% line and branch coverage, the runt-burst case and the reset checks of
`make bench`), the whole RTL with the mends of 746e90b, constraints of both modes at both levels,
synthesis with every replicated register kept, scan, floorplan, power grid, placement, clock
trees, routing and GDS of both levels (clean-11), bond pads (the kit's, read from the flow's
platform), seal ring and fill, the pad list on the 100-lead package and the bond diagram, the
integration notes, and the own checks of utilization, line-clock insertion, supply pads, flat
timing, bank latency on the RTL and the final netlist, minimum metal area, the chip's signal
layers and the four-state check, each seen to fail on a bad input with `make own-checks-bad` (the
first nine on clean-7's and clean-8's builds, the four-state check on the RTL of 746e90b).

Open:

- Sign-off of this design at both levels: one `make signoff` (clean-12) gives SIGNOFF OPEN at both,
  with the partition's mutants the only unmet item.
- The partition's mutants: 25 of 30 caught, one below the bar, with survivors that no input within
  the interface reaches (`signoff/pending`). The design and the draw stay as they are, so the
  partition's best verdict is **SIGNOFF OPEN**, and the chip's with it.
- The SPI frame logic is out of reset between the release of `rst_n` and the arming of the port
  (about 50 ns with `core_clk` running). If `core_clk` stopped in that window, clock edges for
  another device on a shared SPI bus could set the port's request once `core_clk` ran again. The
  interface says that the clocks run without a stop in functional operation and that the chip
  has no clock-stop mode (doc/interface.rst, section Resets); the design is unchanged, so this
  stays a limitation of use, and no test stops a clock.
- The queue manager is about 2.3 times its planned size, so the design is about 25% over the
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
| `make signoff` | Both levels from the RTL to GDS, `signoff run` at each, the pad list, pictures, own checks (the four-state check and the bench among them) and the scan shift check |
| `make release` | The release bars, `signoff run --release`, at the partition and then the chip, on the build of `make signoff` |
| `make bench` | The twelve testbench runs on the RTL, with the reset checks bound into the core |
| `make own-checks`, `make own-checks-bad` | The own checks (with `make xcheck` and `make bench`), and each check on its bad input |
| `make latency`, `make latency-netlist`, `make xcheck`, `make scan-sim`, `make gatesim` | Bank latency on the RTL and on the final netlist, four-state check after reset, scan shift on the final netlist, sign-off's gate-level check |
| `make core-bank-buses` | The bank-bus table of doc/floorplan.rst, from the routed partition |
| `make handoff` | The hand-off views of both levels, collected under `build/handoff` |
| `make model` | The Murphi models of the queue manager (outside CI, about 7 minutes) |
| `make spi-reset-proof`, `make spi-reset-proof-bad` | The proof that `rst_n` alone resets the SPI port in test mode, and the proof failing without the test-mode bypass |
| `make core-place`, `core-cts`, `core-grt`, `core-drt`, `core-eco`, `core-post-route`, `core-final` | The core flow by stage |
| `make core-patch` | An earlier timing patch on the routed core that splices held wires, last changed at commit d59dfef (not part of `core-final` or CI; `core-post-route` replaced it, see runs/index.rst, patch-1 and patch-2) |
| `make core-abstract`, `chip-final`, `chip-gds`, `chip-pads` | The partition's views, the chip flow, its GDS and pad list |

## Hand-off views

`make handoff` on clean-8's build (release 1.0) collected 13 views of the partition and 8 of the chip (run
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
