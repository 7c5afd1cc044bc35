Core floorplan
==============

The core partition ``serval_core`` is a square core with its twelve SRAMs arranged around the
data flow. The eight 1024x64 banks stand in two columns of four, either side of a central street.
A spine across the middle of the core holds the two rotators, the header unit and the queue
manager with their four table SRAMs. Banks 2 to 5 face the spine with their pins, and banks 0, 1,
6 and 7 face the north and south bands, whose buses reach the spine through the central street.
Every figure below is computed by ``flow/floorplan.tcl`` from the netlist and the LEF views, which
it finds by query, so a change of netlist or macro moves the floorplan with it.

.. code-block:: text

    +--------------------------------------------------------------+
    |  north band: rx ports 4-7, SPI, registers, bank 0/1 registers |
    |      [ bank 0    MX ]   street   [ bank 1    MX ]             |
    |      [ bank 2    R0 ]     |      [ bank 3    R0 ]             |
    | west |  [conn R0]      rotators        [queue R0]   | east    |
    | rx   |  header unit      queue manager [link][desc] | tx 0-3  |
    | 0-3  |                                 [ MX ][ MX ] |         |
    |      [ bank 4    MX ]     |      [ bank 5    MX ]             |
    |      [ bank 6    R0 ]   street   [ bank 7    R0 ]             |
    |  south band: tx ports 4-7, bank 6/7 registers, clock entry    |
    +--------------------------------------------------------------+

Core size
---------

The core is sized so that standard cells and macros fill 52% of it at the end of the flow. The
netlist's cell area is raised by the growth of every flip-flop into its scan twin, counted cell by
cell from the library, and then by 20% for the clock tree, hold buffers and timing repair, which is
the upper end of what they added on this kit in earlier blocks.

==================================================  ==============
Term                                                Value
==================================================  ==============
Cell area of the netlist (48,259 cells)             1,050,665 um2
Scan growth (13,360 flip-flops)                     193,923 um2
Clock tree and repair allowance (20%)               248,918 um2
SRAM area (12 macros)                               2,451,764 um2
Core area at 52%                                    7,587,056 um2
Core, rounded up to whole sites and rows            2,754.72 x 2,755.62 um
Partition outline (10.08 um and 11.34 um margins)   2,774.88 x 2,778.30 um
==================================================  ==============

The margins are whole sites (x) and rows (y) because ``initialize_floorplan`` snaps the core to
the row grid. Rows use ``CoreSite`` (0.48 x 3.78 um), and the tracks of Metal1 to Metal5 are laid
at 0.48 um in x and 0.42 um in y from the die origin, which is the cells' pin grid. The platform's
own tracks miss that grid.

Streets and channels
--------------------

The widths of the streets and channels follow from the buses they carry. A bank bus has 141 wires,
counted from the bank's pins (64 ``A_DIN``, 64 ``A_DOUT``, 10 ``A_ADDR``, ``A_MEN``, ``A_WEN`` and
``A_REN``). A port bus has 67 wires, a 64-bit chunk and its 3-bit chunk index. Through buses get
half the tracks of the two layers that run their way (Metal2 and Metal4 at 0.48 um, or Metal3 and
Metal5 at 0.42 um), which leaves the other half to local wiring, pin access and the clock trunk.
So a channel is wires x pitch / (2 x 0.5) wide, rounded up to whole sites or rows.

==================  =============================================  ======  ==========
Channel             Buses across a cut                             Wires   Width
==================  =============================================  ======  ==========
Central street      banks 0 and 1 (or 6 and 7)                     282     135.36 um
Side street         two line ports on their way to the spine       134     64.32 um
Pin channel         one bank bus along the bank's pin edge         141     60.48 um
Port channel        two line ports along a band                    134     56.70 um
Spine channel       four egress ports toward the east band         268     120.96 um
==================  =============================================  ======  ==========

Sixteen 64-bit buses converge on the rotators. Those of banks 2 to 5 run along the pin channels of
the spine. Those of banks 0, 1, 6 and 7 come down or up the central street, two banks at a time,
which sets its width. The spine channel between the table SRAMs is at least two pin channels wide,
because pins face it from both sides. The spine is therefore two pin channels, the 256-deep tables,
the spine channel and the 1024-deep tables, 697.16 um in all. The bands and sides take what the
core leaves: 336.31 um for the north and south bands and 525.20 um for the west and east sides
with the present netlist. The floorplan stops if a band is narrower than a pin channel and a port
channel, or a side narrower than a side street.

Macro placement
---------------

All SRAM pins lie on the bottom edge of the master, so orientation R0 keeps them at the bottom
(pins down) and MX turns them to the top (pins up). The floorplan checks every signal pin of every
placed SRAM against its planned edge. No SRAM is rotated, so the Metal5 straps cross their
upright Metal4 supply pins. Banks 0 and 2, 1 and 3, 4 and 6, 5 and 7 stand back to back, 20 um
apart, with their pins facing away from each other.

=================  ===================================  ======  ========  ========  =============
Macro              Instance                             Orient  x (um)    y (um)    Pins face
=================  ===================================  ======  ========  ========  =============
bank 0             ``g_bank[0].u_bank.u_sram.u_macro``  MX      535.20    2093.12   north band
bank 1             ``g_bank[1].u_bank.u_sram.u_macro``  MX      1455.04   2093.12   north band
bank 2             ``g_bank[2].u_bank.u_sram.u_macro``  R0      535.20    1736.66   spine
bank 3             ``g_bank[3].u_bank.u_sram.u_macro``  R0      1455.04   1736.66   spine
bank 4             ``g_bank[4].u_bank.u_sram.u_macro``  MX      535.20    703.04    spine
bank 5             ``g_bank[5].u_bank.u_sram.u_macro``  MX      1455.04   703.04    spine
bank 6             ``g_bank[6].u_bank.u_sram.u_macro``  R0      535.20    346.58    south band
bank 7             ``g_bank[7].u_bank.u_sram.u_macro``  R0      1455.04   346.58    south band
connection table   ``u_header.u_conn_table.u_macro``    R0      535.20    1557.40   spine channel
queue table        ``u_queue.u_queue_table.u_macro``    R0      1822.88   1557.40   spine channel
descriptor memory  ``u_queue.u_desc_table.u_macro``     MX      1822.88   1099.98   spine channel
link memory        ``u_queue.u_link_table.u_macro``     MX      1566.08   1099.98   spine channel
=================  ===================================  ======  ========  ========  =============

The positions are the lower left corners of the SRAMs in the partition's coordinates.

The bank columns are centred on the core with the central street between them. The spine is
centred in height, and the bank rows stack outward from it. The connection table sits at the west
end of the spine under bank 2, flush with the west column. The queue manager's tables sit at the
east end, flush with the east column: the queue table under bank 3, and the descriptor and link
memories above bank 5, 20 um apart. Positions are on the 5 nm manufacturing grid, and the west
column and the spine also on the site and row grid.

Bank buses
----------

.. This section is written by flow/bank_buses_note.py through make core-bank-buses.

This section is the output of ``make core-bank-buses`` on the routed partition of run clean-7. You
rewrite it by running that target again on another run's build.

A bank bus joins the SRAM's pins to the two rotators through the bank's registers at the pins
(``rtl/serval_bank.sv``). The write data run from the ingress rotator's output register (``data_q``)
to the bank's ``write_data_q`` and on to ``A_DIN``. The address runs from the address register of
either rotator to the bank's ``address_q`` and on to ``A_ADDR``. The read data run from ``A_DOUT``
to the bank's ``capture_q`` and on to the egress rotator's input register (``input_q``).

24 bits drive nothing and are left out: bank 0's read data bits 40 to 63. The egress rotator writes
the connection's new label over bits 40 to 63 of chunk 0, which bank 0 holds, so synthesis removed
their capture registers.

A bit's route is the routed wire of every net that carries it between those registers and pins,
buffers included, each net counted whole with its branches to scan and antenna cells. An address bit
counts the branches from both rotators. The slack is the worst of the bus's two register stages in
the functional mode, with the parasitics that sign-off extracted for the corner, each corner timed
in a session of its own: slow (1.08 V, 125 C) and fast (1.32 V, -40 C). Lengths are in um and slack
in ns.

====  ==========  =======  ====  ===========  ==========  =========  ==========  =========
Bank  Bus         Longest  Mean  Longest net  Setup slow  Hold slow  Setup fast  Hold fast
====  ==========  =======  ====  ===========  ==========  =========  ==========  =========
0     write data  2746     1670  1007         +6.856      +0.058     +8.625      +0.067
0     address     3068     2493  967          +6.321      +0.379     +8.589      +0.159
0     read data   4745     3397  1158         +1.933      +1.577     +6.940      +0.450
1     write data  2915     2312  1078         +6.169      +0.064     +8.421      +0.114
1     address     1906     1875  979          +6.075      +0.150     +8.422      +0.134
1     read data   4763     2636  1256         +1.876      +1.136     +6.937      +0.275
2     write data  1105     505   847          +7.652      +0.065     +8.672      +0.066
2     address     1219     1069  975          +7.387      +0.449     +8.521      +0.063
2     read data   3184     2167  1111         +2.048      +0.761     +6.972      +0.134
3     write data  1586     1126  993          +7.611      +0.102     +8.766      +0.057
3     address     1552     1184  941          +7.345      +0.103     +8.720      +0.078
3     read data   2951     2020  1170         +2.116      +0.996     +6.999      +0.229
4     write data  589      296   502          +7.901      +0.056     +8.785      +0.089
4     address     522      494   208          +7.782      +0.375     +8.723      +0.061
4     read data   2019     1294  993          +2.187      +0.405     +7.048      +0.074
5     write data  1634     947   1190         +7.681      +0.139     +8.797      +0.071
5     address     1049     917   689          +7.592      +0.168     +8.731      +0.100
5     read data   2348     906   1324         +2.182      +0.298     +7.048      +0.054
6     write data  797      398   518          +7.535      +0.228     +8.590      +0.069
6     address     2762     2265  974          +6.846      +0.727     +8.582      +0.268
6     read data   941      451   912          +2.683      +0.312     +7.309      +0.124
7     write data  2396     1321  1020         +6.717      +0.213     +8.472      +0.163
7     address     2473     1818  987          +7.019      +0.519     +8.656      +0.305
7     read data   424      97    390          +2.493      +0.369     +7.174      +0.111
====  ==========  =======  ====  ===========  ==========  =========  ==========  =========

Bank 1 has the farthest bus, with a mean route of 2430 um over its 138 bits. Its longest route is
4763 um, on read data bit 25. Its worst slack is +1.876 ns for setup (read data, slow corner) and
+0.064 ns for hold (write data, slow corner). Bank 6 has the nearest, with a mean route of 558 um.
Over all eight banks the worst slack is +1.876 ns for setup and +0.054 ns for hold. No figure is
negative.

Every bank has the same register stages, so its distance from the rotators changes its slack but not
its latency. The stages are generated once for each bank index by the ``g_bank`` loops of
``rtl/serval_core.sv``, ``rtl/serval_ingress_rotator.sv`` and ``rtl/serval_egress_rotator.sv``, and
no stage waits on a condition that depends on the bank. A long bus therefore has to meet one core
cycle in each stage, and the setup slack above shows that every bus does. Edge n is the n-th core
clock edge after the start.

====  =====================================================  ================================================
Edge  Write                                                  Read
====  =====================================================  ================================================
0     ingress FIFO pop (``pop``, ingress rotator)            ``address_q`` (egress rotator)
1     ``input_q`` (ingress rotator)                          ``address_q`` at the pins (bank)
2     ``data_q`` and ``address_q`` (ingress rotator)         SRAM read edge
3     ``write_data_q`` and ``address_q`` at the pins (bank)  ``capture_q`` at the pins (bank)
4     SRAM write edge                                        ``input_q`` (egress rotator)
5                                                            ``output_q`` with the new label (egress rotator)
6                                                            egress FIFO write
====  =====================================================  ================================================

The write starts in the cycle that pops the chunk and the read at the edge that loads the rotator's
address register, which gives 4 and 6 cycles. ``make latency`` and ``make latency-netlist`` measure
both in simulation, on the RTL and on the final netlist of run clean-7 (``final.v``, MD5
``94460fee527df55e9cc625827058e892``), whose cells are modelled from the kit's Liberty. Each port
sent 200 cells at line rate, unicast with one multicast cell to all eight ports in every eighth cell
of port 0, once with the line clock 100 ppm fast and once 100 ppm slow. Every bank was written from
every ingress port and read to every egress port, so it was used in all eight slots of the rotator
frame. Latencies are in core cycles, least to greatest, and the counts are of both runs.

====  ======  =========  =============  =====  ========  ============
Bank  Writes  Write RTL  Write netlist  Reads  Read RTL  Read netlist
====  ======  =========  =============  =====  ========  ============
0     3200    4          4              3550   6         6
1     3200    4          4              3550   6         6
2     3200    4          4              3550   6         6
3     3200    4          4              3550   6         6
4     3200    4          4              3550   6         6
5     3200    4          4              3550   6         6
6     3200    4          4              3550   6         6
7     3200    4          4              3550   6         6
====  ======  =========  =============  =====  ========  ============

The farthest bank, 1, has the same latency as the nearest, 6, in the RTL and in the netlist.

Keep-outs
---------

Every SRAM has a halo of 10 um, and rows are cut under each SRAM and its halo. Soft placement
blockages cover the channels between SRAM edges that carry no pins: the central street beside
each pair of banks, the four back-to-back gaps and the gap between the link and descriptor
memories, nine in all. Global placement keeps logic out of them, while repair and detailed
placement may still put buffers there. Pin channels are left open, because the bank and table
registers must sit against the pins.

Routing layers
--------------

Signals and clocks route on Metal2 to Metal5, and Metal1 carries only the rails and the cell pins.
The SRAMs' LEF obstructions already block Metal1 to Metal4 over each macro: Metal1 and Metal3 are
covered whole, and every gap left in Metal2 and Metal4 is narrower than one wire with its spacing
on both sides (0.62 um). Metal5 is free over the SRAMs, so only Metal5,
which runs east to west, crosses them.

Pins
----

Each signal pin sits on the edge facing its pad, in the package's pad order. Pin i of the N pads
of an edge (supply pads included) sits at (i + 0.5) x side / N from the edge's first corner, in
the direction of increasing pin number, snapped to the layer's track. ``spi_miso_en`` has no pad
and sits 1.92 um (four tracks) beside ``spi_miso``.

=====  ==========================  ======  =========================================================
Edge   Direction of pin order      Layer   Pins
=====  ==========================  ======  =========================================================
West   top to bottom               Metal3  ``rx_data`` ports 0 to 3, ``rx_sync``
South  left to right               Metal2  ``tx_data`` ports 4 to 7, ``test_mode``, ``scan_en``,
                                           ``line_clk``, ``core_clk``, ``rst_n``
East   bottom to top               Metal3  ``tx_data`` ports 0 to 3, ``tx_sync``
North  right to left               Metal2  ``rx_data`` ports 4 to 7, ``spi_sclk``, ``spi_cs_n``,
                                           ``spi_mosi``, ``spi_miso``, ``spi_miso_en``, ``irq``
=====  ==========================  ======  =========================================================

Power grid
----------

``flow/pdn.tcl`` builds the grid from three layers:

- Metal1 rails, 0.44 um wide, on every row.
- TopMetal1 stripes, 3.28 um wide (twice the minimum), VDD and VSS alternating at a pitch of
  78.72 um. They are the partition's supply pins, which the chip joins from TopMetal2. The pitch is
  the largest multiple of the TopMetal1 track that crosses the narrowest SRAM (the 236.8 um link
  memory) three times with each net.
- Metal5 straps over every SRAM, 2 um wide, VDD and VSS alternating at a pitch of 36.54 um. The
  SRAMs' ``VDD!`` pins reach only the 38.8 um periphery at the pin edge, so the pitch is the largest
  multiple of the Metal5 track that fits a whole VDD strap into that height in either orientation.
  The straps cross the upright Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` with vias, and
  reach TopMetal1 at every crossing.

Every cell's ``VDD`` and ``VSS`` and the SRAMs' ``VDD!`` and ``VDDARRAY!`` (on VDD) and ``VSS!``
(on VSS) are joined by ``global_connect``. The stage runs ``check_power_grid`` on both nets and
stops on any supply pin that is not on its net or not reached by the grid. The partition's share of
the static drop is 2%. The rails carry a row's current for at most half a stripe pitch, and the
banks, which draw most of the current, are fed by straps every 36.54 um. An estimate on the
placed core, with an activity of 0.1 on every net and the typical corner (110 mW), gave a worst
drop of 0.05% on each net, fed from the TopMetal1 pins. The figure that counts is sign-off's, on
the workload's power.

Placement
---------

Before global placement, ``flow/global_place.tcl`` holds the register behind each input pin at
the edge opposite the pin, and the scan mux with its functional register behind each output pin,
because timing alone would pull them toward the rotators. These cells are fixed during global
placement and legalized with the rest afterwards. The rest of each port unit is left to the
placer. Global placement is timing-driven at a target density of 0.6,
because cells fill only a third of the free area and a lower density would spread each unit over
the core. Routability-driven placement is not used. Its congestion estimate is dominated by the
SRAMs, which leave no vertical routing layer, so it stayed at about 31% of overflowing tiles
through every iteration, and the global route after placement was no better with it. The scan
chains are stitched by location in a session of their own right after placement.

``flow/detail_place.tcl`` repairs slew, capacitance, fanout and long wires, legalizes, runs
``check_placement``, and reports timing per path group at the slow corner and a congestion
estimate by global routing. Both stages free ``scan_en``, which the functional constraints hold at
0, so that repair buffers it like other nets.

Synthesis
---------

``flow/synth.tcl`` synthesizes the partition flat, so Yosys merges any two registers with equal
inputs, clock and reset, however far apart their modules are placed. A register that the RTL
replicates on purpose therefore carries ``(* keep *)`` on its declaration, and synthesis keeps every
bit of it in a flip-flop of its own. If you replicate a register for placement or fanout, mark its
declaration the same way. These groups are kept:

====================================  =====================================================  ==========
Registers                             Declared in                                            Flip-flops
====================================  =====================================================  ==========
Reset synchronizer stages             ``serval_reset_sync``                                  70
Data synchronizer stages              ``serval_sync``                                        138
SRAM write masks (``*_mask_q``)       ``serval_queue_manager``                               80
Rotator select copies (``source_q``)  ``serval_ingress_rotator``, ``serval_egress_rotator``  48
====================================  =====================================================  ==========

Running the flow
----------------

``flow/core.mk`` drives the stages. Each stage keeps an MD5 list of its inputs (scripts,
constraints, platform and the previous stage's database) and reruns only when that list changes,
so a fresh checkout of unchanged files rebuilds nothing.

======================  ================================  ===================================
Target                  Writes                            Script
======================  ================================  ===================================
``core-synth``          ``build/core/synth/*.synth.v``    ``flow/synth.tcl``
``core-floorplan``      ``build/core/floorplan.odb``      ``flow/floorplan.tcl``
``core-scan-replace``   ``build/core/scan_replace.odb``   ``flow/scan_replace.tcl``
``core-pdn``            ``build/core/pdn.odb``            ``flow/pdn.tcl``
``core-gpl``            ``build/core/global_place.odb``   ``flow/global_place.tcl``, then
                                                          ``flow/scan_stitch.tcl``
``core-place``          ``build/core/detail_place.odb``   ``flow/detail_place.tcl``, then
                                                          ``flow/report_timing.tcl`` per mode
``core-check``          (report only)                     ``flow/check_floorplan.tcl``
``core-picture``        ``build/core/placed.png``         ``flow/picture.tcl``
======================  ================================  ===================================

Logs go to ``build/core/logs`` and reports to ``build/core/reports``. You can give another netlist
with ``CORE_NETLIST=PATH``, which then skips synthesis.

Floorplan check
---------------

``make -f flow/core.mk core-check`` runs ``flow/check_floorplan.tcl`` on the globally placed
database and fails on any of these:

- utilization of cells and macros over the core outside 48% to 56% (52% is planned, and the
  placed design lies below it by the clock tree and repair still to come)
- a core that is not square within 5%
- an SRAM missing, in another orientation than the table above, or out of its column or row
- an SRAM outside the core, off the grid, not fixed, or overlapping another
- an SRAM without a halo of at least 10 um, or a row inside one
- a channel up to 200 um wide between pinless SRAM edges without a soft blockage
- a signal pin off the edge or layer facing its pad, or out of pad order, or ``spi_miso_en`` more
  than 10 um from ``spi_miso``
- supply pins other than VDD and VSS on TopMetal1
- a routing layer above Metal5 in the database, in a ``set_routing_layers`` of the flow, or in any
  signal wire
- an unplaced instance or an unconnected supply pin
- more than 32 scan chains in ``build/core/scan/chains.txt``, a count there that differs from the
  scan-mux returns driven by a flip-flop, or no chain file
