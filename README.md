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
`flow/chip_picture.tcl` in run clean-6 (commit 5889c74). The routed partition is pictured below,
the pad list is in doc/pads.rst and the bond diagram in doc/images/bond_diagram.png.*

## Targets and results

Figures come from run clean-6 (runs/index.rst), `make signoff` on a clean checkout of commit
5889c74, which built both levels from the RTL to GDS, ran `signoff run` in full on the partition
and the own checks and scan shift check on both levels. The chip's sign-off run in it was killed
for want of memory; it ran again alone on the same build afterwards (chip column below). Run
post-route-3 is the repair stage that this commit adds after the ECO, tried on an earlier
partition with sign-off's timing, electrical and antenna groups; no whole `make signoff` has run
with it yet.

The design is **not signed off**. Every item that failed in the last run of its check is on
`signoff/pending` or named below, with its figure and cause.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 cells in and 8 out per 240 core cycles | 240 (worst of 16 phases) | clean-6, bench |
| Bank read and write latency | 6 and at most 4 core cycles, every bank | 6 and at most 4 for every bank, on the RTL and on the final netlist | clean-6, `make latency`, `make latency-netlist` |
| Size | about 31,000 cells, at most 62,000 | 38,374 logic cells, 49,256 with buffers and ties | clean-6, size |
| Utilization | 52% | 53.89% of the core rows of the frozen outline | clean-6, placement |
| Core setup at 100 MHz, slow corner | no negative slack | +0.405 ns | clean-6, slack |
| Core hold, every corner | no negative slack | +0.031 ns typical, +0.037 ns fast; **-0.040 ns at 1 endpoint at the slow corner** (+0.037 ns with the post-route repair, post-route-3) | clean-6, slack |
| Clock-pin slew | 150 ps at typical | 96.8 ps | clean-6, clocks |
| Slew, capacitance | the kit's limits | slew met; **2 pins over capacitance at the slow corner**, 316.5 fF against 300 and 66.5 fF against 64 (none with the post-route repair) | clean-6, electrical |
| Antennas | the kit's ratios | no net over | clean-6, antenna |
| Flat timing across both levels | no negative slack | setup +0.268 ns; **hold -0.103 ns at the slow corner** on the same endpoint | clean-6, `make check-flat-timing` |
| Line-clock insertion | at most 3.5 ns at the slow corner | 2.883 to 3.333 ns from the pad | clean-6, `make check-line-clock` |
| Scan | at most 32 chains, one clock each | 32 chains; every chain shifts without loss on the final netlist | clean-6, `make scan-sim` |
| Gate-level runs | every bench run on both netlists | partition 24 of 24, chip 24 of 24 | clean-6, gatesim |
| Coverage | 90% of lines and branches | 100% and 100% after 7 listed exclusions | clean-6, coverage |
| Mutants | 85% of 30 | 26 of 30 at the partition and 26 of 30 at the chip (86.7%) | clean-6, mutants |
| Static IR drop | 2% partition, 1% chip | 0.354% partition, 0.655% chip | clean-6, ir |
| Supply pads' DC current | within the kit's limits at the workload's power | 17.5 times below the limit at the worst pad and ring (74.1 mW) | clean-6, `make check-power-pads` |
| DRC, LVS | clean | partition drc (with the kit's extra rules) and lvs clean; chip drc (with density) and lvs clean | clean-6 |
| Die | frozen outlines | partition 2,776.80 x 2,782.08 um, die 3,529 x 3,535 um | clean-6, goals |
| Chip timing by the partition's views | no negative slack | setup +1.578 ns, hold +0.452 ns, every corner and mode | clean-6, chip slack |
| Sign-off | SIGNOFF PASS at both levels | FAIL at both levels, see release 1.0 | clean-6 |

## Release 1.0

Release 1.0 is commit 5889c74 with run clean-6 as its run of record. It is **not signed off**.

<img src="doc/images/core_routed.png" width="320" alt="Routed serval_core">

*The routed partition (2,776.80 x 2,782.08 um) of clean-6: eight banks in two columns about the
central street, the rotators and table SRAMs across the middle. Made by `flow/picture.tcl`.*

What sign-off passed on the partition: 25 groups, among them function (bench, coverage, mutants,
gate-level runs), equivalence and the rtl check with every replicated register kept, crossings,
constraints, clocks, placement, routing, antennas, power grid and IR drop, drc with the kit's
extra rules (6,301 s) and lvs. Its verdict is FAIL on two items that are not misses of the design:
the antenna pending row has nothing left under it, and the record check found the figures moved
since runs/signoff.csv was last written (they were recorded from this build afterwards). Open on
the partition:

- Hold at the slow corner, -0.040 ns at one endpoint, `g_bank[0].u_bank.write_data_q[40]` to its
  SRAM pin `A_DIN[40]`, in both modes. Cause: the ECO repairs hold on the first route's extraction
  and then routes every net again, with no repair after that route; at the slow corner the SRAM's
  hold time on `A_DIN` (about 0.80 ns) grows as the data slew shrinks, so a shorter wire costs
  hold twice. Flat timing misses by -0.103 ns on the same endpoint.
- Capacitance at the slow corner on 2 pins, `g_bank[2].u_bank.capture_q[63]/Q` (316.5 fF against
  300) and the SRAM output `g_bank[1].u_bank.u_sram.u_macro/A_DOUT[46]` (66.5 fF against 64, its
  capture register 238 um away). Same cause; the flow's repair also left the SRAM output alone.

The chip's sign-off run, started again alone on clean-6's build once the partition's had ended
(2 h 23 min), passed 28 groups: among them slack and electrical (timed by the partition's Liberty
views; setup +1.578 ns, hold +0.452 ns), drc with the density rules on the fill that drops pieces
off the 5 nm grid (8,546 s), lvs (25 of 25), gate-level runs (24 of 24, with the SPI frame reset of
03c52e9), mutants (26 of 30), coverage, power (81.22 mW with pads) and IR drop (0.655%). Its levels
check is open, since the partition's run says FAIL, and its record check failed on the moved setup
slack, which was then recorded from this build.

The release bars (`signoff run --release`) have not run on this build. Started beside the
partition's sign-off run just after the chip's had been killed for want of memory, they would have
needed as much again, and were stopped within a minute (runs/index.rst, release-bars-1).

The hand-off views of both levels (`make handoff`), the bank-bus note of doc/floorplan.rst, the
integration notes and the own checks' results of doc/checks.rst come from clean-6's build.

## Since release 1.0

Commit 582aa31 adds the repair after the ECO's last route (`flow/post_route.tcl`, `make
core-post-route`), in two passes that each read an extraction from a session of their own, buffer
SRAM outputs with a far load, repair slew, capacitance and hold, and route only the nets they
change, keeping every other wire. `make signoff` runs the chip's sign-off after the partition's,
and detailed routing runs on 14 threads.

Run clean-7 is `make signoff` on a clean checkout of 582aa31, started at 12:32 on an idle machine
(runs/index.rst, clean-7). Its core flow took 2 h 19 min and the partition's sign-off run 1 h 52
min. That run passed all 28 checks of the design: setup +0.286 ns, hold +0.100 ns slow, +0.105 ns
typical and +0.037 ns fast in both modes, clock-pin slew 96.5 ps, no pin over a slew or
capacitance limit, no antenna net, drc with the kit's extra rules and lvs clean, 26 of 30
mutants, IR drop 0.356%, 74.15 mW. Its verdict is FAIL on the record check alone: the count of
endpoints under timing exceptions moved from 20,287 (recorded from clean-6, before the post-route
passes) to 20,289. The count is now recorded from clean-7's build (record-7). The chip's sign-off
run of clean-7 started at 16:43 and was still going when this was written (at 18:05 its slack,
power, IR drop, bench, lvs 25 of 25, gatesim 24 of 24, coverage and mutants groups had passed,
and its drc was on the density deck); the table above still gives clean-6's figures. Its levels
check reads the partition's FAIL, so it stays open in this run. The chip's sign-off process
alone held up to 43 GB of the machine's 47 GB (17:23), so nothing may run beside it.

`make release` runs the release bars (`signoff run --release`) at the partition and then at the
chip, each in its own folder. It has not run yet.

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
floorplan, power grid, placement, clock trees, routing and GDS of both levels, the partition's
hand-off views, bond pads (the kit's, read from the flow's platform), seal ring and fill, the pad
list on the 100-lead package and the bond diagram, the integration notes, the bank-bus note
(clean-6), and the own checks of utilization, line-clock insertion, supply pads, bank latency on
the RTL and the final netlist, minimum metal area and the chip's signal layers, each passing in
clean-6 and seen to fail on a bad input with `make own-checks-bad`.

Open:

- The partition's slow-corner hold endpoint and two capacitance pins in the run of record, and
  with them flat timing (see release 1.0). The post-route repair of this commit closed all three
  on full-2's database; a whole `make signoff` on this commit is the next run.
- The chip's levels check, which needs the partition's own run to say PASS on the same GDS.
- `make signoff` within six hours: clean-6 took 3 h 59 min to its end with the chip's sign-off
  run killed (core flow 1 h 55 min, partition sign-off 1 h 46 min, own checks 18 min). The chip's
  run, which must follow the partition's (memory, levels), took 2 h 23 min alone, most of it its
  drc (8,546 s: about an hour before its decks started, then the density deck), so the same build
  takes 6 h 22 min in order. The post-route passes add about 50 minutes on six threads
  (post-route-1 to -3); what the 14 threads of detailed routing win back is not yet measured
  (runs/index.rst, profile-2).
- The release bars have not run (see release 1.0).
- The SPI frame logic is out of reset between the release of `rst_n` and the arming of the port
  (about 50 ns with `core_clk` running). If `core_clk` stopped in that window, clock edges for
  another device on a shared SPI bus could set the port's request once `core_clk` ran again. The
  interface does not say whether `core_clk` may stop, and no test covers it.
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

`make handoff` on clean-6's build collected 13 views of the partition and 8 of the chip (run
clean-6 in runs/index.rst gives the GDS checksums). It copies each level's views from the build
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
inputs and runs again only when one of them changes. In clean-6, on an idle machine, the core
flow took 1 hour 55 minutes from the RTL to GDS, the partition's sign-off run 1 hour 46 minutes and
the chip's build 16 minutes beside it (runs/index.rst, clean-6 and profile-2). The chip's sign-off
run needs up to 43 GB (clean-7) and must not run beside anything else.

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
