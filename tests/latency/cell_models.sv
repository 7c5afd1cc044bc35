// Kit cell models for simulation

// The kit's clock gate model takes its inputs through timing-check delayed signals, which are
// left undriven in a Verilator build. Both cells that the RTL instantiates are therefore
// modelled here with the kit's functions instead of reading the cell library.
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

module sg13g2_mux2_1 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule
