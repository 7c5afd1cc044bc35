// Eligibility flags and round-robin search
module serval_queue_eligibility (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] column_index,
    output logic [7:0] column,
    input  logic       write_enable,
    input  logic [7:0] write_index,
    input  logic [7:0] write_column,
    input  logic       search_start,
    input  logic [2:0] search_port,
    output logic       search_found,
    output logic [7:0] search_index
);

    logic [255:0]      eligible_q [8];
    logic [7:0][7:0]   pointer_q;
    logic [7:0]        column_q;
    logic [2:0]        row_port;
    logic [255:0]      row;
    logic [7:0]        pointer;
    logic [15:0]       after_any;
    logic [15:0]       any;
    logic [15:0]       after_any_q;
    logic [15:0]       any_q;
    logic              stage1_q;
    logic [2:0]        stage1_port_q;
    logic [7:0]        stage1_pointer_q;
    logic              wrap;
    logic [3:0]        group;
    logic [15:0]       group_bits;
    logic [15:0]       group_mask;
    logic [3:0]        member;
    logic              found;
    logic [7:0]        index;
    logic              found_q;
    logic [7:0]        index_q;

    // Return the lowest set bit of a 16-bit group
    function automatic logic [3:0] lowest(input logic [15:0] bits);
        logic [3:0] position;
        position = 4'd0;
        for (int j = 15; j >= 0; j--) begin
            if (bits[j]) begin
                position = 4'(j);
            end
        end
        return position;
    endfunction

    for (genvar q = 0; q < 8; q++) begin : g_row
        // Write one connection of the row
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                eligible_q[q] <= '0;
            end else if (write_enable) begin
                eligible_q[q][write_index] <= write_column[q];
            end
        end

        // Read one connection of the row
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                column_q[q] <= 1'b0;
            end else begin
                column_q[q] <= eligible_q[q][column_index];
            end
        end
    end

    assign column = column_q;

    // Reduce the port's row to 16 groups, inside and after the pointer
    assign row_port = stage1_q ? stage1_port_q : search_port;
    assign row      = eligible_q[row_port];
    assign pointer  = pointer_q[search_port];

    always_comb begin
        for (int g = 0; g < 16; g++) begin
            logic [15:0] bits;
            logic [15:0] mask;
            bits = row[16*g +: 16];
            if (4'(g) > pointer[7:4]) begin
                mask = 16'hffff;
            end else if (4'(g) == pointer[7:4]) begin
                mask = 16'hfffe << pointer[3:0];
            end else begin
                mask = 16'h0000;
            end
            after_any[g] = |(bits & mask);
            any[g]       = |bits;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            after_any_q      <= '0;
            any_q            <= '0;
            stage1_q         <= 1'b0;
            stage1_port_q    <= '0;
            stage1_pointer_q <= '0;
        end else begin
            after_any_q      <= after_any;
            any_q            <= any;
            stage1_q         <= search_start;
            stage1_port_q    <= search_port;
            stage1_pointer_q <= pointer;
        end
    end

    // Pick the first group after the pointer, else wrap to the lowest, then the member in it
    // The row is read again in the second cycle because no write reaches it between the two.
    assign wrap       = ~(|after_any_q);
    assign group      = wrap ? lowest(any_q) : lowest(after_any_q);
    assign group_bits = row[16*group +: 16];
    assign group_mask = (~wrap & (group == stage1_pointer_q[7:4])) ? (16'hfffe << stage1_pointer_q[3:0]) : 16'hffff;
    assign member     = lowest(group_bits & group_mask);
    assign found      = stage1_q & (|any_q);
    assign index      = {group, member};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_q <= 1'b0;
            index_q <= '0;
        end else begin
            found_q <= found;
            index_q <= index;
        end
    end

    // Resume after the connection served last
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer_q <= {8{8'hff}};
        end else if (found) begin
            pointer_q[stage1_port_q] <= index;
        end
    end

    assign search_found = found_q;
    assign search_index = index_q;

endmodule
