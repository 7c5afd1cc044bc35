// Cell timer
module serval_cell_timer (
    input  logic       clk,
    input  logic       rst_n,
    output logic [2:0] cell_slot,
    output logic [4:0] cell_offset,
    output logic [3:0] frame_cycle
);

    localparam logic [4:0] LAST_OFFSET = 5'd29;

    logic [2:0] slot_q;
    logic [4:0] offset_q;
    logic [3:0] frame_cycle_q;

    // Count eight slots of 30 cycles and the 16-cycle rotator frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q        <= '0;
            offset_q      <= '0;
            frame_cycle_q <= '0;
        end else begin
            offset_q      <= (offset_q == LAST_OFFSET) ? 5'd0 : offset_q + 5'd1;
            slot_q        <= (offset_q == LAST_OFFSET) ? slot_q + 3'd1 : slot_q;
            frame_cycle_q <= frame_cycle_q + 4'd1;
        end
    end

    assign cell_slot   = slot_q;
    assign cell_offset = offset_q;
    assign frame_cycle = frame_cycle_q;

endmodule
