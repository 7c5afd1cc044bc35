// Queue manager
module serval_queue_manager (
    input  logic              core_clk,
    input  logic              core_rst_n,
    input  logic              switch_rst_n,
    input  logic [2:0]        cell_slot,
    input  logic [4:0]        cell_offset,
    input  logic [7:0]        ingress_pop,
    input  logic [7:0][2:0]   ingress_index,
    input  logic [7:0][31:0]  ingress_header,
    output logic [7:0]        ingress_write,
    output logic [7:0][9:0]   ingress_address,
    output logic [7:0]        copy_valid,
    output logic [7:0][9:0]   copy_buffer,
    output logic [7:0][23:0]  copy_label,
    input  logic [7:0]        copy_take,
    input  logic [7:0]        copy_done,
    output logic [7:0]        decrement_full,
    input  logic              drain,
    input  logic              line_held,
    output logic [10:0]       free_buffers,
    output logic [10:0]       held_cells,
    output logic [7:0]        event_rx_cell,
    output logic [7:0]        event_rx_drop,
    output logic              event_drop_invalid,
    output logic              event_drop_limit,
    output logic              event_drop_no_buffer,
    output logic              event_drop_runt,
    output logic              event_drop_held,
    output logic [3:0]        event_class,
    output logic              event_no_buffer,
    output logic [7:0]        event_tx_cell,
    input  logic              table_request,
    input  logic              table_write,
    input  logic [2:0]        table_select,
    input  logic [9:0]        table_index,
    input  logic              table_word,
    input  logic [31:0]       table_write_data,
    input  logic              core_held,
    output logic              table_ack,
    output logic [31:0]       table_read_data,
    output logic              header_lookup_read,
    output logic [7:0]        header_lookup_index,
    input  logic              header_lookup_valid,
    input  logic [23:0]       header_new_label,
    input  logic [7:0]        header_port_map,
    input  logic [1:0]        header_class,
    input  logic [9:0]        header_limit,
    output logic              header_access_request,
    output logic              header_access_write,
    output logic              header_access_word,
    output logic [7:0]        header_access_index,
    output logic [31:0]       header_access_write_data,
    input  logic [31:0]       header_access_read_data
);

    // Slot offsets of the operations
    localparam logic [4:0] ENQUEUE_A       = 5'd1;
    localparam logic [4:0] ENQUEUE_B       = 5'd17;
    localparam logic [4:0] DECREMENT_START = 5'd7;
    localparam logic [4:0] DECREMENT_LAST  = 5'd10;
    localparam logic [4:0] SEARCH_START    = 5'd7;
    localparam logic [4:0] DECISION_START  = 5'd9;
    localparam logic [4:0] DECISION_QUEUE  = 5'd11;
    localparam logic [4:0] DECISION_BUFFER = 5'd12;
    localparam logic [4:0] DECISION_LINK   = 5'd13;
    localparam logic [4:0] DECISION_TAIL   = 5'd14;
    localparam logic [4:0] DECISION_CLEAR  = 5'd15;
    localparam logic [4:0] DECISION_LAST   = 5'd16;
    localparam logic [4:0] REFILL_A        = 5'd12;
    localparam logic [4:0] REFILL_B        = 5'd23;

    localparam logic [2:0] SELECT_CONN  = 3'd0;
    localparam logic [2:0] SELECT_QUEUE = 3'd1;
    localparam logic [2:0] SELECT_DESC  = 3'd2;
    localparam logic [2:0] SELECT_LINK  = 3'd3;

    localparam logic [15:0] LINK_NEXT_MASK  = 16'h03ff;
    localparam logic [15:0] LINK_COUNT_MASK = 16'h3c00;
    localparam logic [31:0] QUEUE_LENGTH_MASK = 32'h001f_fc00;

    // Slot counter
    logic        switch_active_q;
    logic        line_held_q;
    logic        line_release;

    // Ingress ports
    logic [7:0]        spare_load;
    logic [9:0]        spare_buffer;
    logic [7:0]        spare_valid;
    logic [7:0]        pending_clear;
    logic [7:0]        pending_valid;
    logic [7:0][9:0]   pending_buffer;
    logic [7:0][7:0]   pending_label;
    logic [7:0]        receiving;
    logic [7:0]        filling;
    logic [7:0]        arrival_cell;
    logic [7:0]        arrival_runt;
    logic [7:0]        arrival_no_buffer;
    logic [7:0]        arrival_held;

    // Enqueue
    logic [2:0]  enqueue_port;
    logic        enqueue_start;
    logic [8:1]  enqueue_phase_q;
    logic [2:0]  enqueue_port_q;
    logic [9:0]  enqueue_buffer_q;
    logic [7:0]  enqueue_conn_q;
    logic        enqueue_active_q;
    logic        queue_valid_read_q;
    logic [255:0] queue_valid_q;
    logic [10:0] current_length;
    logic [9:0]  current_tail;
    logic        current_empty;
    logic [7:0]  current_copy_set;
    logic        current_usable;
    logic        current_over_limit;
    logic        enqueue_accept_q;
    logic        enqueue_invalid_q;
    logic        enqueue_limit_q;
    logic [7:0]  enqueue_copy_set_q;
    logic [7:0]  enqueue_new_ports_q;
    logic [10:0] enqueue_length_q;
    logic [9:0]  enqueue_tail_q;
    logic        enqueue_empty_q;
    logic [1:0]  enqueue_class_q;
    logic [3:0]  enqueue_copies;
    logic        enqueue_decide;
    logic        enqueue_drop;
    logic        drop_to_spare;
    logic        drop_to_free;
    logic [7:0]  eligible_column;

    // Decrement
    logic [7:0]        pending_decrement_q;
    logic [7:0][9:0]   decrement_buffer_q;
    logic [7:0][7:0]   decrement_conn_q;
    logic [7:0][1:0]   in_read_valid_q;
    logic [7:0][9:0]   in_read_buffer0_q;
    logic [7:0][7:0]   in_read_conn0_q;
    logic [7:0][9:0]   in_read_buffer1_q;
    logic [7:0][7:0]   in_read_conn1_q;
    logic        decrement_start;
    logic        decrement_active_q;
    logic [9:0]  decrement_active_buffer_q;
    logic [7:0]  decrement_active_conn_q;
    logic        decrement_decide;
    logic [3:0]  current_copies;
    logic        decrement_frees;

    // Refill
    logic [2:0]  refill_port;
    logic        refill_start;
    logic        refill_from_counter;
    logic        refill_from_list;
    logic        refill_failed;
    logic [3:1]  refill_phase_q;
    logic [2:0]  refill_port_q;

    // Decision
    logic        search_start;
    logic        search_found;
    logic [7:0]  search_index;
    logic        decision_active_q;
    logic [7:0]  decision_conn_q;
    logic [9:0]  decision_buffer_q;
    logic [23:0] decision_label_q;
    logic        decision_last_q;
    logic [9:0]  position;
    logic [7:0]        next_copy_valid_q;
    logic [7:0][9:0]   next_copy_buffer_q;
    logic [7:0][7:0]   next_copy_conn_q;
    logic [7:0][23:0]  next_copy_label_q;
    logic [7:0]        copy_taken;

    // Buffer pool
    logic [10:0] fill_count_q;
    logic [9:0]  free_head_q;
    logic [10:0] free_count_q;
    logic [10:0] held_count_q;
    logic [16:0] busy;
    logic [4:0]  busy_count;
    logic [4:0]  busy_count_q;
    logic [10:0] free_buffers_q;

    // Eligibility write port
    logic        eligible_write;
    logic [7:0]  eligible_index;
    logic [7:0]  eligible_column_next;
    logic [7:0]  column_index;

    // Table pins
    logic        access_issue;
    logic        access_store;
    logic [2:0]  access_select;
    logic [9:0]  access_index;
    logic        access_word;
    logic [31:0] access_data;
    logic        queue_read_next;
    logic        queue_write_next;
    logic [7:0]  queue_address_next;
    logic [31:0] queue_data_next;
    logic [31:0] queue_mask_next;
    logic        queue_read_q;
    logic        queue_write_q;
    logic [7:0]  queue_address_q;
    logic [31:0] queue_data_q;
    // Keep every mask bit in a flip-flop of its own, or synthesis merges the bits with equal next states
    (* keep *) logic [31:0] queue_mask_q;
    logic [31:0] queue_word;
    logic        desc_read_next;
    logic        desc_write_next;
    logic [9:0]  desc_address_next;
    logic [31:0] desc_data_next;
    logic [31:0] desc_mask_next;
    logic        desc_read_q;
    logic        desc_write_q;
    logic [9:0]  desc_address_q;
    logic [31:0] desc_data_q;
    (* keep *) logic [31:0] desc_mask_q;
    logic [31:0] desc_word;
    logic        link_read_next;
    logic        link_write_next;
    logic [9:0]  link_address_next;
    logic [15:0] link_data_next;
    logic [15:0] link_mask_next;
    logic        link_read_q;
    logic        link_write_q;
    logic [9:0]  link_address_q;
    logic [15:0] link_data_q;
    (* keep *) logic [15:0] link_mask_q;
    logic [15:0] link_word;

    // Note the switch running and the line hold
    always_ff @(posedge core_clk or negedge switch_rst_n) begin
        if (!switch_rst_n) begin
            switch_active_q <= 1'b0;
            line_held_q     <= 1'b0;
        end else begin
            switch_active_q <= 1'b1;
            line_held_q     <= line_held;
        end
    end

    // End a cell cut by a line hold once the hold is released
    assign line_release = line_held_q & ~line_held;

    // Ingress buffer state
    // Every port leaves reset with buffers p and p+8, so the first cell after a hold finds one
    for (genvar p = 0; p < 8; p++) begin : g_port
        serval_queue_ingress #(
            .FIRST_FILL  (10'(p)),
            .FIRST_SPARE (10'(p + 8))
        ) u_ingress (
            .clk             (core_clk),
            .rst_n           (switch_rst_n),
            .pop             (ingress_pop[p]),
            .index           (ingress_index[p]),
            .label           (ingress_header[p][15:8]),
            .idle            (ingress_header[p][31:8] == 24'd0),
            .drain           (drain),
            .line_release    (line_release),
            .write           (ingress_write[p]),
            .address         (ingress_address[p]),
            .spare_load      (spare_load[p]),
            .spare_buffer    (spare_buffer),
            .spare_valid     (spare_valid[p]),
            .pending_clear   (pending_clear[p]),
            .pending_valid   (pending_valid[p]),
            .pending_buffer  (pending_buffer[p]),
            .pending_label   (pending_label[p]),
            .receiving       (receiving[p]),
            .filling         (filling[p]),
            .event_cell      (arrival_cell[p]),
            .event_runt      (arrival_runt[p]),
            .event_no_buffer (arrival_no_buffer[p]),
            .event_held      (arrival_held[p])
        );
    end

    // Start an enqueue for port p at offset 1 and for port p+4 at offset 17
    assign enqueue_port  = (cell_offset == ENQUEUE_B) ? (cell_slot ^ 3'd4) : cell_slot;
    assign enqueue_start = ((cell_offset == ENQUEUE_A) | (cell_offset == ENQUEUE_B)) & pending_valid[enqueue_port];
    assign pending_clear = {8{enqueue_start}} & (8'd1 << enqueue_port);

    always_ff @(posedge core_clk or negedge switch_rst_n) begin
        if (!switch_rst_n) begin
            enqueue_phase_q  <= '0;
            enqueue_port_q   <= '0;
            enqueue_buffer_q <= '0;
            enqueue_conn_q   <= '0;
        end else begin
            enqueue_phase_q <= {enqueue_phase_q[7:1], enqueue_start};
            if (enqueue_start) begin
                enqueue_port_q   <= enqueue_port;
                enqueue_buffer_q <= pending_buffer[enqueue_port];
                enqueue_conn_q   <= pending_label[enqueue_port];
            end
        end
    end

    // Read the queue valid bit beside the table reads
    always_ff @(posedge core_clk or negedge switch_rst_n) begin
        if (!switch_rst_n) begin
            queue_valid_read_q <= 1'b0;
        end else begin
            queue_valid_read_q <= queue_valid_q[enqueue_conn_q];
        end
    end

    // Judge the cell from the connection entry and the queue entry
    assign current_length     = queue_valid_read_q ? queue_word[20:10] : 11'd0;
    assign current_tail       = queue_valid_read_q ? queue_word[9:0] : 10'd0;
    assign current_empty      = current_length == 11'd0;
    assign current_copy_set   = current_empty ? header_port_map : queue_word[28:21];
    assign current_usable     = header_lookup_valid & (~current_empty | (header_port_map != 8'h00));
    assign current_over_limit = current_length >= {1'b0, header_limit};

    always_ff @(posedge core_clk or negedge switch_rst_n) begin
        if (!switch_rst_n) begin
            enqueue_accept_q    <= 1'b0;
            enqueue_invalid_q   <= 1'b0;
            enqueue_limit_q     <= 1'b0;
            enqueue_copy_set_q  <= '0;
            enqueue_new_ports_q <= '0;
            enqueue_length_q    <= '0;
            enqueue_tail_q      <= '0;
            enqueue_empty_q     <= 1'b0;
            enqueue_class_q     <= '0;
        end else if (enqueue_phase_q[3]) begin
            enqueue_accept_q    <= current_usable & ~current_over_limit;
            enqueue_invalid_q   <= ~current_usable;
            enqueue_limit_q     <= current_usable & current_over_limit;
            enqueue_copy_set_q  <= current_copy_set;
            enqueue_new_ports_q <= current_copy_set & ~eligible_column;
            enqueue_length_q    <= current_length;
            enqueue_tail_q      <= current_tail;
            enqueue_empty_q     <= current_empty;
            enqueue_class_q     <= header_class;
        end
    end

    // Settle the cell: accepted, or its buffer back to the spare or the free list
    assign enqueue_decide = enqueue_phase_q[4];
    assign enqueue_drop   = enqueue_decide & ~enqueue_accept_q;
    assign drop_to_spare  = enqueue_drop & ~spare_valid[enqueue_port_q];
    assign drop_to_free   = enqueue_drop & spare_valid[enqueue_port_q];
    assign enqueue_copies = 4'(enqueue_copy_set_q[0]) + 4'(enqueue_copy_set_q[1]) + 4'(enqueue_copy_set_q[2]) + 4'(enqueue_copy_set_q[3]) + 4'(enqueue_copy_set_q[4]) + 4'(enqueue_copy_set_q[5]) + 4'(enqueue_copy_set_q[6]) + 4'(enqueue_copy_set_q[7]);

    always_ff @(posedge core_clk or negedge switch_rst_n) begin
        if (!switch_rst_n) begin
            enqueue_active_q <= 1'b0;
            queue_valid_q    <= '0;
        end else begin
            if (enqueue_start) begin
                enqueue_active_q <= 1'b1;
            end else if (enqueue_decide) begin
                enqueue_active_q <= 1'b0;
            end
            if (enqueue_decide & enqueue_accept_q) begin
                queue_valid_q[enqueue_conn_q] <= 1'b1;
            end
        end
    end

    // Take a copy done into the port's pending decrement
    for (genvar q = 0; q < 8; q++) begin : g_egress
        always_ff @(posedge core_clk or negedge switch_rst_n) begin
            if (!switch_rst_n) begin
                in_read_valid_q[q]   <= '0;
                in_read_buffer0_q[q] <= '0;
                in_read_conn0_q[q]   <= '0;
                in_read_buffer1_q[q] <= '0;
                in_read_conn1_q[q]   <= '0;
            end else begin
                case ({copy_taken[q], copy_done[q] & in_read_valid_q[q][0]})
                    2'b10: begin
                        if (in_read_valid_q[q][0]) begin
                            in_read_buffer1_q[q] <= next_copy_buffer_q[q];
                            in_read_conn1_q[q]   <= next_copy_conn_q[q];
                            in_read_valid_q[q]   <= 2'b11;
                        end else begin
                            in_read_buffer0_q[q] <= next_copy_buffer_q[q];
                            in_read_conn0_q[q]   <= next_copy_conn_q[q];
                            in_read_valid_q[q]   <= 2'b01;
                        end
                    end
                    2'b01: begin
                        in_read_buffer0_q[q] <= in_read_buffer1_q[q];
                        in_read_conn0_q[q]   <= in_read_conn1_q[q];
                        in_read_valid_q[q]   <= {1'b0, in_read_valid_q[q][1]};
                    end
                    2'b11: begin
                        if (in_read_valid_q[q][1]) begin
                            in_read_buffer0_q[q] <= in_read_buffer1_q[q];
                            in_read_conn0_q[q]   <= in_read_conn1_q[q];
                            in_read_buffer1_q[q] <= next_copy_buffer_q[q];
                            in_read_conn1_q[q]   <= next_copy_conn_q[q];
                        end else begin
                            in_read_buffer0_q[q] <= next_copy_buffer_q[q];
                            in_read_conn0_q[q]   <= next_copy_conn_q[q];
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end

        always_ff @(posedge core_clk or negedge switch_rst_n) begin
            if (!switch_rst_n) begin
                pending_decrement_q[q] <= 1'b0;
                decrement_buffer_q[q]  <= '0;
                decrement_conn_q[q]    <= '0;
            end else if (copy_done[q] & in_read_valid_q[q][0]) begin
                pending_decrement_q[q] <= 1'b1;
                decrement_buffer_q[q]  <= in_read_buffer0_q[q];
                decrement_conn_q[q]    <= in_read_conn0_q[q];
            end else if (decrement_start & (cell_slot == 3'(q))) begin
                pending_decrement_q[q] <= 1'b0;
            end
        end

        // Hold the decided copy until the egress rotator takes it
        always_ff @(posedge core_clk or negedge switch_rst_n) begin
            if (!switch_rst_n) begin
                next_copy_valid_q[q]  <= 1'b0;
                next_copy_buffer_q[q] <= '0;
                next_copy_conn_q[q]   <= '0;
                next_copy_label_q[q]  <= '0;
            end else if (decision_active_q & (cell_offset == DECISION_LAST) & (cell_slot == 3'(q))) begin
                next_copy_valid_q[q]  <= 1'b1;
                next_copy_buffer_q[q] <= decision_buffer_q;
                next_copy_conn_q[q]   <= decision_conn_q;
                next_copy_label_q[q]  <= decision_label_q;
            end else if (copy_taken[q]) begin
                next_copy_valid_q[q]  <= 1'b0;
            end
        end
    end

    assign copy_taken     = copy_take & next_copy_valid_q;
    assign copy_valid     = next_copy_valid_q & {8{~drain}};
    assign copy_buffer    = next_copy_buffer_q;
    assign copy_label     = next_copy_label_q;
    assign decrement_full = pending_decrement_q;

    // Decrement the reference count of egress port p's finished copy
    assign decrement_start  = (cell_offset == DECREMENT_START) & pending_decrement_q[cell_slot];
    assign decrement_decide = decrement_active_q & (cell_offset == DECREMENT_LAST);
    assign current_copies   = link_word[13:10];
    assign decrement_frees  = decrement_decide & (current_copies == 4'd1);

    always_ff @(posedge core_clk or negedge switch_rst_n) begin
        if (!switch_rst_n) begin
            decrement_active_q        <= 1'b0;
            decrement_active_buffer_q <= '0;
            decrement_active_conn_q   <= '0;
        end else if (decrement_start) begin
            decrement_active_q        <= 1'b1;
            decrement_active_buffer_q <= decrement_buffer_q[cell_slot];
            decrement_active_conn_q   <= decrement_conn_q[cell_slot];
        end else if (decrement_decide) begin
            decrement_active_q        <= 1'b0;
        end
    end

    // Refill the spare of port p at offset 12 and of port p+4 at offset 23
    assign refill_port         = (cell_offset == REFILL_B) ? (cell_slot ^ 3'd4) : cell_slot;
    assign refill_start        = ((cell_offset == REFILL_A) | (cell_offset == REFILL_B)) & ~spare_valid[refill_port];
    assign refill_from_counter = refill_start & ~fill_count_q[10];
    assign refill_from_list    = refill_start & fill_count_q[10] & (free_count_q != 11'd0);
    assign refill_failed       = refill_start & fill_count_q[10] & (free_count_q == 11'd0);

    always_ff @(posedge core_clk or negedge switch_rst_n) begin
        if (!switch_rst_n) begin
            refill_phase_q <= '0;
            refill_port_q  <= '0;
        end else begin
            refill_phase_q <= {refill_phase_q[2:1], refill_from_list};
            if (refill_from_list) begin
                refill_port_q <= refill_port;
            end
        end
    end

    always_comb begin
        spare_load   = '0;
        spare_buffer = fill_count_q[9:0];
        if (refill_from_counter) begin
            spare_load[refill_port] = 1'b1;
        end else if (refill_phase_q[3]) begin
            spare_load[refill_port_q] = 1'b1;
            spare_buffer              = free_head_q;
        end else if (drop_to_spare) begin
            spare_load[enqueue_port_q] = 1'b1;
            spare_buffer               = enqueue_buffer_q;
        end
    end

    // Keep the buffer pool: fill counter, free list and held cells
    always_ff @(posedge core_clk or negedge switch_rst_n) begin
        if (!switch_rst_n) begin
            fill_count_q <= 11'd16;
            free_head_q  <= '0;
            free_count_q <= '0;
            held_count_q <= '0;
        end else begin
            if (refill_from_counter) begin
                fill_count_q <= fill_count_q + 11'd1;
            end
            if (drop_to_free) begin
                free_head_q  <= enqueue_buffer_q;
                free_count_q <= free_count_q + 11'd1;
            end else if (decrement_frees) begin
                free_head_q  <= decrement_active_buffer_q;
                free_count_q <= free_count_q + 11'd1;
            end else if (refill_phase_q[3]) begin
                free_head_q  <= link_word[9:0];
                free_count_q <= free_count_q - 11'd1;
            end
            if (enqueue_decide & enqueue_accept_q) begin
                held_count_q <= held_count_q + 11'd1;
            end else if (decrement_frees) begin
                held_count_q <= held_count_q - 11'd1;
            end
        end
    end

    // Count buffers that hold neither an accepted cell nor a cell being received
    assign busy = {filling, pending_valid, enqueue_active_q};

    always_comb begin
        busy_count = 5'd0;
        for (int i = 0; i < 17; i++) begin
            busy_count = busy_count + 5'(busy[i]);
        end
    end

    always_ff @(posedge core_clk or negedge switch_rst_n) begin
        if (!switch_rst_n) begin
            busy_count_q   <= '0;
            free_buffers_q <= 11'd1024;
        end else begin
            busy_count_q   <= busy_count;
            free_buffers_q <= 11'd1024 - held_count_q - 11'(busy_count_q);
        end
    end

    assign free_buffers = free_buffers_q;
    assign held_cells   = held_count_q;

    // Search port p's eligible connections unless a copy is already waiting
    assign search_start = (cell_offset == SEARCH_START) & ~next_copy_valid_q[cell_slot] & ~drain & ~line_held;

    always_ff @(posedge core_clk or negedge switch_rst_n) begin
        if (!switch_rst_n) begin
            decision_active_q <= 1'b0;
            decision_conn_q   <= '0;
            decision_buffer_q <= '0;
            decision_label_q  <= '0;
            decision_last_q   <= 1'b0;
        end else begin
            if ((cell_offset == DECISION_START) & search_found) begin
                decision_active_q <= 1'b1;
                decision_conn_q   <= search_index;
            end else if (cell_offset == DECISION_LAST) begin
                decision_active_q <= 1'b0;
            end
            if (cell_offset == DECISION_BUFFER) begin
                decision_buffer_q <= position;
                decision_label_q  <= header_new_label;
            end
            if (cell_offset == DECISION_TAIL) begin
                decision_last_q <= decision_buffer_q == queue_word[9:0];
            end
        end
    end

    assign position = cell_slot[0] ? desc_word[19:10] : desc_word[9:0];

    // Share the eligibility column port between enqueue and decision
    assign column_index = decision_active_q ? decision_conn_q : enqueue_conn_q;

    always_comb begin
        eligible_write       = 1'b0;
        eligible_index       = enqueue_conn_q;
        eligible_column_next = eligible_column | enqueue_new_ports_q;
        if (enqueue_decide) begin
            eligible_write = enqueue_accept_q;
        end else if (decision_active_q & (cell_offset == DECISION_CLEAR)) begin
            eligible_write       = decision_last_q;
            eligible_index       = decision_conn_q;
            eligible_column_next = eligible_column & ~(8'd1 << cell_slot);
        end
    end

    serval_queue_eligibility u_eligibility (
        .clk          (core_clk),
        .rst_n        (switch_rst_n),
        .column_index (column_index),
        .column       (eligible_column),
        .write_enable (eligible_write),
        .write_index  (eligible_index),
        .write_column (eligible_column_next),
        .search_start (search_start),
        .search_port  (cell_slot),
        .search_found (search_found),
        .search_index (search_index)
    );

    // Register port path, outside the switching reset
    serval_queue_table_access u_table_access (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_select     (table_select),
        .table_index      (table_index),
        .table_word       (table_word),
        .table_write_data (table_write_data),
        .core_held        (core_held),
        .window           (cell_offset == 5'd0),
        .issue            (access_issue),
        .issue_store      (access_store),
        .issue_select     (access_select),
        .issue_index      (access_index),
        .issue_word       (access_word),
        .issue_data       (access_data),
        .conn_read_data   (header_access_read_data),
        .queue_read_data  (queue_word),
        .desc_read_data   (desc_word),
        .link_read_data   (link_word),
        .table_ack        (table_ack),
        .table_read_data  (table_read_data)
    );

    // Connection table requests toward the header unit
    assign header_access_request    = access_issue & (access_select == SELECT_CONN);
    assign header_access_write      = access_store;
    assign header_access_word       = access_word;
    assign header_access_index      = access_index[7:0];
    assign header_access_write_data = access_data;
    assign header_lookup_read       = enqueue_start | ((cell_offset == DECISION_START) & search_found);
    assign header_lookup_index      = enqueue_start ? pending_label[enqueue_port] : search_index;

    // Queue table next pin values
    always_comb begin
        queue_read_next    = 1'b0;
        queue_write_next   = 1'b0;
        queue_address_next = '0;
        queue_data_next    = '0;
        queue_mask_next    = '0;
        if (access_issue & (access_select == SELECT_QUEUE)) begin
            queue_read_next    = ~access_store;
            queue_write_next   = access_store;
            queue_address_next = access_index[7:0];
            queue_data_next    = access_data;
            queue_mask_next    = '1;
        end else if (enqueue_start) begin
            queue_read_next    = 1'b1;
            queue_address_next = pending_label[enqueue_port];
        end else if (enqueue_decide & enqueue_accept_q) begin
            queue_write_next   = 1'b1;
            queue_address_next = enqueue_conn_q;
            queue_data_next    = {3'b000, enqueue_copy_set_q, enqueue_length_q + 11'd1, enqueue_buffer_q};
            queue_mask_next    = '1;
        end else if (decrement_start) begin
            queue_read_next    = 1'b1;
            queue_address_next = decrement_conn_q[cell_slot];
        end else if (decrement_frees) begin
            queue_write_next   = 1'b1;
            queue_address_next = decrement_active_conn_q;
            queue_data_next    = {11'd0, queue_word[20:10] - 11'd1, 10'd0};
            queue_mask_next    = QUEUE_LENGTH_MASK;
        end else if (decision_active_q & (cell_offset == DECISION_QUEUE)) begin
            queue_read_next    = 1'b1;
            queue_address_next = decision_conn_q;
        end
    end

    // Descriptor memory next pin values
    always_comb begin
        desc_read_next    = 1'b0;
        desc_write_next   = 1'b0;
        desc_address_next = '0;
        desc_data_next    = '0;
        desc_mask_next    = '0;
        if (access_issue & (access_select == SELECT_DESC)) begin
            desc_read_next    = ~access_store;
            desc_write_next   = access_store;
            desc_address_next = access_index;
            desc_data_next    = access_data;
            desc_mask_next    = '1;
        end else if (|enqueue_phase_q[7:4]) begin
            for (int k = 0; k < 4; k++) begin
                if (enqueue_phase_q[4 + k]) begin
                    desc_write_next   = enqueue_accept_q & (|enqueue_new_ports_q[2*k +: 2]);
                    desc_address_next = {enqueue_conn_q, 2'(k)};
                    desc_data_next    = {12'h000, enqueue_buffer_q, enqueue_buffer_q};
                    desc_mask_next    = {12'h000, {10{enqueue_new_ports_q[2*k + 1]}}, {10{enqueue_new_ports_q[2*k]}}};
                end
            end
        end else if ((cell_offset == DECISION_START) & search_found) begin
            desc_read_next    = 1'b1;
            desc_address_next = {search_index, cell_slot[2:1]};
        end else if (decision_active_q & (cell_offset == DECISION_LAST)) begin
            desc_write_next   = ~decision_last_q;
            desc_address_next = {decision_conn_q, cell_slot[2:1]};
            desc_data_next    = {12'h000, link_word[9:0], link_word[9:0]};
            desc_mask_next    = cell_slot[0] ? 32'h000f_fc00 : 32'h0000_03ff;
        end
    end

    // Link memory next pin values
    always_comb begin
        link_read_next    = 1'b0;
        link_write_next   = 1'b0;
        link_address_next = '0;
        link_data_next    = '0;
        link_mask_next    = '0;
        if (access_issue & (access_select == SELECT_LINK)) begin
            link_read_next    = ~access_store;
            link_write_next   = access_store;
            link_address_next = access_index;
            link_data_next    = access_data[15:0];
            link_mask_next    = '1;
        end else if (enqueue_decide & enqueue_accept_q) begin
            link_write_next   = 1'b1;
            link_address_next = enqueue_buffer_q;
            link_data_next    = {2'b00, enqueue_copies, 10'd0};
            link_mask_next    = LINK_COUNT_MASK;
        end else if (drop_to_free) begin
            link_write_next   = 1'b1;
            link_address_next = enqueue_buffer_q;
            link_data_next    = {6'd0, free_head_q};
            link_mask_next    = '1;
        end else if (enqueue_phase_q[5]) begin
            link_write_next   = enqueue_accept_q & ~enqueue_empty_q;
            link_address_next = enqueue_tail_q;
            link_data_next    = {6'd0, enqueue_buffer_q};
            link_mask_next    = LINK_NEXT_MASK;
        end else if (decrement_start) begin
            link_read_next    = 1'b1;
            link_address_next = decrement_buffer_q[cell_slot];
        end else if (decrement_decide) begin
            link_write_next   = 1'b1;
            link_address_next = decrement_active_buffer_q;
            link_data_next    = decrement_frees ? {6'd0, free_head_q} : {2'b00, current_copies - 4'd1, 10'd0};
            link_mask_next    = decrement_frees ? 16'hffff : LINK_COUNT_MASK;
        end else if (refill_from_list) begin
            link_read_next    = 1'b1;
            link_address_next = free_head_q;
        end else if (decision_active_q & (cell_offset == DECISION_LINK)) begin
            link_read_next    = 1'b1;
            link_address_next = decision_buffer_q;
        end
    end

    // Table pins, outside the switching reset
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            queue_read_q    <= 1'b0;
            queue_write_q   <= 1'b0;
            queue_address_q <= '0;
            queue_data_q    <= '0;
            queue_mask_q    <= '0;
            desc_read_q     <= 1'b0;
            desc_write_q    <= 1'b0;
            desc_address_q  <= '0;
            desc_data_q     <= '0;
            desc_mask_q     <= '0;
            link_read_q     <= 1'b0;
            link_write_q    <= 1'b0;
            link_address_q  <= '0;
            link_data_q     <= '0;
            link_mask_q     <= '0;
        end else begin
            queue_read_q    <= queue_read_next;
            queue_write_q   <= queue_write_next;
            queue_address_q <= queue_address_next;
            queue_data_q    <= queue_data_next;
            queue_mask_q    <= queue_mask_next;
            desc_read_q     <= desc_read_next;
            desc_write_q    <= desc_write_next;
            desc_address_q  <= desc_address_next;
            desc_data_q     <= desc_data_next;
            desc_mask_q     <= desc_mask_next;
            link_read_q     <= link_read_next;
            link_write_q    <= link_write_next;
            link_address_q  <= link_address_next;
            link_data_q     <= link_data_next;
            link_mask_q     <= link_mask_next;
        end
    end

    serval_sram_256x32 u_queue_table (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .enable     (queue_read_q | queue_write_q),
        .write      (queue_write_q),
        .read       (queue_read_q),
        .address    (queue_address_q),
        .write_data (queue_data_q),
        .write_mask (queue_mask_q),
        .read_data  (queue_word)
    );

    serval_sram_1024x32 u_desc_table (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .enable     (desc_read_q | desc_write_q),
        .write      (desc_write_q),
        .read       (desc_read_q),
        .address    (desc_address_q),
        .write_data (desc_data_q),
        .write_mask (desc_mask_q),
        .read_data  (desc_word)
    );

    serval_sram_1024x16 u_link_table (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .enable     (link_read_q | link_write_q),
        .write      (link_write_q),
        .read       (link_read_q),
        .address    (link_address_q),
        .write_data (link_data_q),
        .write_mask (link_mask_q),
        .read_data  (link_word)
    );

    // Event pulses toward the registers
    serval_queue_events u_events (
        .clk                  (core_clk),
        .rst_n                (core_rst_n),
        .switch_active        (switch_active_q),
        .receiving            (receiving),
        .arrival_cell         (arrival_cell),
        .arrival_runt         (arrival_runt),
        .arrival_no_buffer    (arrival_no_buffer),
        .arrival_held         (arrival_held),
        .enqueue_drop         (enqueue_drop),
        .enqueue_port         (enqueue_port_q),
        .enqueue_invalid      (enqueue_decide & enqueue_invalid_q),
        .enqueue_limit        (enqueue_decide & enqueue_limit_q),
        .enqueue_accept       (enqueue_decide & enqueue_accept_q),
        .enqueue_class        (enqueue_class_q),
        .refill_failed        (refill_failed),
        .copy_taken           (copy_taken),
        .event_rx_cell        (event_rx_cell),
        .event_rx_drop        (event_rx_drop),
        .event_drop_invalid   (event_drop_invalid),
        .event_drop_limit     (event_drop_limit),
        .event_drop_no_buffer (event_drop_no_buffer),
        .event_drop_runt      (event_drop_runt),
        .event_drop_held      (event_drop_held),
        .event_class          (event_class),
        .event_no_buffer      (event_no_buffer),
        .event_tx_cell        (event_tx_cell)
    );

endmodule
