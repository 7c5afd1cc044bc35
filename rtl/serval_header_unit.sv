// Header unit
module serval_header_unit (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        lookup_read,
    input  logic [7:0]  lookup_index,
    output logic        lookup_valid,
    output logic [23:0] lookup_new_label,
    output logic [7:0]  lookup_port_map,
    output logic [1:0]  lookup_class,
    output logic [9:0]  lookup_limit,
    input  logic        access_request,
    input  logic        access_write,
    input  logic        access_word,
    input  logic [7:0]  access_index,
    // Word 1 bits 30 to 26 are reserved
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] access_write_data,
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0] access_read_data
);

    logic [255:0] written_q;
    logic [23:0]  staging_q;
    logic         store_entry;
    logic         read_entry;
    logic         stage_label;
    logic [7:0]   address_next;
    logic [47:0]  entry_next;
    logic         enable_q;
    logic         write_q;
    logic         read_q;
    logic [7:0]   address_q;
    logic [47:0]  data_q;
    logic         written_pin_q;
    logic         written_read_q;
    logic         written_capture_q;
    logic         word_pin_q;
    logic         word_read_q;
    logic         word_capture_q;
    // Bits 47 to 45 of an entry are stored as zero and never read
    // verilator lint_off UNUSEDSIGNAL
    logic [47:0]  entry;
    // verilator lint_on UNUSEDSIGNAL
    logic [23:0]  entry_label;
    logic [7:0]   entry_port_map;
    logic [1:0]   entry_class;
    logic [9:0]   entry_limit;
    logic         entry_valid;

    // Decode the request for the next pin cycle
    assign store_entry  = access_request & access_write & access_word;
    assign stage_label  = access_request & access_write & ~access_word;
    assign read_entry   = lookup_read | (access_request & ~access_write);
    assign address_next = access_request ? access_index : lookup_index;
    assign entry_next   = {3'b000, access_write_data[31], access_write_data[25:16], access_write_data[9:8], access_write_data[7:0], staging_q};

    // Hold word 0 until word 1 is written
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staging_q <= '0;
        end else if (stage_label) begin
            staging_q <= access_write_data[23:0];
        end
    end

    // Mark entries written since reset
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            written_q <= '0;
        end else if (store_entry) begin
            written_q[access_index] <= 1'b1;
        end
    end

    // Register the SRAM inputs at the pins
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable_q  <= 1'b0;
            write_q   <= 1'b0;
            read_q    <= 1'b0;
            address_q <= '0;
            data_q    <= '0;
        end else begin
            enable_q  <= store_entry | read_entry;
            write_q   <= store_entry;
            read_q    <= read_entry;
            address_q <= address_next;
            data_q    <= entry_next;
        end
    end

    // Carry the written bit and word select beside the read
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            written_pin_q     <= 1'b0;
            written_read_q    <= 1'b0;
            written_capture_q <= 1'b0;
            word_pin_q        <= 1'b0;
            word_read_q       <= 1'b0;
            word_capture_q    <= 1'b0;
        end else begin
            written_pin_q     <= written_q[address_next];
            written_read_q    <= written_pin_q;
            written_capture_q <= written_read_q;
            word_pin_q        <= access_word;
            word_read_q       <= word_pin_q;
            word_capture_q    <= word_read_q;
        end
    end

    serval_sram_256x48 u_conn_table (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .enable     (enable_q),
        .write      (write_q),
        .read       (read_q),
        .address    (address_q),
        .write_data (data_q),
        .write_mask ({48{1'b1}}),
        .read_data  (entry)
    );

    // Gate every field by the written bit so an unwritten word never reaches a decision
    assign entry_label    = entry[23:0] & {24{written_capture_q}};
    assign entry_port_map = entry[31:24] & {8{written_capture_q}};
    assign entry_class    = entry[33:32] & {2{written_capture_q}};
    assign entry_limit    = entry[43:34] & {10{written_capture_q}};
    assign entry_valid    = entry[44] & written_capture_q;

    assign lookup_valid     = entry_valid;
    assign lookup_new_label = entry_label;
    assign lookup_port_map  = entry_port_map;
    assign lookup_class     = entry_class;
    assign lookup_limit     = entry_limit;

    // Format the register view of word 0 or word 1
    assign access_read_data = word_capture_q ? {entry_valid, 5'b00000, entry_limit, 6'b000000, entry_class, entry_port_map} : {8'h00, entry_label};

endmodule
