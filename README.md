# Serval-CSW

Serval-CSW is an eight-port shared-memory cell switch for regenerative satellite payloads, in IHP
SG13G2 with a 100 MHz core clock. Eight ingress ports bring 64-byte cells as 4-bit nibbles at
50 MHz; each cell is written once into eight single-port 1024x64 SRAM banks, queued on one of 256
connections and sent on every egress port of the connection's copy set with a new label. An SPI
port (mode 0, 10 MHz) programs the connection table and reads the counters. The chip,
`serval_chip`, is a 92-pad ring around one hardened partition, `serval_core`, which holds all the
logic and the 12 SRAMs.

<img src="doc/images/core_routed.png" width="400" alt="Routed serval_core"> <img src="doc/images/chip.png" width="400" alt="serval_chip">

*Left: the routed core partition (2,776.8 x 2,782.08 um), eight banks in two columns about the
central street and the rotators and table SRAMs across the middle. Right: the chip (3,529 x
3,535 um) with its pad ring, bond pads and core ring. Made by `flow/picture.tcl` and
`flow/chip_picture.tcl` from run clean-5 (a clean checkout of commit e7351b2, RTL of commit e3c8018)
of runs/index.rst. The pad list is in
doc/pads.rst and the bond diagram in doc/images/bond_diagram.png.*

## Targets and results

The last full sign-off of both levels is run clean-5: `make signoff` on a clean checkout of commit
e7351b2 (RTL of commit e3c8018), which built both levels to GDS, ran `signoff run` in full at each
level, and ran the own checks and the scan shift check. Since then the RTL keeps its replicated
registers and has a new SPI frame reset, the bench checks more of the interface, and the flow
estimates wires as sign-off extracts them. Run full-2 took the partition of commit ca2c992 from
the RTL to GDS and ran sign-off's timing, electrical, antenna and placement groups on it. The chip
has not been built from that partition, and no full `make signoff` has run on this commit, so the
column Source names the run behind each figure (runs/index.rst).

The design is **not signed off**. Every item that failed in the last run of its check is on
`signoff/pending`, with its figure and cause.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 cells in and 8 out per 240 core cycles | 240 (worst of 16 phases) | bench run `throughput` |
| Bank read and write latency | 6 and at most 4 core cycles, every bank | 6 and 4 for every bank, on the RTL and on clean-5's final netlist | `make latency`, `make latency-netlist` |
| Size | about 31,000 cells, at most 62,000 | 38,492 logic cells, 49,410 with buffers and ties (synthesis of commit 2fdc1c8) | synthesis |
| Utilization | 52% | 53.89% (standard cells and SRAMs over the core rows of the frozen outline) | full-2 (sign-off's placement group) |
| Core setup at 100 MHz, slow corner | no negative slack | +0.405 ns: met (clean-5: +0.025 ns) | full-2 (slack group) |
| Core hold, every corner | no negative slack | +0.030 ns typical and +0.037 ns fast (met); -0.041 ns at 1 endpoint at the slow corner (clean-5: -0.078 ns on 4 typical, -0.126 ns on 43 fast) | full-2 (slack group) |
| Clock-pin slew | 150 ps at typical | 97.5 ps: met (clean-5: 150.41 ps) | full-2 (clocks group) |
| Slew, capacitance, antennas | the kit's limits | slew met at every corner; capacitance over at 2 pins at the slow corner; 18 antenna nets (clean-5: 141 slew, 123 capacitance, 16 antenna) | full-2 (electrical, antenna) |
| Line-clock insertion | at most 3.5 ns at the slow corner | 2.810 to 3.217 ns from the pad | `make check-line-clock`, clean-5 |
| Scan | at most 32 chains, one clock each | 32 chains; every chain shifts without loss on the final netlist | `make scan-sim`, clean-5 |
| Gate-level runs | every bench run on both netlists | partition 24 of 24 (clean-5); chip 24 of 24 with the new SPI frame reset on clean-5's chip netlist | gatesim |
| Coverage | 90% of lines and branches | 100% and 100% after 7 listed exclusions | coverage at both levels, CI of 4586a86 |
| Mutants | 85% of 30 | 26 of 30 at the partition and 26 of 30 at the chip | run mut-2 on commit 0375120 |
| Static IR drop | 2% partition, 1% chip | 0.294% partition, 0.642% chip | clean-5 (ir) |
| Supply pads' DC current | within the kit's limits at the workload's power | 17.8 times the limit at the worst pad and ring | `make check-power-pads`, clean-5 |
| DRC, LVS | clean | core DRC and LVS clean, chip LVS clean (clean-5); chip window coverage and bond-pad exits open, see below | clean-5 |
| Die | frozen outlines | partition 2,776.80 x 2,782.08 um, die 3,529 x 3,535 um | full-2 (partition), clean-5 (chip) |
| Sign-off | SIGNOFF PASS at both levels | not reached, see the open items | |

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
floorplan, power grid, placement, clock trees, routing and GDS of the partition, its hand-off
views, the chip's placement, routing, bond pads (the kit's, read from the flow's platform), seal
ring and fill, the pad list on the 100-lead package and the bond diagram, the integration notes,
the bank-bus note, and the own checks of utilization, line-clock insertion, supply pads, bank
latency on the RTL and the final netlist, minimum metal area and the chip's signal layers, each
seen to fail on a bad input with `make own-checks-bad`. The partition's rtl and equiv groups pass
on the new synthesis (full-1), as does its die-area goal (full-2), and its slack and clocks groups pass at every corner in both modes
(full-1; in full-2 setup and clock slew pass everywhere and hold at the typical and fast corners).

Open, each in `signoff/pending` unless noted:

- Partition hold, capacitance and antennas: full-2 left one slow-corner hold endpoint (-0.041 ns),
  two pins over their capacitance limit and 18 antenna nets. The flow now repairs after the ECO's
  last route, in two passes that route only the nets they change (`flow/post_route.tcl`); on
  full-2's ECO database sign-off's slack, clocks, electrical, antenna, placement and goals groups
  then pass with setup +0.276 ns and hold +0.037 ns (run post-route-3), so their pending rows are
  gone. No whole `make signoff` has run with this stage yet.
- Flat timing (`make check-flat-timing`) has not run on full-2; in clean-5 it failed with the
  partition's own misses of that run.
- The chip has not been built from the partition of this commit, so its levels check, and the
  chip's drc on the fill that drops off-grid pieces, are still to run. On clean-5's chip with the
  kit's bond pad and the new fill, drc passed the window coverage and bond-pad exits and failed
  only on 1,106 fill pieces off the 5 nm grid, which the fill now drops (run drc-5).
- No `make signoff` has run on this commit. clean-5's took 8 h 48 min (runs/index.rst, profile-1),
  against the target of six hours: the two drc runs of about 2 h 45 min each run one after the
  other, and detailed routing ran three times in a shared machine. full-1's core flow took 2 h 0
  min on a shared machine against clean-5's 3 h 13 min, and the new chip fill has 62% fewer metal
  shapes; the drc times on this commit are not measured.
- The SPI frame logic is now out of reset between the release of `rst_n` and the arming of the
  port (about 50 ns with `core_clk` running). If `core_clk` stopped in that window, clock edges
  for another device on a shared SPI bus could set the port's request once `core_clk` ran again.
  The interface does not say whether `core_clk` may stop, and no test covers it.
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
| `make bench` | The twelve testbench runs on the RTL |
| `make own-checks`, `make own-checks-bad` | The own checks, and each check on its bad input |
| `make latency`, `make latency-netlist`, `make xcheck`, `make scan-sim`, `make gatesim` | Bank latency on the RTL and on the final netlist, four-state check after reset, scan shift on the final netlist, sign-off's gate-level check |
| `make core-bank-buses` | The bank-bus table of doc/floorplan.rst, from the routed partition |
| `make handoff` | The hand-off views of both levels, collected under `build/handoff` |
| `make model` | The Murphi models of the queue manager (outside CI, about 7 minutes) |
| `make spi-reset-proof`, `make spi-reset-proof-bad` | The proof that `rst_n` alone resets the SPI port in test mode, and the proof failing without the test-mode bypass |
| `make core-place`, `core-cts`, `core-grt`, `core-drt`, `core-eco`, `core-post-route`, `core-final` | The core flow by stage |
| `make core-patch` | A timing patch on the routed core that keeps every unchanged wire (not yet part of `core-final`, see runs/index.rst) |
| `make core-abstract`, `chip-final`, `chip-gds`, `chip-pads` | The partition's views, the chip flow, its GDS and pad list |

## Hand-off views

`make handoff` copies each level's views from the build into `build/handoff/serval_core` and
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
inputs and runs again only when one of them changes. From a clean checkout the core flow from the
RTL to GDS took 2 hours 0 minutes on 8 threads in full-1, on a shared machine. In clean-5 the
partition's sign-off run took 2 hours 43 minutes beside the chip's build, and the chip's sign-off
run 2 hours 44 minutes (runs/index.rst, profile-1), so `make signoff` needs an otherwise idle
machine and, until the drc times of this commit are measured, about eight hours.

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
