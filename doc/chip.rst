Chip level
==========

The chip ``serval_chip`` holds the 92 pads of the package, a core ring and the core partition
``serval_core`` (instance ``u_core``) at the centre of the die. Every chip port passes through
exactly one pad to the partition port of the same name. The partition's output enable
``spi_miso_en`` drives the tri-state MISO pad and has no pad of its own.

Pads and RTL
------------

``rtl/serval_chip.sv`` instantiates the kit's IO cells. Inputs use ``sg13g2_IOPadIn``, outputs use
``sg13g2_IOPadOut16mA`` and ``spi_miso`` uses ``sg13g2_IOPadTriOut16mA`` with ``c2p_en`` driven by
``u_core.spi_miso_en``. Each edge has one ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``, kept with ``(* keep *)`` because nothing in the
netlist reads them.

The 64 data pads come from two generate loops, so their instances are named
``g_rx_data[i].u_pad`` and ``g_tx_data[i].u_pad``. The other pads are named ``u_pad_`` and the
signal (``u_pad_rx_sync``), and the supply pads ``u_pad_`` and the supply and edge
(``u_pad_vdd_west``). The floorplan finds a signal pad through the net on its ``pad`` pin, and a
supply pad by its name, so the package order in ``flow/pad_order.tcl`` is the only place where pin
order is kept.

The kit's pad models declare every pad pin ``inout``. The chip ports are therefore nets
(``wire``), and the RTL switches off Verilator's ``ASSIGNIN`` check, which would otherwise stop a
Verilator build of any bench of the chip. The supply pins of the pads stay unconnected in the RTL
and are joined in the layout, so the RTL also switches off ``PINMISSING``. A lint with ``-Wall``
still reports ``rx_data`` as unused, which is false, since synthesis finds every bit on its pad.

Die size
--------

The die is the larger of two figures. The first is the core partition's outline plus, on each
side, the seal ring offset, the bond pad, the pad cell and the core ring with its offsets and
spacing:

.. math::

   D_{core} = C + 2 (S + B + P + O_{pad} + 2 W + G + O_{core})

The second is the pad ring's own length, with every pad followed by at least the narrowest filler
(``sg13g2_Filler200``, 1 um) on the edge with the most pads:

.. math::

   D_{ring} = 2 (S + B + P) + N_{max} (w_{pad} + w_{filler})

=================  =========================================================  ===========
Term               Source                                                     Value
=================  =========================================================  ===========
C                  core partition outline (routed partition)                  2,776.8 x 2,782.08 um
S                  seal ring offset                                           70 um
B                  bond pad                                                   70 um
P                  pad cell height (IO LEF)                                   180 um
O\ :sub:`pad`      pad to core ring                                           10 um
W                  core ring width, each of VDD and VSS                       18 um
G                  core ring spacing                                          5 um
O\ :sub:`core`     core ring to partition                                     5 um
N\ :sub:`max`      pads on the north and south edges                          25
w\ :sub:`pad`      pad cell width (IO LEF)                                    80 um
=================  =========================================================  ===========

With these figures, D\ :sub:`core` is 2,776.8 + 2 x 376 = 3,528.8 um across and
2,782.08 + 752 = 3,534.08 um high, while D\ :sub:`ring` is 640 + 25 x 81 = 2,665 um. The core sets
the die, rounded up to whole microns: 3,529 x 3,535 um. The pad ring alone would allow a core of
about 1.9 mm. With the planned 2,500 um core the same terms give a 17 um ring and a 3,248 um die.

The seal ring offset follows from the kit's seal ring generator, whose metal ends 36.4 um inside
the die edge, and from rule Pad.dR, which recommends 25 um between a pad and the seal ring. The
61.4 um that these give is rounded up to 70 um. The 10 um between pads and ring leaves room for
the west and east VSS straps to change layer outside the pads (see Core ring below).

``flow/chip_geometry.tcl`` computes the die from these terms. It reads the pad and corner sizes
from the IO LEF, the top metals from the technology LEF and the partition's outline from the
routed partition (``build/core/final.odb``), or from ``build/core/floorplan.odb`` until the
partition is routed. The outline is the
partition's die, which includes its own margins around its rows, because that is the size of the
macro that the chip places. Until then it uses the planned 2,500 x 2,500 um. Each axis is computed
on its own, so a partition that is not square gives a rectangular die.

Pad ring
--------

Pads sit at a uniform pitch in pin order between the corner cells (``sg13g2_Corner``), and the
kit's fillers close every gap. Pin 1 is the top of the west edge, and numbering runs
counterclockwise.

======  =====  ===============  ==============  ==============
Edge    Pads   Row length       Pad pitch       Smallest gap
======  =====  ===============  ==============  ==============
West    21     2,895 um         137.86 um       57 um
South   25     2,889 um         115.56 um       35 um
East    21     2,895 um         137.86 um       57 um
North   25     2,889 um         115.56 um       35 um
======  =====  ===============  ==============  ==============

Pad positions are rounded to the 1 um IO site, so gaps differ by up to 1 um along an edge.

No pad abuts another. This matters for the package order, which puts IOVDD directly beside IOVSS
on every edge (pads 12 and 13, 36 and 37, 58 and 59, 82 and 83, at package pins 14 and 15, 40
and 41, 62 and 63, 90 and 91). Checked with the kit's main rule
deck, a row of abutting pads gives Cnt.b markers at every joint where the right edge of
``sg13g2_IOPadIOVdd`` meets ``sg13g2_IOPadIOVss``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadVdd``,
``sg13g2_IOPadIOVdd`` or ``sg13g2_IOPadIn``, and TV2.b markers where the right edge of
``sg13g2_IOPadVdd`` meets ``sg13g2_IOPadVdd`` or ``sg13g2_IOPadIOVdd``. No marker came from
``sg13g2_IOPadVdd`` beside ``sg13g2_IOPadVss`` in either order, or from any pad with a filler
beside it, down to the 1 um ``sg13g2_Filler200``. The floorplan stops if a pad ends up
closer than one filler to its neighbour.

The IO library has no bond pad cell. The flow's platform holds the kit's 70 x 70 um bond pad as
``bondpad_70x70``, with its LEF and GDS under ``$FLOW_HOME/platforms/ihp-sg13g2``, and the chip
reads both in place. The floorplan places one bond pad outside every pad cell, abutting its outer
edge and centred on its 70 um ``pad`` pin, and stops unless the LEF is 70 um square. The pad's GDS
has its origin at the lower left corner, as the LEF's ``FOREIGN`` has, so every GDS reference
stands at its DEF location, and the stream stops unless the GDS spans the LEF's size from its
origin. ``place_bondpad`` also creates the chip's block pins on the bond pads' TopMetal2. Sign-off's
decks note the kit's bond pad against its IO cell and do not count it under the Pad.fR exit rules.

Core ring
---------

The core ring has a VDD ring outside a VSS ring, each 18 um wide on TopMetal2 (north and south)
and TopMetal1 (west and east), 5 um apart. TopMetal2 straps, 10 um wide, alternately VDD and VSS
every 100 um, run across the partition from the west ring to the east ring and join the
partition's TopMetal1 supply pins by TopVia2 arrays at every crossing.

Each core supply pad is joined to its ring by a strap as wide as the ring. The pads' core-side
supply pins stop 2 um short of the cell edge, so ``pdngen`` finds none of them, and the floorplan
draws these straps itself:

================  ===============================================================================
Pad and edge      Strap
================  ===============================================================================
VDD, north/south  TopMetal2 from the pad's TopMetal2 ``vdd`` pin straight onto the VDD ring
VDD, west/east    TopMetal2 from the pad's TopMetal2 ``vdd`` pin, TopVia2 onto the VDD ring
VSS, north/south  TopMetal1 from the pad's TopMetal1 ``vss`` pin under the VDD ring, TopVia2 onto
                  the VSS ring
VSS, west/east    TopMetal1 from the pad's ``vss`` pin into the gap before the VDD ring, TopVia2
                  up to TopMetal2 across the VDD ring, TopVia2 onto the VSS ring
================  ===============================================================================

Every via sits outside the pad cells, because the layout checks read no cut inside a pad. The
straps across the core are placed so that no VDD strap meets a west or east VSS pad strap where it
crosses the VDD ring.

Power estimate
~~~~~~~~~~~~~~

The ring is sized for the core's expected power, which is estimated here from the kit's typical
Liberty (1.2 V, 25 C) at the line rate of the sustained workload. It is an estimate: the SRAMs'
figures are Liberty's, the cell counts come from the plan's Sizing table, and the activity is assumed.

=================================  ===============================================================  =========
Part                               Basis                                                            Power
=================================  ===============================================================  =========
Clock of 10,000 flip-flops         0.04 pJ a flop a cycle: 0.021 pJ in ``sg13g2_dfrbp_1``'s clock    40.0 mW
                                   pin, 8 fF of pin and wire, one ``sg13g2_buf_4`` for 8 flops
Flip-flop outputs                  toggle rate 0.1, 0.034 pJ a toggle                               3.4 mW
21,000 other cells                 toggle rate 0.1, 0.0066 pJ a toggle                              1.4 mW
Eight 1024x64 banks                8 writes (110.9 pJ) and 8 reads (91.8 pJ) a bank in 256 cycles    5.1 mW
Four table SRAMs                   the cell time's lookups, enqueues, dequeues and frees             1.3 mW
Leakage                            31,000 cells and 12 SRAMs                                        < 0.1 mW
Total                                                                                               51 mW
=================================  ===============================================================  =========

The flip-flop count is a third of the cells, and every flop is counted at 100 MHz with no clock
gating, which makes the clock the largest and the most pessimistic part.

Ring width
~~~~~~~~~~

The chip's share of the static drop is 1% of 1.2 V, 12 mV, from the pads to the partition's pins.
Of this, the ring gets 0.75% (9 mV), and the straps over the core and from the pads share
the rest. At 51 mW the core draws
I = 42.5 mA, 10.6 mA from each of the four VDD pads. The ring is modelled pessimistically: each
pad's current splits in half and flows, undiminished, to the middle of the gap to the next pad of
the same net. The largest such gap along the ring, g, is 2,872 um. On TopMetal1, the higher of the
two sheet resistances in the technology LEF (R\ :sub:`s` = 0.021 ohm per square, against
0.0145 for TopMetal2):

.. math::

   W \ge \frac{(I/8) \, R_s \, (g/2)}{V_{ring}}
     = \frac{5.31\,\mathrm{mA} \times 0.021 \times 1436\,\mathrm{um}}{9\,\mathrm{mV}} = 17.8\,\mathrm{um}

The ring is 18 um wide, the next whole micron.

=================================================  ========
Part of the chip drop                              Drop
=================================================  ========
Core ring, 18 um                                   8.90 mV
TopMetal2 straps, 10 um every 200 um, 2,775 um     1.54 mV
Pad straps, 89.5 um at 18 um                       1.11 mV
Total                                              11.55 mV (0.96%)
=================================================  ========

The chip reaches its 1% at about 53 mW of core power, so the margin on the estimate is small. A
workload power above that needs a wider ring, and each micron of ring width adds 2 um to the die.

Supply pad current
~~~~~~~~~~~~~~~~~~

The IO library's documents and Liberty give no current rating for the supply pads. The limit is
therefore taken from the LEF: the narrowest documented metal on the current's path is the pad's
core-side supply pin, which the strap joins. With the technology LEF's DC current density, the
pins and straps carry far more than the 10.6 mA of each of the four VDD and four VSS pads.

=====================================================  ==================  ==========
Path                                                   Width               Limit
=====================================================  ==================  ==========
``sg13g2_IOPadVdd`` ``vdd`` pin, TopMetal2 (16 mA/um)  65 um               1,040 mA
``sg13g2_IOPadVss`` ``vss`` pin, TopMetal1 (15 mA/um)  80 um               1,200 mA
Pad strap on TopMetal1 (15 mA/um)                      18 um               270 mA
Smallest strap via, TopVia2 (10 mA a cut)              27 cuts             270 mA
=====================================================  ==================  ==========

The I/O supply feeds only the pad drivers through the pad ring's own abutted rails, and its pads
join no core ring.

Partition abstract
------------------

The chip places ``serval_core`` as a hardened block, described by an abstract and one timing
view per corner that ``flow/core_abstract.tcl`` writes from the routed partition into
``build/core/abstract``  :

====================================  ==========================================================
File                                  Contents
====================================  ==========================================================
``serval_core.lef``                   Outline, pins and obstructions (``write_abstract_lef``)
``serval_core_slow.lib``              Timing at 1.08 V and 125 C
``serval_core_typ.lib``               Timing at 1.2 V and 25 C
``serval_core_fast.lib``              Timing at 1.32 V and -40 C
``views.rpt``                         Clock-to-output of every output at the three corners
====================================  ==========================================================

Each corner is written in an OpenROAD session of its own, with only that corner's Liberty
loaded, the partition's functional SDC and its extracted parasitics (``final_CORNER.spef`` where
the core flow writes one per corner, else ``final.spef``). With several corners loaded, every
view would get the slow corner's clock-to-output and hide hold misses at the chip. The SDC is
read from a run-time copy without the driving cell on the clock ports, because the timing model
would count that cell into every arc, and the chip already drives the clocks from its pads.

The script changes the written views in three ways. The Liberty view loses the supply pins,
which ``write_timing_model`` lists as plain inputs. The abstract loses its TopMetal1
obstruction, since TopMetal1 holds only the partition's VDD and VSS stripes, which are its pins
and which the chip's TopMetal2 straps join from above. Every signal pin gets the antenna area
behind it: an input the gate area of the cell and SRAM pins that its net drives inside the
partition, and an output the diffusion area of its driver, summed from the kit's LEFs. Without
these the chip's antenna check has nothing to judge at the partition's edge.

The session stops with ``ABSTRACT ERROR`` if the Liberty view or the abstract lacks a signal
port of the partition or has one that the partition lacks, or if an abstract pin's direction
differs from the port's. ``flow/check_core_views.tcl`` then fails unless every clock-to-output
table falls from the slow to the typical to the fast view, value by value.

Frame rows and antenna diodes
-----------------------------

The chip's own standard cells sit in a frame of rows around the partition, under the core
ring. On the west and east the frame is 45.6 um deep and crosses both rings, and on the north
and south it is 22.68 um deep, so that every row ends under the TopMetal1 segments of both rings
on the west and east. Its Metal1 rails are the grid's followpins and join the rings there
through via stacks. The frame keeps one row and four sites from the partition, whose Metal1
obstruction would otherwise touch the rails.

The placement stage first buffers the pad nets. ``repair_design`` runs on the slow corner's
views, and a ``sg13g2_buf_16`` beside the partition pin then drives every input that is still over
the 1.2 ns slew limit at the pad's ``p2c`` pin. ``repair_design`` leaves nets under case analysis
alone, and ``test_mode`` loads its pad with a 1.18 pF partition pin, so with the routed partition
of the previous pass this gave two buffers, on ``test_mode`` and ``rx_data[20]``.

The chip's antenna check sees only the chip's own wires, while the gates inside the partition
collect the charge of the partition's wires on the same net too. The placement stage therefore
puts one ``sg13g2_antennanp`` beside each of the 41 partition inputs, on the inner side of the
frame, and one beside each of the 36 pad inputs that the partition drives (``c2p`` and
``c2p_en``), on the outer side next to the pad.

The rest of the frame has no fill cells, which carry no Activ, so that the layout's Activ filler
can go into the empty rows. The chip needs that area to reach the kit's global Activ density of
35%.

Routing
-------

The 77 nets between the pads and the partition are routed on Metal1 to Metal5, from each pad's
``p2c``              , ``c2p`` or ``c2p_en`` pin across the core ring gap to the partition pin opposite. The
package pins' own nets join only the pad's ``pad`` pin and the bond pad abutting it, so they are
marked special and left to the router. After detailed routing, ``check_antennas`` runs on the
routed wires, and ``repair_antennas`` with a second routing pass runs only if it finds a
violation. The finishing stage extracts the wires with the platform's OpenRCX rules into
``build/chip/final.spef``  . The kit gives those rules for one corner only, so there is no
per-corner SPEF.

Layout
------

The GDS is assembled in three steps, each from the kit's or the flow's own generator:

#. The kit's ``sealring.py`` draws the seal ring to the die of the routed DEF.
#. ``flow/chip_stream.py`` merges the routed DEF with the layouts of the standard cells, the IO
   cells, the bond pad and the routed partition (``build/core/final.gds``), and adds the seal
   ring in the top cell. It fails unless the top cell holds 92 bond pads, the partition, the seal
   ring and the signal vias.
#. ``flow/chip_fill.py`` fills inside the seal ring in tiles of 125 um, so that each step reads
   only the shapes near it. Metal1 to Metal5 get 5 um squares, the widest fill the kit allows,
   and then pieces cut from the space the squares leave. The pieces follow the gaps between
   wires in the routed logic, where squares on a fixed grid rarely fit, and are cut on a grid
   fixed to the die so that none exceeds 5 x 5 um. The squares are 2 um apart on Metal2 and
   2.5 um apart on the other metals, and the pieces are cut on the squares' pitch. Every fill
   shape is at least 1 um wide and at least 0.42 um from drawn metal and from other fill. Within
   400 um of an SRAM every piece is kept, and elsewhere only pieces of 4 um2 or more. TopMetal1
   and TopMetal2 get 5 x 10 um bars kept 3 um from drawn metal. Metal1 to Metal4 are not filled
   over the partition's SRAMs, which are nearly solid on those layers, so that their shapes need
   not be read. Activ gets 4 um squares at a 5 um pitch outside every cell, widened by 1.5 um,
   since no device layer may lie over a cell. The fill is drawn on each layer's filler datatype
   (22).

The kit's ``filler.py`` was not used, because on this die it took about 20 minutes for Metal1 to
Metal5 alone, and its Activ step runs longer still.

Building
--------

``flow/chip.mk``     has these targets, run as ``make -f flow/chip.mk TARGET``. Each keeps an MD5 list
of its inputs, rewritten only when a digest changes, so that a touched but unchanged file rebuilds
nothing.

===================  ==============================================================================
Target               Result
===================  ==============================================================================
``chip-synth``       ``build/chip/synth/serval_chip.synth.v``, with the partition as a black box
                     and every pad count checked
``core-abstract``    The partition's abstract and views in ``build/core/abstract``
``chip-floorplan``   Die, pads, bond pads, partition, frame rows, core ring, straps and pad straps
                     (``build/chip/floorplan.odb``)
``chip-place``       Antenna diodes, legalized (``place.odb``)
``chip-grt``         Global routes (``global_route.odb``)
``chip-drt``         Detailed routes and antenna repair (``detail_route.odb``)
``chip-final``       ``final.odb``, ``final.def``, ``final.v`` and ``final.spef``
``chip-gds``         ``build/chip/final.gds`` with seal ring and fill
``chip-pads``        ``doc/pads.rst`` and ``doc/images/bond_diagram.png``
``chip-picture``     ``doc/images/chip.png``
===================  ==============================================================================

The partition is read from ``build/core`` (``CORE_BUILD``). ``CORE_FINAL_ODB``,
``CORE_FINAL_GDS``, ``CORE_SPEF_DIR`` and, for a single corner, ``CORE_SPEF_slow``,
``CORE_SPEF_typ`` and ``CORE_SPEF_fast`` point the flow at another routed partition. Until
``build/core/final.odb`` exists, the floorplan uses a placeholder abstract of the core floorplan's
outline, written under ``build/chip``, with its signal pins on the edge facing their pads and
TopMetal1 supply stripes every 200 um. The core RTL defaults to every ``rtl/*.sv`` file but the
chip's (``CHIP_CORE_RTL``).

The floorplan stops with ``FLOORPLAN ERROR`` when a pad of the netlist is missing from the pad
order, a name is listed twice, an edge lacks a supply pad, a pad has the wrong cell for its port
or supply, a pad lands off its edge or out of order, or a strap misses a supply pad's pin. The
geometry stops when the partition's abstract and its outline disagree, or when the estimate
breaks the chip drop or a supply pad's limit.

Pads
----

The pad list, with every pad's package pin, cell, side and bond pad position, is
``doc/pads.rst``, and the bond diagram is ``doc/images/bond_diagram.png``. Both are written by
``flow/pad_list.tcl`` and ``flow/bond_diagram.py`` from the routed chip database. The diagram
draws all 100 leads of the package at an even pitch, 25 a side, and marks the eight unbonded ones
(pins 1, 2, 24, 25, 51, 52, 74 and 75). The package drawing fixes the real lead positions.

.. image:: images/chip.png
   :width: 400px

What has been run
-----------------

Every figure below comes from the routed partition of the previous pass, which has the ports,
pin positions and outline of the coming one. The chip flow ran from the floorplan to the GDS on
it, and sign-off ran its layout and timing checks and the layout deck.

=============================================  ==================================================
Item                                           Result
=============================================  ==================================================
Abstract and Liberty views                     77 signal ports each, directions as the partition's
Largest clock-to-output (``tx_data[4]``)       6.261 ns slow, 4.172 ns typical, 2.926 ns fast
Chip cells                                     92 pads, 4 corners, 346 IO fillers, 92 bond pads,
                                               77 antenna diodes, 2 buffers, the partition
Routed nets                                    79, with 7,364 um of wire and 345 vias
Router violations after detailed routing       0
Antenna violations (``check_antennas``)        0
Fill, share of the area inside the seal ring   Metal1 10.8%, Metal2 21.7%, Metal3 12.6%,
                                               Metal4 14.1%, Metal5 21.8%, TopMetal1 19.5%,
                                               TopMetal2 25.3%, Activ 3.8%
=============================================  ==================================================

Sign-off's placement, macros, grid, antenna, parasitics, corners, electrical, clocks,
constrained and sdc checks pass. Three checks fail:

* routing (``top_layer``): the block pins of the 76 package pins lie on the bond pads'
  TopMetal2, above the specification's top signal layer, Metal5.
* slack: hold misses at the partition's ``rx_`` inputs, -0.42 ns in ``func`` and -1.77 ns in
  ``shift`` at the slow corner. The partition's view asks for up to 2.15 ns of hold at
  ``rx_data[18]``, so the partition does not meet its own input budget of 1.75 ns.
* exceptions: two of the chip SDC's clock-crossing exceptions match no path, because every path
  between the clocks lies inside the partition's timing view.

The kit's DRC and density decks on this GDS had not finished when these figures were taken.
Power, IR drop and LVS have not been run at the chip level. LVS needs a passing DRC and LVS run
of the partition on its own GDS.
