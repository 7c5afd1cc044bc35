// Descriptor memory SRAM wrapper
module serval_sram_1024x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        write,
    input  logic        read,
    input  logic [9:0]  address,
    input  logic [31:0] write_data,
    input  logic [31:0] write_mask,
    output logic [31:0] read_data
);

    logic [31:0] macro_data;
    logic        capture_q;
    logic [31:0] read_data_q;

    // Macro with the BIST port parked
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
    );

    // Mark the cycle after a read edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_q <= 1'b0;
        end else begin
            capture_q <= enable & read;
        end
    end

    // Capture read data at the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_q <= '0;
        end else if (capture_q) begin
            read_data_q <= macro_data;
        end
    end

    assign read_data = read_data_q;

endmodule
