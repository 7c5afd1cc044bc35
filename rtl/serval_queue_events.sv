// Queue manager event pulses
module serval_queue_events (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       switch_active,
    input  logic [7:0] receiving,
    input  logic [7:0] arrival_cell,
    input  logic [7:0] arrival_runt,
    input  logic [7:0] arrival_no_buffer,
    input  logic [7:0] arrival_held,
    input  logic       enqueue_drop,
    input  logic [2:0] enqueue_port,
    input  logic       enqueue_invalid,
    input  logic       enqueue_limit,
    input  logic       enqueue_accept,
    input  logic [1:0] enqueue_class,
    input  logic       refill_failed,
    input  logic [7:0] copy_taken,
    output logic [7:0] event_rx_cell,
    output logic [7:0] event_rx_drop,
    output logic       event_drop_invalid,
    output logic       event_drop_limit,
    output logic       event_drop_no_buffer,
    output logic       event_drop_runt,
    output logic       event_drop_held,
    output logic [3:0] event_class,
    output logic       event_no_buffer,
    output logic [7:0] event_tx_cell
);

    logic [7:0] receiving_q;
    logic [7:0] cut_by_reset;
    logic [7:0] runt_q;
    logic [7:0] no_buffer_q;
    logic [7:0] held_q;
    logic [2:0] scan_q;
    logic       scan_blocked;
    logic       scan_runt;
    logic       scan_no_buffer;
    logic       scan_held;
    logic [7:0] scan_clear;
    logic [7:0] enqueue_drop_ports;
    logic [7:0] scan_drop_ports;
    logic [7:0] rx_cell_q;
    logic [7:0] rx_drop_q;
    logic       drop_invalid_q;
    logic       drop_limit_q;
    logic       drop_no_buffer_q;
    logic       drop_runt_q;
    logic       drop_held_q;
    logic [3:0] class_q;
    logic       no_buffer_event_q;
    logic [7:0] tx_cell_q;

    // Count a runt for a cell cut by the switching reset, once its flag is free
    assign cut_by_reset = {8{~switch_active}} & receiving_q & ~(runt_q | no_buffer_q | held_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receiving_q <= '0;
        end else if (switch_active) begin
            receiving_q <= receiving;
        end else begin
            receiving_q <= receiving_q & ~cut_by_reset;
        end
    end

    // Visit one port per cycle, skipping a port whose enqueue drop is reported now
    assign enqueue_drop_ports = {8{enqueue_drop}} & (8'd1 << enqueue_port);
    assign scan_blocked       = enqueue_drop_ports[scan_q];
    assign scan_runt          = runt_q[scan_q] & ~scan_blocked;
    assign scan_no_buffer     = no_buffer_q[scan_q] & ~scan_blocked;
    assign scan_held          = held_q[scan_q] & ~scan_blocked;
    assign scan_clear         = {8{~scan_blocked}} & (8'd1 << scan_q);
    assign scan_drop_ports    = {8{scan_runt | scan_no_buffer | scan_held}} & (8'd1 << scan_q);

    // Hold arrival drops until their port is visited
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            runt_q      <= '0;
            no_buffer_q <= '0;
            held_q      <= '0;
            scan_q      <= '0;
        end else begin
            runt_q      <= (runt_q & ~scan_clear) | arrival_runt | cut_by_reset;
            no_buffer_q <= (no_buffer_q & ~scan_clear) | arrival_no_buffer;
            held_q      <= (held_q & ~scan_clear) | arrival_held;
            scan_q      <= scan_q + 3'd1;
        end
    end

    // Register every pulse toward the counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_cell_q         <= '0;
            rx_drop_q         <= '0;
            drop_invalid_q    <= 1'b0;
            drop_limit_q      <= 1'b0;
            drop_no_buffer_q  <= 1'b0;
            drop_runt_q       <= 1'b0;
            drop_held_q       <= 1'b0;
            class_q           <= '0;
            no_buffer_event_q <= 1'b0;
            tx_cell_q         <= '0;
        end else begin
            rx_cell_q         <= arrival_cell;
            rx_drop_q         <= enqueue_drop_ports | scan_drop_ports;
            drop_invalid_q    <= enqueue_invalid;
            drop_limit_q      <= enqueue_limit;
            drop_no_buffer_q  <= scan_no_buffer;
            drop_runt_q       <= scan_runt;
            drop_held_q       <= scan_held;
            class_q           <= {4{enqueue_accept}} & (4'd1 << enqueue_class);
            no_buffer_event_q <= refill_failed;
            tx_cell_q         <= copy_taken;
        end
    end

    assign event_rx_cell        = rx_cell_q;
    assign event_rx_drop        = rx_drop_q;
    assign event_drop_invalid   = drop_invalid_q;
    assign event_drop_limit     = drop_limit_q;
    assign event_drop_no_buffer = drop_no_buffer_q;
    assign event_drop_runt      = drop_runt_q;
    assign event_drop_held      = drop_held_q;
    assign event_class          = class_q;
    assign event_no_buffer      = no_buffer_event_q;
    assign event_tx_cell        = tx_cell_q;

endmodule
