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
3,535 um) with its pad ring, bond pads and core ring. Made by `flow/picture.tcl` (run final-2) and
`flow/chip_picture.tcl` (run clean-5, commit e7351b2) of runs/index.rst, RTL of commit e3c8018. The pad list is in
doc/pads.rst and the bond diagram in doc/images/bond_diagram.png.*

## Targets and results

The first full pass took both levels from the RTL of commit e3c8018 to routed databases and GDS,
and ran `signoff run` in full on each. `make signoff` then rebuilt everything from a clean
checkout of commit 7b6944d (run clean-1) and again of commit c5ef3f9 (run clean-2), and the
partition came out identical to run final-2 both times. The flow of commit 3082f46 adds the
line-clock trunk and keeps hold delay off port-to-port paths; its first layout (run trunk-1) has
had sign-off's slack and clocks groups and the own line-clock and flat-timing checks. A third
clean build (run clean-3, commit 9c44fb5) reproduced trunk-1's partition exactly and built the
chip's GDS on it; its sign-off runs had not ended when this was written. The flow of commit
28458aa moves each gated clock tree's root buffer to its clock gate and repairs the test pins'
trees; its layout (run gate-1, partition only) meets setup and slow-corner hold at sign-off. A
fifth clean build (run clean-5, commit e7351b2) reproduced gate-1's partition exactly from a clean
checkout, with the chip's GDS built on it; its partition sign-off run is in runs/index.rst, and
its chip sign-off run had not ended when this was written.
The design is **not signed off**: both levels end with SIGNOFF FAIL, and the failing items are
listed with their figures and causes in `signoff/pending`, which now carries gate-1's figures for
the partition. Figures below come from the runs named in the last column (runs/index.rst), on
the flow of commit c4b2d78 or later.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 cells in and 8 out per 240 core cycles | 240 (worst of 16 phases) | bench run `throughput` |
| Bank read and write latency | 6 and at most 4 core cycles, every bank | 6 and 4 | `make latency` |
| Size | about 31,000 cells, at most 62,000 | 37,616 logic cells, 48,321 with buffers and ties (synthesis); 64,789 after layout | synthesis of place-5; own utilization check |
| Utilization | 52% | 53.12% (standard cells and SRAMs over the core) | `make check-utilization` on final-2 |
| Core setup at 100 MHz, slow corner | no negative slack | -0.416 ns on 5 of 27,738 endpoints (clean-2); with the line-clock trunk, -0.059 ns on 1 (trunk-1, equal to clean-3); with the gated-tree fix, +0.025 ns: met | clean-2; trunk-1; gate-1 (sign-off's slack group) |
| Core hold, slow and fast | no negative slack | with the trunk, -0.746 ns (94 endpoints) slow and -0.528 ns (163) fast; with the gated-tree fix, +0.074 ns slow (met), -0.078 ns (4) typical and -0.126 ns (43) fast, in both modes | trunk-1; gate-1 |
| Clock-pin slew | 150 ps at typical | met up to trunk-1; 150.41 ps at 2 of 13,394 pins in gate-1 | so-core-2, trunk-1, gate-1 (clocks) |
| Line-port registers | within 600 ps of the mean of all `line_clk` registers | 0.882 ns at g_rx[5].u_port.nibble_q[0] (2 of 69 over) with the earlier tree; with the line-clock trunk, -0.343 to +0.086 ns (trunk-1) and -0.327 to +0.080 ns (gate-1), and sign-off's port skew passes | clean-2; trunk-1 and gate-1 (line-clock check and sign-off's clocks group) |
| Line-clock insertion | at most 3.5 ns at the slow corner | 3.944 ns at the partition pin, 3.541 ns from the pad (same register); with the line-clock trunk, 2.794 to 3.223 ns from the pad (2.09 and 1.41 ns at most at typical and fast) and 2.966 ns at most from the partition pin: passes | `make check-line-clock` on final-2 and chip-1; on trunk-1 and its chip |
| Scan | at most 32 chains, one clock each | 32 chains; shift check passed on the first routed netlist | `make scan-sim` |
| Gate-level runs | every bench run on both netlists | core: 24 of 24; chip: 2 of 24 (random start 2, see pending) | clean-1, so-chip-1 |
| Coverage | 90% of lines and branches | 100% and 100% after 7 listed exclusions (99.5% and 98.4% before) | coverage at both levels |
| Mutants | 85% of 30 | 25 of 30 (core, with the bench of commit 98c006a), 23 of 30 (chip) | mutants at both levels |
| Static IR drop | 2% partition, 1% chip | both pass (chip without the partition's own current) | ir at both levels |
| Supply pads' DC current | within the kit's limits at the workload's power | worst pad and ring margin 18.0 times the limit (59.87 mA a supply pair) | `make check-power-pads`, clean-1 |
| DRC, LVS | clean | core DRC and LVS clean (clean-1, clean-2); chip LVS clean (chip-2, clean-2); chip DRC in clean-2: no fill-width markers left, global Activ 34.82% and Metal2 33.75% (35% needed), Metal2 coverage under 25% in 7 windows over SRAMs, bond-pad exits, and 1,614 minimum-area markers on polygons that measure over the minimum (a 'tool:' row; `make check-min-area` stands in and passes). The fill of commit cfa70ca gives Activ 36.19% and Metal2 39.55% in an estimate on the same layout | clean-1, chip-2, clean-2, fill-3 |
| Die | from the core partition and the pad ring | 3,529 x 3,535 um (core-limited) | chip-1 |
| Sign-off | SIGNOFF PASS at both levels | Partition (clean-5): SIGNOFF FAIL, failed only on the record check, whose figures were then recorded from the same build; every other failing item is pending. Chip (clean-5): 20 groups pass, routing open on a pending row, slack failed only on a pending row that the run showed fixed (removed since); drc, lvs, ir, gatesim, coverage, mutants, levels and record had not ended | clean-5 |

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
the own checks of utilization, line-clock insertion, supply pads, flat timing, bank latency and
minimum metal area (`make own-checks`, each seen to fail on a bad input with
`make own-checks-bad`). At the partition,
sign-off passes lock, design, bench, coverage, gatesim, size, equiv, structure, crossings,
placement, macros, grid, routing, power, ir, lvs, corners, parasitics, constrained, sdc and
exceptions.

Open, each in `signoff/pending`:

- Partition timing: with the line-clock trunk and the gated-tree fix (run gate-1), setup and
  slow-corner hold pass at sign-off; hold misses by -0.078 ns at 4 endpoints at the typical corner
  and by -0.126 ns at 43 at the fast corner, and the clock-pin slew is 150.41 ps at 2 pins against
  150 ps at the typical corner (gate-1, equal to clean-5). The timing ECO routes every net again
  from a new global route, which moves clock nets away from the routes that its repair timed
  (the worst path's capture clock net went from 0.235 to 0.496 pF). An ECO that keeps every
  unchanged net's global route (run eco-inc-2) left 3 fast hold endpoints in the flow's figures
  instead of 115, but with 86 antenna nets; it is not yet part of the flow.
- Partition electrical: 141 pins over the slew limit and 123 over the capacitance limit at the
  slow corner (gate-1), on nets that the ECO's reroute lengthened and a few scan-enable branches;
  16 antenna nets.
- Partition rtl check (rows starting 'tool:'): the check leaves registers that synthesis merged
  or renamed without partner, although its help says it handles them, and reports the registers,
  resets and SRAM mask inputs behind them as different. equiv (final against synthesised netlist)
  and gatesim on both netlists stand in for it, and both pass.
- Partition record: clean-5's partition run failed only the record check, because
  runs/signoff.csv held clean-2's figures; they were recorded from clean-5's build. No full run has
  yet been compared against the new row.
- Chip: global Activ and Metal2 density and Metal2 coverage over the SRAMs (clean-2; the denser
  fill of commit cfa70ca is estimated to pass the global minima but has not been through the
  kit's deck), the bond pads' recommended exits, the minimum-area markers that sign-off places on
  polygons over the minimum ('tool:'), the bond-pad ports on TopMetal2 against the locked Metal5 top layer (the limit does not
  fit wire-bonded pads), gatesim from one random start (the SPI frame reset in the
  partition's RTL has no edge there), mutants, and the levels check, which waits for the
  partition.
- In clean-1 the chip's build wrote only the partition's slow timing view; in clean-2, with the
  chip's final stage depending on all three views, the chip's timing checks ran at every corner.
- Flat timing fails with the partition's own misses (trunk-1: setup -0.208 ns, hold -0.806 ns slow
  and -0.499 ns fast); the line-clock insertion check passes from the pad (trunk-1's chip).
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
| `make ci` | Sign-off's lock, design, bench and mutants checks at the partition, lock, design and bench at the chip, the core flow through global placement, early sign-off at both levels, and the floorplan checks |
| `make signoff` | Both levels from the RTL to GDS, `signoff run` at each, the pad list, pictures, own checks and the scan shift check |
| `make bench` | The twelve testbench runs on the RTL |
| `make own-checks`, `make own-checks-bad` | The own checks, and each check on its bad input |
| `make latency`, `make xcheck`, `make scan-sim`, `make gatesim` | Bank latency, four-state check after reset, scan shift on the final netlist, sign-off's gate-level check |
| `make model` | The Murphi models of the queue manager (outside CI, about 7 minutes) |
| `make core-place`, `core-cts`, `core-grt`, `core-drt`, `core-eco`, `core-final` | The core flow by stage |
| `make core-patch` | A timing patch on the routed core that keeps every unchanged wire (not yet part of `core-final`, see runs/index.rst) |
| `make core-abstract`, `chip-final`, `chip-gds`, `chip-pads` | The partition's views, the chip flow, its GDS and pad list |

`build/` holds every result and is not part of the repository. Make it a link to a folder of
your own (for example under `/var/cache`) before a long run. Each stage keeps an MD5 list of its
inputs and runs again only when one of them changes. The core flow from the RTL to GDS
takes about 80 minutes on 8 threads and `make signoff` about three and a half hours from a clean
checkout (run clean-1).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/`, `tests/` | Testbench, reference model, scan and latency checks |
| `checks/` | Own checks of targets that sign-off does not measure |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, and their make rules |
| `formal/` | Murphi models |
| `signoff/`, `design.json`, `designs/` | Sign-off configurations, the specification's limits, open items |
| `doc/` | Specification, interface, review table, floorplan, chip, pad list, checks, testbench plan, protocol models |
| `runs/` | The run table and records |
