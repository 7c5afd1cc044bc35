Design review
=============

The architecture plan was reviewed against the requirements before design work began. Each finding
below was shown by a concrete case, fixed in the specification, and is covered by the testbench run,
own check or sign-off item named in its last column. Runs are those of the testbench (Serval-CSW
testbench plan). The final run that covers every row for release 1.0 is clean-8 (commit ffe6852, the
flow and design of 582aa31; Runs, section clean-8), with the chip's sign-off run made again on its
build (Runs, section chip-9, SIGNOFF PASS at the chip with the same figures): every testbench run
passes on the RTL (sign-off's bench group at both levels) and on the final netlists of the partition
and the chip (the gatesim group, 24 of 24 items at each level). For the RTL of commit 746e90b,
clean-10's partition run passed the bench and gatesim groups and ``make bench`` passed with its
reset checks (Runs, sections runts-resets and clean-10), and clean-11's runs passed the bench and
gatesim groups at both levels (24 of 24 items each) and ``make bench`` (Runs, section clean-11). ``make xcheck`` and ``make bench`` run in
``make signoff``'s own checks from commit 0e1e913. A second reading of the plan gave cases S1 to S4.
The fix of S1 changed the queue manager to per-port list positions, and the changed design was
reviewed again in the same way (A1 to A9).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight egress ports share ``tx_sync``, so the last chunks of eight copies are read two cycles
       apart. One waiting decrement loses the other seven, buffers never return, and after about
       1,000 cells every cell is dropped. Pipelined decrements of one buffer read a stale count
     - high
     - One pending-decrement register per egress port, emptied in that port's own slot of the
       cell time
     - run ``multicast``: 2,000 cells to all eight ports, then ``FREE_BUFFERS`` = 1024; the
       eight-decrement burst in the message model
   * - R2
     - One decision per 240-cycle cell time against one cell sent per 256 core cycles makes a
       backlogged port take 16 copies for every 15 it sends, and held buffers escape the limit
     - medium
     - One next-copy register per egress port; a decision is taken only while it is empty, and the
       label is read in the same cell time
     - run ``backlog``: one port backlogged for 100 cell times, decisions equal cells sent plus at
       most one, no idle cell
   * - R3
     - With a line cell of exactly 240 core cycles the line keeps one phase against the cell
       timer, so slot collisions at other phases are never seen
     - low
     - The throughput run repeats over 16 start offsets across a cell time and reports the worst
     - run ``throughput`` (``FIGURE cell_cycles``, goal 240); run ``backlog`` at 50 MHz counts
       drops and idle cells
   * - R4
     - With one buffer per ingress port the next buffer is known only after the enqueue that
       follows chunk 7, so at depth 2 six of eight ports lose a chunk of every back-to-back cell
     - high
     - Two buffers per ingress port, the fill buffer and a spare refilled within one cell time; a
       refill that finds no buffer drops the port's next cell
     - run ``ppm``: back-to-back cells with ``line_clk`` 100 ppm fast and slow; the assertion on a
       write to a full FIFO in ``serval_async_fifo``
   * - R5
     - Table slots and SRAM wrappers belonged to the logic in soft reset, so a table access while
       the core was held never completed and the SPI port hung
     - high
     - The register port, the SPI bridge and the table access path are reset by ``rst_n`` alone
     - run ``spi``: each hold set, every table window written and read back, the hold cleared over
       SPI, then traffic
   * - R6
     - A release of ``rst_n`` between SCLK edges 4 and 5 of a read of word 0x0002 makes address
       bit 11 the read bit and writes zero to word 0x0020
     - high
     - A frame is decoded only if ``spi_cs_n`` has been high since ``rst_n`` was released
     - run ``spi_reset``: ``rst_n`` released before each SCLK edge of a read and of a write frame
   * - R7
     - The connection table holds power-up values after ``rst_n``, so a cell on label 0x37 in the
       first cell time could go to random ports, and the enqueue decision is unknown in simulation
     - medium
     - ``rst_n`` sets ``CORE_HOLD``; a 256-bit written-entry vector makes every unwritten entry
       invalid
     - run ``resets``: a cell on every label after the release, each dropped as invalid; the
       four-state check (``make xcheck``: no unknown control output after reset)
   * - R8
     - A core soft reset during chunk 4 of an egress cell cleared the line-side pointers, so 40
       bytes of a live cell were followed by stale data. A line reset let the core dequeue into
       ports that discard
     - medium
     - Holds take effect at cell boundaries after started egress cells finish; each FIFO side is
       reset from its own domain and held by the other's synchronized reset; no credit to a port
       whose line side is held
     - runs ``holds`` and ``resets``: each hold at 16 of the 128 nibble positions, alone and
       together, only whole or idle cells on ``tx_data``, every cell delivered or counted. The
       reset checks of ``make bench`` in every run: each FIFO side's reset changes only at an
       edge of its own clock, and an egress FIFO leaves the ready state only after ``line_held``
       has closed its port
   * - R9
     - With pin timing at the slow corner the earliest ``rx_data`` edge reaches its flop at about
       2.2 ns while the clock arrives at up to 3.7 ns, so hold fails by about 1.4 ns on every
       ``rx_`` pad, and ``spi_`` inputs fail with any insertion above 0.3 ns
     - medium
     - The line-clock trunk aims at about 2 ns at the slow corner; delay cells at the port flops
       cover the rest on ``rx_``, ``spi_`` and scan-in paths
     - hold in ``func`` and ``shift`` at the slow and fast corners after the clock tree, both
       levels. On the routed partition (run so-core-2) one scan-in path misses, ``rx_data[11]`` to
       ``u_ingress_rotator.g_port[1].input_q[2]/SCD`` by 0.024 ns in shift at the slow corner, and
       no functional ``rx_`` or ``spi_`` path does; the chip (so-chip-1) meets hold at every pad.
       The partition still misses hold on 56 to 118 register paths from clock-branch skew
       (signoff/pending). With the gated-tree fix (run gate-1, and clean-5, a full ``make signoff``
       with the same partition) hold passes at the slow corner in both modes, none of the 4
       typical and 43 fast misses is on an ``rx_``, ``spi_`` or scan-in path, and the chip's slack
       group passes at every corner in both modes. In clean-6 hold passes at the typical (+0.031
       ns) and fast (+0.037 ns) corners; the one slow-corner miss (-0.040 ns) is on a bank's write
       data to its SRAM, not on a port or scan-in path, and the chip's slack group passes at every
       corner in both modes. In clean-7, with the repair after the ECO's route, hold passes at
       every corner in both modes (+0.100 ns slow, +0.105 ns typical, +0.037 ns fast), and so
       does flat timing across both levels (hold +0.011 ns at the fast corner)
   * - R10
     - The 1024x64 needs 1.05 ns of hold on its inputs and 0.85 ns on the address at the slow
       corner, more than a register at the pins gives, on about 760 pins
     - low
     - The SRAM clock pins lead their pin registers by about 1 ns, which also widens the read
       path, and delay cells cover what remains; the sizing has a row for them
     - hold at the SRAM pins after the clock tree; cell count against the sizing table. The routed
       SRAMs lead their pin registers by 0.91 to 1.04 ns (run cts-7), and no SRAM input is among the
       hold misses of so-core-2 at any corner, nor of gate-1 and clean-5. Open in clean-6 on one
       pin: ``g_bank[0]``'s ``A_DIN[40]`` misses by 0.040 ns at the slow corner, where the SRAM's
       hold time grows as the data slew shrinks; the repair after the ECO's route met it on full-2's
       database (post-route-3) and in clean-7, where no SRAM pin misses hold at any corner
   * - R11
     - The core plus 320 um a side puts the pad row on the partition's edge, with no room for the
       chip's core ring
     - low
     - The die adds the ring's widths, spacing and offset on each side, with the ring width
       derived from the 1% chip drop
     - the chip floorplan stage in CI, which builds the die from these terms and stops on a pad
       or ring fault; the chip's grid and ir items pass (clean-5: 0.642% chip and 0.294%
       partition drop; clean-7: both pass, 0.655% chip and 0.356% partition drop), and the supply
       pads' own check (``make check-power-pads``) passes in clean-7 with a worst margin of 17.5
       times the pads' and ring's DC limits at 74.15 mW
   * - R12
     - Sign-off holds port registers within 600 ps of the mean arrival of all ``line_clk``
       registers, not of the port registers alone
     - low
     - The limit is stated that way and the line-clock tree is balanced across all its registers
     - the port-skew item of ``signoff run`` at both levels and ``make check-line-clock``. Open
       on the routed partition of the earlier tree: 0.882 ns of skew and 3.94 ns of insertion at
       ``g_rx[5].u_port.nibble_q[0]`` (so-core-2, own-1, clean-2). With the line-clock trunk
       (trunk-1): sign-off's clocks group passes at the partition (port registers -0.343 to
       +0.086 ns from the mean at the slow corner) and the own check passes at both levels
       (3.223 ns at most from the pad). In clean-5, a full sign-off run, the clocks group's port
       skew passes at both levels (-0.327 to +0.080 ns) and the own check gives 2.810 to 3.217 ns
       from the pad. In clean-6 the clocks group passes at both levels (at most 0.265 ns from the
       mean at the slow corner) and the own check gives 2.883 to 3.333 ns from the pad, as it does
       in clean-7
   * - S1
     - A backlogged multicast connection on ports 0 and 1 with unicast traffic on each makes the
       slower port hold the connection's head. Both ports idle with cells queued, and the
       connection loses two fifths of its cells at its limit
     - high
     - Each egress port keeps its own position in every connection's list; cells are freed by
       reference count
     - run ``backlog`` (the head-of-line case: 83 cells of the multicast connection delivered on
       both ports, no idle cell); runs ``workload`` and ``throughput``; the message model
   * - S2
     - A cell cut short by an early ``rx_sync`` never gets chunk 7, so its buffer is never freed.
       One event on the shared sync loses eight buffers
     - high
     - A chunk 0 before chunk 7 aborts the unfinished cell, counts a runt and restarts in the same
       buffer
     - runs ``sync`` and ``drops``: early ``rx_sync`` on all ports at eight positions, every
       runt counted; the message model (cut cells followed by idle cells)
   * - S3
     - A 45-bit connection entry takes two 32-bit SPI writes, and a cell between them sees half an
       entry marked written
     - medium
     - Word 0 is staged; the write of word 1 stores the whole entry in one SRAM access and marks
       it written
     - run ``drops`` (the staged-entry case: cells between the two writes of a new entry dropped
       as invalid, a live entry's copies carry the whole old or the whole new entry)
   * - S4
     - ``spi_miso`` on a push-pull pad drives the shared line while another device is selected
     - medium
     - ``sg13g2_IOPadTriOut16mA`` on ``spi_miso``, enabled while ``spi_cs_n`` is low
     - run ``spi``: a second device on the bus, reads from both
   * - A1
     - A line hold during a copy's read-out stopped the read for want of credit. After the release
       the port sent chunks 2 to 7 of that copy and 0 and 1 of the next as one cell, two chunks out
       of step from then on
     - high
     - A held port's started copy is read to its end without credit and discarded, and its pending
       decrement is loaded as usual; the next copy waits for the release
     - runs ``holds`` (line hold at 16 nibble positions, at most one lost copy per port, order
       kept)
   * - A2
     - A cell accepted on an emptied connection was linked behind the last cell, which is already on
       the free list, so the free list was cut and a buffer handed out twice
     - medium
     - The new cell is linked only when the connection holds cells
     - run ``multicast`` (``FREE_BUFFERS`` back to 1024); the message model
   * - A3
     - The free list had only a head register, so an empty list could not be recognized and a refill
       popped a buffer still queued
     - medium
     - An 11-bit count of the free list; a pop only while it is non-zero
     - run ``drops`` (buffer exhaustion, then recovery)
   * - A4
     - A core hold with a copy already scheduled: a busy port sent it after the hold, and on an idle
       port the 64-cycle wait could start before the copy reached its FIFO, so the reset cut it
     - medium
     - Scheduled copies that have not started are withheld; the wait needs every egress read
       pipeline and FIFO empty for 64 consecutive cycles
     - runs ``holds`` (core hold at 16 nibble positions, only whole or idle cells)
   * - A5
     - The plan did not say that the table ports work while the switching logic is held, so after
       ``rst_n`` no table access might complete
     - medium
     - While held, the table access path owns every table's SRAM port and needs no slot
     - run ``spi`` (table windows under each hold)
   * - A6
     - Chunk 0 of successive cells can reach the core 240 cycles apart, not 256, leaving the spare
       refill no slack
     - low
     - Each port's enqueue and refill recur every 120 cycles
     - run ``ppm`` (back-to-back cells, line clock fast)
   * - A7
     - An empty port map on a connection that still holds cells was accepted by the plan and invalid
       by the interface
     - low
     - The interface calls such a cell invalid only while the connection holds no cells
     - run ``drops``
   * - A8
     - The queue limit and no-buffer outcomes were stated at instants that the design samples up to
       a cell time earlier or later
     - low
     - The interface gives the window of 240 core cycles and defines what ``FREE_BUFFERS`` counts
     - run ``drops``
   * - A9
     - A cell cut by a core hold was never counted as a runt, and a cell finished during the drain
       had no defined outcome
     - low
     - The cut cell is counted as a runt; a cell received whole during the drain is dropped as held
     - runs ``holds`` and ``resets`` (``DROP_RUNT``, ``DROP_HELD``, ``FLUSHED``)
