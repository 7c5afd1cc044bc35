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
     - between 8c0848c and 44e36d4
     - placement
     - +0.165
     - 0
     - -0.72
     - 0
     -
     - 3.75
   * - `place-4`_
     - 5306ca1
     - placement
     - -0.523
     - -0.53
     -
     - 0
     -
     - 3.76
   * - `cts-3`_
     - before 8b2af31 (placement of place-2)
     - clock tree
     - +0.198
     - 0
     - +0.053 (fast +0.049)
     -
     -
     - 3.93
   * - `cts-4`_
     - between 8c0848c and 44e36d4 (placement of place-3)
     - clock tree
     - +0.050
     - 0
     - +0.050 (fast +0.049)
     -
     -
     -
   * - `grt-2 <grt-2 and grt-3_>`_
     - as cts-4
     - global route
     -
     -
     -
     - 6,223
     -
     -
   * - `grt-3 <grt-2 and grt-3_>`_
     - as cts-4
     - global route
     -
     -
     -
     - 1,400
     -
     -
   * - `grt-6`_
     - as cts-4
     - global route
     - -0.292
     - -3.17
     - -0.730 (fast -0.555)
     - 0
     -
     - 3.98
   * - `drt-1`_
     - as cts-4
     - detailed route, extracted
     - -0.248
     - -0.36
     - -0.674 (fast -0.385)
     - 0
     - 0 (49 antenna nets)
     - 3.99
   * - `place-5`_
     - e3c8018
     - placement
     - +0.047
     - 0
     - -0.71
     - 0
     -
     - 3.76
   * - `cts-7`_
     - e3c8018
     - clock tree, both modes
     - +0.256
     - 0
     - +0.050
     -
     -
     - 3.99
   * - `grt-7`_
     - e3c8018
     - global route
     - +0.022
     - 0
     - -0.786 (fast)
     - 0
     -
     - 4.00
   * - `drt-3`_
     - e3c8018
     - detailed route, extracted
     - -1.36
     - -253.5
     - -2.33
     -
     - 0 (707 antenna)
     -
   * - `eco-1`_ and `final-2`_
     - e3c8018
     - timing ECO, extracted
     - -0.597
     - -2.34
     - -0.759
     - 0
     - 0 (14 antenna)
     - 4.04
   * - `eco-2`_
     - e3c8018
     - second ECO (not used)
     - -2.122
     - -613.8
     - -0.560
     - 0
     -
     -
   * - `so-core-1 and so-core-2`_
     - e3c8018
     - sign-off of final-2
     - -0.416
     - -0.52
     - -0.716
     -
     - 14 antenna nets
     - 4.04
   * - `so-chip-1`_
     - e3c8018
     - sign-off of chip-1
     - -0.151 (output)
     -
     - met
     -
     - LVS stopped
     -
   * - `clean-1`_
     - e3c8018 (flow 7b6944d)
     - ``make signoff``, clean checkout
     - -0.416
     - -0.52
     - -0.716
     -
     - core clean, chip 18 rules
     - 4.04
   * - `clean-2`_
     - e3c8018 (flow c5ef3f9)
     - ``make signoff``, clean checkout
     - -0.416
     - -0.52
     - -0.716
     -
     - core clean
     - 4.04
   * - `trunk-1`_
     - e3c8018 (flow 3082f46)
     - line-clock trunk, routed, sign-off slack and clocks only
     - -0.059
     - -0.06
     - -0.746
     - 0
     - not run
     - 4.03
   * - `clean-3`_
     - e3c8018 (flow 9c44fb5)
     - ``make signoff``, clean checkout (stopped with the session)
     - -0.208 (flow)
     - -0.56 (flow)
     - -0.806 (flow)
     - 0
     - see record
     - 4.03
   * - `gate-1`_
     - e3c8018 (flow 28458aa)
     - gated-tree roots, test-pin repair; routed, sign-off slack, clocks, electrical, antenna
     - +0.025
     - 0
     - -0.126 (fast)
     - 0
     - not run
     - 4.03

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
congestion estimate again showed no overflow. Its RTL was taken while a fix of the line hold was
being made, so the run is not repeated exactly by a commit.

place-4
-------

The same flow on the RTL of commit 5306ca1, from a clean clone, missed ``core_clk`` by 0.52 ns on
two endpoints. Setup repair had reached +0.05 ns before legalization, which then moved cells. The
worst path ran from the cell timer's frame counter through a chain of ten ``sg13g2_buf_1`` that
``repair_design`` had built for the counter's fanout to every rotator select::

    0.49  ^ u_timer.frame_cycle_q[1]/Q (sg13g2_sdfrbpq_1)
    1.39  ^ place23877/X (sg13g2_buf_1)
    ...
    5.24  ^ place23868/X (sg13g2_buf_1)
    9.88  ^ u_egress_rotator.g_output[5].output_q[50]/D (sg13g2_sdfrbpq_1)
   -0.52  slack (VIOLATED)

The fix is in the RTL. Each rotator registers its slot one cycle ahead of the frame counter, and
each rotator output and bank input keeps its own registered select, so the counter drives a few
flip-flops only. Bank latencies stay at 6 and 4 cycles.

place-5
-------

The flow on the RTL of commit e3c8018, from a clean clone, met timing at placement in both modes
at the slow corner. Synthesis gave 48,321 cells, of which 37,616 are logic cells without buffers
and ties, and 13,394 flip-flops::

    core_clk             WNS 0.047156  TNS 0.000  failing endpoints 0
    line_clk             WNS 4.108825  TNS 0.000  failing endpoints 0
    spi_sclk             WNS 1.624653  TNS 0.000  failing endpoints 0
    path delay           WNS 2.006995  TNS 0.000  failing endpoints 0
    Design area 3755198 um^2 49% utilization.

Shift mode has no negative slack. Hold, still with ideal clocks, is -0.71 ns at the SRAM inputs.
The worst ``core_clk`` path now runs from the cell timer's slot counter through the
eligibility array's round robin into its pointer (+0.05 ns). The congestion estimate shows no
overflow, with Metal2 at 41%, Metal3 at 36%, Metal4 at 24% and Metal5 at 20%. The layout picture
in the README comes from this run.

cts-3
-----

The clock tree of ``flow/cts.tcl`` on the placement of place-2. The tree builder could not take
the 12 SRAM clock pins as one net (CTS-0065), so the SRAM tree is built by the script: a trunk of
``sg13g2_buf_16`` up the central street from the ``core_clk`` pin and a chain along each SRAM's pin
edge, trimmed per SRAM with ``insert_buffer``. A first try with buffers every 200 um gave about 21
stages, and 500 um was kept::

    cts: core_clk   registers 10964  insertion mean 2.309  least 1.240  greatest 2.926
    cts: line_clk   registers  2301  insertion mean 1.773  least 1.505  greatest 2.601
    cts: slow max WNS 0.198 TNS 0.000 failing 0
    cts: slow min WNS 0.053 TNS 0.000 failing 0
    cts: fast min WNS 0.049 TNS 0.000 failing 0
    [INFO RSZ-0032] Inserted 1031 hold buffers.

Two clock targets were missed. Banks 0 to 3 and three table SRAMs led their pin registers by only
0.25 to 0.78 ns, against about 1 ns, because the trunk reaches the north banks no sooner than the
register tree. ``line_clk`` port registers lay from -0.215 to +0.829 ns about the mean of all
``line_clk`` registers, against 0.6 ns, because repair put buffers into 19 long leaf nets
(RSZ-0047). The global route of this tree was stopped after 34 minutes in hold repair, which
rerouted after every buffer.

cts-4
-----

The tree's root now takes about 0.8 ns of delay in front of the register trees, so that every SRAM
can be trimmed to lead by 1.0 ns, leaf clusters may span 300 um, so that the port registers of a
port share one leaf, and a buffer stands at every branch point, so that no clock net has a fanout
above 8. Instances and nets of the SRAM tree now have distinct names, which the scan shift check
had found broken in cts-3's netlist::

    cts: core_clk register trees delayed by 0.826 ns at the root (3 cells), mean arrival 3.711
    cts: slow max WNS 0.050 TNS 0.000 failing 0
    cts: fast min WNS 0.049 TNS 0.000 failing 0
    cts: line_clk   registers  2309  insertion mean 2.436  least 2.285  greatest 2.726
    cts: line_clk port registers 71: 2.285 to 2.726 ns against a mean of 2.436 over all line_clk registers, so -0.152 to 0.290 from the mean
    [INFO RSZ-0032] Inserted 1307 hold buffers.

Every SRAM leads by 0.958 to 1.036 ns, the port registers lie within 0.29 ns of the mean, and the
largest ``line_clk`` insertion is 2.73 ns, within 3.5 ns but above the 2 ns aimed at. These
figures rest on placement-estimated wires.

grt-2 and grt-3
---------------

Global routing of cts-4 ended with congestion::

    Total          3767281       1075110           28.54%            23 / 11 / 6223
    [ERROR GRT-0116] Global routing finished with congestion.

5,798 of the 6,223 overflowing gcells lay across SRAMs, where there is no capacity below Metal5,
on 171 nets crossing bank 5 and the link and descriptor memories, and 189 of the nets in the
report were gated clock trees of the east ports. The placement's own estimate of the same netlist
before the tree had routed with no overflow. Layer adjustments of 0.5, 0.3, 0.1 and 0.1 in grt-3
brought the overflow to 1,400, 1,221 of it still across SRAMs, so the cause is nets that the
placement leaves on the far side of an SRAM, not total capacity. Detailed routing was not started.

grt-6
-----

Clocks were routed on Metal4 and Metal5 only, since the tree had been built and timed with those
layers and routes on Metal2 and Metal3 had broken the clock slew and skew. Hold was repaired on
placement-estimated wires before one global route, and setup after it. The route had no overflow,
and setup was -0.29 ns after rerouting and legalization::

    global_route: slow max WNS -0.292 TNS -3.170 failing 21
    global_route: slow min WNS -0.730 TNS -7.994 failing 35
    global_route: fast min WNS -0.555 TNS -33.884 failing 300

Hold on the routed estimate misses at 300 endpoints at the fast corner, and its cause is the
clock tree: neighbouring flip-flops of one shift register hang on H-tree branches whose routed
nets are far longer than the Steiner estimate, because a clock route on Metal4, the only vertical
clock layer, cannot cross an SRAM. The tree must be built around the SRAMs.

drt-1
-----

Detailed routing of grt-6 converged in its second pass, after 68 minutes, with no DRC violation
left by the router's own check::

    [INFO DRT-0199]   Number of violations = 28503.      (0th iteration)
    [INFO DRT-0199]   Number of violations = 556.        (7th)
    [INFO DRT-0199]   Number of violations = 82.         (11th to 15th)

The second pass, started after antenna repair, ended with none, and 49 nets still break the
antenna rules. ``flow/finish.tcl`` then wrote ``build/core/final.odb``, ``final.def``, ``final.v``
and the GDS. Timed on its own extraction, the layout misses setup on 2 endpoints (-0.248 ns, the
cell timer to a bank's read valid) and hold at 45 endpoints at the slow corner (-0.674 ns) and
461 at the fast one (-0.385 ns), from skew between clock branches that detour around the SRAMs.
One ``line_clk`` port register (``g_rx[5].u_port.nibble_q[0]``) sees 3.42 ns of insertion on
extracted wires, so the port window must be measured again there. The layout was made from the
placement of place-3, not from the RTL of the last commit, and sign-off has not been run on it.


so-drt-1
--------

``signoff run --only timing`` on the layout of drt-1 (a run-time copy of the core's configuration
pointed at it) took five minutes and failed three groups. Sign-off times the slow corner with the
nominal extraction's capacitance times 1.12 and the fast corner with 0.88::

    fail setup/func/slow_1p08V_125C: -0.5158 ns, u_timer.frame_cycle_q[2]/Q to u_egress_rotator.g_output[5].output_q[60]/D; 144 of 27691 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.30577 ns, g_tx[7].u_port.shift_q[9]/Q to g_tx[7].u_port.shift_q[13]/D; 167 of 27594 endpoints miss
    fail hold/shift/slow_1p08V_125C: -2.3268 ns, rx_data[6] to u_ingress_rotator.g_port[0].input_q[6]/SCD; 719 of 27688 endpoints miss
    fail port_skew/func/slow_1p08V_125C/line_clk: 0.68948 ns (at most 0.6), g_rx[5].u_port.nibble_q[0]/CLK at 3.414, mean 2.725
    fail slew/func/typ_1p20V_25C: 384.43 ps (at most 150), g_tx[1].u_fifo.g_row[0].row_q[5]/CLK; 157 of 13368 pins over
    fail port_buffers: 63 ports meet logic with no buffer or pad between

Each has a cause in the flow. The flow repaired hold in the functional mode only, where the
scan-in paths from ``rx_data`` to the chains of ``core_clk`` and ``spi_sclk`` have no hold check
(their clocks are asynchronous there), and shift mode timed register paths between clocks whose D
inputs shift does not capture. The tree builder hung small gated groups (bank write data, egress
FIFO rows) on buffers in the central street up to 900 um from their registers. Placement had
pulled ``g_rx[5]``'s registers away from their pins, and no stage buffered the ports.

cts-7
-----

The tree is now built at the slow corner in one session (``flow/cts.tcl``) and repaired in a
second over four scenes, ``func`` and ``shift`` at the slow and fast corners
(``flow/cts_repair.tcl``), because the tree builder stops in its buffer characterization when
several scenes are defined. Before the tree, every switching port gets a buffer (34 inputs, 36
outputs) and the five ``line_clk`` port registers that stood more than 100 um from their pins are
moved next to them. After the tree, the 387 clock pins with more than 150 ps of slew (on 110
nets, all driven by the largest buffer) get 230 leaf buffers at the centres of their registers,
and the SRAM trim takes one timing update a pass (six passes) instead of one a trial cell. Clusters
span 150 um instead of 300. Shift mode gets hold exceptions between registers of different clocks
only. cts-6, without the register moves, left the port registers at up to +0.624 ns::

    cts: before repair shift_slow min WNS -2.035 TNS -96.121 failing 466
    cts: 387 clock pins over 0.150 ns of slew on 110 nets, 230 leaf buffers added
    cts: 0 clock pins over 0.150 ns of slew, 0 drivers upsized
    [INFO RSZ-0032] Inserted 1593 hold buffers.
    cts: func_slow max WNS 0.256 TNS 0.000 failing 0
    cts: func_fast min WNS 0.050 TNS 0.000 failing 0
    cts: shift_slow min WNS 0.050 TNS 0.000 failing 0
    cts: line_clk port registers 43: 2.310 to 2.784 ns against a mean of 2.441 over all line_clk registers, so -0.131 to 0.343 from the mean

The SRAMs lead their pin registers by 0.914 to 1.035 ns. The stage took 13 minutes.

grt-7
-----

Global routing of cts-7 had no overflow and took 7 minutes on a loaded machine. Setup was repaired
to +0.022 ns; hold misses on the routed estimate, as in grt-6, and is left to the timing ECO on
extracted wires::

    global_route: func_slow max WNS 0.022 TNS 0.000 failing 0
    global_route: func_fast min WNS -0.786 TNS -168.852 failing 1041
    global_route: shift_slow min WNS -1.351 TNS -44.260 failing 244
    global_route: 685 antenna violations on the global routes

drt-2
-----

Detailed routing of grt-7 converged with no violation in 27 minutes, with 707 antenna violations.
The round of diodes that followed started the router again from about 8,000 violations, as long
as the first route, so the run was stopped and antenna repair moved to the timing ECO, which
routes every net again in any case. drt-3 is the same route without that round.

drt-3
-----

The same route as drt-2 without the antenna round: no violation left by the router after 24
minutes, 707 antenna violations. On a fresh extraction with sign-off's corner scaling the layout
read -1.36 ns of setup at 982 endpoints and -2.33 ns of hold at the slow corner, far from the
+0.022 ns of the global-route estimate. The worst paths are weak cells on long detailed routes,
such as an ``sg13g2_inv_1`` that drives 0.32 pF with 2.0 ns of slew in the queue manager's
decision path.

eco-1
-----

The timing ECO (``flow/eco.tcl``) extracts the routed wires, repairs slew and capacitance, setup
with a 0.3 ns margin and hold with 0.05 ns in all four scenes, legalizes the new and resized cells
with every other cell locked, drops every signal wire, routes globally and detailed again, and
puts diodes on the global routes before the detailed route::

    [INFO RSZ-0094] Found 1708 endpoints with setup violations.
    [INFO RSZ-0051] Resized 70 instances: 70 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 875 hold buffers.
    eco: 2502 new cells, 2607 new, resized or moved
    [INFO GRT-0302] Inserted 542 jumpers for 458 nets.
    [INFO GRT-0015] Inserted 417 diodes.
    eco: routing took 1045 s
    [INFO GRT-0015] Inserted 366 diodes.        (second round, on the 180 nets left)
    eco: 0 violations left
    eco: 14 antenna violations

Two approaches failed on the way. With only the touched nets' wires dropped, the router stopped
at once (DRT-1010, wires of the first route read as non-orthogonal, such as ``tx_data[23]`` at
its pin), and an incremental global route had not taken up the new and moved cells after 17
minutes, where a full one takes 6. The ECO's own report after the second extraction in its
session read -2.0 ns at the slow corner where the next stage's fresh session read -0.6 ns on the
same database, so the ECO no longer reports after routing.

final-2
-------

``flow/finish.tcl`` on eco-1 wrote ``build/core/final.*``, the layout of this pass, with a fresh
extraction (``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``)::

    finish: func_slow max WNS -0.597 TNS -2.341 failing 13
    finish: func_slow min WNS -0.759 TNS -17.515 failing 75
    finish: func_fast min WNS -0.386 TNS -7.781 failing 165
    finish: shift_slow min WNS -0.759 TNS -17.643 failing 79
    [INFO ANT-0002] Found 14 net violations.
    Design area 4040803 um^2 53% utilization.

eco-2
-----

A second ECO round on eco-1 repaired the 13 setup and 165 hold endpoints (483 new cells), but its
full reroute moved enough long nets that the result was worse, so it was not used::

    finish: func_slow max WNS -2.122 TNS -613.806 failing 1129
    finish: func_fast min WNS -0.456 TNS -29.906 failing 139

An ECO that routes every net again did not converge in this pass, because the routes of the
long nets between the rotators and the banks change from one route to the next. The next ECO must
keep untouched wires, which needs the router to read its own wires back (DRT-1010 above), and the
stages before routing need wire parasitics calibrated to the extraction, so that the drivers of
long nets are sized for the wires they get.

so-core-1 and so-core-2
-----------------------

``signoff run signoff/serval_core.toml`` in full on final-2. The first run (stopped after its
function and layout groups, to save the rest for the second) failed crossings, for want of
``[[crossing]]`` entries, equiv and rtl, for want of the ``[[inserted]]`` scan entry, and
exceptions, on two shift-mode false paths between ``line_clk`` and ``spi_sclk`` registers that
match no path. The second run, with those entries and without the two exceptions, gave::

    PASS lock, design, size, structure, placement, grid, crossings, equiv, parasitics, bench,
         corners, constrained, exceptions, sdc, coverage, routing, power, macros, ir, gatesim, lvs
    OPEN mutants      25 of 30 caught (83.3%, bar 85%)
    FAIL antenna      14 nets, worst ratio 539 on Metal4
    FAIL electrical   slew 228 pins at the slow corner (worst scan_en at a clock gate, 5.40 ns),
                      capacitance 132 pins (worst 1009 fF on a placement buffer)
    FAIL slack        setup -0.416 ns (5 endpoints); hold -0.716 ns slow (56), -0.409 ns fast (118)
    FAIL clocks       port_skew 0.882 ns slow, 0.660 ns typical, at g_rx[5].u_port.nibble_q[0]
    FAIL rtl          5,315 registers, 84 resets and 72 SRAM mask inputs reported different

Clock-pin slew now passes at the typical corner (so-drt-1: 384 ps). The rtl items stand against
a passing equiv and gatesim on both netlists, so their cause is still to be found. The drc result
is recorded below once the deck has finished.

chip-1
------

The chip flow on final-2's views: the partition's abstract and three timing views (one session a
corner; the largest clock-to-output falls from slow to typical to fast at every output), the
frame rows with 77 antenna diodes and 2 pad-net buffers, routing of 79 nets on Metal1 to Metal3
with no router or antenna violation, bond pads, seal ring and tiled fill. The die is
3,529 x 3,535 um, from the partition's outline by the die formula. The fill step takes about
20 minutes.

so-chip-1
---------

``signoff run signoff/serval_chip.toml`` in full on chip-1::

    PASS lock, size, structure, equiv, rtl, placement, antenna, parasitics, grid, clocks,
         constrained, sdc, electrical, exceptions, corners, design, macros, power, bench, coverage, ir
    FAIL crossings    rx_data, spi_cs_n and rst_n into the partition, unlisted (entries added since)
    FAIL slack        output setup -0.151 ns, spi_cs_n to spi_miso through the enable and the pad
    FAIL lvs          184 cells reported away from their database positions, bond pads first
    FAIL routing      top_layer: the 76 signal ports on the bond pads' TopMetal2
    FAIL gatesim      22 of 24 items, every run from random start 2 (ID register reads 0)
    FAIL mutants      23 of 30 caught (76.7%)

The gate-level failure has one cause: the SPI flip-flops, whose clock stops during reset, are
reset by a falling edge of their reset in the partition's RTL, which the top simulates, and a
random start with ``rst_n`` already low gives no edge. The bond pads in the GDS are centred where
the pad list puts them, so the LVS position report is not yet understood.

own-1
-----

The own checks on final-2 and chip-1:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-utilization``
     - PASS, 53.12% (64,789 cells, 1,589,039 um2, and 12 SRAMs over 7,606,672 um2)
   * - ``check-line-clock``
     - FAIL at the slow corner: 3.944 ns from the partition pin and 3.541 ns from the pad, both at
       g_rx[5].u_port.nibble_q[0]; 2.673 and 1.678 ns at typical and fast from the pin
   * - ``check-flat-timing``
     - FAIL: func setup -0.597 ns (14 endpoints) slow; hold -0.759 ns (73) slow and -0.386 ns
       (192) fast; shift hold -0.759 ns slow and -0.386 ns fast; shift setup met
   * - ``latency``
     - PASS, every read 6 cycles, every write at most 4

clean-1
-------

The first complete ``make signoff``, on a fresh clone of commit 7b6944d (RTL of e3c8018) with an
empty build folder, eight threads for the core flow and ``signoff -j 8``. It took 3 hours 34
minutes::

    signoff: core-final passed      10:58 to 12:19
    signoff: signoff-core FAILED    12:19 to 13:20   (beside the chip's build)
    signoff: chip-final passed      12:19 to 12:20
    signoff: chip-gds passed        12:20 to 12:36
    signoff: chip-pads passed, chip-picture passed
    signoff: signoff-chip FAILED    13:20 to 14:28
    signoff: own-checks FAILED      14:28 to 14:31   (3 of 5 pass)
    signoff: scan-sim passed        14:31 to 14:32   (32 of 32 chains)
    6 passed, 3 failed

The core came out identical to final-2: the tree stage printed the same insertion figures, and
sign-off gave the same figures to the last digit (setup -0.41638 ns, hold -0.71585 ns, 1,589,039
um2 of cells, 7.5386e6 um of wire, 71.844 mW). The regenerated pad list, bond diagram and chip
picture equal the committed ones.

runs/signoff.csv, against which sign-off's record check holds the partition's main figures, was
written by ``signoff run signoff/serval_core.toml --only design,bench,placement,routing,power,slack,exceptions --record``
on clean-1's build, after the full run had failed record for want of a row. The chip has no row
yet.

Verdict of each level:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Level
     - Result
   * - ``serval_core``
     - SIGNOFF FAIL, only because ``record`` has no row in runs/signoff.csv yet. Every other miss
       (antenna, electrical, slack, clocks, rtl, mutants) is on the pending list, so the run is
       otherwise OPEN. drc passed in 3,602 s and lvs in 1,429 s.
   * - ``serval_chip``
     - SIGNOFF FAIL. The chip's build never wrote the partition's typical and fast timing views,
       because ``chip-final`` depended only on the slow one (the working build had them from a
       separate ``make core-abstract``), so every check that times a corner stopped with an
       error. The flow now builds all three views before the chip's final stage. The drc group ran
       to the end for the first time and found the bond pads' GDS positions (184 cells), fill
       shapes narrower than the 1 um minimum on Metal1 to Metal5 (M1Fil.a1 to M5Fil.a1, 1,080,389
       markers), fill coverage under 25% in some 800 um windows (M1Fil.h to M5Fil.h), global
       density under 35% (AFil.g, M2.j) and the recommended 7 um exit from each bond pad on Metal3
       to TopMetal2 (Pad.fR, 92 to 116 markers each).
   * - own checks
     - utilization PASS (53.12%), power pads PASS (worst margin 18.0 times the DC limit at 59.87 mA
       per supply pair), latency PASS, line clock FAIL (3.944 ns at the slow corner from the pin,
       3.541 ns from the pad), flat timing FAIL (func setup -0.597 ns, hold -0.759 ns slow and
       -0.386 ns fast)

patch-1
-------

A timing patch on eco-1 that keeps every unchanged wire (``make core-patch``, run by hand in a
scratch folder with six threads). A fresh extraction gave the same slack as final-2, so the patch
starts from sign-off's figures. Repair with the scan enable's case analysis lifted, then setup
with 0.1 ns and hold with 0.05 ns of margin::

    patch: before repair func_slow max WNS -0.597 TNS -2.341 failing 13
    patch: before repair func_slow min WNS -0.759 TNS -17.515 failing 75
    [INFO RSZ-0038] Inserted 87 buffers in 227 nets.
    [INFO RSZ-0032] Inserted 418 hold buffers.
    patch: 545 new, resized or moved cells, 505 new nets, wires of 569 nets dropped

Routing the changed nets with the other wires kept as regular wiring failed twice. The router
stopped on wires that end with an explicit extension, at the off-grid pins of the SRAMs and ports
(DRT-1010, 3,562 nets), and with those wires dropped as well it started from 1,129,336 violations
and stopped with a connectivity error (DRT-0206), since it reads its own wires back wrongly. With
the 64,115 unchanged nets given to it as special wiring instead (``flow/eco_wires.py``), it routed
the 1,074 changed nets from 8,274 violations down to 497 in 17 iterations and then stopped
improving: 404 shorts and 87 spacing violations on Metal2, and 6 on Metal4 and Metal5. The run was
stopped there, before it wrote its violation report, and the patch is not yet part of
``core-final``. One candidate cause, not yet checked, is new and moved cells standing under held
Metal2 wires that block their pins, which releasing the held nets whose wires cross a changed cell
would test.

patch-2 released every held net with a Metal1 or Metal2 shape or a Via1 within 0.4 um of a
changed cell (1,552 nets, so 2,626 nets were routed and 62,563 held). The router went from 22,746
violations to about 210 in 20 iterations and then swung between 200 and 420 until it was stopped
after 51 iterations with 261 left: 217 Metal2 spacing violations, 8 Metal2 shorts and 36 on Metal3
to Metal5. Shorts, which dominated patch-1, are nearly gone; what remains is spacing on Metal2.

chip-2
------

The chip flow of chip-1 with the bond pad's GDS cell moved so that its origin is its lower left
corner, and its abstract's ``FOREIGN`` at (0, 0), built in a folder of its own from final-2's
views. Its ``final.def`` is byte-identical to chip-1's, and the bond pads' metal is unchanged on
all 11 layers (XOR area 0), while every one of the 623 GDS references now stands at its DEF
location and orientation. Sign-off's lvs group on it::

    PASS  lvs          25 of 25 items passed, 872 s
          gds/cells: 0 cells differ between the GDS and the database
          top/serval_chip: compared 623 instances, 158 nets and 80 ports

and ``--only crossings`` passed 7 of 7 with the configuration's crossing entries. The drc group
was not run on chip-2.

so-chip-2
---------

``signoff run`` in full on chip-2, with all three of the partition's timing views from the
working build and ``-j 6``. Every group but drc had ended when this record was written::

    PASS lock, size, structure, equiv, crossings, rtl, antenna, placement, parasitics, grid,
         clocks, constrained, electrical, sdc, exceptions, corners, macros, design, power, lvs,
         bench, ir, coverage
    OPEN slack        output setup -0.151 ns, spi_cs_n to spi_miso (pending)
    OPEN routing      top_layer, the bond pads' TopMetal2 ports (pending)
    OPEN gatesim      2 of 24, random start 2 (pending)
    OPEN mutants      (pending)

The drc group, whose density deck was still running after 80 minutes, and with it the verdict,
are not recorded here.


clean-2
-------

The second complete ``make signoff``, on a fresh clone of commit c5ef3f9 (RTL of e3c8018) with an
empty build folder, eight threads for the core flow and ``signoff -j 8``, started at 17:08. It ran
beside the tree experiments and trunk-1 on the same 15 cores, so its times are longer than
clean-1's::

    signoff: core-final passed      17:08 to 20:18
    signoff: signoff-core           20:18 to (running when this was written)
    signoff: chip-final passed      20:18 to 20:22
    signoff: chip-gds passed        20:22 to 21:06   (fill with 1.0 um squares in its third pass)
    signoff: chip-pads passed, chip-picture passed

The partition came out identical to clean-1 and final-2 again: sign-off gives setup -0.41638 ns,
hold -0.71583 ns (-0.71585 ns in shift mode) and line-port skew 0.8816 ns, as before. Its groups,
in the order they ended::

    PASS lock, design, size, structure, crossings, grid, placement, bench, equiv, parasitics,
         corners, routing, coverage, exceptions, constrained, sdc, power, macros, gatesim, ir, lvs
    OPEN antenna (14 nets), electrical, slack, clocks, mutants (24 of 30), rtl (pending rows)

The rtl check, tried again on this build with ``--only rtl``, gave the same result as before (5,315
registers reported different; 5,314 in the full run), so its rows stay 'tool:'.

The partition's run failed only on record: runs/signoff.csv lacked two figures (``synth_cells``,
``timed_endpoints``) that the earlier ``--record`` run, whose ``--only`` list left out size and
constrained, had not written. They were added from this build by ``signoff run
signoff/serval_core.toml --only design,bench,size,structure,placement,routing,power,slack,constrained,exceptions --record``
(48,309 cells, 69,868 timed endpoints). The partition's drc passed again (9,693 s on the loaded
machine).

The chip's sign-off run is the first to time the chip at every corner from a clean build, so the
views dependency that clean-1 lacked now holds; at the time of writing its drc group was still
running, and lock, structure, size, crossings, equiv, antenna, placement, rtl, parasitics, grid,
clocks, constrained, corners, electrical, exceptions, sdc, macros, design, lvs (25 of 25, the
bond-pad fix of chip-2 in a clean build), power, bench, ir and coverage had passed, with slack
(the SPI output), routing (top_layer), gatesim (2 of 24, random start 2) and mutants open on their pending
rows.

Of its drc group, the decks that had ended at 00:35 reported Pad.fR on Metal3 to TopMetal2 (92 to
116 markers a layer, as in clean-1) and, new against clean-1, minimum-area markers on Metal2 to
Metal5 (M2.d 1,484, M3.d 90, M4.d 39, M5.d 1), small shapes such as 0.2 x 0.57 um at
(1775.9, 2948.25) inside the partition's outline, whose cause is not yet traced; the partition's
own drc passes. The density deck was still running, so the fill rules' result is not known.

The run was stopped with the session before its drc group ended, so clean-2's chip verdict is not
recorded. Its extra decks had all ended: no fill shape narrower than 1 um remained (clean-1 had
1,080,389 on Metal1 to Metal5), so the M*Fil.a1 row was removed. The density deck, run again by
itself on clean-2's ``density.gds`` with the command that sign-off had written (115 minutes),
gave::

    Activ      Density % = 34.82%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 39.12%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 33.75%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 41.09%      Metal4 41.37%     Metal5 41.24%
    markers:   AFil.g 1, M2.j 1, M2Fil.h 7, M3Fil.h 1, M4Fil.h 1

The minimum-area markers were then traced. At each of the 1,614 markers, the Metal2 to Metal5
polygon of the chip's ``final.gds``, merged with the shapes of the via cells that the partition's
GDS places there, measures at least 0.144 um2: the marker at (1775.9, 2948.25) is the 0.2 x 0.57 um
wire part of a 0.21 x 0.715 um polygon of 0.1459 um2 whose upper end is the Metal2 of a
``VIA_Via1_YY`` and a ``VIA_Via2_YX``. The same polygons in the partition's own GDS pass the
partition's drc. The rows are now 'tool:' rows, and ``checks/min_area.py`` (``make
check-min-area``) stands in: it merges each of Metal2 to Metal5 through the hierarchy and found
no polygon under 0.144 um2 in clean-2's chip GDS.

fill-3
------

A change of ``flow/chip_fill.py`` for the two global densities, judged on clean-2's
``merged.gds`` (the chip before fill) in a scratch folder. Activ fill, which stands only outside
the cells, went from the kit's pattern (3.4 um squares, 1.6 um apart) to 4.0 um squares 1.0 um
apart (AFil.b), and Metal2's large squares from 3.5 um, 1.5 um apart, to 4.0 um, 1.0 um apart.
The fill took 40 minutes on the loaded machine::

    chip_fill: Metal2 fill 3.313 mm2, 27.7% of the area inside the seal ring     (clean-2: 2.590 mm2)
    chip_fill: Activ fill 0.616 mm2, 5.1% of the area inside the seal ring       (clean-2: 0.445 mm2)

Densities were then summed by a short KLayout script over the chip's outline and over windows of
800 x 800 um at a 400 um step. On clean-2's GDS it reproduced the deck's figures exactly (Activ
34.82%, Metal2 33.75%, 7 Metal2 windows under 25%), so it serves as an estimate here:

.. list-table::
   :header-rows: 1

   * - Layer
     - clean-2
     - fill-3
     - Minimum
   * - Activ, global
     - 34.82%
     - 36.19%
     - 35%
   * - Metal2, global
     - 33.75%
     - 39.55%
     - 35%
   * - Metal2 windows under 25%
     - 7 (least 20.3%)
     - 6 (least 21.1%, at x 400, y 1,200 um)
     - none

The Metal2 windows that stay under 25% lie over the western SRAMs, whose outlines the fill keeps
free on Metal1 to Metal4. The kit's decks have not yet run on a GDS with these patterns.

trunk-1
-------

The core flow of commit 15a16a3 and 3082f46 (RTL of e3c8018), from clean-2's placement
(``detail_place.odb``, the same file), in the working build, beside clean-2 on the same machine.
It carries the line-clock trunk of ``flow/line_trunk.tcl`` and the hold repair that keeps delay
off the paths between ports. The tree step sorted the 1,255 ``line_clk`` sinks into 13 segments
(west 1 holds 619 of them), placed 58 trunk buffers, and balanced the segments with 10 delay
cells and one early FIFO row register, behind a cloned clock gate that the tree builder had hung
on a branch of its own, with one more::

    line_trunk: balance pass 0, target 2.359 ns, 10 delay cells added
    line_trunk: g_rx[0].u_fifo.g_row[1].row_q[21]/CLK 0.329 ns before the target, sg13g2_dlygate4sd2_1 added
    cts: core_clk register trees delayed by 0.826 ns at the root (3 cells), mean arrival 3.976
    cts: 4 nets between ports kept free of hold delay

``core_clk`` came out as in clean-2 (3.976 ns mean before the SRAM trim). ``line_clk`` insertion
at the slow corner, against clean-2 at the same stages (clean-2's own figures at global and
detailed route were taken with the same report on its databases)::

                                   clean-2                     trunk-1
    tree (placement estimate)      mean 2.441, max 2.785       mean 2.656, max 2.883
      port registers vs mean       -0.131 to +0.343            -0.320 to +0.156
    global route                   (not reported)              mean 2.840, max 3.077, ports -0.358 to +0.157
    detailed route, extracted      mean 2.981, max 4.016       mean 2.856, max 3.109
      port registers vs mean       -0.300 to +0.709            -0.364 to +0.060

Hold after the tree was met in both modes at both corners. At global route setup was +0.029 ns
(clean-2 +0.022) and hold missed at 150 endpoints slow and 587 fast before the ECO (clean-2 227 and
1,041); detailed routing converged to no violation. On its extraction, before the ECO, setup
missed by -1.453 ns over 743 endpoints (clean-2 -1.362 ns over 982) and hold by -1.977 ns over
338 slow and -0.711 ns over 732 fast (clean-2 -2.330 over 480 and -0.905 over 1,846).

The timing ECO's two routing passes converged to no violation and left 13 antenna nets (clean-2:
14). ``flow/finish.tcl``'s timing on its own extraction, against clean-2's::

                     trunk-1                         clean-2
    func_slow max    WNS -0.208 on 15 endpoints      WNS -0.597 on 13
    func_slow min    WNS -0.806 on 108               WNS -0.759 on 75
    func_fast min    WNS -0.499 on 178               WNS -0.386 on 165

So the partition's timing is still open, with setup better and hold somewhat worse than before.
The line-clock check (``checks/line_clock.sh`` with ``LEVELS=core`` on trunk-1's netlist and
extraction) passes at the partition level at every corner, where clean-1 failed at 3.944 ns::

    PASS line_clock core slow: insertion from the line_clk pin to 69 port registers (33 rx_, 33 tx_ ports) 2.537 to 2.966 ns, mean 2.739, limit 3.50 ns
    info line_clock core slow: 2311 line_clk registers, mean arrival 2.881 ns; port registers -0.343 to +0.086 ns from it (judged by sign-off's clocks check)
    PASS line_clock core typ: ... 1.643 to 1.925 ns, mean 1.774
    PASS line_clock core fast: ... 1.106 to 1.304 ns, mean 1.208

``make chip-final`` then built the chip's placement and routing on trunk-1's views (no GDS), and
``make check-line-clock check-flat-timing`` read both levels::

    PASS line_clock chip slow: insertion from the line_clk pad to 69 port registers (33 rx_, 33 tx_ ports) 2.794 to 3.223 ns, mean 2.996, limit 3.50 ns
    PASS line_clock chip typ: ... 1.806 to 2.088 ns, mean 1.937
    PASS line_clock chip fast: ... 1.209 to 1.406 ns, mean 1.311
    FAIL flat_timing func slow setup: worst slack -0.208 ns at u_core/u_header.written_pin_q/D, 15 endpoints failing
    FAIL flat_timing func slow hold: worst slack -0.806 ns at u_core/u_egress_rotator.g_output[1].output_q[51]/D, 108 endpoints failing
    FAIL flat_timing func fast hold: worst slack -0.499 ns at u_core/u_egress_rotator.g_port[0].buffer_q[0]/D, 178 endpoints failing

The 15 failing setup endpoints of the flat chip are the partition's own, so the SPI output path
that missed by 0.151 ns in so-chip-2 is not among them. Sign-off's slack and clocks groups on
trunk-1's partition (``--only clocks,slack``)::

    fail setup/func/slow_1p08V_125C: -0.059252 ns, u_timer.slot_q[0]/Q to u_header.written_pin_q/D; 1 of 27744 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.74611 ns, u_egress_rotator.g_port[1].label_q[11]/Q to u_egress_rotator.g_output[1].output_q[51]/D; 94 of 27643 endpoints miss
    fail hold/func/typ_1p20V_25C: -0.52628 ns; 106 of 27643 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.5277 ns, u_queue.next_copy_buffer_q[0]/Q to u_egress_rotator.g_port[0].buffer_q[0]/D; 163 of 27643 endpoints miss
    clocks: every item passes, port skew at both corners included (the pending rows for it were then removed)

No full sign-off run and no chip GDS have been made on trunk-1.

clean-3
-------

The third complete ``make signoff``, on a fresh clone of commit 9c44fb5 (the flow of trunk-1, RTL
of e3c8018) with an empty build folder, started at 01:38. It shared the machine with gate-1, the
fill experiment and a mutant run, so its stages took longer than clean-1's::

    signoff: core-final passed      01:38 to 05:05
    signoff: chip-final passed      05:05 to 05:10
    signoff: chip-gds passed        05:10 to 05:54
    signoff: chip-pads passed, chip-picture passed (05:54)
    signoff: signoff-core           05:05 to (running when this was written)

The partition came out identical to trunk-1 (``flow/finish.tcl``: setup -0.208 ns on 15
endpoints, hold -0.806 ns on 108 slow and -0.499 ns on 178 fast; 13 antenna nets counted by the
flow), so the line-clock trunk now stands in a layout built from a clean checkout, and trunk-1's
sign-off figures are those of this build.

The partition's sign-off run had ended every group but drc at 06:38::

    PASS lock, design, size, structure, crossings, equiv, placement, grid, parasitics, bench,
         corners, exceptions, constrained, clocks, sdc, coverage, routing, gatesim, macros, power,
         ir, lvs
    OPEN antenna (13 nets), electrical, slack (trunk-1's figures: setup -0.059 ns on 1 endpoint,
         hold -0.746 ns on 94 slow), mutants (24 of 30, the bench before commit 98c006a),
         rtl (the 'tool:' rows, now 5,318 registers)

So the clocks group, port skew included, passes in a clean build with the line-clock trunk. The
partition's drc and the chip's sign-off run had not ended when the session stopped, so clean-3
has no recorded verdict at either level.

gate-1
------

Trunk-1's hold misses at the slow corner were nearly all at one group of registers. Of the 94
failing endpoints, 80 were ``u_egress_rotator.g_output[1].output_q``, clocked at 7.4 to 7.7 ns
while the registers feeding them were clocked at 4.0 to 4.4 ns. The capture clock path in
sign-off's report showed the cause::

    Fanout       Cap      Slew     Delay      Time   Description
         2  459.0074    0.0741    0.2232    2.9442 ^ clkbuf_leaf_11_core_clk/X (sg13g2_buf_16)
         1  471.1269    2.9693    2.7251    5.6693 ^ u_egress_rotator.g_output[1].u_output_gate.u_cell/GCLK (sg13g2_slgcp_1)
         2  193.3935    0.1836    0.9633    6.6326 ^ clkbuf_0_u_egress_rotator.g_output[1].u_output_gate.gated_clk/X (sg13g2_buf_16)

The clock gate, the kit's weak ``sg13g2_slgcp_1``, drove its tree's root buffer 634 um away. Three
gates stood over 100 um from their root buffers in trunk-1's final database, and right after the
tree builder 28 root buffers stood 63 to 346 um from their gates. The tree builder takes the gates
on ``core_clk`` as macro sinks and moves them, and puts each gated tree's root in the middle of
its registers, so gate and root can end far apart. Moving the gates to the middle of their
registers before the tree was tried first, but the tree builder moved them again. Held there as
``FIRM``, they stayed, but the roots still stood away from them and hold after the tree got worse
(-2.353 ns slow on the placement estimate, against -0.537 ns). The fix kept (``pull_gate_roots``
in ``flow/clocks.tcl``, called after each tree build) moves every buffer that a gate drives to the
gate when it stands over 50 um away, so that a ``sg13g2_buf_16`` drives the distance. After it no
gate stood over 43 um from its root.

The same run lifts the case analysis on ``scan_en`` and ``test_mode`` in the functional mode for
two ``repair_design`` passes at global route (``flow/global_route.tcl``). With the constants in
place, repair skips those nets, so the test pins' trees had kept placement's fanout buffers
(``sg13g2_buf_1`` on nets spanning up to 2.4 mm). On clean-2's final database with the placement
estimate, the slew violations fell from 63 to 0.

The run used the flow of commit 28458aa on clean-2's placement (the same ``detail_place.odb``),
in the working build. Against trunk-1 (equal to clean-3):

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - trunk-1
     - gate-1
   * - Global route, hold slow / fast (flow)
     - 150 / 587 endpoints
     - -0.514 ns on 80 / -0.815 ns on 551
   * - Detailed route extracted, before the ECO: setup
     - -1.453 ns on 743
     - -1.226 ns on 1,143
   * - same, hold slow / fast
     - -1.977 ns on 338 / -0.711 ns on 732
     - -0.639 ns on 115 / -0.454 ns on 544
   * - ``core_clk`` insertion, routed, slow
     - up to 7.7 ns
     - 3.080 to 5.535 ns, mean 4.473
   * - Final (flow): setup slow
     - -0.208 ns on 15
     - -0.185 ns on 2
   * - Final (flow): hold slow / fast
     - -0.806 ns on 108 / -0.499 ns on 178
     - +0.002 ns / -0.139 ns on 115
   * - Sign-off: setup slow
     - -0.059 ns on 1
     - +0.025 ns (met)
   * - Sign-off: hold slow / typical / fast
     - -0.746 (94) / -0.526 (106) / -0.528 (163)
     - +0.074 (met) / -0.078 (4) / -0.126 (43)
   * - Sign-off: slew over, slow / typical / fast
     - 228 / 40 / 4 pins
     - 141 / 3 / 1 pins
   * - Sign-off: capacitance over, slow
     - 132 pins
     - 123 pins
   * - Sign-off: antenna nets
     - 14 (clean-2)
     - 16

Sign-off ran with ``--only clocks,slack,electrical,antenna``. Its clocks group now fails at the
typical corner on the clock-pin slew, 150.41 ps against 150 ps at 2 of 13,394 pins
(``u_ingress_rotator.g_bank[5].data_q[44]/CLK``), new in this run. Port skew passes (0.444 ns). The own line-clock
check at the partition passes at every corner (2.553 to 2.961 ns slow, port registers -0.327 to
+0.080 ns from the mean). The remaining slew misses are long nets that the timing ECO's full
reroute made (placement, fanout and wire buffers, antenna diodes, register outputs) and a few
scan-enable branches (3.23 ns at an ``output_q`` SCE pin). No full sign-off run, no chip and no
GDS drc have been made on gate-1. The pending rows were moved to its figures, and the rows of the
slow corner's setup and hold were removed.

