Serval-CSW testbench
====================

The chip testbench drives the pins of ``serval_chip`` and checks everything that leaves them
against a cell-level reference model. It is written from the interface specification alone and
never looks inside the design, so the core partition is tested where it stands as
``dut.u_core``. Only ``tests/run_bench.sh`` adds the reset checks of
``tb/serval_reset_checks.sv``, which are bound into the core (see Reset checks). The top module
is ``serval_tb`` in ``tb/serval_tb.sv``. The second SPI device on the shared bus is
``serval_spi_peer`` in ``tb/serval_spi_peer.sv``, and the model is the package ``serval_model``
in ``model/serval_model.sv``.

Running the bench
-----------------

Verilator builds the bench with ``--binary --timing`` together with the RTL and the PDK's SRAM
(``FUNCTIONAL``), pad and standard-cell models. ``tests/run_bench.sh`` builds once under
``build/sim/bench`` (or ``BENCH_BUILD``) and runs every entry below from the checkout root, with
``+period_ns=<core_clk period>`` appended last, as sign-off does. It prints each run's verdict and
time and ends with ``N passed, M failed``. Arguments select runs by part of their name
(``tests/run_bench.sh holds``), and ``RTL_FILES`` replaces the list of design files.

A run ends with ``BENCH PASS`` when no check failed, and otherwise with ``BENCH FAIL`` after a
summary of the errors by kind. The first three errors of each kind are printed in full. Every run
has a watchdog (4 ms of simulated time, 6 ms for the drops and resets runs and 8 ms for the
multicast run),
and a run stops early after 300 errors. A second watchdog ends a run that has completed no line
command, SPI frame or checkpoint for 400 us of simulated time, so that a stalled run fails with a
message in a few seconds, well inside the CPU time that sign-off gives a run. ``+seed=N`` seeds the
traffic, the start states and the sampled positions.

How the checks work
-------------------

The bench sends cells whose 60 bytes of payload are derived from a unique cell number, so that
every egress cell identifies its ingress cell and any corrupted, cut or merged cell is found. In
every other cell one of chunks 1 to 7 holds zero in the 24 bits where chunk 0 carries the label,
so a core that takes a later chunk for the chunk 0 of an idle cell cuts the cell and is found.
Connection entries get a new label that differs from every other entry's in all three bytes. Most
runs use a few fixed connections (unicast 0x10 to 0x17, multicast 0x40 to 0x45). The workload
run adds 32 connections spread over every group of 16 indices and every low nibble, two in each
group, of which 24 are unicast (three to each port) and 8 multicast. The filler connections, one
per group and never written, carry cells that keep an otherwise idle ingress port busy and are
dropped as invalid.

The model records each ingress cell with the set of outcomes that the specification allows for
it. Most cells have one (accepted, invalid, runt and so on). Cells near a hold, a table write, a
queue limit or buffer exhaustion can have several, because the specification leaves the exact
cycle open.

Each egress cell is checked when its 128th nibble arrives. It must be a whole idle cell or a whole
copy of a cell that may have been accepted, on a port of its copy set, once per port, with the
connection's ``NEW_LABEL`` and the original header bits 7 to 0 and payload. Copies of one
connection on one port must follow the order of the line cells in which the cells were received
whole. Cells of one connection received in the same line cell on different ports may leave in
either order. At checkpoints, with the line idle and the chip drained, the bench reads the
counters over SPI and the model searches for an assignment of the open outcomes that gives
exactly the counter increments seen. Every outcome adds one to a single drop counter or to none,
so the drop counters are decided as a matching of cells to counter increments, by Hall's
condition on each set of the six counters. A port's ``RX_CELLS`` or ``RX_DROPS`` that rose by
more than the cells sent on the port fails at once, before the search. A light checkpoint reads
the six chip-wide drop counters, a full one every counter. Both read ``FREE_BUFFERS`` (which
must be 1024 once drained) and ``IRQ_STATUS``, check the ``irq`` pin against ``IRQ_MASK`` 100 ns
later, and clear the status. Both also read ``QUEUE[c]`` of every connection that has sent a copy since its entry was
last read, and its held-cell count (bits 20 to 10) must be 0. Only copies that start after the
last core hold was cleared count, because the count is valid only once the connection has
accepted a cell since that hold. A core hold or ``rst_n`` therefore clears the set of
connections to read.

Further checks run all the time:

- ``tx_sync`` comes first with the 130th rising edge of ``line_clk`` after ``rst_n`` rises, and
  every 128 line cycles from then on. The 131st edge is also accepted when ``rst_n`` rose less than
  1 ns before an edge. ``tx_data`` and ``tx_sync`` are low while ``rst_n`` is low. ``tx_data``
  stays low from the release of ``rst_n`` to the first ``tx_sync``, since the switching logic is
  held then and the egress ports send idle cells.
- A copy starts at an egress cell boundary after its cell was received whole. Where the run
  enables it, a copy on a port that had no other copy waiting starts within four line cell
  times of that.
- Once a core hold has reached the core, no copy starts on a later boundary than the first one
  until the hold is cleared.
- Each line hold can cost each port at most the one copy that was in read-out where the hold took
  effect, and ``TX_CELLS`` counts that copy.
- The cells of a connection in one line cell are accepted in the number that its queue limit
  leaves, given the cells that the connection may have held when they were judged.
- Where enabled, a connection that waited since before another connection's last turn on a port
  is served before that connection's next turn (round robin). A connection that was served on the
  port in between has had its turn, whichever of its cells was sent.
- ``spi_miso`` is driven low while ``spi_cs_n`` is low outside the read data window. A weak
  keeper on the bench side changes level after every frame, so a chip that drives ``spi_miso``
  while deselected is seen.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - What it checks
     - Review finding
   * - ``+test=workload``
     - Every ingress port at line rate for 120 line cells, each line cell covering every egress
       port once with a random mix of unicast and multicast copy sets drawn from the 32 spread
       connections, so that many labels interleave on every egress port (other ingress ports
       send idle cells). Every copy, its label and order, no idle egress cell once settled,
       latency, round robin and every counter. Then 48 line cells in which every idle ingress
       port sends a filler cell or a second cell of a connection that another port carries in
       the same line cell, with gaps of 1 to 60 line cycles after every sixth. Then a limit of 3
       to 6 on one connection per egress port and eight cells of it in one line cell, of which
       exactly the limit must be accepted. Then the edge-group case (see below). This run gives
       the activity for power.
     - R4
   * - ``+test=throughput``
     - Line cell of exactly 240 core cycles (``line_clk`` period 240/128 of ``core_clk``), every
       port in and out, at 16 phases 15 core cycles apart. Prints ``FIGURE cell_cycles N``, the
       worst core cycles per eight cells in and eight out over four settled cell times per phase.
       Fails above 240, on any drop or on an idle cell in a measured window.
     - R3
   * - ``+test=backlog``
     - Nominal clocks. Ingress ports 0 and 1 feed one connection to port 0 (limit 32) for 104
       line cells while ports 2 to 7 carry a permutation. ``TX_CELLS[0]`` stays within one of the
       cells sent on port 0, the queue table shows at most 32 cells held, port 0 and ports 2 to 7
       send no idle cell, and only the backlogged connection drops. Then the head-of-line case
       (see below).
     - R2, R3
   * - ``+test=multicast``
     - 100 cells from one port multicast to all eight ports at line rate. Then the idle multicast
       case (see below). Then every ingress port on two connections to all eight ports with a
       limit of 4 for 238 line cells (2,004 cells in all). Then idle, and ``FREE_BUFFERS`` must
       read 1024.
     - R1
   * - ``+test=ppm``
     - The workload mix on the fixed connections with back-to-back cells on every ingress port
       (filler cells on the ports that the mix leaves idle) and ``line_clk`` 100 ppm fast for 72
       line cells, then 100 ppm slow for 60. No corrupted or lost cell and no idle cell once
       settled.
     - R4
   * - ``+test=drops``
     - Invalid cells (unwritten entry, ``VALID`` 0, ``PORT_MAP`` 0), a limit of 0, runts cut by
       an early ``rx_sync`` at nibbles 40, 3 and 127, six cells in one line cell on a connection
       with a limit of 5, eight cells per line cell on it, buffer exhaustion from 190 line cells
       of 8 cells into two ports, the flush of the full buffer by a core hold and held cells.
       ``irq`` follows ``IRQ_STATUS`` with ``IRQ_MASK`` set to each bit and to 0. The
       staged-entry case (see below) follows the first checkpoint, and the runt-burst case (see
       below) ends the run.
     - R1
   * - ``+test=spi``
     - Reset values, unlisted addresses, read-only registers, ``IRQ_STATUS`` write one to clear,
       connection entries with reserved bits, the word 0 staging register, every bit of the queue,
       descriptor and link windows while ``CORE_HELD`` and a write ignored while not. Both
       holds, then each alone: program and read back the tables, clear the hold over SPI, pass
       traffic. The second SPI device is read between frames.
     - R5
   * - ``+test=spi_reset``
     - ``rst_n`` released before each of the 56 edges of a read frame and each of the 48 edges of
       a write frame. Nothing is written and the next frame decodes. A write cut at edge 47, a read
       cut at edge 16 and a write with extra edges.
     - R6
   * - ``+test=holds +seed=1``, ``+test=holds +seed=2``
     - ``LINE_HOLD``, ``CORE_HOLD`` and both, each asserted with the ingress cell at eight nibble
       positions per run (seed 1: 0, 5, 7, 64, 127 and three random ones; seed 2: 1, 6, 15, 17, 126
       and three random ones), so 16 positions of the 128 are covered. Only whole or idle egress
       cells, and every cell delivered or counted. A cell and a frame in the first cycle that the
       specification allows after each hold ends.
     - R7, R8
   * - ``+test=resets +seed=3``
     - ``rst_n`` low for exactly 100 ns in mid traffic at six phases against ``core_clk`` and
       ``line_clk`` after a random stretch of traffic, with a cell on every ingress port in every
       line cell. A frame 100 ns after the release, a cell at the first ``rx_sync``, reset
       values, then a cell on every one of the 256 labels once ``CORE_HOLD`` is cleared with no
       entry written (all invalid). Each soft reset at its minimum length (two back-to-back
       frames) in mid traffic, alone and together, and ``rst_n`` during both holds. Then eight
       resets that fall and rise 0.1 ns before or after a rising edge of ``line_clk`` or
       ``core_clk``, with a permutation on every port running through the reset, the release
       of ``CORE_HOLD`` and four line cells after it. Every cell accepted after each release must
       leave before the next reset.
     - R7, R8
   * - ``+test=sync``
     - Idle cells and noise on ``rx_data`` while waiting for ``rx_sync``, gaps between cells, a
       missing ``rx_sync`` (the cell is ignored), and an early ``rx_sync`` on every port at
       nibbles 1, 5, 6, 7, 16, 64, 100 and 127. Then 40 back-to-back runts of 8 nibbles, every
       fifth of 9, on every port, each of which must count as a runt. They follow each other
       faster than the core takes chunk 0s, at every phase against its frame.
     -

The runs simulate about 21.6 ms together. On the RTL they take about 30 s of wall time in all on
a build machine shared with other jobs (load about 5 on 15 cores), within the 40 s that sign-off
allows. The ``drops`` and ``resets`` runs take longest (about 6 and 5 s) because they simulate 4 ms
each, most of it SPI frames that read counters and program the table again after each ``rst_n``.

Directed cases
~~~~~~~~~~~~~~

Five directed cases run inside other runs.

The edge-group case ends the ``workload`` run. Connections 0 to 15 and 224 to 255 are written
again as unicast, entry number i of the list going to port i mod 8. Only word 1 of each entry is
written, after a single word 0, so all of them take the staged label. Each line cell then carries
one cell to every egress port and is followed by an idle line cell, so that a port usually has
a single connection with cells when it decides. The list is sent upwards and then downwards, so
that the round-robin search meets a lone connection in every position of groups 0, 14 and 15,
both after its pointer and after a wrap. Every cell must leave once, on the port of its
connection, and every connection must send exactly its two cells.

The head-of-line case ends the ``backlog`` run. Multicast connection 0x48 (limit 16) feeds
egress ports 0 and 1, and unicast connections 0x49, 0x4B and 0x4D feed port 0 and 0x44, 0x4A
and 0x4C port 1. The case starts with six cells of 0x48 in one line cell, then sends seven
windows of eight line cells. In each window the three cells for port 0 arrive in the first line
cell, the three for port 1 in the third, and five cells of 0x48 in the last five, so each port
is loaded with exactly eight cells per window. The unicast cells put the two ports at
different positions in 0x48, and neither port may wait for the other to catch up. From the second
window on, ports 0 and 1 must send no idle cell (48 line cells), and every cell of the case must
leave on every port of its map, so no cell may be dropped.

The idle multicast case follows the first checkpoint of the ``multicast`` run. Ingress ports 0
to 7 in turn send 24 single cells on connection 0x40 (all eight egress ports), each followed by 4
to 5 idle line cells, so that the switch is empty before every cell and the cells meet the cell
time and the egress cell boundary at many phases. The copies of each cell must start on all eight
ports, on one boundary or on two successive ones, and the ports on each boundary must be
consecutive in the cyclic order 0 to 7. Decisions in another order (such as 0, 5, 2, 7, 4, 1, 6,
3) break this whenever a cell puts 2 to 6 ports on the earlier boundary, so the case fails if no
cell did. It prints how many cells put 1 to 8 ports on the earlier boundary and the range of the
time from the last nibble of a cell to the launch of its first copy.

The runt-burst case ends the ``drops`` run, once at the nominal clocks and once with ``line_clk``
at 240/128 of the ``core_clk`` period. Connections 1 to 8 are valid, one per ingress port, each to
another egress port, and every label has bit 20 set, so a cell is not idle from its first nibble.
All eight ports send k cells of L nibbles in a row, each cut by the next ``rx_sync``, and then a
whole cell, for every k of 1, 2, 3, 5 and 8 and every L of 1 to 8, 16, 17 and 40. After each
burst ``DROP_RUNT`` must have risen by exactly 8k. Over the 55 bursts every ``RX_DROPS`` must rise
by 209 and every ``RX_CELLS`` by 55, ``DROP_RUNT`` by 1,672, and every whole cell must leave on
its egress port.

The staged-entry case follows the first checkpoint of the ``drops`` run. Ingress port 0 sends a
cell on entry 5, which has never been written, and port 1 a cell on entry 6 (port 4) in every
line cell. Word 0 of entry 5 is written, and word 1 (valid, port 5, limit 8) 1.5 line cells after
that frame ends. Every cell of entry 5 received whole before the 48th edge of the word 1 write
must be dropped as invalid, and every one received more than 1 us after it must leave on port 5
with the new label. A cell received in the microsecond between may be dropped, or leave on port 5
with the new label. Word 0 of entry 6 is then written with a new label and, a line cell later,
word 1 with port 6. No copy of entry 6 may start with the new label before the 48th edge of the
word 1 write, and every copy on port 6 must carry it. After six idle line cells, so that entry 6
has emptied, its cells must leave on port 6 alone with the new label. The case fails if no cell
of entry 5 arrived between its two writes, no old copy of entry 6 started between its two
writes, or a step sent nothing.

Reset checks
------------

``tests/run_bench.sh`` (``make bench``, part of ``make signoff``'s own checks) binds
``serval_reset_checks`` into ``serval_core`` in every run. Sign-off's bench group does not, because
its bench may not reach inside the design. The checks stop the run with an error when one fails.

- An egress FIFO's core side (``tx_fifo_ready``) may leave the ready state only after the egress
  rotator has seen ``line_held`` high at a ``core_clk`` edge, or while the rotator is in the
  switching reset. A line hold must therefore close the port through the synchronized
  ``line_held`` before the FIFO's reset reaches a running core register.
- Each FIFO side's reset (the ingress line side, the ingress core side, the egress core side and
  the egress line side) may change only at a rising edge of its own clock while ``rst_n`` is high.
  The line clock is offset from the core clock by 0.3 ns, so a reset launched from the other
  domain changes between the edges and is found.

Each run prints how many ready falls the first check judged.

Readings of the specification
-----------------------------

Where the specification leaves a case open, the model allows each reading below.

- A copy starts "after its cell was received whole" when the rising edge that launches its first
  nibble comes after the edge that samples nibble 127. With no other copy waiting for the port
  at that edge, the copy must start within 512 line cycles of it. A copy that has started on
  ``tx_data`` is not waiting, and one not yet sent of a cell that may have been accepted is.
- Cells of one connection received whole in different line cells are sent in the order of their
  line cells, whatever their ingress ports.
- A cell cut before its label is complete (fewer than 6 nibbles) may be counted as a runt or
  not at all.
- A core hold reaches the core within 1 us of the 48th edge, and the switching logic is reset
  between the write and three egress cell times after it. A cell received whole up to 240 core
  cycles before the write may be held as well as accepted, because it may be judged after the
  hold arrived. A cell received whole before the reset may be held, a cell in reception at the
  reset is a runt, and a cell that starts after the reset is ignored until the release. The
  release comes within 1 us of the clear, but not before the latest time of the reset, and a
  cell that starts in that window may be accepted or ignored. ``release_core`` waits out that
  window. After ``rst_n`` every cell is ignored until the first release.
- No copy may start on a boundary later than the first one after the hold reached the core, and
  a copy that does not start is flushed with its cell.
- A line hold takes effect at the boundary after the write that ``control_at_boundary`` aims at,
  or else at one of the two boundaries that follow the write and the 1 us after it. The nibble
  sampled on the boundary edge may or may not have arrived, so a cell with 16 nibbles before
  that edge may be a runt or ignored, one with 15 is ignored and one with 17 is a runt. A cell
  whose ``rx_sync`` comes within half a line cycle of the release boundary may be accepted or
  ignored, and one that starts while the hold is in effect is ignored.
- The copy in read-out where a line hold takes effect is one of a cell received whole before the
  boundary. It is newer than every copy of its connection that the port sent before and older
  than every one sent after. Each hold can lose one such copy per port, ``TX_CELLS`` counts every
  lost copy, and a light checkpoint checks the losses without the counter.
- A cell is judged within 240 core cycles after it was received whole. An earlier cell of the
  connection stops counting against the limit between the rising edge that launches the first
  nibble of its last copy and 480 core cycles after that copy has left ``tx_data``, one egress
  cell time after that edge. It certainly counts if that edge comes after the latest time at
  which the new cell can be judged, and it may count if its latest stop comes after the new cell
  was received whole. A cell that lost a copy in read-out to a line hold is never taken to count
  for certain, because the lost copy may have been its last. A port map of 0 makes a cell
  invalid only if the connection can have been empty then.
- A write to a connection entry is carried out after its 48th ``spi_sclk`` edge and has taken
  effect 1 us later. A cell received whole up to 1 us after the edge can still find the old
  entry, and a copy scheduled in that time can carry the old label.
- A port may find no buffer only while the cells that may have been accepted held at least 1,000
  buffers at some time from 120 core cycles before the cell started. The other 24 are one cell
  in reception, one waiting to be judged and one spare for each port.
- A flush alone may or may not set ``IRQ_STATUS.DROP``.
- A cell cut after its sixth nibble by an early ``rx_sync`` has a complete label and is counted as
  a runt unless the label is zero.
- An egress port may send one idle cell after traffic starts or its phase changes, because the
  latency of a cell may depend on its ingress port. A second idle cell while the port has cells
  to send fails.

Gate-level runs
---------------

Every run above is repeated with ``serval_core`` replaced by its netlists, while the pads and
``serval_chip`` stay RTL. This is the ``gatesim`` check of ``signoff``, and ``make gatesim``
runs it alone with 4 cores:

.. code-block:: sh

   signoff run signoff/serval_core.toml --only gatesim -j 4 -v --out build/signoff/gatesim

Each run must pass on the synthesized netlist (``build/core/synth/serval_core.synth.v``) and on
the final netlist, which sign-off writes itself from ``build/core/final.odb``. It is started
three times from random register, SRAM and bench state and once from all ones, and sign-off
judges no output before reset has acted. The bench checks exactly as on the RTL, so a run that
passes on the RTL and fails here points at the netlist, or shows that the netlist was built from
other RTL.

The simulation has zero delay. Standard cells are modeled from their Liberty functions and the
SRAMs by the PDK's behavioral models. Setup, hold and clock skew are signed off by static timing
analysis on the extracted layout, and these runs say nothing about them. ``test_mode`` and
``scan_en`` are driven low by the bench through their pads, as on the RTL.

The target keeps the md5 sums of its inputs (the sign-off configuration, the bench, the chip
RTL and both netlists) in ``build/gatesim`` and runs again only when one of them changes.
``GATESIM_CONFIG``, ``GATESIM_ODB`` and ``GATESIM_SYNTH`` select another configuration and its
files, and ``GATESIM_OUT`` the result folder. The log of each run is
``gatesim/final/run.test=NAME.START.log`` in that folder (``synth`` for the synthesized
netlist), and the ``.cmd`` file beside it repeats that run.

Scan shift on the final netlist
-------------------------------

``make scan-sim`` shifts a pattern through every scan chain of the final netlist
(``CORE_FINAL_V``, by default ``build/core/final.v``) and compares what comes out. The netlist
is read but never built by this target.

The chains are traced in that netlist by ``tests/scan/trace_chains.tcl``. Each chain is followed
back from ``tx_data[i]`` through its scan multiplexer, then from the Q of each scan flip-flop to
the SCD of the next, through buffers, delay cells and inverters, to ``rx_data[i]``. The list
written by the scan stitch is not used, because repair and ECOs after stitching may change the
chains. The trace fails when a chain passes through any other cell, starts at another input,
meets a flip-flop twice or mixes clock domains, and when a scan flip-flop of the netlist lies
on no chain. It writes ``chains.txt`` and ``chain_order.txt`` to ``build/scan_sim``.

The testbench ``tests/scan/scan_shift_tb.sv`` holds ``test_mode``, ``scan_en`` and ``rst_n``
high and shifts the chains of one clock at a time at 20 MHz (``core_clk``, then ``line_clk``,
then ``spi_sclk``), with the other clocks low. Each chain gets its own pseudo-random sequence on
its ``rx_data`` bit. Every bit must appear on ``tx_data`` exactly as many shifts later as the
chain has flip-flops, for the chain's length plus 64 bits. A chain fails on any wrong bit (a
lost, extra or inverted stage), on too few compared bits, or when its output moves while its
clock is stopped. Cells come from the PDK's Liberty through Yosys, with zero delay, and the
SRAMs are empty boxes. The clock gate ``sg13g2_slgcp_1`` has no model there, so
``tests/scan/sg13g2_slgcp_1.sv`` gives it. Verilator builds the simulation in about a minute.

The script prints one line per chain (domain, length, compared bits, verdict) and ends with
``SCAN PASS`` or ``SCAN FAIL``. The target keeps the md5 sums of the netlist and the scripts in
``build/scan_sim`` and runs again only when one of them changes.

``make scan-sim-bad`` shows that the check fails. It writes three copies of the netlist, each
with one chain broken, and passes (``SCAN BAD PASS``) only if the check fails on every copy and
names the broken chain alone. Flip-flops are counted from 0 at the scan input.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Fault
     - Change to the netlist
     - Expected failure
   * - ``invert``
     - An inverter before the SCD of flip-flop 200 of chain 5
     - Wrong bits on chain 5
   * - ``hold``
     - The scan enable of flip-flop 120 of chain 20 tied low, so that it loads D
     - Wrong bits on chain 20
   * - ``skip``
     - Flip-flop 51 of chain 27 fed from the scan input of flip-flop 50, which leaves the chain
     - One scan flip-flop on no chain

SPI reset in scan shift
-----------------------

In scan shift every asynchronous reset of the partition must follow the ``rst_n`` pin, so that
shifting is never disturbed by a functional reset. The SPI frame logic has its own reset, which
outside test mode also depends on ``spi_cs_n`` and on the core's arm bit. ``make spi-reset-proof``
proves with SymbiYosys that this reset, and with it every register of ``serval_spi``, follows
``rst_n`` alone while ``test_mode`` is high. The wrapper ``formal/serval_spi_shift_reset.sv``
holds ``test_mode`` high, leaves every other input free and checks three properties by
k-induction, with ``spi_sclk`` as a clock of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Meaning
   * - Frame reset
     - The frame logic's reset equals ``rst_n`` at every step
   * - Reset by the pin
     - Every register of the port is 0 while ``rst_n`` is low
   * - No other reset
     - A second port with its own ``spi_cs_n`` and arm bit, but the same clock, data and
       ``rst_n``, holds the same register values at every step after the first reset

A cover trace then shows the frame logic two edges into a read frame while ``spi_cs_n`` and the
arm bit are high, a state that the functional reset would clear. The proof and the cover take
about a second, and their results are written to ``build/formal``.

``make spi-reset-proof-bad`` removes the test-mode bypass from a copy of ``rtl/serval_spi.sv``
and passes only if the proof then fails on an assertion. The partition connects the port's
``rst_n`` and ``test_mode`` directly to its pins of the same names.
