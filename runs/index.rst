Runs
====

Each run of the core flow that decided something is listed here, with a record of its cause and
fix. Slack is at the slow corner (1.08 V, 125 C) in the functional mode unless a column says
otherwise, in ns. Placement figures use wires estimated from the kit's layer values (or, where
marked, from the OpenROAD platform's single figure per micron), and ideal clocks before the clock
tree. Area is that of standard cells and SRAMs together.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 9 9 9 9 8 14

   * - Run
     - RTL
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
   * - `synth-depth`_
     - before 8b2af31
     - synthesis
     - 1.74
     - 0
     - -0.85
     -
     -
     - 3.50 (depth 2)
   * - `place-1`_
     - before 8b2af31
     - placement
     - -1.79 (platform wires)
     - -23.9
     -
     -
     -
     -
   * - `place-2`_
     - before 8b2af31
     - placement
     - -0.46 (platform wires), -0.62
     - -10.3
     - -0.72
     - 0
     -
     - 3.73
   * - `place-3`_
     - 8c0848c
     - placement
     - +0.165
     - 0
     - -0.72
     - 0
     -
     - 3.75

synth-depth
-----------

The first synthesis of the whole RTL was made at ``FIFO_DEPTH`` = 2 and, from a run-time copy of
the file list, at 3, to choose the depth nearest the planned 31,000 cells.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Cells
     - Logic cells
     - Flip-flops
     - Cell area (um2)
   * - 2
     - 48,259
     - 37,531
     - 13,360
     - 1,050,616
   * - 3
     - 52,217
     - 40,256
     - 14,528
     - 1,127,699

Depth 2 is nearer the plan and is built. Both exceed it, mostly in the queue manager (about
19,700 cells against 7,000 planned), whose 2,048 eligibility bits each need set and clear logic.
ABC's built-in delay script gave +1.74 ns on ``core_clk`` with ideal clocks and no wires, against
+0.36 ns for an area script that made twice the cells. The first SRAM read path
(``u_queue.u_desc_table.read_data_q``) was the worst. Hold showed -0.85 ns at the SRAM data
inputs, which the clock tree's SRAM lead is meant to remove.

place-1
-------

The first placement of the full netlist on the planned floorplan missed by 1.79 ns. The worst
paths ran into the queue manager's eligibility array, whose 2,173 cells were placed in the north
band about 1 mm from their tables, because the spine was full: -2.07 ns on the path into the column
select. The floorplan's spine and bands were then sized from the buses and the cell area, and
global placement made timing-driven at a density of 0.6.

place-2
-------

With the resized floorplan the worst path ran from the frame counter through the egress rotator's
slot decode into the queue manager's ingress registers, about 1.6 mm in one cycle, with two
minimum-size gates driving 0.19 to 0.24 pF (2.3 ns and 0.97 ns of delay). Placement ran only
``repair_design``. Shift mode missed by 4.70 ns, because ``rst_n`` reaches every flip-flop through
the reset bypass and was bounded to 10 ns like the functional mode, while the repaired reset net
took 14.4 ns to the far ports.

Global routing of the placed design as a congestion estimate gave no overflow, with Metal2 at
38%, Metal3 at 33%, Metal4 at 21% and Metal5 at 17%.

place-3
-------

Detailed placement now repairs setup (``repair_timing``, margin 0.05 ns) after ``repair_design``,
every stage estimates wires from the kit's layer values, and the shift-mode bound on ``rst_n`` is
40 ns, since the tester changes it only between shift sequences. The run met timing in both modes
at placement::

    core_clk             WNS 0.165343  TNS 0.000  failing endpoints 0
    line_clk             WNS 4.556313  TNS 0.000  failing endpoints 0
    spi_sclk             WNS 1.623597  TNS 0.000  failing endpoints 0
    path delay           WNS 2.505636  TNS 0.000  failing endpoints 0
    Design area 3753195 um^2 49% utilization.

Setup repair resized three instances. Hold is not repaired before the clock tree, and the
congestion estimate again showed no overflow. The layout picture in the README comes from this
run.
