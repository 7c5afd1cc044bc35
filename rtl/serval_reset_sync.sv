// Reset synchronizer

module serval_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  // Keep both stages, or synthesis merges the equal synchronizers of different ports into one
  (* keep *) logic stage1_q;
  (* keep *) logic stage2_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Pass the pin reset in test mode so scan controls every flop reset
  assign rst_n_out = test_mode ? rst_n : stage2_q;

endmodule
