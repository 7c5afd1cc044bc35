// Register port access to the tables
module serval_queue_table_access (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        table_request,
    input  logic        table_write,
    input  logic [2:0]  table_select,
    input  logic [9:0]  table_index,
    input  logic        table_word,
    input  logic [31:0] table_write_data,
    input  logic        core_held,
    input  logic        window,
    output logic        issue,
    output logic        issue_store,
    output logic [2:0]  issue_select,
    output logic [9:0]  issue_index,
    output logic        issue_word,
    output logic [31:0] issue_data,
    input  logic [31:0] conn_read_data,
    input  logic [31:0] queue_read_data,
    input  logic [31:0] desc_read_data,
    input  logic [15:0] link_read_data,
    output logic        table_ack,
    output logic [31:0] table_read_data
);

    localparam logic [2:0] SELECT_CONN  = 3'd0;
    localparam logic [2:0] SELECT_QUEUE = 3'd1;
    localparam logic [2:0] SELECT_DESC  = 3'd2;
    localparam logic [2:0] SELECT_LINK  = 3'd3;

    logic        pending_q;
    logic        write_q;
    logic [2:0]  select_q;
    logic [9:0]  index_q;
    logic        word_q;
    logic [31:0] data_q;
    logic [3:1]  stage_q;
    logic [2:0]  stage_select_q;
    logic [31:0] captured;
    logic        ack_q;
    logic [31:0] read_data_q;

    // Hold the request until the next table window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 1'b0;
            write_q   <= 1'b0;
            select_q  <= '0;
            index_q   <= '0;
            word_q    <= 1'b0;
            data_q    <= '0;
        end else if (table_request) begin
            pending_q <= 1'b1;
            write_q   <= table_write;
            select_q  <= table_select;
            index_q   <= table_index;
            word_q    <= table_word;
            data_q    <= table_write_data;
        end else if (issue) begin
            pending_q <= 1'b0;
        end
    end

    // Writes to the queue manager tables are carried out only while the core is held
    assign issue        = pending_q & window;
    assign issue_store  = write_q & ((select_q == SELECT_CONN) | core_held);
    assign issue_select = select_q;
    assign issue_index  = index_q;
    assign issue_word   = word_q;
    assign issue_data   = data_q;

    // Follow the access through pin, SRAM and capture cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q        <= '0;
            stage_select_q <= '0;
        end else begin
            stage_q        <= {stage_q[2:1], issue};
            stage_select_q <= issue ? select_q : stage_select_q;
        end
    end

    always_comb begin
        case (stage_select_q)
            SELECT_CONN:  captured = conn_read_data;
            SELECT_QUEUE: captured = queue_read_data;
            SELECT_DESC:  captured = desc_read_data;
            SELECT_LINK:  captured = {16'h0000, link_read_data};
            default:      captured = 32'h0000_0000;
        endcase
    end

    // Return the data with the acknowledge and hold it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q       <= 1'b0;
            read_data_q <= '0;
        end else begin
            ack_q <= stage_q[3];
            if (stage_q[3]) begin
                read_data_q <= captured;
            end
        end
    end

    assign table_ack       = ack_q;
    assign table_read_data = read_data_q;

endmodule
