// Ingress buffer state of one port
module serval_queue_ingress #(
    parameter logic [9:0] FIRST_FILL  = 10'd0,
    parameter logic [9:0] FIRST_SPARE = 10'd8
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       pop,
    input  logic [2:0] index,
    input  logic [7:0] label,
    input  logic       idle,
    input  logic       drain,
    input  logic       line_release,
    output logic       write,
    output logic [9:0] address,
    input  logic       spare_load,
    input  logic [9:0] spare_buffer,
    output logic       spare_valid,
    input  logic       pending_clear,
    output logic       pending_valid,
    output logic [9:0] pending_buffer,
    output logic [7:0] pending_label,
    output logic       receiving,
    output logic       filling,
    output logic       event_cell,
    output logic       event_runt,
    output logic       event_no_buffer,
    output logic       event_held
);

    logic [2:0] expected_q;
    logic [9:0] fill_q;
    logic       fill_valid_q;
    logic [9:0] spare_q;
    logic       spare_valid_q;
    logic [7:0] label_q;
    logic       pending_valid_q;
    logic [9:0] pending_buffer_q;
    logic [7:0] pending_label_q;
    logic       write_q;
    logic [9:0] address_q;
    logic       in_progress;
    logic       cell_start;
    logic       cell_continue;
    logic       cell_whole;
    logic       cell_broken;
    logic       cell_cut;
    logic       cell_close;
    logic       take_spare;
    logic       start_buffered;
    logic [9:0] chunk_address;
    logic       chunk_write;

    // Classify the popped chunk
    assign in_progress    = expected_q != 3'd0;
    assign cell_start     = pop & (index == 3'd0) & ~idle;
    assign cell_close     = pop & (index == 3'd0) & idle;
    assign cell_continue  = pop & in_progress & (index != 3'd0) & (index == expected_q);
    assign cell_broken    = pop & in_progress & (index != 3'd0) & (index != expected_q);
    assign cell_whole     = cell_continue & (index == 3'd7);
    assign cell_cut       = line_release & in_progress;
    assign take_spare     = cell_start & ~fill_valid_q & spare_valid_q;
    assign start_buffered = fill_valid_q | spare_valid_q;

    // Choose the bank address of the chunk
    assign chunk_address = (cell_start & ~fill_valid_q) ? spare_q : fill_q;
    assign chunk_write   = (cell_start & start_buffered) | (cell_continue & fill_valid_q);

    // Track the expected chunk index
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_q <= '0;
        end else if (cell_start) begin
            expected_q <= 3'd1;
        end else if (cell_whole | cell_broken | cell_cut | cell_close) begin
            expected_q <= 3'd0;
        end else if (cell_continue) begin
            expected_q <= index + 3'd1;
        end
    end

    // Keep the fill buffer and capture the connection index
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_q       <= FIRST_FILL;
            fill_valid_q <= 1'b1;
            label_q      <= '0;
        end else begin
            if (take_spare) begin
                fill_q       <= spare_q;
                fill_valid_q <= 1'b1;
            end else if (cell_whole & fill_valid_q & ~drain) begin
                fill_valid_q <= 1'b0;
            end
            if (cell_start) begin
                label_q <= label;
            end
        end
    end

    // Refill or hand over the spare buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_q       <= FIRST_SPARE;
            spare_valid_q <= 1'b1;
        end else if (spare_load) begin
            spare_q       <= spare_buffer;
            spare_valid_q <= 1'b1;
        end else if (take_spare) begin
            spare_valid_q <= 1'b0;
        end
    end

    // Queue a whole buffered cell for enqueue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid_q  <= 1'b0;
            pending_buffer_q <= '0;
            pending_label_q  <= '0;
        end else if (cell_whole & fill_valid_q & ~drain) begin
            pending_valid_q  <= 1'b1;
            pending_buffer_q <= fill_q;
            pending_label_q  <= label_q;
        end else if (pending_clear) begin
            pending_valid_q  <= 1'b0;
        end
    end

    // Register the bank write enable and address for stage 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q   <= 1'b0;
            address_q <= '0;
        end else begin
            write_q   <= chunk_write;
            address_q <= chunk_address;
        end
    end

    assign write           = write_q;
    assign address         = address_q;
    assign spare_valid     = spare_valid_q;
    assign pending_valid   = pending_valid_q;
    assign pending_buffer  = pending_buffer_q;
    assign pending_label   = pending_label_q;
    assign receiving       = cell_start | (in_progress & ~(cell_whole | cell_broken | cell_cut | cell_close));
    assign filling         = in_progress & fill_valid_q;

    // Report cell outcomes decided at arrival
    assign event_cell      = cell_whole;
    assign event_runt      = ((cell_start | cell_close) & in_progress) | cell_broken | cell_cut;
    assign event_no_buffer = cell_whole & ~fill_valid_q & ~drain;
    assign event_held      = cell_whole & drain;

endmodule
