Port budgets of the core partition
==================================

Every signal port of ``serval_chip`` reaches ``serval_core`` through one pad, and the clocks enter
through ``sg13g2_IOPadIn`` pads of their own. The chip's budgets count from the clock at its pads,
and the partition's count from the clock at its own pins (pin timing, ``against = "pin"``). You get
a partition budget from a chip budget by moving it across the data pad and the clock pad. The
constraints in ``constraints/serval_core.common.sdc`` carry the results, and both mode files use
them.

Pad delays
----------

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
----------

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
----------------------

``rst_n`` and ``irq`` have no board timing. Both are asynchronous, so the partition bounds them
with ``set_max_delay 10.0 -ignore_clock_latency`` and removes their hold checks. ``test_mode`` and
``scan_en`` are held by case analysis in both modes.

Outputs are loaded with the largest ``c2p`` or ``c2p_en`` capacitance of their pad over the
corners plus 50 fF of chip wiring, which gives 90 fF on ``tx_data``, ``tx_sync`` and ``irq`` and
80 fF on ``spi_miso`` and ``spi_miso_en``.
