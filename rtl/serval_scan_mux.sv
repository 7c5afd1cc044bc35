// Scan output multiplexer

module serval_scan_mux (
  input  logic        test_mode,
  input  logic [31:0] functional,
  output logic [31:0] tx_data
);

  // Select chain returns in test mode
  // A1 is tied low here and reconnected to the chain's last flop by the scan stitch.
  for (genvar i = 0; i < 32; i++) begin : g_bit
    sg13g2_mux2_1 u_mux (
      .A0(functional[i]),
      .A1(1'b0),
      .S(test_mode),
      .X(tx_data[i])
    );
  end

endmodule
