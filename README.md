# Serval-CSW

Serval-CSW is an eight-port shared-memory cell switch for regenerative satellite payloads, in IHP
SG13G2 with a 100 MHz core clock. Eight ingress ports bring 64-byte cells as 4-bit nibbles at
50 MHz; each cell is written once into eight single-port 1024x64 SRAM banks, queued on one of 256
connections and sent on every egress port of the connection's copy set with a new label. An SPI
port (mode 0, 10 MHz) programs the connection table and reads the counters. The chip,
`serval_chip`, is a 92-pad ring around one hardened partition, `serval_core`, which holds all the
logic and the 12 SRAMs.

<img src="doc/images/core_placed.png" width="400" alt="Placed serval_core">

*The placed core partition (2.75 x 2.76 mm): eight banks in two columns about the central street,
the spine of rotators and table SRAMs across the middle. Made by `flow/picture.tcl` from run
place-5 of runs/index.rst, RTL of commit e3c8018.*

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/index.rst`, on the RTL of
the commit given there. The design is **not signed off**: the full `signoff run` has not been run
at either level, and the core has not been routed to the end.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 cells in and 8 out per 240 core cycles | 240 (worst of 16 phases) | bench run `throughput`, `FIGURE cell_cycles` |
| Bank read latency | at most 6 core cycles, equal for every bank | 6 on every bank | `make latency` (tests/latency) |
| Bank write latency | at most 4 core cycles | 4 on every bank | `make latency` |
| Core clock at placement | 100 MHz at 1.08 V, 125 C, within 5% | WNS +0.047 ns, line +4.11, SPI +1.62 | run place-5 |
| Shift mode at placement | 20 MHz | no negative slack | run place-5 |
| Size | about 31,000 cells | 37,616 logic cells (48,321 with buffers and ties), 13,394 flip-flops | synthesis of run place-5 |
| SRAMs and pads | 12 SRAMs, 92 pads | 12, 92 | netlists |
| Core | near-square, 52% utilization | 2,754.72 x 2,755.62 um, 49% placed | run place-5 |
| Die | larger of core and pad ring | 3,527 x 3,531 um (core-limited) | doc/chip.rst |
| Scan | full scan, at most 32 chains | 32 chains; shift check 32 passed on the placed netlist of the RTL before commit 44e36d4 | `make scan-sim` |
| Line-clock insertion | at most 3.5 ns to every port flop | 2.73 ns at most, port registers within 0.29 ns of the mean (placement-estimated wires) | run cts-4 |
| Static IR drop | 1% chip, 2% partition | estimates only (chip ring 0.96%, partition 0.05%) | doc/chip.rst, doc/floorplan.rst |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench pass at both levels; early passes at both | CI |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the Murphi models of the queue manager (`make model`), the reference
model and the twelve-run testbench, which passes on the RTL, the whole RTL at full size, the
constraints of both modes at both levels, synthesis, scan insertion, floorplan, power grid and
placement of the core with timing met at the slow corner, the chip's pad ring and floorplan, and
the own checks for bank latency, four-state outputs after reset, scan shift and the floorplan.

Open:

- The mutant bar: 23 of 30 mutants caught, short of 26 (`signoff/pending`).
- The core's clock tree meets setup and hold on placement-estimated wires (run cts-4). A first
  layout was routed to the end (run drt-1, from the placement of place-3): no router violation,
  but 49 antenna nets, setup -0.25 ns on 2 endpoints and hold misses at 45 (slow) and 461 (fast)
  endpoints on its extraction, because the clock routes cannot cross the SRAMs on Metal4. The
  full `signoff run` at both levels has not been run.
- The chip's routing, seal ring and fill, the pad list and bond diagram, coverage, flat timing,
  the line-clock insertion and port-skew checks on the final layout, and the IR-drop and
  electromigration checks.
- The queue manager is about 2.3 times its planned size, so the design is about 21% over the
  planned 31,000 logic cells.

## Using the repository

The tools are those of this machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, and the project's sign-off command `signoff`, which judges every result and which the
project needs. The IHP SG13G2 kit is read from `$PDK_ROOT`. The Murphi models need Debian's
`rumur` package.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: runs `make ci` |
| `make ci` | Sign-off's lock, design, bench and mutants checks at the partition, lock, design and bench at the chip, the core flow through global placement, early sign-off at both levels, and the floorplan check |
| `make bench` | The twelve testbench runs on the RTL |
| `make latency`, `make xcheck`, `make scan-sim` | Bank latency, four-state check after reset, scan shift through every chain |
| `make model` | The Murphi models of the queue manager (outside CI, about 7 minutes) |
| `make core-place`, `make core-picture` | The core flow through detailed placement, and its picture |
| `make chip-floorplan` | The chip's pad ring and floorplan |

`build/` holds every result and is not part of the repository. Make it a link to a folder of
your own (for example under `/var/cache`) before a long run. Each stage keeps an MD5 list of its
inputs and runs again only when one of them changes.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/`, `tests/` | Testbench, reference model, own checks and test inputs |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `formal/` | Murphi models |
| `signoff/`, `design.json`, `designs/` | Sign-off configurations, the specification's limits, open items |
| `doc/` | Specification, interface, review table, floorplan, chip, testbench plan, protocol models |
| `runs/` | The run table and records |
