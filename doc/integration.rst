Serval-CSW integration
======================

``serval_chip`` is a 3,529 x 3,535 um die with 92 pads, one hardened partition ``serval_core``
(instance ``u_core``) at its centre and a core ring between them. Every signal pad drives or is
driven by the partition pin of the same name, and the partition adds one pin, ``spi_miso_en``,
which enables the tri-state ``spi_miso`` pad. These notes are for you as the designer of the board
that carries the packaged part, or as the integrator who places the partition in a chip of your
own. The behaviour at the pins is given in Serval-CSW interface, and the reasons behind the
figures below in Serval-CSW specification.

Every figure that comes from a layout is from run clean-6 (Runs, section clean-6), the earlier
candidate for release 1.0, unless it names clean-7. The run of record of release 1.0 is now
clean-8 (Runs, section clean-8), which repeated clean-7 (Runs, section clean-7) with the same
partition database and figures; that flow adds a repair after the ECO's route and differs from
clean-6 only in the partition's last repair: its chip timing (setup +1.578 ns, hold +0.452 ns),
line-clock insertion, IR drop and pad figures are the same to the digits given here, and its
partition's workload power is 74.15 mW. Both levels are signed off on clean-8's build: the
partition by clean-8's sign-off run (SIGNOFF PASS), and the chip by its whole sign-off run again
on the same build (Runs, section chip-9; SIGNOFF PASS), after clean-8's chip run had failed only
on a stale pending row, since removed. The README lists what is open with its figures.

Package and pads
----------------

The part comes in a 100-pin ceramic quad flat package (CQFP) with 25 leads a side, of which 92 are
bonded. The document Pad list gives, for each package pin, the pad number, the signal or supply, the
pad cell, the die edge and the position of the bond pad. It also names the eight unbonded pins (NC),
which are the two at each corner of the west and east sides. The pad numbers and their order on each
edge are those of the earlier part's 92-pad pinout. Both the pad list and the bond diagram below are
written from the routed chip database by ``make chip-pads``.

.. image:: images/bond_diagram.png
   :width: 600px

Each edge carries one pad of each supply. The signal pads are of three kinds.

=============================  ==========================================  =====================
Pad cell                       Pins                                        Board condition
=============================  ==========================================  =====================
``sg13g2_IOPadIn``             every input, the three clocks included      driven like
                                                                           ``sg13g2_buf_8``
``sg13g2_IOPadOut16mA``        ``tx_data``, ``tx_sync``, ``irq``           6 pF
``sg13g2_IOPadTriOut16mA``     ``spi_miso``                                6 pF
=============================  ==========================================  =====================

The board load of 6 pF is above the output pads' own ``max_capacitance`` (2.1 pF for
``sg13g2_IOPadOut16mA``), but within their delay tables, which reach 15 pF. The chip is timed with
those table values (Serval-CSW specification, section Pad delays).

Supplies
--------

The core supply (``VDD``, ``VSS``) is 1.2 V nominal, and the chip is timed at 1.08 V and 125 C,
1.2 V and 25 C, and 1.32 V and -40 C. The pad supply (``IOVDD``, ``IOVSS``) feeds only the pad
drivers, through the pad ring's abutted rails. The pad views of those three corners are the kit's
at 3.0 V, 3.3 V and 3.6 V of pad supply (``signoff/serval_chip.toml``).

=====================================  ==============================================
Figure (clean-6)                       Value
=====================================  ==============================================
Power at the workload's activity       74.14 mW (partition), 81.22 mW (chip with pads)
Core current                           61.78 mA at 1.2 V, 15.45 mA for each of the
                                       four VDD and four VSS pads if shared evenly
Smallest DC limit on a supply path     270 mA (VSS pad strap and its TopVia2 cuts),
                                       a margin of 17.5 times
Static drop at the chip level          0.655% against 1%
Static drop inside the partition       0.354% against 2%
=====================================  ==============================================

The activity is that of the testbench's ``workload`` run (Serval-CSW testbench). The supply pad
figures are those of ``make check-power-pads`` (Project checks).

Clocks
------

The three clocks are mutually asynchronous, and each enters through an ``sg13g2_IOPadIn`` of its
own. You need no phase relation between them. Signals cross between the clocks only through
two-stage synchronizers, through the Gray-coded pointers of the port FIFOs, or as held words
whose load follows a synchronized request.

===============  ====================  =============================  ==============================
Clock            Frequency             Pad                            Setup uncertainty in the
                                                                      constraints
===============  ====================  =============================  ==============================
``core_clk``     100 MHz               south edge, beside             0.30 ns
                                       ``line_clk``
``line_clk``     50 MHz                middle of the south edge       0.60 ns
``spi_sclk``     at most 10 MHz, low   north edge                     3.00 ns
                 while idle (mode 0)
===============  ====================  =============================  ==============================

Hold uncertainty is 0.05 ns on every clock. In scan shift every clock pad runs at 20 MHz.

The core handles eight cells in and eight out in a cell time of 240 ``core_clk`` cycles, while a
line cell lasts 128 ``line_clk`` cycles. For full line rate the ``line_clk`` period must therefore
be at least 240/128 of the ``core_clk`` period. At the nominal clocks a line cell lasts 256 core
cycles, which leaves 16 cycles (6.7%). The testbench runs the exact ratio (run ``throughput``,
240 core cycles in the worst of 16 phases) and ``line_clk`` 100 ppm fast and slow (run ``ppm``).

``line_clk`` is balanced across all its registers inside the partition. At the slow corner it
reaches the port registers 2.810 to 3.217 ns after the pad, against a limit of 3.5 ns
(``make check-line-clock``). The line-port budgets below count from the clock at the pad, so this
insertion is already inside them.

Board timing
------------

Every budget counts from the rising edge at the chip's own clock pad. An input delay is the time
after that edge at which the signal reaches the pad (earliest change and latest arrival). An output
delay's maximum is the setup time that the receiving device needs before the next edge, and its
minimum is the negative of that device's hold time. Skew between the clock at this chip and at the
other device comes out of these figures. They are the earlier part's board timing, held by
``signoff/serval_chip.limits.toml`` and ``constraints/serval_chip.*.sdc``. The chip meets them in
both modes at every corner in clean-6, with the slack group's worst setup at +1.578 ns and worst
hold at +0.452 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 15 15

   * - Pins
     - Modes
     - Clock
     - Direction
     - Min (ns)
     - Max (ns)
   * - ``rx_data``, ``rx_sync``
     - func, shift
     - ``line_clk``
     - input
     - 2.0
     - 13.0
   * - ``tx_data``, ``tx_sync``
     - func, shift
     - ``line_clk``
     - output
     - 0.0
     - 8.0
   * - ``spi_cs_n``, ``spi_mosi``
     - func
     - ``spi_sclk``
     - input
     - 0.0
     - 45.0
   * - ``spi_miso``
     - func
     - ``spi_sclk``
     - output
     - 0.0
     - 45.0
   * - ``spi_cs_n``, ``spi_mosi``
     - shift
     - ``spi_sclk``
     - input
     - 2.0
     - 13.0
   * - ``spi_miso``
     - shift
     - ``spi_sclk``
     - output
     - 0.0
     - 8.0

``rst_n`` and ``irq`` are asynchronous and have no board timing. ``irq`` follows its status within
100 ns (Serval-CSW interface, section Registers). ``test_mode`` and ``scan_en`` are static in each
mode.

Reset and start-up
------------------

``rst_n`` asserts every domain asynchronously and is released through a two-stage reset
synchronizer in the ``core_clk`` domain and another in the ``line_clk`` domain. Keep both clocks
running while ``rst_n`` is low, and afterwards for as long as the chip is used: the chip has no
clock-stop mode (Serval-CSW interface, section Resets). Its minimum length of 100 ns covers the pad and five ``line_clk``
cycles, so that each synchronizer sees at least two edges of its clock before the release. After
``rst_n`` the switching logic is held (``CONTROL.CORE_HOLD`` resets to 1), so you start the part
in this order:

#. Hold ``rst_n`` low for at least 100 ns with ``core_clk`` and ``line_clk`` running, and
   ``test_mode`` and ``scan_en`` low. ``tx_data`` and ``tx_sync`` stay low meanwhile.
#. Release ``rst_n``. The first ``tx_sync`` follows 2 to 140 ``line_clk`` cycles later, and
   every port sends idle cells.
#. Keep ``spi_cs_n`` high for at least 100 ns after the release, and start no frame until then.
   What an earlier frame does is not specified.
#. Write the connection entries over SPI, word 0 and then word 1 of each.
#. Clear ``CONTROL.CORE_HOLD``. ``STATUS.CORE_HELD`` reads 0 within 1 us, and the first cell is
   accepted at the next ``rx_sync``.

The other resets are set by software or by chip select (Serval-CSW interface, section Resets).

=========================  ======================  =========================================
Reset                      Minimum length          Resets
=========================  ======================  =========================================
``rst_n`` low              100 ns                  everything but the table contents
``CONTROL.CORE_HOLD`` = 1  none                    the switching logic, after it has drained,
                                                   for at least 16 ``core_clk`` cycles
``CONTROL.LINE_HOLD`` = 1  one egress cell time    the line ports, at egress cell boundaries
``spi_cs_n`` high          100 ns                  the SPI frame logic
=========================  ======================  =========================================

SPI bus
-------

The SPI port is a slave in mode 0. It samples ``spi_mosi`` and ``spi_cs_n`` on the rising edge of
``spi_sclk`` and changes ``spi_miso`` after the rising edge, so the master samples it on the next
rising edge. A frame lasts from the fall of ``spi_cs_n`` to its rise (Serval-CSW interface,
section SPI frames).

You can share ``spi_sclk``, ``spi_mosi`` and ``spi_miso`` with other devices, each with its own
chip select. The ``spi_miso`` pad is an ``sg13g2_IOPadTriOut16mA`` whose enable is the inverse of
``spi_cs_n`` through one gate, so the pad is released while ``spi_cs_n`` is high and drives the
line for the whole of a frame, low outside the read data. The pad's disable delay into 6 pF is
2.096 / 2.664 ns (rise / fall) at the slow corner. The path from ``spi_cs_n`` through the enable
to ``spi_miso`` is timed within one ``spi_sclk`` period, less 45 ns of board delay at each end
and 3 ns of uncertainty, and passes in clean-6. While its own ``spi_cs_n`` is high, the frame
logic is held in reset and ignores the clock and data of frames to other devices. The testbench
reads a second device on the shared bus between frames (Serval-CSW testbench, run ``spi``).

Test mode and scan
------------------

With ``test_mode`` high, the reset synchronizers pass ``rst_n`` directly, the clock gates are
enabled by ``scan_en`` and ``tx_data[i]`` carries the output of scan chain i. With ``scan_en``
high as well, every chain shifts on the rising edge of its own clock, with chain i entering on
``rx_data[i]``. Each chain keeps to one clock, so it needs no lockup latch, and the tester pulses
all three clock pads at 20 MHz from one timing. Change ``rst_n`` only between shift sequences.

The chains are stitched by location in the layout and listed, with their clocks, lengths and end
registers, in ``build/core/scan/chains.txt``. In clean-6 they were:

============  ======  =========================  ======================
Clock         Chains  Length (flip-flops)        Ports
============  ======  =========================  ======================
``core_clk``  25      444 or 445                 ``rx_data[i]`` in,
                                                 ``tx_data[i]`` out
``line_clk``  6       389 or 390                 as above
``spi_sclk``  1       107 (chain 28)             as above
============  ======  =========================  ======================

The 32 chains hold 13,552 flip-flops. ``make scan-sim`` checks that every chain of the final
netlist shifts without loss, and passed all 32 in clean-6. The constraints define two modes,
``func`` and ``shift``, so only shift is timed in test mode.

The partition as a block
------------------------

``flow/core_abstract.tcl`` writes the partition's views from its routed database into
``build/core/abstract`` (``make core-abstract``). The chip uses them, and so can your own top.

=========================  ===========================================================
File                       Contents
=========================  ===========================================================
``serval_core.lef``        Outline of 2,776.80 x 2,782.08 um, 77 signal pins, the
                           ``VDD`` and ``VSS`` pins, obstructions and antenna areas
``serval_core_slow.lib``   Timing at 1.08 V and 125 C
``serval_core_typ.lib``    Timing at 1.2 V and 25 C
``serval_core_fast.lib``   Timing at 1.32 V and -40 C
``views.rpt``              Clock-to-output check of the three views
=========================  ===========================================================

Each view is written in a session with only its own corner loaded, and the check fails unless
every clock-to-output table falls from the slow to the typical to the fast view. In clean-6 the
70 tables passed, and the largest clock-to-output (``irq``) was 6.157 ns slow, 4.016 ns typical
and 2.706 ns fast. Each signal pin sits on the edge that faces its pad, in pad order, on Metal3 at
the west and east edges and Metal2 at the north and south (Core floorplan, section Pins).
Signals inside the partition stay on Metal1 to Metal5, TopMetal1 holds only its supply pins, and
TopMetal2 is left to the chip's straps.

The partition's budgets count from the clock at its own clock pins and follow from the chip's by
the pad delays (Serval-CSW specification, section Port budgets). They are set in
``signoff/serval_core.toml`` and ``constraints/serval_core.common.sdc``. If your own top puts
other pads or wiring between the pins and the board, you must derive them again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 10 9 9 24

   * - Pins
     - Modes
     - Clock
     - Direction
     - Min (ns)
     - Max (ns)
     - Driver or load
   * - ``rx_*``
     - func, shift
     - ``line_clk``
     - input
     - 1.75
     - 13.41
     - ``sg13g2_buf_4``
   * - ``tx_*``
     - func, shift
     - ``line_clk``
     - output
     - 1.21
     - 11.98
     - 90 fF
   * - ``spi_cs_n``, ``spi_mosi``
     - func
     - ``spi_sclk``
     - input
     - -0.25
     - 45.41
     - ``sg13g2_buf_4``
   * - ``spi_cs_n``, ``spi_mosi``
     - shift
     - ``spi_sclk``
     - input
     - 1.75
     - 13.41
     - ``sg13g2_buf_4``
   * - ``spi_miso``
     - func
     - ``spi_sclk``
     - output
     - 1.30
     - 49.12
     - 80 fF
   * - ``spi_miso``
     - shift
     - ``spi_sclk``
     - output
     - 1.30
     - 12.12
     - 80 fF
   * - ``spi_miso_en``
     - func
     - ``spi_sclk``
     - output
     - 0.85
     - 49.12
     - 80 fF
   * - ``spi_miso_en``
     - shift
     - ``spi_sclk``
     - output
     - 0.85
     - 12.12
     - 80 fF
   * - every other pin
     - func, shift
     - none
     -
     -
     -
     - ``sg13g2_buf_4``, 90 fF

``rst_n`` and ``irq`` are bounded to 10 ns without clock latency and have no hold check (``rst_n``
to 40 ns in ``shift``), and ``test_mode`` and ``scan_en`` are held by case analysis.
``spi_miso_en`` follows ``spi_cs_n`` through one gate, so no hold delay may sit on ``spi_cs_n``
ahead of that gate.

Power pins
~~~~~~~~~~

The partition's ``VDD`` and ``VSS`` pins are its TopMetal1 stripes, 3.28 um wide and running its
full height. The two nets alternate, and each repeats every 78.72 um. Below them are Metal1 rails on
every row and Metal5 straps over every SRAM. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are on ``VDD``
and their ``VSS!`` on ``VSS``.

The chip joins the pins from above. TopMetal2 straps 10 um wide, alternately ``VDD`` and ``VSS``
every 100 um, run across the partition from the west ring to the east ring and meet each stripe
of their own net with a TopVia2 array. The core ring has a ``VDD`` ring outside a ``VSS`` ring,
each 18 um wide and 5 um apart, on TopMetal2 at the north and south and TopMetal1 at the west and
east. Each core supply pad joins its ring through a strap as wide as the ring (Chip level, section
Core ring). The pad supply joins no core ring. The 3% static drop of each rail is split as 1% for
the chip and 2% for the partition, and the figures under Supplies meet both.

Figures that rest on estimates
------------------------------

These figures come from models or assumptions rather than from measurement, and you should
weigh them as such.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Basis
   * - Fast corner
     - The SRAMs' fast view is characterized at 1.32 V and -55 C, and the standard cells' and pads'
       at 1.32 V and -40 C (``flow/platform.tcl``). Hold at the SRAM pins at the fast corner
       therefore rests on SRAM timing 15 C colder than the logic around it.
   * - Core ring width
     - Sized for an estimated core power of 51 mW from the typical Liberty and an assumed
       activity (Chip level, section Power estimate). The workload power of clean-6 is 74.14 mW,
       and the chip's static drop at that power is 0.655%, within its 1%.
   * - Board load and driver
     - 6 pF on every output and an ``sg13g2_buf_8`` on every input are the board conditions of
       the chip's constraints (``constraints/serval_chip.common.sdc``). Output delays into 6 pF are
       read from tables beyond the pads' ``max_capacitance``.
   * - Partition boundary
     - The partition's inputs are driven by ``sg13g2_buf_4``, which stands in for a pad's
       ``p2c`` pin, and its outputs carry 50 fF of chip wiring besides the pad pin.
   * - Chip parasitics
     - The kit gives extraction rules for one corner only, so the chip's own wires have one SPEF
       for all three corners.
   * - Supply pad limits
     - The IO library gives no current rating for its supply pads. The limits are the technology
       LEF's DC current densities on the narrowest metal and via of each path (Project checks).
   * - Power
     - Sign-off's power figure uses the activity of one testbench run, not of traffic on a board.

Before commit 03c52e9, one limit concerned simulation only: in a simulation of the chip that
started flip-flops at random values, the partition's SPI frame registers could keep their random
state until the first frame ended, because their reset, held low from time 0, then had no falling
edge, and the first SPI read after such a start could return wrong data (the chip's gate-level
runs passed 22 of 24 items). Commit 03c52e9 changed the frame reset so that it takes effect from
time 0; the chip's gate-level runs have passed 24 of 24 since (runs clean-6 to clean-8).
