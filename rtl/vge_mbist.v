module vge_mbist (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         bist_start,
    output reg          bist_active,
    output reg          bist_done,
    output reg          discard_clear,
    output reg          bist_sel,
    output reg          bist_write,
    output reg          bist_read,
    output reg  [7:0]   bist_addr,
    output reg          bist_data,
    output reg          bist_expect,
    input  wire [20:0]  bist_fail,
    input  wire         strip_valid,
    input  wire [9:0]   strips_begun,
    input  wire [9:0]   strips_done,
    input  wire [15:0]  discard_count,
    input  wire [9:0]   config_width,
    input  wire         config_fill,
    output reg          status_valid,
    input  wire         status_ready,
    output wire [159:0] status_data
);

    localparam IDLE = 3'd0;
    localparam MARCH = 3'd1;
    localparam DRAIN = 3'd2;
    localparam REPORT = 3'd3;
    localparam QUEUE = 3'd4;

    // every register but the handshake flops idles with the gate closed
    wire control_clk;

    vge_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (bist_start | bist_active | rst),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    reg [2:0] state;
    reg [2:0] element;
    reg [7:0] step;
    reg second;
    reg [2:0] drain_count;
    wire queued = status_valid & status_ready;

    // march c- sequence: element 0 w0, 1 r0 w1, 2 r1 w0, 3 r0 w1 down, 4 r1 w0 down, 5 r0
    wire paired = (element != 3'd0) & (element != 3'd5);
    wire descending = (element == 3'd3) | (element == 3'd4);
    wire writing = (element == 3'd0) | second;
    wire ones_read = (element == 3'd2) | (element == 3'd4);
    wire ones_written = (element == 3'd1) | (element == 3'd3);
    wire [7:0] address = descending ? ~step : step;
    wire last_step = (step == 8'd255) & (second | ~paired);

    always @(posedge control_clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (bist_start)
                        state <= MARCH;
                    element <= 3'd0;
                    step <= 8'd0;
                    second <= 1'b0;
                    drain_count <= 3'd0;
                end
                MARCH: begin
                    second <= paired & ~second;
                    if (second | ~paired)
                        step <= step + 8'd1;
                    if (last_step)
                        element <= element + 3'd1;
                    if (last_step & (element == 3'd5))
                        state <= DRAIN;
                end
                DRAIN: begin
                    drain_count <= drain_count + 3'd1;
                    if (drain_count == 3'd7)
                        state <= REPORT;
                end
                REPORT: begin
                    if (~strip_valid)
                        state <= QUEUE;
                end
                default: begin
                    if (queued)
                        state <= IDLE;
                end
            endcase
        end
    end

    // broadcast bus register
    reg [2:0] bus_element;

    always @(posedge control_clk) begin
        if (rst) begin
            bist_sel <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
        end else begin
            bist_sel <= (state == MARCH) | (state == DRAIN);
            bist_write <= (state == MARCH) & writing;
            bist_read <= (state == MARCH) & ~writing;
        end
        bist_addr <= address;
        bist_data <= ones_written;
        bist_expect <= ones_read;
        bus_element <= element;
    end

    // A read on the bus in cycle s fails at the controller in cycle s + 5,
    // so its address and element travel five more stages to meet it.
    reg [7:0] history_addr [0:4];
    reg [2:0] history_element [0:4];
    integer stage;

    always @(posedge control_clk) begin
        history_addr[0] <= bist_addr;
        history_element[0] <= bus_element;
        for (stage = 1; stage < 5; stage = stage + 1) begin
            history_addr[stage] <= history_addr[stage - 1];
            history_element[stage] <= history_element[stage - 1];
        end
    end

    // first failure, lowest macro index within a cycle
    reg [20:0] fail_seen;
    reg failed;
    reg [4:0] fail_index;
    reg [7:0] fail_addr;
    reg [2:0] fail_element;
    reg [4:0] lowest;
    integer index;

    always @(*) begin
        lowest = 5'd0;
        for (index = 20; index >= 0; index = index - 1) begin
            if (fail_seen[index])
                lowest = index[4:0];
        end
    end

    always @(posedge control_clk) begin
        if (rst | (state == IDLE)) begin
            fail_seen <= 21'd0;
            failed <= 1'b0;
            fail_index <= 5'd0;
            fail_addr <= 8'd0;
            fail_element <= 3'd0;
        end else begin
            fail_seen <= bist_fail;
            if (~failed & (fail_seen != 21'd0)) begin
                failed <= 1'b1;
                fail_index <= lowest;
                fail_addr <= history_addr[4];
                fail_element <= history_element[4];
            end
        end
    end

    // status beat, formed once the port holds no earlier beat
    reg [9:0] aborted;
    reg [15:0] discarded;
    reg [9:0] width;
    reg fill;

    always @(posedge control_clk) begin
        if (state == REPORT) begin
            aborted <= strips_begun - strips_done;
            discarded <= discard_count;
            width <= config_width;
            fill <= config_fill;
        end
    end

    assign status_data = {2'd2, 1'b0, failed, 28'd0,
                          21'd0, fill, width,
                          16'd0, discarded,
                          22'd0, aborted,
                          15'd0, fail_element, fail_addr, fail_index, failed};

    // handshake flops
    always @(posedge clk) begin
        if (rst) begin
            bist_active <= 1'b0;
            status_valid <= 1'b0;
            bist_done <= 1'b0;
            discard_clear <= 1'b0;
        end else begin
            if (bist_start)
                bist_active <= 1'b1;
            else if (queued)
                bist_active <= 1'b0;
            if ((state == REPORT) & ~strip_valid)
                status_valid <= 1'b1;
            else if (queued)
                status_valid <= 1'b0;
            bist_done <= queued;
            discard_clear <= queued;
        end
    end

endmodule
