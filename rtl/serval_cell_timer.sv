// Cell timer
module serval_cell_timer (
    input  logic       clk,
    input  logic       rst_n,
    output logic [7:0] cell_cycle,
    output logic [3:0] frame_cycle,
    output logic       cell_start
);

    localparam logic [7:0] LAST_CYCLE = 8'd239;

    logic [7:0] cell_cycle_q;
    logic [3:0] frame_cycle_q;
    logic       cell_start_q;
    logic       cell_end;

    assign cell_end = cell_cycle_q == LAST_CYCLE;

    // Count the cell time and the rotator frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_cycle_q  <= '0;
            frame_cycle_q <= '0;
            cell_start_q  <= 1'b1;
        end else begin
            cell_cycle_q  <= cell_end ? '0 : cell_cycle_q + 8'd1;
            frame_cycle_q <= frame_cycle_q + 4'd1;
            cell_start_q  <= cell_end;
        end
    end

    assign cell_cycle  = cell_cycle_q;
    assign frame_cycle = frame_cycle_q;
    assign cell_start  = cell_start_q;

endmodule
