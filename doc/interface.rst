Serval-CSW interface
====================

Serval-CSW switches 64-byte cells between eight ingress and eight egress line ports. Software
programs a table of 256 connections over SPI, and every cell that arrives is written once into a
shared buffer of 1,024 cells, queued on its connection and sent on every egress port of the
connection's port map, with a new label in its header. This document gives everything that can be
seen at the chip's pins and registers. It is written for you as the integrator or verification
engineer, and the testbench checks the chip against it.

Pins
----

All line pins are sampled or launched on the rising edge of ``line_clk``. ``spi_mosi`` and
``spi_cs_n`` are sampled, and ``spi_miso`` is launched, on the rising edge of ``spi_sclk``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 70

   * - Pin
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 100 MHz
   * - ``line_clk``
     - in
     - 1
     - Line clock, 50 MHz, asynchronous to ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - Chip reset, active low, asserted asynchronously
   * - ``rx_data``
     - in
     - 32
     - Ingress nibbles, port p on bits 4p+3 to 4p
   * - ``rx_sync``
     - in
     - 1
     - Ingress cell sync, high with the first nibble of every cell, shared by all ports
   * - ``tx_data``
     - out
     - 32
     - Egress nibbles, port p on bits 4p+3 to 4p
   * - ``tx_sync``
     - out
     - 1
     - Egress cell sync, high with the first nibble of every egress cell
   * - ``spi_sclk``
     - in
     - 1
     - SPI clock, at most 10 MHz, low while idle (mode 0)
   * - ``spi_cs_n``
     - in
     - 1
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - SPI data in, MSB first
   * - ``spi_miso``
     - out
     - 1
     - SPI data out, MSB first, high impedance while ``spi_cs_n`` is high
   * - ``irq``
     - out
     - 1
     - Interrupt, active high level
   * - ``test_mode``
     - in
     - 1
     - Test select, held low in operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, held low in operation

Cell format
-----------

A cell is 64 bytes, carried as 128 nibbles on one port in 128 consecutive ``line_clk`` cycles. The
first nibble holds bits 511 to 508 of the cell, so every byte is sent high nibble first. The first
32 bits form the header. Header bits 31 to 8 are the label and bits 7 to 0 are passed through
unchanged. A cell whose label is zero is an idle cell, and so is a cell cut short before a nonzero
nibble of its label has arrived.

Internally the cell is eight chunks of 64 bits. Chunk k holds nibbles 16k to 16k+15, and chunk 0
bits 63 to 32 are the header.

Ingress
-------

The upstream device starts cells on all eight ports together. ``rx_sync`` is high in the cycle that
carries the first nibble of a cell, and cells may follow each other with no gap, in which case
``rx_sync`` is high every 128 cycles. A port that has received 128 nibbles waits for the next
``rx_sync`` and ignores ``rx_data`` until then.

An idle cell is discarded and counted nowhere. For every other cell the chip looks up the
connection entry at index label bits 7 to 0 (header bits 15 to 8). Label bits 23 to 8 are not
compared. The cell is then accepted or dropped, and every non-idle cell ends in exactly one of the
outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Outcome
     - Condition
     - Counted in
   * - accepted
     - received whole, connection usable, queue below its limit, buffer available
     - ``RX_CELLS``, ``CLASS_CELLS``
   * - invalid
     - the entry was never written since ``rst_n``, or its valid bit is 0, or its port map is 0
       while the connection holds no cells
     - ``RX_CELLS``, ``RX_DROPS``, ``DROP_INVALID``
   * - queue limit
     - the connection already holds ``QUEUE_LIMIT`` or more cells
     - ``RX_CELLS``, ``RX_DROPS``, ``DROP_LIMIT``
   * - no buffer
     - the port had no free buffer when the cell started
     - ``RX_CELLS``, ``RX_DROPS``, ``DROP_NO_BUFFER``
   * - runt
     - the cell was cut short by ``rx_sync`` before its 128th nibble, or by a line or core hold
     - ``RX_DROPS``, ``DROP_RUNT``
   * - held
     - the cell was received whole while a core hold was being applied (see Resets)
     - ``RX_CELLS``, ``RX_DROPS``, ``DROP_HELD``

Where several conditions hold, the cell counts as held, else no buffer, else invalid, else queue
limit. A cell that had no buffer and is then cut short counts as a runt only. A runt's first 127 nibbles
or fewer are discarded. The nibble that carries the early ``rx_sync`` is
the first nibble of a new cell.

A connection holds a cell from its acceptance until the cell has been read out for every port of
its copy set. The queue limit compares that number with ``QUEUE_LIMIT`` before the new cell is
added, so a limit of 0 drops every cell of the connection and a limit of 5 lets the connection hold
at most 5. A cell is judged within 240 ``core_clk`` cycles after it was received whole. A held
cell stops counting at some time between the start of its last copy on ``tx_data`` and 480
``core_clk`` cycles after that copy has left ``tx_data``, because the last read and its count
each wait for a slot, so a cell whose last copy ends in that window may or may not count against
the limit. A port finds no free buffer when
its last refill, tried every 120 ``core_clk`` cycles, found every buffer taken.

``FREE_BUFFERS`` counts the buffers that hold neither an accepted cell nor a cell being received
or waiting to be judged. A port's spare buffer, which holds no cell, counts as free.

Egress
------

``tx_sync`` is high with the first nibble of every egress cell. The first ``tx_sync`` is launched
by the 130th rising edge of ``line_clk`` after ``rst_n`` rises, the first edge after the rise
being edge 1. From then on ``tx_sync`` is high every 128 ``line_clk`` cycles, through core holds
and line holds, until the next ``rst_n``. The reset synchronizer may miss an edge that comes less
than its recovery time after ``rst_n`` rises, and the first ``tx_sync`` then comes with edge 131.
Every egress port sends a whole cell or an idle cell in every egress cell time. An idle cell is
128 zero nibbles.

A cell sent on port q has the header label replaced by the connection entry's ``NEW_LABEL``, read
when the copy is scheduled (see Ordering). Header bits 7 to 0 and the other 60 bytes are unchanged.

Each connection has a copy set, the port map that its cells are sent to. The copy set is the
entry's ``PORT_MAP`` at the moment the connection's first cell is accepted while it holds no
cells, and it stays fixed while the connection holds any cell. A new port map therefore takes
effect at the first acceptance after the connection has emptied. Every cell of the connection is
sent once on every port of its copy set.

Each egress port makes one scheduling decision per cell time of 240 ``core_clk`` cycles, serving
the connections that have cells for it in round-robin order of connection index, starting after
the connection it served last. A copy starts at an egress cell boundary after its cell was
received whole, and on a port that has no other copy waiting, within four line cell times of that.

The ports decide in turn in the order 0, 1, ..., 7, one every 30 ``core_clk`` cycles. Through an
idle switch the copies of one multicast cell therefore start on one egress cell boundary or on two
successive ones. In the second case the ports on each boundary are consecutive in the cyclic order
0, 1, ..., 7, 0 (such as ports 6, 7 and 0 on the later boundary and ports 1 to 5 on the earlier
one).

Throughput
----------

The chip accepts eight cells and sends eight cells in every 240 ``core_clk`` cycles at any mix of
unicast and multicast connections, so at the nominal clocks every port runs at full line rate with
no idle cell and no drop while no egress port is overloaded. A port that has become busy may send
one idle cell once while its latency settles.

Ordering
--------

The following rules hold where requests meet on one resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Cells of one connection on one egress port
     - Sent in the order of their acceptance
   * - Cells of one connection received on one ingress port
     - Accepted in arrival order
   * - Cells of one connection received whole in the same line cell on different ingress ports
     - Accepted in a free order
   * - Cells of different connections on one egress port
     - Sent in round-robin order of connection index, and the order between connections is free
       beyond that
   * - Acceptance and a scheduling decision on one connection in one cell time
     - Either order. A cell accepted after the decision waits for the next decision
   * - An SPI write to a connection entry whose cells are queued
     - ``NEW_LABEL`` applies to every copy scheduled after the write completes. ``VALID``,
       ``QUEUE_LIMIT`` and ``CLASS`` apply to cells judged after the write completes.
       ``PORT_MAP`` applies from the connection's next acceptance while it holds no cells.
       Queued cells are delivered
   * - A buffer freed and a buffer allocated in one cell time
     - A buffer is allocated only after its last read, so the freed buffer may serve the
       allocation and its contents are never read again
   * - A core hold or line hold written while an SPI access to a table is in progress
     - The access completes, and the hold takes effect as described under Resets
   * - Two SPI writes to word 0 and word 1 of different connection entries
     - Word 1's write stores the staged word 0, whatever entry it was written for

SPI frames
----------

A frame starts when ``spi_cs_n`` falls and ends when it rises. The chip samples ``spi_mosi`` on
each rising edge of ``spi_sclk``. Edge 1 carries the read bit (1 for a read), edges 2 to 16 the
15-bit word address, MSB first.

In a write frame, edges 17 to 48 carry the 32 data bits, MSB first. The write is carried out after
edge 48, and takes effect within 1 us of that edge.

In a read frame, edges 17 to 24 are turnaround and ``spi_mosi`` is ignored. The chip drives data
bit 31 on ``spi_miso`` from rising edge 24 until rising edge 25, and each further bit from one
rising edge to the next, so you sample data bit 31 at rising edge 25 and bit 0 at rising edge 56.
Outside that window ``spi_miso`` is driven low while ``spi_cs_n`` is low.

A frame that ends before its last edge does nothing, except that a read whose edge 16 was seen is
carried out and its data is discarded. Edges after the last are ignored. ``spi_cs_n`` must stay high
for at least 100 ns between frames. Start no frame until ``spi_cs_n`` has been high for 100 ns
after ``rst_n`` is released. What an earlier frame does is not specified. Writes to addresses that are not listed are ignored and
reads of them return 0.

Registers
---------

Addresses are word addresses. Every register is reset by ``rst_n`` alone, so its contents survive
a core hold and a line hold. Counters are 32 bits, count up, wrap, and are read only. Bits not
listed read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x53435357
     - Part identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x00000001
     - Bit 0 ``CORE_HOLD``, bit 1 ``LINE_HOLD``
   * - 0x0002
     - ``STATUS``
     - RO
     - 0x00000001
     - Bit 0 ``CORE_HELD``, bit 1 ``LINE_HELD``
   * - 0x0003
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Bit 0 ``DROP`` (a cell dropped, and a flush is not a drop), bit 1 ``RUNT`` (a runt), bit 2 ``NO_BUFFER`` (a port found no
       free buffer for its next cell)
   * - 0x0004
     - ``IRQ_MASK``
     - RW
     - 0
     - Same bits as ``IRQ_STATUS``
   * - 0x0005
     - ``FREE_BUFFERS``
     - RO
     - 1024
     - Buffers that hold no accepted cell, no cell being received and no cell waiting to be
       judged, 0 to 1024
   * - 0x0008
     - ``DROP_INVALID``
     - RO
     - 0
     - Cells dropped as invalid
   * - 0x0009
     - ``DROP_LIMIT``
     - RO
     - 0
     - Cells dropped at the queue limit
   * - 0x000A
     - ``DROP_NO_BUFFER``
     - RO
     - 0
     - Cells dropped for want of a buffer
   * - 0x000B
     - ``DROP_RUNT``
     - RO
     - 0
     - Runts
   * - 0x000C
     - ``DROP_HELD``
     - RO
     - 0
     - Cells dropped because a core hold was being applied
   * - 0x000D
     - ``FLUSHED``
     - RO
     - 0
     - Accepted cells discarded from the buffer by a core hold, counted once per cell
   * - 0x0010 + p
     - ``RX_CELLS[p]``
     - RO
     - 0
     - Non-idle cells received whole on ingress port p
   * - 0x0018 + p
     - ``RX_DROPS[p]``
     - RO
     - 0
     - Cells from ingress port p dropped, every cause
   * - 0x0020 + q
     - ``TX_CELLS[q]``
     - RO
     - 0
     - Copies read out for egress port q
   * - 0x0028 + k
     - ``CLASS_CELLS[k]``
     - RO
     - 0
     - Cells accepted on connections of class k, k = 0 to 3
   * - 0x1000 + 2i
     - ``CONN[i].WORD0``
     - RW
     - none
     - Connection entry i, word 0
   * - 0x1001 + 2i
     - ``CONN[i].WORD1``
     - RW
     - none
     - Connection entry i, word 1
   * - 0x2000 + c
     - ``QUEUE[c]``
     - RW
     - none
     - Queue table entry of connection c
   * - 0x3000 + w
     - ``DESC[w]``
     - RW
     - none
     - Descriptor word w
   * - 0x4000 + b
     - ``LINK[b]``
     - RW
     - none
     - Link and reference count of buffer b

``IRQ_STATUS`` bits are set by their events and cleared by writing 1. ``irq`` is high while any bit
of ``IRQ_STATUS`` and ``IRQ_MASK`` is set in both, within 100 ns of the change.

Connection table
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Word
     - Bits
     - Field
   * - 0
     - 23:0
     - ``NEW_LABEL``, written into the header of every copy
   * - 1
     - 7:0
     - ``PORT_MAP``, bit q set for egress port q
   * - 1
     - 9:8
     - ``CLASS``, selects the ``CLASS_CELLS`` counter
   * - 1
     - 25:16
     - ``QUEUE_LIMIT``, 0 to 1023 cells
   * - 1
     - 31
     - ``VALID``

Word 0 bits 31 to 24 and word 1 bits 15 to 10 and 30 to 26 read as 0. A write to word 0 of any
entry is held in a staging register and does not change the table. ``rst_n`` clears the staging
register to 0. A write to word 1 of entry i
stores word 1 and the staged word 0 into entry i in one table access, and marks entry i written.
A read returns the entry as stored. An entry that has not been written since ``rst_n`` reads
undefined data and is treated as invalid.

Queue manager tables
~~~~~~~~~~~~~~~~~~~~

These tables expose the queue manager's state for diagnosis and memory test. A write to them is
carried out only while ``STATUS.CORE_HELD`` is 1 and is ignored otherwise. A read is always carried
out. Their contents after a core hold are ignored by the queue manager, so writes while held have
no effect on switching. While ``STATUS.CORE_HELD`` stays 1, all 32 bits of a ``QUEUE`` or ``DESC``
word and bits 15 to 0 of a ``LINK`` word read back as written, so that you can test every bit of
the three memories. ``LINK`` bits 31 to 16 read as 0. Fields are given so that you can read a
queue's length.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Table
     - Bits
     - Field
   * - ``QUEUE[c]``
     - 9:0
     - Last cell of connection c
   * - ``QUEUE[c]``
     - 20:10
     - Cells held by connection c, valid only once the connection has accepted a cell since the
       last core hold
   * - ``QUEUE[c]``
     - 28:21
     - Copy set of connection c
   * - ``DESC[w]``
     - 9:0, 19:10
     - List positions of egress ports 2(w mod 4) and 2(w mod 4)+1 on connection w/4
   * - ``LINK[b]``
     - 9:0
     - Next buffer in the connection's list or in the free list
   * - ``LINK[b]``
     - 13:10
     - Copies of the cell in buffer b still to be read

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 100 ns
     - Resets everything except the table contents. ``CONTROL.CORE_HOLD`` is set, so the switch
       passes no cell until software has written the connection table and cleared it. Every
       connection entry becomes unwritten. ``tx_data`` and ``tx_sync`` are low while ``rst_n`` is
       low
   * - ``CONTROL.CORE_HOLD`` = 1
     - none, the chip holds the switching logic in reset for at least 16 ``core_clk`` cycles
     - Holds the switching logic (see below). Registers, counters, the SPI port and the table
       access path keep working
   * - ``CONTROL.LINE_HOLD`` = 1
     - one egress cell time
     - Holds the line ports (see below)
   * - ``spi_cs_n`` high
     - 100 ns
     - Resets the SPI frame logic

A core hold is applied in three steps. Once the write of ``CORE_HOLD`` = 1 has reached the core,
the chip makes no scheduling decision, and a cell received whole from then until the switching
logic is reset is dropped as held. A cell received whole before that may still be accepted.
Copies whose read-out has started finish on ``tx_data``, and a copy that was scheduled but not
started is not sent. Once the last started copy has left ``tx_data``, at most three egress cell times after
the write, the switching logic is reset and ``STATUS.CORE_HELD`` reads 1. The
accepted cells still in the buffer are discarded then and counted in ``FLUSHED``, and a cell
being received then is a runt. A cell of which 32 nibbles or fewer had arrived then may instead be
discarded without being counted. The ingress ports stop up to four ``line_clk`` cycles after the
switching reset, so a cell cut short inside its first 16 nibbles in that time still counts as a
runt. While the switching logic is held in reset, which is also the state
after ``rst_n``, the ingress ports accept nothing and count nothing, and egress ports send idle
cells. A hold whose write has reached the core always runs to the switching reset, even if
``CORE_HOLD`` is cleared first, and is then released. When ``CORE_HOLD`` is cleared, the queues are
empty, all 1,024 buffers are free, and ingress ports accept cells from the next ``rx_sync``.
``STATUS.CORE_HELD`` reads 0 within 1 us of the write, or of the switching reset if that comes
later.

A line hold takes effect at the next egress cell boundary, so ``tx_data`` carries only whole cells
or idle cells. From then on ingress ports accept nothing (a cell being received is a runt), egress
ports send idle cells, and ``tx_sync`` goes on. The chip makes no scheduling decision for a held
port, so cells queue for it and meet their limits. A copy that was being read out when the hold
took effect is read to its end and discarded. The hold is released at the first egress cell
boundary after ``LINE_HOLD`` is cleared, and ingress ports then accept cells from the first
``rx_sync`` sampled at or after the ``line_clk`` edge that launches that boundary's ``tx_sync``. A cell cut by a line hold is counted as a runt by the time the first cell after the
hold has been received whole. A cell of which 16 nibbles or fewer had arrived when the hold took
effect is discarded without being counted. ``STATUS.LINE_HELD`` reads 1 while the hold is in
effect.

After ``rst_n`` rises, the first SPI frame can start once ``spi_cs_n`` has been high for 100 ns,
and the first cell is accepted at the first ``rx_sync`` after ``CORE_HOLD`` is cleared.

In functional operation ``core_clk`` and ``line_clk`` run without a stop from before ``rst_n``
falls for as long as the chip is used. The chip has no clock-stop mode, and what it does after
either clock has stopped while ``rst_n`` is high, including its response to ``spi_sclk`` edges of
frames to other devices on a shared SPI bus, is not specified.

Test modes
----------

``test_mode`` high selects test operation. The reset synchronizers then pass ``rst_n`` directly,
the clock gates are enabled by ``scan_en``, and ``tx_data[i]`` carries the output of scan chain i.
With ``scan_en`` high the chains shift on the rising edge of their own clock, with scan chain i
entering on ``rx_data[i]``. Every clock pin is driven at 20 MHz in shift. Chains are built for each
clock separately, so a chain is clocked by ``core_clk``, ``line_clk`` or ``spi_sclk``. The list of
chains, their clocks and lengths is delivered with the netlist.
