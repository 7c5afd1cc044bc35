Project checks
==============

Sign-off judges most of the specification's targets. A few it does not measure: the core's
utilization, the line-clock insertion at the port registers, the supply pads' DC current, flat
timing across the chip and the core, the chip's signal layers, and the bank latency. The requirements also ask for a short four-state
simulation in which no control output is unknown after reset, and the project's bench carries
reset crossing checks that sign-off's bench may not. One more, the
minimum metal area of the chip's GDS, stands in for a sign-off item that marks shapes the layout
does not hold. The project checks these with short scripts of its own under ``checks/``, driven by
``checks/checks.mk``. Each check prints its figures as it runs, writes a report under
``build/checks/``, and exits non-zero on a miss. A missing input file, an empty set of registers or
pads, or a session that ends without a verdict is a failure, never a pass.

Checks and bars
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Measures
     - Bar and source
   * - ``check-utilization``
     - Standard cells and macros over the core (the rows' extent) on the final core database.
       Every cell of LEF class ``CORE`` counts, antenna diodes and tie cells included. Fill and
       decap cells (``CORE SPACER``) are left out because they occupy whatever the logic leaves,
       and so are tap and end cells, which follow the rows (the kit needs none)
     - 48% to 56%. The specification plans 52% after the clock tree and repair (section
       Floorplan) and gives no tolerance, so the band of the floorplan check (Core floorplan,
       section Floorplan check) applies
   * - ``check-line-clock``
     - The latest rising arrival of ``line_clk`` at the clock pin of every port register, at the
       slow, typical and fast corners, with the extracted parasitics and the sign-off derates. The
       port registers are the ``line_clk`` registers in the fan-out of every ``rx_`` input and in
       the fan-in of every ``tx_`` output, and every such port must reach one. The core level
       counts from the partition's ``line_clk`` pin with the SDC's driving cell, and the chip
       level counts from the ``line_clk`` pad on the flat chip
     - 3.5 ns at every corner (the slow corner binds), from section Clocking. The spread of the port registers against the mean
       arrival of all ``line_clk`` registers (600 ps in section Clocking) is printed, and is
       judged by the clocks check of sign-off
   * - ``check-power-pads``
     - The current of each core supply pad at the workload's power from the core's sign-off
       report (``power_mw``, at 1.2 V), shared evenly among the pads of its net. The limit of a
       pad is the smallest of its core-side supply pin on the layer that its strap joins, the
       narrowest section of the strap to the ring and its smallest via array between the
       strap's and the ring's layers. The ring is held to a pad's whole current in one direction.
       Sign-off's static drop of both levels is printed beside these figures
     - Current at most the limit. Metal and via limits are the technology LEF's
       ``DCCURRENTDENSITY`` (mA per um of width, and mA per cut for TopVia2), which are those of
       the SG13G2 Process Specification, section Maximum Current Densities. The kit's IO library
       documents and Liberty give no current rating for ``sg13g2_IOPadVdd`` or
       ``sg13g2_IOPadVss``
   * - ``check-flat-timing``
     - Setup and hold slack of the whole chip, with the core's final netlist linked under
       ``u_core``, in ``func`` and ``shift`` at the slow and fast corners, each in its own STA
       session with the pad Liberty of its corner. The core's SPEF is read at ``u_core`` and the
       chip's SPEF at the top, after the SDC, so that its loads are annotated. The worst paths
       of each mode and corner go to ``build/checks/flat_timing/MODE_CORNER.setup_paths.rpt``
       and ``.hold_paths.rpt``
     - No negative slack, and ``check_setup`` clean. The check fails while the chip's parasitics
       are missing
   * - ``check-min-area``
     - The area of every Metal2 to Metal5 polygon of the chip's GDS, merged through the hierarchy
       with the shapes of the via cells. It stands in for sign-off's chip-level M2.d to M5.d items,
       whose markers fell on polygons that measure over the minimum in the merged layout (a pending
       row of earlier runs; sign-off's drc passes at the chip since clean-6)
     - At least 0.144 um2 on each layer, the kit's rules M2.d to M5.d
   * - ``check-signal-layers``
     - The layers of every shape of every net that is not a supply net in the chip's final
       database: routed wires, patches and vias, special wiring and port pins. A via is judged by
       each layer it touches. Shapes inside a pad ring cell or a bond pad are exempt, which
       leaves the ports on the bond pads' TopMetal2. The partition's own wiring is not in the
       chip's database, and its own routing limit holds it to Metal5. Chip wiring over the
       partition counts. The check prints the nets and shapes of each layer and fails while a net
       outside the pad ring is left unrouted
     - No shape on TopVia1, TopMetal1, TopVia2 or TopMetal2. The chip's limits allow
       TopMetal2 for the bond pads' ports, while signal wires at the chip stay on Metal1 to Metal5
       (``signoff/serval_chip.limits.toml``, section ``routing``)
   * - ``latency``
     - Bank read and write latency under a sustained workload (``tests/latency/run.sh``) on the
       RTL. Every port sends 200 cells at line rate, unicast and multicast, and every bank must be
       written from every ingress port and read to every egress port, which covers each slot of
       the rotator frame. The run is made with the line clock 100 ppm fast and 100 ppm slow
     - Read at most 6 core cycles and write at most 4, the same for every bank (section Rotator
       frame)
   * - ``latency-netlist``
     - The same on the partition's final netlist (``CORE_FINAL_V``). The standard cells are
       modelled from the kit's typical Liberty, as in the scan check, and the SRAMs by the kit's
       behavioural models. The probes are the same SRAM pins and registers as in the RTL, found
       by name in the netlist by ``tests/latency/netlist_probes.py``
     - As ``latency``
   * - ``xcheck``
     - Four-state simulation of the chip's RTL in Icarus (``tests/xcheck/run_xcheck.sh``):
       ``rst_n`` asserted with an edge, cells on every label while held and after ``CORE_HOLD`` is
       cleared with no entry written, and SPI frames. ``tx_sync``, ``tx_data`` and ``irq`` are
       sampled on every falling edge of their clock and ``spi_miso`` before every rising edge of
       ``spi_sclk`` from the release on. ``DROP_INVALID`` must read 256 and ``IRQ_STATUS`` 1
     - No control output unknown after reset (requirements, Verification and sign-off)
   * - ``bench``
     - The twelve runs of the chip testbench on the RTL (``tests/run_bench.sh``) with the reset
       checks of ``tb/serval_reset_checks.sv`` bound into the core (Serval-CSW testbench, section
       Reset checks)
     - Every run ends with ``BENCH PASS`` and no check fails

The output pads drive the board's 6 pF, beyond their own ``max_capacitance``. The chip's sign-off
configuration holds those pad pins to their delay tables' range, which reach 15 pF, so
the flat timing uses the looked-up delays and judges slack only.

The SDCs set no ``set_max_transition -clock_path``, so the slew at clock-tree pins is not measured
by a project check. ``check-line-clock`` fails as soon as any SDC under ``constraints/`` sets one,
until a check of the slew at every clock-tree pin, at each corner and mode, takes its place.

Running the checks
------------------

``make own-checks`` runs every check, prints the verdict of each and fails if any fails. You can run
one check by its target. Each target keeps an MD5 list of its inputs under ``build/checks/`` and
repeats the check only when one of them changes or when the check last failed. A failed check
leaves its report as ``*.failed.rpt`` or ``failed.rpt`` in its folder.

Every input is a make variable, so you can point the checks at another database:

===========================  ==========================================  =================================
Variable                     Default                                     Used by
===========================  ==========================================  =================================
``CORE_FINAL_ODB``           ``build/core/final.odb``                    utilization
``CORE_FINAL_V``             ``build/core/final.v``                      line clock, flat timing, latency
``CORE_SPEF``                ``build/core/route/reports/final.spef``     line clock, flat timing
``CORE_SPEF_SLOW``           ``CORE_SPEF``                               line clock, flat timing (slow)
``CORE_SPEF_TYP``            ``CORE_SPEF``                               line clock (typical)
``CORE_SPEF_FAST``           ``CORE_SPEF``                               line clock, flat timing (fast)
``CORE_CHECK_SDC``           ``constraints/serval_core.func.sdc``        line clock, core level
``CORE_SIGNOFF_REPORT``      ``build/signoff/serval_core/report.json``   power pads
``CHIP_FINAL_ODB``           ``build/chip/final.odb``                    power pads, signal layers
``CHIP_FINAL_V``             ``build/chip/final.v``                      line clock, flat timing
``CHIP_SPEF``                ``build/chip/final.spef``                   line clock, flat timing
``CHIP_SIGNOFF_REPORT``      ``build/signoff/serval_chip/report.json``   power pads (drop, printed only)
``CHECK_SDC_FILES``          ``constraints/*.sdc``                       clock-path slew limits
``CHIP_FINAL_GDS``           ``build/chip/final.gds``                    minimum area
===========================  ==========================================  =================================

For example, ``make check-line-clock CORE_FINAL_V=build/old_drt1/final.v
CORE_SPEF=build/old_drt1/route/reports/final.spef`` checks the earlier routed core. The power
check needs a core sign-off report with a passed ``power`` check. Sign-off writes one with
``signoff run signoff/serval_core.toml --only power,ir``.

Bad inputs
----------

Each check has a target that builds a bad input, runs the check on it and passes only when the
check fails with the expected verdict. ``make own-checks-bad`` runs them all.

=============================  ===================================================================
Target                         Bad input
=============================  ===================================================================
``check-utilization-bad``      The final core database with every second standard cell removed
``check-line-clock-bad``       The core's SPEF with every resistance of the ``line_clk`` root net
                               raised a thousandfold, at the slow corner
``check-clock-slew-bad``       A copy of the SDCs with ``set_max_transition -clock_path`` added
``check-power-pads-bad``       A core report of a 2 W workload
``check-flat-timing-bad``      No chip SPEF
``check-min-area-bad``         A small layout with a 0.2 x 0.5 um Metal2 bar
``check-signal-layers-bad``    The final chip database with one straight Metal2 or Metal3 segment
                               of a signal net moved to TopMetal1, written by
                               ``checks/raise_wire.tcl`` (the first such segment in net name order)
``latency-bad``                The RTL with every bank write delayed by two cycles at the bank's
                               inputs, which must fail on a write latency of 6 cycles
``xcheck-bad``                 The RTL with the reset of the egress line timer's counter removed,
                               which must report ``tx_sync`` unknown
=============================  ===================================================================

Results
-------

The figures below are those of run clean-6 (Runs, section clean-6), whose ``make signoff`` ran
``make own-checks`` on its build after the partition's sign-off run, at that run's workload power.
The chip's sign-off run had been killed for want of memory by then, so the static drop of the chip
had no report to come from.

In run clean-7 (Runs, section clean-7), the run of record of release 1.0, ``make own-checks`` ran
after both sign-off runs and passed 8 of 8. Flat timing, which missed hold by -0.103 ns in
clean-6, passed: setup +0.070 ns and hold +0.056 ns at the slow corner, hold +0.011 ns at the fast
corner, in both modes. Utilization was 53.92%, line-clock insertion 2.883 to 3.333 ns from the pad
at the slow corner, the supply pads 17.5 times within their limit at 74.15 mW, and bank latency 6
cycles for every read and at most 4 for every write on the RTL and the final netlist. The table
below keeps clean-6's figures. ``make own-checks-bad`` on clean-7's build, after its sign-off
runs, made each of the 9 checks fail on its bad input (9 of 9). In run clean-8 (Runs, section
clean-8), whose partition database is clean-7's, ``make own-checks`` passed 8 of 8 again with
the same figures, and ``make own-checks-bad`` on its build passed 9 of 9.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Check
     - Figure
     - Verdict
   * - Utilization
     - 53.89% of 7,606,672 um2: 65,665 standard cells (1,647,713 um2, with 445 antenna diodes)
       and 12 SRAMs (2,451,764 um2); fill cells left out
     - pass
   * - Line clock, core pin
     - 70 port registers at 2.626 to 3.076 ns (slow), 1.690 to 1.986 ns (typical), 1.146 to 1.352
       ns (fast)
     - pass
   * - Line clock, chip pad
     - 2.883 to 3.333 ns (slow), 1.853 to 2.149 ns (typical), 1.248 to 1.455 ns (fast)
     - pass
   * - Port-register spread
     - -0.285 to +0.165 ns from the mean of 2,339 ``line_clk`` registers at the slow corner at the
       core pin
     - printed only
   * - Supply pads
     - 74.14 mW, 61.78 mA, 15.45 mA per pad. Smallest limit 270 mA (VSS pad strap, 18 um of
       TopMetal1, and the 27 TopVia2 cuts of the west and east VSS straps), margin 17.5 times
     - pass
   * - Core ring
     - 18 um of TopMetal1, 270 mA against 15.45 mA
     - pass
   * - Static drop
     - 0.354% in the core by sign-off; no chip figure (see above)
     - printed only
   * - Flat timing, ``func``
     - Setup +0.268 ns (slow) and +4.775 ns (fast). Hold -0.103 ns (slow, 2 endpoints, worst at
       ``u_core/g_bank[0].u_bank.u_sram.u_macro/A_DIN[40]``) and +0.006 ns (fast)
     - fail
   * - Flat timing, ``shift``
     - Setup +9.569 ns (slow) and +12.153 ns (fast). Hold -0.103 ns (slow, the same endpoints) and
       +0.006 ns (fast)
     - fail
   * - Minimum metal area
     - No polygon under 0.144 um2 on Metal2 to Metal5 (926,224 merged polygons on Metal2)
     - pass
   * - Chip signal layers
     - No signal shape above Metal5 outside the pad ring and bond pads
     - pass
   * - Bank latency, RTL and final netlist
     - Every read 6 cycles, every write at most 4, on both
     - pass

The workload power is 45% above the 51 mW of the chip's power estimate (Chip level, section Power
estimate), and above the 53 mW at which the ring's derivation (section Ring width) reaches the
chip's 1% drop. ``make own-checks-bad``, run on clean-6's build after its sign-off runs, made each
of its nine bad inputs and saw each check fail on it as it must (9 passed, 0 failed).

The signal-layer check on clean-6's chip: of its 153 signal nets, 77 are routed on Metal1 to
Metal3 (454 wire segments, 30 patches and 312 vias), and 76 join a pad to its bond pad by abutment
alone. The only shapes above Metal5 are the 76 ports on the bond pads' TopMetal2, so the check
passes.

Limits of the flat timing
-------------------------

OpenSTA takes the parasitics of a net from the level of its driver. The chip's SPEF therefore
annotates the nets driven by the pads (inputs and clocks), but the chip wires of the nets that the
partition drives (``tx_``, ``irq``, ``spi_miso`` and ``spi_miso_en`` toward their pads) are left
out, and only the pads' pin capacitance is added to the partition's own network. The check prints
the chip wiring that it leaves out this way. The partition's constraints budget 50 fF of chip
wiring on each of these outputs.
