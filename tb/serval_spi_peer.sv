// Second device on the SPI bus
`timescale 1ns/1ps
module serval_spi_peer (
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  inout  wire         miso,
  input  logic [31:0] identity,
  output logic [31:0] received
);
  logic [31:0] shift_out;
  logic        out_bit;

  // Load the identity word when selected
  always @(negedge cs_n) begin
    shift_out = identity;
    out_bit = identity[31];
  end

  // Capture on the rising edge, launch on the falling edge
  always @(posedge sclk) if (!cs_n) received = {received[30:0], mosi};
  always @(negedge sclk) if (!cs_n) begin
    shift_out = {shift_out[30:0], 1'b0};
    out_bit = shift_out[31];
  end

  assign miso = !cs_n ? out_bit : 1'bz;
endmodule
