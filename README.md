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

The first full pass took both levels from the RTL of commit e3c8018 to routed databases and GDS.
The run of record is clean-5: `make signoff` on a clean checkout of commit e7351b2, which built
both levels to GDS, ran `signoff run` in full at each level, and ran the own checks and the scan
shift check. Its partition is identical to run gate-1's. The chip's sign-off run was cut off by
the end of a session and was run again on the same build. Earlier clean builds (clean-1 to
clean-3) and the flow's history are in runs/index.rst.

The design is **not signed off**. In clean-5 the partition ended SIGNOFF FAIL only on the record
check, because runs/signoff.csv still held an older build's figures. The chip ended SIGNOFF FAIL
on its record check and on two drc rows that no longer fail (the global Activ and Metal2
densities, which the fill of commit cfa70ca now meets). The figures have since been recorded and
those rows removed, so every item that still fails at either level is on `signoff/pending`, with
its figure and cause. Figures below come from the runs named in the last column
(runs/index.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 cells in and 8 out per 240 core cycles | 240 (worst of 16 phases) | bench run `throughput` |
| Bank read and write latency | 6 and at most 4 core cycles, every bank | 6 and 4 | `make latency` |
| Size | about 31,000 cells, at most 62,000 | 37,616 logic cells, 48,321 with buffers and ties (synthesis); 64,789 after layout | synthesis of place-5; own utilization check |
| Utilization | 52% | 52.94% (standard cells and SRAMs over the core) | `make check-utilization`, clean-5 |
| Core setup at 100 MHz, slow corner | no negative slack | +0.025 ns: met (-0.416 ns on 5 endpoints in clean-2, before the line-clock trunk and the gated-tree fix) | clean-5 (sign-off's slack group) |
| Core hold, slow and fast | no negative slack | +0.074 ns slow (met), -0.078 ns (4 endpoints) typical and -0.126 ns (43) fast, in both modes | clean-5 (slack group) |
| Clock-pin slew | 150 ps at typical | 150.41 ps at 2 of 13,394 pins (met up to trunk-1) | clean-5 (clocks group) |
| Line-port registers | within 600 ps of the mean of all `line_clk` registers | -0.327 to +0.080 ns at the slow corner; sign-off's port skew passes at both levels (0.882 ns with the tree before the line-clock trunk, clean-2) | clean-5 (`make check-line-clock`, clocks group) |
| Line-clock insertion | at most 3.5 ns at the slow corner | 2.810 to 3.217 ns from the pad (2.078 and 1.397 ns at most at typical and fast), 2.961 ns at most from the partition pin: passes | `make check-line-clock`, clean-5 |
| Scan | at most 32 chains, one clock each | 32 chains; every chain shifts without loss on the final netlist | `make scan-sim`, clean-5 |
| Gate-level runs | every bench run on both netlists | core: 24 of 24; chip: 2 of 24 (random start 2, see pending) | clean-5 (gatesim) |
| Coverage | 90% of lines and branches | 100% and 100% after 7 listed exclusions (99.5% and 98.4% before) | coverage at both levels |
| Mutants | 85% of 30 | 25 of 30 (core), 23 of 30 (chip); with the payload of run bench-zero, 25 and 24 | clean-5; bench-zero (mutants at both levels) |
| Static IR drop | 2% partition, 1% chip | 0.294% partition, 0.642% chip: both pass | clean-5 (ir at both levels) |
| Supply pads' DC current | within the kit's limits at the workload's power | worst pad and ring margin 17.8 times the limit (60.55 mA of core current at 72.66 mW) | `make check-power-pads`, clean-5 |
| DRC, LVS | clean | core DRC and LVS clean; chip LVS clean; chip DRC: global densities met (Activ 36.19%, Metal2 39.77%), no minimum-area marker, and two open items: Metal2 coverage under 25% in 6 windows of 800 x 800 um over SRAMs (Metal3 in 1, Metal4 in 2; least 21.33%) and the bond pads' recommended exits (Pad.fR) | clean-5 (drc and lvs at both levels) |
| Die | from the core partition and the pad ring | 3,529 x 3,535 um (core-limited) | chip-1, unchanged in clean-5 |
| Sign-off | SIGNOFF PASS at both levels | Partition: 22 groups pass; FAIL only on the record check (recorded since); open: antenna, electrical, slack, clocks, mutants, rtl. Chip: 25 groups pass; FAIL only on its record check (recorded since) and two drc rows that now pass (removed since); open: mutants, gatesim, routing, levels | clean-5 |

## RTL freeze

The RTL is frozen at commit e3c8018. Every later change to `rtl/` names the report, review
finding or failing test that requires it. The outlines of this pass, which can join the limits as
goals: die 3,529 x 3,535 um (12.475 mm2), partition 2,776.80 x 2,782.08 um (7.725 mm2), partition
rows 2,756.64 x 2,759.40 um (7.607 mm2). doc/plan.rst gives them with the runs that set them.

## What is closed and what is open

Closed: the specification, interface and review table, the Murphi models, the reference model and
testbench (12 runs, 100% line and branch coverage), the whole RTL, constraints of both modes at
both levels, synthesis, scan, floorplan, power grid, placement, clock trees, routing and GDS of the
partition, its hand-off views (abstract and one timing view per corner, each in its own session),
the chip's placement, routing, bond pads, seal ring and fill, the pad list and bond diagram, and
the own checks of utilization, line-clock insertion, supply pads, bank latency and minimum metal
area, which pass in clean-5 (`make own-checks`, each seen to fail on a bad input with
`make own-checks-bad`). In clean-5, sign-off passes lock, design, bench, coverage, gatesim, size,
equiv, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, sdc, constrained and exceptions at the partition, and every group but mutants,
gatesim, routing, levels and drc's window coverage and pad exits at the chip, including the
chip's slack, clocks and electrical groups at every corner.

Open, each in `signoff/pending`:

- Partition hold: -0.078 ns at 4 endpoints at the typical corner and -0.126 ns at 43 at the fast
  corner, in both modes, and 150.41 ps of clock-pin slew at 2 pins against 150 ps at the typical
  corner (clean-5). The timing ECO routes every net again from a new global route, which moves
  clock nets away from the routes that its repair timed (the worst path's capture clock net went
  from 0.235 to 0.496 pF). An ECO that keeps the global routes, with jumpers added in the global
  routing stage (run grt-ant-3), met hold at the typical corner and clock-pin slew at sign-off,
  left one fast hold miss (-0.019 ns) and cut the slow-corner slew and capacitance misses to 43
  and 89 pins, but missed setup on one endpoint (-0.151 ns) and left 26 antenna nets. It is not
  yet part of the flow (runs/index.rst, runs eco-inc-1 to grt-ant-3).
- Partition electrical: 141 pins over the slew limit and 123 over the capacitance limit at the
  slow corner, on nets that the ECO's reroute lengthened and a few scan-enable branches; 16
  antenna nets.
- Partition rtl check (rows starting 'tool:'): the check leaves registers that synthesis merged
  or renamed without partner, although its help says it handles them, and reports the registers,
  resets and SRAM mask inputs behind them as different. equiv (final against synthesised netlist)
  and gatesim on both netlists stand in for it, and both pass.
- Mutants: 25 of 30 caught at the partition and 24 of 30 at the chip (run bench-zero), against
  85%. Each survivor is argued in the pending list to be invisible at the ports or to change only
  what the interface leaves free (such as the order of port slots in a cell time).
- Chip: Metal2 coverage under 25% in 6 windows over SRAMs (Metal3 in 1, Metal4 in 2), the bond
  pads' recommended exits, the bond-pad ports on TopMetal2 against the locked Metal5 top layer
  (the limit does not fit wire-bonded pads), gatesim from one random start (the SPI frame reset
  in the partition's RTL has no edge there), and the levels check, which waits for the
  partition.
- Flat timing fails with the partition's own misses (clean-5: setup -0.185 ns on 2 endpoints at
  the slow corner and hold -0.139 ns on 115 at the fast corner, from the flow's extraction);
  sign-off's own extraction meets setup at the partition.
- The queue manager is about 2.3 times its planned size, so the design is about 21% over the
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
| `make core-place`, `core-cts`, `core-grt`, `core-drt`, `core-eco`, `core-final` | The core flow by stage |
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
RTL to GDS took 3 hours 13 minutes on 8 threads in clean-5, the partition's sign-off run 2 hours
43 minutes beside the chip's build, and the chip's sign-off run 2 hours 44 minutes, so
`make signoff` needs about eight and a half hours.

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
