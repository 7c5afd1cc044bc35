// Four-state check of the chip's control outputs after reset
`timescale 1ns/1ps
module serval_xcheck_tb;
  logic        core_clk = 0;
  logic        line_clk = 0;
  logic        rst_n = 1;
  logic [31:0] rx_data = 0;
  logic        rx_sync = 0;
  logic        spi_sclk = 0;
  logic        spi_cs_n = 1;
  logic        spi_mosi = 0;
  wire  [31:0] tx_data;
  wire         tx_sync;
  wire         spi_miso;
  wire         irq;
  int          errors = 0;
  bit          watching = 0;

  serval_chip dut (
    .core_clk  (core_clk),
    .line_clk  (line_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .rx_data   (rx_data),
    .rx_sync   (rx_sync),
    .tx_data   (tx_data),
    .tx_sync   (tx_sync),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq)
  );

  always #5 core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #10 line_clk = ~line_clk;
  end

  // Report an unknown control output once per signal
  bit reported[4];
  task automatic unknown(int which, string name, logic [31:0] value);
    if (!reported[which]) begin
      $display("[%0t] XCHECK ERROR %s is unknown (%b)", $realtime, name, value);
      reported[which] = 1;
    end
    errors++;
  endtask

  always @(negedge line_clk) if (watching) begin
    if ($isunknown(tx_sync)) unknown(0, "tx_sync", tx_sync);
    if ($isunknown(tx_data)) unknown(1, "tx_data", tx_data);
  end
  always @(negedge core_clk) if (watching && $isunknown(irq)) unknown(2, "irq", irq);

  // SPI frame, checking spi_miso before every rising edge while selected
  task automatic spi_frame(bit read, logic [14:0] address, logic [31:0] data, output logic [31:0] result);
    logic [55:0] bits;
    int edges;
    edges = read ? 56 : 48;
    bits = read ? {1'b1, address, 40'h0} : {1'b0, address, data, 8'h0};
    result = 0;
    #150;
    spi_cs_n = 0;
    for (int e = 1; e <= edges; e++) begin
      spi_mosi = bits[56 - e];
      #50;
      if ($isunknown(spi_miso)) unknown(3, "spi_miso", spi_miso);
      if (read && e >= 25) result[56 - e] = spi_miso;
      spi_sclk = 1;
      #50;
      spi_sclk = 0;
    end
    #50;
    spi_cs_n = 1;
  endtask

  // One cell on each of eight ports, labels from first upwards
  task automatic send_cells(int first);
    logic [511:0] data[8];
    for (int p = 0; p < 8; p++) begin
      for (int w = 0; w < 16; w++) data[p][32*w +: 32] = $urandom;
      data[p][511:488] = {16'h0101, 8'(first + p)};
    end
    for (int n = 0; n < 128; n++) begin
      @(negedge line_clk);
      rx_sync = (n == 0);
      for (int p = 0; p < 8; p++) rx_data[4*p +: 4] = data[p][511 - 4*n -: 4];
    end
  endtask

  initial begin
    logic [31:0] value;

    // Assert rst_n with an edge, as after power-up, so that every asynchronous reset acts
    #1;
    rst_n = 0;
    #200;
    rst_n = 1;
    #1;
    watching = 1;
    $display("[%0t] xcheck: rst_n released, cells on every label while held", $realtime);
    for (int k = 0; k < 4; k++) send_cells(8 * k);
    spi_frame(1, 15'h0000, 0, value);
    if (value !== 32'h53435357) begin
      $display("[%0t] XCHECK ERROR ID reads %h", $realtime, value);
      errors++;
    end
    spi_frame(0, 15'h0004, 32'h7, value);
    spi_frame(0, 15'h0001, 32'h0, value);
    #1000;
    $display("[%0t] xcheck: CORE_HOLD cleared with no entry written, a cell on every label", $realtime);
    for (int k = 0; k < 32; k++) send_cells(8 * k);
    @(negedge line_clk);
    rx_sync = 0;
    rx_data = 0;
    repeat (4 * 128) @(negedge line_clk);
    spi_frame(1, 15'h0008, 0, value);
    $display("[%0t] xcheck: DROP_INVALID reads %0d", $realtime, value);
    if (value !== 32'd256) begin
      $display("[%0t] XCHECK ERROR DROP_INVALID reads %0d, expected 256", $realtime, value);
      errors++;
    end
    spi_frame(1, 15'h0003, 0, value);
    $display("[%0t] xcheck: IRQ_STATUS reads %h, irq is %b", $realtime, value, irq);
    if (value !== 32'h1 || irq !== 1'b1) begin
      $display("[%0t] XCHECK ERROR IRQ_STATUS %h and irq %b, expected DROP set and irq high", $realtime, value, irq);
      errors++;
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL (%0d unknown samples)", errors);
    $finish;
  end
endmodule
