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
C                  core partition outline (core floorplan)                    2,774.4 x 2,778.3 um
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

With these figures, D\ :sub:`core` is 2,774.4 + 2 x 376 = 3,526.4 um across and
2,778.3 + 752 = 3,530.3 um high, while D\ :sub:`ring` is 640 + 25 x 81 = 2,665 um. The core sets
the die, rounded up to whole microns: 3,527 x 3,531 um. The pad ring alone would allow a core of
about 1.9 mm. With the planned 2,500 um core the same terms give a 17 um ring and a 3,248 um die.

The seal ring offset follows from the kit's seal ring generator, whose metal ends 36.4 um inside
the die edge, and from rule Pad.dR, which recommends 25 um between a pad and the seal ring. The
61.4 um that these give is rounded up to 70 um. The 10 um between pads and ring leaves room for
the west and east VSS straps to change layer outside the pads (see Core ring below).

``flow/chip_geometry.tcl`` computes the die from these terms. It reads the pad and corner sizes
from the IO LEF, the top metals from the technology LEF and the partition's outline from
``build/core/floorplan.odb`` once the core floorplan has written it. The outline is the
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
West    21     2,891 um         137.67 um       57 um
South   25     2,887 um         115.48 um       35 um
East    21     2,891 um         137.67 um       57 um
North   25     2,887 um         115.48 um       35 um
======  =====  ===============  ==============  ==============

Pad positions are rounded to the 1 um IO site, so gaps differ by up to 1 um along an edge.

No pad abuts another. This matters for the package order, which puts IOVDD directly beside IOVSS
on every edge (pins 12 and 13, 36 and 37, 58 and 59, 82 and 83). Checked with the kit's main rule
deck, a row of abutting pads gives Cnt.b markers at every joint where the right edge of
``sg13g2_IOPadIOVdd`` meets ``sg13g2_IOPadIOVss``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadVdd``,
``sg13g2_IOPadIOVdd`` or ``sg13g2_IOPadIn``, and TV2.b markers where the right edge of
``sg13g2_IOPadVdd`` meets ``sg13g2_IOPadVdd`` or ``sg13g2_IOPadIOVdd``. No marker came from
``sg13g2_IOPadVdd`` beside ``sg13g2_IOPadVss`` in either order, or from any pad with a filler
beside it, down to the 1 um ``sg13g2_Filler200``. The floorplan stops if a pad ends up
closer than one filler to its neighbour.

The IO library has no bond pad cell. The kit draws a bond pad only through its ``bondpad`` PCell
and the generator script ``bondpad.py``. The floorplan therefore writes a LEF abstract of a
70 x 70 um pad, ``bondpad_70x70``, under ``build/chip``, and places one outside every pad cell,
abutting its outer edge and centred on its 70 um ``pad`` pin. The layout stage must generate the
matching GDS at run time with ``bondpad.py`` (``diameter=70``, ``shape=square``). The PCell is
centred on its origin, and the abstract's ``FOREIGN`` offset of (-35, -35) places it over the
abstract when KLayout streams the layout. ``place_bondpad`` also creates the chip's block pins on
the bond pads' TopMetal2.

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
TopMetal2 straps, 10 um every 200 um, 2,774 um     1.54 mV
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

Building
--------

``flow/chip.mk`` has two targets:

``make -f flow/chip.mk chip-synth``
   Runs ``flow/chip_synth.tcl`` in Yosys. It reads the chip RTL, the core RTL with ``serval_core``
   as a black box, and the kit's Liberty for pads, cells and SRAMs as black boxes. No cell is
   mapped, so no pad can stand in as a buffer. It checks the count of every pad kind, that each of
   the 76 port bits reaches exactly one pad on its ``pad`` pin, and writes
   ``build/chip/synth/serval_chip.synth.v``.

``make -f flow/chip.mk chip-floorplan``
   Runs ``flow/chip_floorplan.tcl`` in OpenROAD on four threads. It computes the die, places pads,
   corners, fillers and bond pads, places the partition at the die centre on the Metal2 and Metal3
   track grid, builds the ring, the straps and the pad straps, and writes
   ``build/chip/floorplan.odb``, ``floorplan.def`` and the pad list ``pads.rpt``.

The partition's abstract is read from ``build/core/serval_core.lef`` (``CHIP_CORE_LEF``). Until it
exists, the floorplan writes a placeholder of the partition's outline under ``build/chip``, with
its signal pins on the edge facing their pads and TopMetal1 supply stripes every 200 um. The core
RTL defaults to every ``rtl/*.sv`` file but the chip's (``CHIP_CORE_RTL``).

Each target keeps an MD5 list of its inputs (``build/chip/synth.md5``, ``floorplan.md5``) that is
rewritten only when a digest changes, so a touched but unchanged file rebuilds nothing, and a
netlist that synthesis writes again unchanged starts no new floorplan. The floorplan stops with
``FLOORPLAN ERROR`` when a pad of the netlist is missing from the pad order, a name is listed twice,
an edge lacks a supply pad, a pad has the wrong cell for its port or supply, a pad lands off its
edge or out of order, or a strap misses a supply pad's pin. The geometry stops when the
partition's abstract and its floorplan disagree on the outline, or when the estimate breaks the
chip drop or a supply pad's limit.

What has been run
-----------------

The floorplan has been built on the core floorplan's outline with the placeholder abstract. Its
stream, with the kit's layouts of the IO cells and of the bond pad, was checked with the kit's
TopMetal1, TopMetal2, TopVia2, Pad and Passiv rules. The only markers were Pad.fR, where each
bond pad meets its IO cell, which sign-off notes and does not count. No routing, GDS, drop
analysis or sign-off check has been run at the chip level, so the drop figures above are
estimates.

Pad list
--------

===  =====  ===============  ==========================  =======================
Pin  Edge   Signal           Cell                        Instance
===  =====  ===============  ==========================  =======================
1    West   ``rx_data[3]``   ``sg13g2_IOPadIn``          ``g_rx_data[3].u_pad``
2    West   ``rx_data[2]``   ``sg13g2_IOPadIn``          ``g_rx_data[2].u_pad``
3    West   ``rx_data[1]``   ``sg13g2_IOPadIn``          ``g_rx_data[1].u_pad``
4    West   ``rx_data[0]``   ``sg13g2_IOPadIn``          ``g_rx_data[0].u_pad``
5    West   ``rx_data[7]``   ``sg13g2_IOPadIn``          ``g_rx_data[7].u_pad``
6    West   ``rx_data[6]``   ``sg13g2_IOPadIn``          ``g_rx_data[6].u_pad``
7    West   ``rx_data[5]``   ``sg13g2_IOPadIn``          ``g_rx_data[5].u_pad``
8    West   ``rx_data[4]``   ``sg13g2_IOPadIn``          ``g_rx_data[4].u_pad``
9    West   ``VDD``          ``sg13g2_IOPadVdd``         ``u_pad_vdd_west``
10   West   ``VSS``          ``sg13g2_IOPadVss``         ``u_pad_vss_west``
11   West   ``rx_sync``      ``sg13g2_IOPadIn``          ``u_pad_rx_sync``
12   West   ``IOVDD``        ``sg13g2_IOPadIOVdd``       ``u_pad_iovdd_west``
13   West   ``IOVSS``        ``sg13g2_IOPadIOVss``       ``u_pad_iovss_west``
14   West   ``rx_data[11]``  ``sg13g2_IOPadIn``          ``g_rx_data[11].u_pad``
15   West   ``rx_data[10]``  ``sg13g2_IOPadIn``          ``g_rx_data[10].u_pad``
16   West   ``rx_data[9]``   ``sg13g2_IOPadIn``          ``g_rx_data[9].u_pad``
17   West   ``rx_data[8]``   ``sg13g2_IOPadIn``          ``g_rx_data[8].u_pad``
18   West   ``rx_data[15]``  ``sg13g2_IOPadIn``          ``g_rx_data[15].u_pad``
19   West   ``rx_data[14]``  ``sg13g2_IOPadIn``          ``g_rx_data[14].u_pad``
20   West   ``rx_data[13]``  ``sg13g2_IOPadIn``          ``g_rx_data[13].u_pad``
21   West   ``rx_data[12]``  ``sg13g2_IOPadIn``          ``g_rx_data[12].u_pad``
22   South  ``tx_data[19]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[19].u_pad``
23   South  ``tx_data[18]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[18].u_pad``
24   South  ``tx_data[17]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[17].u_pad``
25   South  ``tx_data[16]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[16].u_pad``
26   South  ``tx_data[23]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[23].u_pad``
27   South  ``tx_data[22]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[22].u_pad``
28   South  ``tx_data[21]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[21].u_pad``
29   South  ``tx_data[20]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[20].u_pad``
30   South  ``test_mode``    ``sg13g2_IOPadIn``          ``u_pad_test_mode``
31   South  ``scan_en``      ``sg13g2_IOPadIn``          ``u_pad_scan_en``
32   South  ``VDD``          ``sg13g2_IOPadVdd``         ``u_pad_vdd_south``
33   South  ``VSS``          ``sg13g2_IOPadVss``         ``u_pad_vss_south``
34   South  ``line_clk``     ``sg13g2_IOPadIn``          ``u_pad_line_clk``
35   South  ``core_clk``     ``sg13g2_IOPadIn``          ``u_pad_core_clk``
36   South  ``IOVDD``        ``sg13g2_IOPadIOVdd``       ``u_pad_iovdd_south``
37   South  ``IOVSS``        ``sg13g2_IOPadIOVss``       ``u_pad_iovss_south``
38   South  ``rst_n``        ``sg13g2_IOPadIn``          ``u_pad_rst_n``
39   South  ``tx_data[27]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[27].u_pad``
40   South  ``tx_data[26]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[26].u_pad``
41   South  ``tx_data[25]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[25].u_pad``
42   South  ``tx_data[24]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[24].u_pad``
43   South  ``tx_data[31]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[31].u_pad``
44   South  ``tx_data[30]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[30].u_pad``
45   South  ``tx_data[29]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[29].u_pad``
46   South  ``tx_data[28]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[28].u_pad``
47   East   ``tx_data[3]``   ``sg13g2_IOPadOut16mA``     ``g_tx_data[3].u_pad``
48   East   ``tx_data[2]``   ``sg13g2_IOPadOut16mA``     ``g_tx_data[2].u_pad``
49   East   ``tx_data[1]``   ``sg13g2_IOPadOut16mA``     ``g_tx_data[1].u_pad``
50   East   ``tx_data[0]``   ``sg13g2_IOPadOut16mA``     ``g_tx_data[0].u_pad``
51   East   ``tx_data[7]``   ``sg13g2_IOPadOut16mA``     ``g_tx_data[7].u_pad``
52   East   ``tx_data[6]``   ``sg13g2_IOPadOut16mA``     ``g_tx_data[6].u_pad``
53   East   ``tx_data[5]``   ``sg13g2_IOPadOut16mA``     ``g_tx_data[5].u_pad``
54   East   ``tx_data[4]``   ``sg13g2_IOPadOut16mA``     ``g_tx_data[4].u_pad``
55   East   ``VDD``          ``sg13g2_IOPadVdd``         ``u_pad_vdd_east``
56   East   ``VSS``          ``sg13g2_IOPadVss``         ``u_pad_vss_east``
57   East   ``tx_sync``      ``sg13g2_IOPadOut16mA``     ``u_pad_tx_sync``
58   East   ``IOVDD``        ``sg13g2_IOPadIOVdd``       ``u_pad_iovdd_east``
59   East   ``IOVSS``        ``sg13g2_IOPadIOVss``       ``u_pad_iovss_east``
60   East   ``tx_data[11]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[11].u_pad``
61   East   ``tx_data[10]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[10].u_pad``
62   East   ``tx_data[9]``   ``sg13g2_IOPadOut16mA``     ``g_tx_data[9].u_pad``
63   East   ``tx_data[8]``   ``sg13g2_IOPadOut16mA``     ``g_tx_data[8].u_pad``
64   East   ``tx_data[15]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[15].u_pad``
65   East   ``tx_data[14]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[14].u_pad``
66   East   ``tx_data[13]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[13].u_pad``
67   East   ``tx_data[12]``  ``sg13g2_IOPadOut16mA``     ``g_tx_data[12].u_pad``
68   North  ``rx_data[19]``  ``sg13g2_IOPadIn``          ``g_rx_data[19].u_pad``
69   North  ``rx_data[18]``  ``sg13g2_IOPadIn``          ``g_rx_data[18].u_pad``
70   North  ``rx_data[17]``  ``sg13g2_IOPadIn``          ``g_rx_data[17].u_pad``
71   North  ``rx_data[16]``  ``sg13g2_IOPadIn``          ``g_rx_data[16].u_pad``
72   North  ``rx_data[23]``  ``sg13g2_IOPadIn``          ``g_rx_data[23].u_pad``
73   North  ``rx_data[22]``  ``sg13g2_IOPadIn``          ``g_rx_data[22].u_pad``
74   North  ``rx_data[21]``  ``sg13g2_IOPadIn``          ``g_rx_data[21].u_pad``
75   North  ``rx_data[20]``  ``sg13g2_IOPadIn``          ``g_rx_data[20].u_pad``
76   North  ``spi_sclk``     ``sg13g2_IOPadIn``          ``u_pad_spi_sclk``
77   North  ``spi_cs_n``     ``sg13g2_IOPadIn``          ``u_pad_spi_cs_n``
78   North  ``VDD``          ``sg13g2_IOPadVdd``         ``u_pad_vdd_north``
79   North  ``VSS``          ``sg13g2_IOPadVss``         ``u_pad_vss_north``
80   North  ``spi_mosi``     ``sg13g2_IOPadIn``          ``u_pad_spi_mosi``
81   North  ``spi_miso``     ``sg13g2_IOPadTriOut16mA``  ``u_pad_spi_miso``
82   North  ``IOVDD``        ``sg13g2_IOPadIOVdd``       ``u_pad_iovdd_north``
83   North  ``IOVSS``        ``sg13g2_IOPadIOVss``       ``u_pad_iovss_north``
84   North  ``irq``          ``sg13g2_IOPadOut16mA``     ``u_pad_irq``
85   North  ``rx_data[27]``  ``sg13g2_IOPadIn``          ``g_rx_data[27].u_pad``
86   North  ``rx_data[26]``  ``sg13g2_IOPadIn``          ``g_rx_data[26].u_pad``
87   North  ``rx_data[25]``  ``sg13g2_IOPadIn``          ``g_rx_data[25].u_pad``
88   North  ``rx_data[24]``  ``sg13g2_IOPadIn``          ``g_rx_data[24].u_pad``
89   North  ``rx_data[31]``  ``sg13g2_IOPadIn``          ``g_rx_data[31].u_pad``
90   North  ``rx_data[30]``  ``sg13g2_IOPadIn``          ``g_rx_data[30].u_pad``
91   North  ``rx_data[29]``  ``sg13g2_IOPadIn``          ``g_rx_data[29].u_pad``
92   North  ``rx_data[28]``  ``sg13g2_IOPadIn``          ``g_rx_data[28].u_pad``
===  =====  ===============  ==========================  =======================
