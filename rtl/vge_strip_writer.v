module vge_strip_writer (
    input  wire         clk,
    input  wire         port_rst,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         bist_active,
    input  wire         fifo_valid,
    output wire         fifo_ready,
    input  wire [159:0] fifo_data,
    input  wire         status_valid,
    output wire         status_ready,
    input  wire [159:0] status_data,
    input  wire [9:0]   strips_begun,
    output reg  [9:0]   strips_done,
    output reg          strip_valid,
    input  wire         strip_ready,
    output reg  [159:0] strip_data
);

    // The port's strip_ready drives the load enable itself. A registered
    // copy would repeat or drop a beat whenever strip_ready toggles.
    wire load = ~strip_valid | strip_ready;
    wire taken = strip_valid & strip_ready;

    // A STATUS beat waits for an empty output register, so no path runs from
    // the port to the BIST controller.
    wire take_status = status_valid & ~strip_valid;
    wire take_fifo = load & fifo_valid & ~status_valid & ~bist_active;
    wire take = take_status | take_fifo;
    wire offer = status_valid | (fifo_valid & ~bist_active);

    assign status_ready = ~strip_valid;
    assign fifo_ready = load & ~status_valid & ~bist_active;

    // handshake flop, cleared by the port reset
    always @(posedge clk) begin
        if (port_rst)
            strip_valid <= 1'b0;
        else if (load)
            strip_valid <= take;
    end

    // output register, gated while no beat waits
    wire output_clk;

    vge_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (offer | rst),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        if (take)
            strip_data <= take_status ? status_data : fifo_data;
    end

    // completed strips; a STATUS beat never has last set
    wire [9:0] strips_done_next = strips_done + 10'd1;

    always @(posedge clk) begin
        if (rst)
            strips_done <= 10'd0;
        else if (take_status)
            strips_done <= strips_begun;
        else if (taken & strip_data[157])
            strips_done <= strips_done_next;
    end

endmodule
