// Scan clock gate model

// Yosys reads no statetable from the kit's Liberty, so this cell is written here from the
// Liberty function (a latch open while CLK is low, GCLK = CLK & (GATE | SCE)).
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
