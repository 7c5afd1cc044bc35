Serval-CSW specification
========================

Serval-CSW is an eight-port shared-memory cell switch for regenerative satellite payloads, built
in IHP SG13G2 for a 100 MHz core clock. Cells of 64 bytes arrive as 4-bit nibbles at 50 MHz on
eight ingress ports, are written once into a buffer of eight 1024x64 single-port banks, and leave
on eight egress ports after a queue manager has scheduled them. A multicast cell is stored once
and read once for every port of its connection's copy set. The part replaces an earlier one and
keeps its 92-pad pinout and board timing.

What is seen at the pins and registers is given in the interface document (Serval-CSW interface),
which the testbench checks. This document gives the design behind it: the units, the cell-time
schedule, the clocks and resets, the floorplan and the budgets that size them.

Levels and units
----------------

The chip ``serval_chip`` holds the pad ring and one hardened partition, ``serval_core`` (instance
``u_core``), which holds all logic and the 12 SRAMs. Every signal pad drives or is driven by one
partition pin of the same name, so the chip's and the partition's budgets use one set of names.
The partition adds one pin, ``spi_miso_en``, which enables the tri-state ``spi_miso`` pad.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Unit
     - Count
     - Clock
     - Function
   * - ``serval_ingress_port``
     - 8
     - line
     - Aligns to ``rx_sync``, packs 16 nibbles into a chunk, discards idle cells, writes chunk and
       chunk index into its FIFO
   * - ``serval_async_fifo``
     - 16
     - line, core
     - ``FIFO_DEPTH`` entries of 64 data bits and a 3-bit chunk index, Gray pointers
   * - ``serval_ingress_rotator``
     - 1
     - core
     - 8x8 rotator of 64 bits with the matching address rotation
   * - ``serval_bank``
     - 8
     - core
     - One 1024x64 SRAM with its write, address and read capture registers at the pins
   * - ``serval_egress_rotator``
     - 1
     - core
     - Per-port read state, 8x8 rotator from banks to egress FIFOs, label rewrite of chunk 0
   * - ``serval_egress_port``
     - 8
     - line
     - Serializes chunks onto ``tx_data`` at each egress cell boundary, or an idle cell
   * - ``serval_line_timer``
     - 1
     - line
     - Egress cell boundary every 128 line cycles and ``tx_sync``
   * - ``serval_header_unit``
     - 1
     - core
     - Connection table, written-entry vector, staging register for software writes
   * - ``serval_queue_manager``
     - 1
     - core
     - Ingress buffers, connection lists, per-port list positions, reference counts, free list,
       round-robin decisions, drops
   * - ``serval_cell_timer``
     - 1
     - core
     - 240-cycle cell time and 16-cycle rotator frame
   * - ``serval_spi``
     - 1
     - SPI
     - Frame decoder, held request word, four-phase handshake toward the core
   * - ``serval_regs``
     - 1
     - core
     - Registers, counters, interrupt, table access master
   * - ``serval_reset_ctrl``
     - 1
     - core, line
     - Reset synchronizers, core hold and line hold sequences
   * - wrappers
     - many
     - any
     - ``serval_sram_*``, ``serval_clock_gate``, ``serval_sync``, ``serval_reset_sync``,
       ``serval_scan_mux``

Data path
---------

A cell is eight chunks of 64 bits. The ingress port shifts in 16 nibbles, the first into bits 63 to
60, and writes the chunk with its index into its asynchronous FIFO. An idle cell (label zero) is
known once chunk 0 is complete and is not written at all. A cell cut short inside chunk 0 writes
nothing either. The port flips a runt toggle instead, which the core synchronizes and adds to
``RX_DROPS`` and ``DROP_RUNT``, because such runts can come on every line cycle. A cell cut after
chunk 0 is ended in the queue manager by the next chunk 0, which is an idle cell's chunk 0 written
as a marker if no cell follows. Each FIFO holds ``FIFO_DEPTH`` entries,
2 as built. A port delivers one chunk every 16 line cycles, which is 32 core cycles, and the core
takes it within one rotator frame of 16 core cycles plus two cycles of pointer synchronization, so
two entries never fill.

Rotator frame
~~~~~~~~~~~~~

The rotators run a frame of 16 core cycles from ``serval_cell_timer``. Writes use the even cycles
and reads the odd ones, so a single-port bank never sees a read and a write in one cycle. In write
slot t (frame cycle 2t), ingress port p is joined to bank (p + t) mod 8, and the FIFO head moves
only if its chunk index equals that bank. Port p's chunk k therefore always goes in slot
(k - p) mod 8, and in any one slot at most one port moves its chunk 0 and at most one its chunk 7.
The read side mirrors this: in read slot t (frame cycle 2t + 1), bank b is joined to egress port
(b - t) mod 8, and port q reads chunk k of its current copy in slot (k - q) mod 8 when its egress
FIFO has a credit.

Every bank has the same pipeline stages, so the latency is equal by construction. The long wires
between the banks and the central rotators sit in stages of their own.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Path
     - Stages (core cycles)
     - Bound
   * - Bank write
     - FIFO read (0), rotator input register (1), rotator output register (2), bank write register
       at the pins (3), SRAM write edge (4)
     - 4
   * - Bank read
     - rotator address register (0), bank address register (1), SRAM read edge (2), capture
       register at the pins (3), rotator input register (4), rotator output register with label
       rewrite (5), egress FIFO write (6)
     - 6

An egress port's credit is its FIFO's free entries less the reads in flight. Reads run at one
chunk per frame, twice the line's rate, so an egress FIFO stays full behind a busy port.

Cell time
~~~~~~~~~

``serval_cell_timer`` counts a cell time of 240 core cycles. A line cell lasts 128 line cycles,
which is 256 core cycles at the nominal clocks, so the core does eight cells' work in 240 cycles
and stays ahead of the line at any clock phase with 16 cycles (6.7%) to spare. The cell time is
divided into eight port slots of 30 cycles. Slot p carries a register-port access, the enqueue and
spare refill of ingress port p, the reference-count decrement and the scheduling decision of
egress port p, and the enqueue and refill of ingress port (p + 4) mod 8. Every ingress port is
therefore served twice per cell time, every 120 cycles. Each operation's table writes finish
before the next operation reads the same table, so the schedule has no bypass and no stall.

The table below gives, for each offset within a slot, the cycle in which a table's SRAM pins hold
the access. The SRAM edge closes that cycle, and its data is used two cycles later from the capture
register at the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 20 20 18

   * - Offset
     - Connection
     - Queue
     - Descriptor
     - Link
     - Logic
   * - 1
     - register
     - register
     - register
     - register
     - enqueue A (port p)
   * - 2
     - read, enqueue A
     - read, enqueue A
     -
     -
     - eligibility and queue-valid read
   * - 4 to 5
     -
     -
     -
     -
     - enqueue A judged, then settled
   * - 6
     -
     - write, enqueue A
     - write, pair 0
     - reference count or free link
     -
   * - 7 to 9
     -
     -
     - write, pairs 1 to 3
     - write, last cell's next (7)
     - decrement, round robin
   * - 8
     -
     - read, decrement
     -
     - read, decrement
     -
   * - 10
     - read, label
     -
     - read, position
     -
     - decrement settles
   * - 11
     -
     - write, length
     -
     - write, count or free
     -
   * - 12
     -
     - read, last cell
     -
     -
     - refill A
   * - 13 to 14
     -
     -
     -
     - read, free head (13), next buffer (14)
     - last-cell test
   * - 15 to 16
     -
     -
     -
     -
     - eligibility clear, next copy set
   * - 17
     -
     -
     - write, position
     -
     - enqueue B (port p + 4)
   * - 18 to 25
     - read, enqueue B (18)
     - read (18), write (22)
     - write, pairs 0 to 3 (22 to 25)
     - writes (22, 23), read (24)
     - refill B

While the switching logic is held, a register access may issue in any cycle. The longest wait of a
register access for its slot is 34 cycles.

Queue manager
-------------

Tables
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 30

   * - Table
     - Macro
     - Index
     - Contents
   * - Banks 0 to 7
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - buffer
     - chunk k of the cell in bank k
   * - Connection table
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - label bits 7 to 0
     - new label (24), port map (8), class (2), queue limit (10), valid (1)
   * - Queue table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - connection
     - last cell (10), cells held (11), copy set (8)
   * - Descriptor memory
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - connection, port pair
     - list positions of two egress ports (10 each)
   * - Link memory
     - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - buffer
     - next buffer (10), copies still to read (4)

Flip-flops hold the rest: 2,048 eligibility bits (bit (q, c) is set while egress port q has a cell
of connection c to send), a 256-bit queue-valid vector cleared by the switching reset, a 256-bit
written-entry vector cleared by ``rst_n``, each ingress port's fill and spare buffers, each egress
port's next-copy and pending-decrement registers, the free-list head and the fill counter.

Lists and positions
~~~~~~~~~~~~~~~~~~~

Each connection has one linked list of the cells it holds, threaded through the link memory. Each
egress port keeps its own position in every connection's list, in the descriptor memory, so a port
that lags on a multicast connection never holds back the connection's other ports. A cell's
reference count is set to the size of the connection's copy set when it is accepted, and falls by
one when a port has read the cell's last chunk. The buffer returns to the free list at zero, so no
buffer is rewritten while a read of it is in flight.

Every held cell of a connection has the same copy set. The copy set is latched from the entry's
port map when a cell is accepted on a connection that holds no cells, and is kept until the
connection empties. Every port that still walks the list is therefore in the copy set of every
cell ahead of it, and the reference counts stay exact when software rewrites a port map.

Operations
~~~~~~~~~~

Chunk arrival
   When port p's chunk 0 leaves its FIFO, the spare buffer becomes the fill buffer and the header
   is captured. A chunk 0 that arrives while a cell is unfinished aborts that cell as a runt and
   restarts in the same buffer. A chunk out of sequence also aborts the cell. Chunk 7 completes
   the cell, which waits in one pending-enqueue register per port. A cell that found no spare is
   not written and is dropped as no-buffer when whole.

Enqueue
   In port p's slot the connection entry and the queue table entry are read. The cell is dropped
   if the entry is unwritten, not valid, or has an empty port map while the connection holds no
   cells, or if the connection already holds its queue limit. An accepted cell gets its reference
   count, is linked behind the last cell if the connection holds any, and becomes the position of every port of the copy set
   that had nothing left to send on the connection. A dropped cell's buffer becomes the port's
   spare if the spare is empty, and otherwise returns to the free list.

Spare refill
   An empty spare is refilled from the fill counter, which hands out buffers never used since the
   switching reset, and then from the free list, whose length is kept in an 11-bit count so that
   an empty list is known. A refill that finds no free buffer raises ``NO_BUFFER``, and the port's
   next cell is dropped. Chunk 0 of successive cells of one port reaches the core at least 240
   cycles apart, since a chunk waits up to one frame in its FIFO, and a port's enqueue and refill
   recur every 120 cycles, so the spare is ready for the next cell while buffers remain.

Decision
   Egress port q decides only while its next-copy register is empty, the switch is not draining
   and its line side is not held. A round robin over its 256 eligibility bits, starting after the
   connection served last, picks connection c. The port's position gives the buffer, the link
   memory the next buffer, the queue table the last cell, and the connection table the new label.
   The position advances, or the eligibility bit clears when the cell was the last. A port thus
   takes at most one decision per cell time and never more copies than it can send.

Decrement
   When the last chunk of port q's copy has been read, the buffer and connection wait in the
   port's pending-decrement register, which is emptied in the port's own slot. Eight ports that
   finish one multicast cell together therefore never compete. At zero the buffer is pushed on
   the free list and the connection's count of held cells falls by one. The egress rotator holds
   back the last chunk's read of a copy while the port's pending-decrement register is full.

Startup
~~~~~~~

After a switching reset the queue-valid vector marks every queue empty and buffers come from the
fill counter, so no table is swept before the first cell. ``rst_n`` sets ``CORE_HOLD``, and
software writes the connection table and clears it. Any entry not written since ``rst_n`` is
invalid by the written-entry vector, whatever its SRAM holds.

Control
-------

An SPI frame is a read bit, a 15-bit word address and 32 data bits, with 8 turnaround bits before
read data. At the frame's last address or data edge, ``serval_spi`` loads a held word (read bit,
address, data) and raises a request, which reaches ``serval_regs`` through a two-stage
synchronizer. The core answers with an acknowledge through a synchronizer in the SPI domain.
``spi_sclk`` runs only inside frames, so the four-phase handshake of one request completes in the
first edges of the next frame, well before that frame's own request at edge 16.

A read's turnaround of 8 SCLK periods (800 ns) covers the crossing into the core (3 core cycles),
the wait for a register-port table slot (at most 34 cycles), the SRAM access (3 cycles) and the
two-edge synchronization of the acknowledge, so the data is loaded before rising edge 24. MISO
changes after the rising edge of SCLK, so its output path has a full period, 100 ns less 45 ns of
board delay and 3 ns of uncertainty. A falling-edge launch would leave 2 ns.

A write to connection entry word 0 is held in a staging register, and the write to word 1 stores
the whole entry in one SRAM access and sets its written bit. A cell can therefore never see half
of a new entry. The frame logic is held in reset while ``spi_cs_n`` is high, and also until
``spi_cs_n`` has been seen high by the core clock since ``rst_n`` was released, so a frame that
spans the release of ``rst_n`` is never decoded from its middle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Clock
     - Period
     - Logic
   * - ``core_clk``
     - 10 ns
     - Rotators, banks, queue manager, header unit, registers, core sides of the FIFOs
   * - ``line_clk``
     - 20 ns
     - Port units, line timer, line sides of the FIFOs
   * - ``spi_sclk``
     - 100 ns
     - SPI frame logic and the held request word

The three clocks are mutually asynchronous, and each enters from its own pad. Signals cross between
them only through ``serval_sync`` (request, acknowledge, reset levels, the SPI arm flag), through
the FIFOs' Gray pointers, or as held words whose enable follows from a synchronized request.

``rst_n`` asserts every domain asynchronously and is released through a two-stage reset
synchronizer in the core and line domains. The core hold and the line hold are set by software in
``CONTROL``. The register port, the SPI bridge, the counters and the table access path are reset
by ``rst_n`` alone, so table writes and the clearing of a hold work while the switching logic is
held.

A core hold first stops admission and decisions and withholds scheduled copies that have not
started, then waits until every egress read pipeline, FIFO and pending-decrement register has
been empty for 256 consecutive core cycles. By then the last started cell has left ``tx_data``,
and every port's pending enqueue and decrement has had its slot, so the count of flushed cells is
exact. While the switching logic is held,
the table access path owns the SRAM ports of every table, so the tables can be written and read. Only then is the switching
logic reset, for at least 16 core cycles and until the core has seen the line ports in reset. Each
side of a FIFO is reset only from its own domain, and the other side's reset arrives as a
synchronized level. The switching reset enters the line domain through a ``serval_sync``, and the
level it gives resets the line ports and the ingress FIFOs' line sides. The line ports' reset
enters the core domain through another, and resets the egress FIFOs' core sides one cycle after
``line_held`` has closed the port in the egress rotator, so that no running core register sees a
FIFO leave the ready state between its clock edges. A line hold does not reset the ingress FIFOs,
so that it does not discard chunks of a cell received whole just before it. The ingress port instead writes no chunk 0 at the boundary where a line hold begins. The core
makes no decision for an egress port whose line side is held and starts no new copy for it. A copy
whose read-out had started is read to its end without credit, and its chunks are discarded, so the
port's FIFO holds no part of it when the hold is released. A line hold is applied and released at
egress cell boundaries. Ports accept no cell while the logic behind them is in reset, and resume at
the next ``rx_sync``.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Reset
     - Minimum
     - Why
   * - ``rst_n``
     - 100 ns
     - Assertion clears every flip-flop at once. The length covers the pad and five line cycles,
       so both reset synchronizers hold their release through at least two edges of their clock
   * - Core hold
     - 16 core cycles
     - Held further until the core has seen the line ports in reset, about 110 ns after the
       switching reset at the nominal clocks, so both sides of every FIFO are reset before the
       core sides leave it
   * - Line hold
     - one egress cell
     - Applied and released at cell boundaries
   * - ``spi_cs_n`` high
     - 100 ns
     - Three core cycles for the arm flag's synchronizer, and the frame logic's asynchronous reset

Test modes
----------

In ``test_mode`` the reset synchronizers pass ``rst_n`` directly and the clock gates are enabled by
``scan_en``. Scan chains are built per clock domain, so no chain crosses clocks and no lockup latch
is needed. Chain i enters on ``rx_data[i]`` and leaves on ``tx_data[i]`` through
``serval_scan_mux``, a kit multiplexer per bit selected by ``test_mode``, at most 32 chains. Clock
gates are explicit in the RTL as ``serval_clock_gate`` on ``sg13g2_slgcp_1``.

Clocking
--------

The line clock enters at the middle of the south edge, the core clock beside it. The line-clock
tree is built as a trunk up the central street to the spine and out to the four bands, balanced
across every ``line_clk`` register, so that the port registers lie within 600 ps of the mean
arrival of all of them. The insertion from the pad to every port flop must stay within 3.5 ns.

The insertion is bounded from below by hold at the pins. An ``rx_`` input changes 2.0 ns after the
clock at the pads at the earliest, and reaches its first flop through the input pad (0.16 ns at
the slow corner, rise) and its wiring, while the clock reaches the flop through its own pad and
the tree. Hold therefore needs

.. math::

   L \le t_{in,min} + 0.95\,d_{pad} + d_{wire} - 1.05\,d_{clock\,pad} - t_{hold} - 0.05

which is about 1.9 ns at the slow corner with no delay cell. The trunk aims at about 2 ns at the
slow corner, and delay cells placed at the port flops cover the rest on the ``rx_``, ``spi_`` and
scan-in paths. An ``spi_`` input may change at the clock edge itself (minimum input delay 0), so
its first flops always need delay cells for the SPI clock's insertion. Setup leaves
20 - 13.0 - 0.6 = 6.4 ns plus the insertion for the pad, the wire and the flop.

The SRAM read binds the core clock. At the slow corner the 1024x64 gives data 7.3 to 7.5 ns after
its clock, about 7.8 ns with the 5% derate, which leaves about 1.8 ns of the 10 ns period (less
0.3 ns of uncertainty) for the data wire, the capture register's setup and skew. The capture
registers therefore sit against the pin edge. The SRAM inputs need 1.05 ns of hold (0.85 ns on
the address) at the slow corner, more than a register at the pins gives, so the SRAM clock pins
are made to lead their pin registers by about 1 ns, which also widens the read path, and delay
cells cover what remains.

Port budgets
------------

Every signal port of ``serval_chip`` reaches ``serval_core`` through one pad, and the clocks enter
through ``sg13g2_IOPadIn`` pads of their own. The chip's budgets count from the clock at its pads,
and the partition's count from the clock at its own pins (pin timing, ``against = "pin"``). You get
a partition budget from a chip budget by moving it across the data pad and the clock pad. The
constraints in ``constraints/serval_core.common.sdc`` carry the results, and both mode files use
them.

Pad delays
~~~~~~~~~~

The delays were read from the kit's ``sg13g2_io`` Liberty at the slow corner (1.08 V, 125 C) and
the fast corner (1.32 V, -40 C) with OpenSTA's ``report_dcalc``. An input pad sees the board's
``sg13g2_buf_8`` and drives 50 fF at ``p2c`` (about 300 um of chip wiring and the core's pin). An
output pad is driven with a 0.2 ns transition at ``c2p`` and drives the board's 6 pF.

.. list-table:: Pad and driver delays (ns, rise / fall)
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - ``sg13g2_IOPadIn`` pad to p2c, data and clock pads
     - 0.163 / 0.747
     - 0.066 / 0.306
   * - ``sg13g2_buf_4`` A to X into 50 fF, the partition's driving cell
     - 0.244 / 0.213
     - 0.129 / 0.109
   * - ``sg13g2_IOPadOut16mA`` c2p to pad into 6 pF
     - 3.622 / 3.414
     - 1.567 / 1.216
   * - ``sg13g2_IOPadTriOut16mA`` c2p to pad into 6 pF
     - 3.758 / 3.641
     - 1.597 / 1.312
   * - ``sg13g2_IOPadTriOut16mA`` c2p_en to pad, enable
     - 3.753 / 3.488
     - 1.614 / 1.251
   * - ``sg13g2_IOPadTriOut16mA`` c2p_en to pad, disable
     - 2.096 / 2.664
     - 0.838 / 0.909

Note that 6 pF is beyond the output pads' own ``max_capacitance`` (2.1 pF for
``sg13g2_IOPadOut16mA``). The delay tables reach 15 pF, so the figures above are looked up, not
extrapolated.

Derivation
~~~~~~~~~~

The partition's inputs are driven by ``sg13g2_buf_4``, whose drive is closest to that of a
``p2c`` pin (1.2 to 1.6 ns/pF against 1.1 to 1.3 ns/pF), and the timer adds that cell's own delay
to every input. The input budgets therefore take the pad's delay less the driving cell's. Each
budget applies the 5% derates of sign-off, late on the data and early on the clock for the maximum
and the reverse for the minimum, and takes the worse edge and corner:

- input maximum = chip maximum + 1.05 (pad - driving cell) - 0.95 clock pad
- input minimum = chip minimum + 0.95 (pad - driving cell) - 1.05 clock pad
- output maximum = chip maximum + 1.05 (clock pad + pad)
- output minimum = chip minimum + 0.95 (clock pad + pad)

The clock pad counts with its rising edge. An output minimum is the value of
``set_output_delay -min``, so a positive figure lets the data change that long before the clock
edge at the partition's pin.

.. list-table:: Partition budgets (ns)
   :header-rows: 1

   * - Port group
     - Modes
     - Clock
     - Chip budget (min / max)
     - Pad delays
     - Partition budget (min / max)
   * - ``rx_data``, ``rx_sync``
     - func, shift
     - ``line_clk``
     - 2.0 / 13.0
     - ``sg13g2_IOPadIn``
     - 1.75 / 13.41
   * - ``tx_data``, ``tx_sync``
     - func, shift
     - ``line_clk``
     - 0.0 / 8.0 into 6 pF
     - ``sg13g2_IOPadOut16mA`` c2p
     - 1.21 / 11.98
   * - ``spi_cs_n``, ``spi_mosi``
     - func
     - ``spi_sclk``
     - 0.0 / 45.0
     - ``sg13g2_IOPadIn``
     - -0.25 / 45.41
   * - ``spi_miso``
     - func
     - ``spi_sclk``
     - 0.0 / 45.0 into 6 pF
     - ``sg13g2_IOPadTriOut16mA`` c2p
     - 1.30 / 49.12
   * - ``spi_miso_en``
     - func
     - ``spi_sclk``
     - that of ``spi_miso``
     - ``sg13g2_IOPadTriOut16mA`` c2p_en
     - 0.85 / 49.12
   * - ``spi_cs_n``, ``spi_mosi``
     - shift
     - ``spi_sclk``
     - 2.0 / 13.0 (tester)
     - ``sg13g2_IOPadIn``
     - 1.75 / 13.41
   * - ``spi_miso``
     - shift
     - ``spi_sclk``
     - 0.0 / 8.0 into 6 pF (tester)
     - ``sg13g2_IOPadTriOut16mA`` c2p
     - 1.30 / 12.12
   * - ``spi_miso_en``
     - shift
     - ``spi_sclk``
     - that of ``spi_miso``
     - ``sg13g2_IOPadTriOut16mA`` c2p_en
     - 0.85 / 12.12

The chip gives the SPI pads no budget in ``shift``, and the two rows marked "tester" propose the
strobes of the line ports for them, so that every data pad is timed alike while the tester shifts.
The chip's SDC must use the same figures in ``shift``.

``spi_miso`` launches on a rising edge of ``spi_sclk`` and the master samples it on the next rising
edge, so the output has a full period. Because ``spi_miso_en`` follows ``spi_cs_n`` through one
gate, the path between the two ports has 100 ns less 45.41 ns, 49.12 ns and 3.0 ns of uncertainty,
which leaves 2.47 ns for the gate and its wiring. Hold delay cells on ``spi_cs_n`` must therefore
sit on its branches to the registers, never ahead of that gate.

Ports without a budget
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``irq`` have no board timing. Both are asynchronous, so the partition bounds them
with ``set_max_delay 10.0 -ignore_clock_latency`` and removes their hold checks. ``test_mode`` and
``scan_en`` are held by case analysis in both modes.

Outputs are loaded with the largest ``c2p`` or ``c2p_en`` capacitance of their pad over the
corners plus 50 fF of chip wiring, which gives 90 fF on ``tx_data``, ``tx_sync`` and ``irq`` and
80 fF on ``spi_miso`` and ``spi_miso_en``.

Floorplan
---------

The floorplan is laid out from the data flow and is given in full, with every derived width and
position, in the core floorplan document (Core floorplan). The eight banks stand in two columns of
four either side of a central street, whose width carries the buses of two banks. A spine across
the middle holds the rotators, the header unit, the queue manager and their four SRAMs, with the
connection table toward the west and the queue manager's tables toward the east. Banks 2 to 5 face
the spine with their pins, banks 0, 1, 6 and 7 face the north and south bands. Port units sit
against their pads, and every partition pin sits on the edge facing its pad, in pad order.

The core is sized so that standard cells and macros fill 52% of it after the clock tree and
repair. With the first synthesized netlist (1.05 mm2 of cells, 0.19 mm2 more for scan, 20% for
the tree and repair, 2.45 mm2 of SRAM) that gives a core of 2,754 x 2,756 um, and a partition
outline of 2,774 x 2,778 um. The chip adds, on each side, 70 um of seal-ring offset, a 70 um bond
pad, the 180 um pad cell and an 18 um core ring of each supply with its spacing and offsets, so
the die is 3,527 x 3,531 um. The pad ring alone would need 2,665 um. The chip document (Chip
level) derives these terms.

Power
-----

The partition's grid is Metal1 rails, TopMetal1 stripes, which are its supply pins, and Metal5
straps over every SRAM crossing its Metal4 supply pins. The chip adds a core ring on TopMetal1 and
TopMetal2 joined to every supply pad, and TopMetal2 straps that join the partition's TopMetal1.
The 3% static drop per rail is split as 1% for the chip and 2% for the partition. The ring width
of 18 um follows from the chip's 1% at an estimated core power of 51 mW. The four core VDD pads and
four VSS pads each carry about 11 mA at that power, far below their DC electromigration limits.

Sizing
------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Plan (cells)
     - First synthesis
   * - Queue manager with 2,048 eligibility bits
     - 7,000
     - about 19,700
   * - Header unit
     - 800
     - about 1,300
   * - SPI, registers, reset control
     - 5,000
     - 5,424
   * - Port units, FIFOs, rotators, banks
     - 17,500
     - about 14,500 (generic)
   * - Hold delay cells at SRAM pins and line inputs
     - 700
     - 1,031 after the first clock tree (run cts-3)
   * - Total, logic cells without buffers and ties
     - 31,000
     - 37,616
   * - Total with buffers and ties
     -
     - 48,321

The totals are those of run place-5. The first synthesis was made at ``FIFO_DEPTH`` = 2 and at 3. Depth 3 adds about 2,700 logic cells,
so depth 2, nearer the planned size, is built. The queue manager exceeds its estimate because every
eligibility bit needs its own set and clear logic and two 256-way read trees select among them.

RTL freeze
----------

The RTL is frozen at commit e3c8018, the RTL that every layout of the first full pass was built
from. From here on, every change to ``rtl/`` names the report, review finding or failing test that
requires it. The first full pass set these outlines, which can join the limits as goals:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Outline
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - ``serval_chip`` die
     - 3,529
     - 3,535
     - 12.475
   * - ``serval_core`` partition outline
     - 2,776.80
     - 2,782.08
     - 7.725
   * - ``serval_core`` rows (core area)
     - 2,756.64
     - 2,759.40
     - 7.607

The partition's outline comes from the core floorplan of run place-5, and the die from it by the
chip's die formula (Serval-CSW chip, section Die size) in run chip-1.
