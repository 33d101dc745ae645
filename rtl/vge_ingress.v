module vge_ingress (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_rst,
    input  wire         scan_en,

    input  wire         seg_valid,
    output reg          seg_ready,
    input  wire [127:0] seg_data,

    output wire         fifo_valid,
    input  wire         fifo_ready,
    output wire [127:0] fifo_data,

    output reg          bist_start,
    input  wire         bist_done,
    output reg  [9:0]   config_width,
    output reg          config_fill,
    output reg  [15:0]  discard_count,
    input  wire         discard_clear,
    output reg  [9:0]   strips_begun
);

    localparam [2:0] KIND_SEGMENT = 3'd1;
    localparam [2:0] KIND_STRIP_BEGIN = 3'd2;
    localparam [2:0] KIND_STRIP_END = 3'd3;
    localparam [2:0] KIND_CONFIG = 3'd4;
    localparam [2:0] KIND_BIST = 3'd5;

    reg valid_0;
    reg valid_1;
    reg write_slot;
    reg read_slot;
    reg strip_open;
    reg bist_wait;

    wire accept = seg_valid & seg_ready;
    wire load_0 = accept & ~write_slot;
    wire load_1 = accept & write_slot;

    // skid slots, each loaded straight from the port by its own gate
    wire slot_clk_0;
    wire slot_clk_1;
    reg [127:0] slot_0;
    reg [127:0] slot_1;

    vge_clock_gate u_gate_slot_0 (
        .clk         (clk),
        .enable      (load_0 | rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clk_0)
    );

    vge_clock_gate u_gate_slot_1 (
        .clk         (clk),
        .enable      (load_1 | rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clk_1)
    );

    always @(posedge slot_clk_0) begin
        slot_0 <= seg_data;
    end

    always @(posedge slot_clk_1) begin
        slot_1 <= seg_data;
    end

    // packet checks at the head; bit 124 is rewritten on the way out
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] head = read_slot ? slot_1 : slot_0;
    /* verilator lint_on UNUSEDSIGNAL */
    wire head_valid = read_slot ? valid_1 : valid_0;
    wire [2:0] kind = head[127:125];
    wire [9:0] width = head[9:0];
    wire width_ok = (width != 10'd0) & (width <= 10'd512);

    wire is_segment = kind == KIND_SEGMENT;
    wire is_begin = kind == KIND_STRIP_BEGIN;
    wire is_end = kind == KIND_STRIP_END;
    wire is_config = kind == KIND_CONFIG;
    wire is_bist = kind == KIND_BIST;

    wire pass = ((is_segment | is_end) & strip_open) | is_begin | (is_config & width_ok);
    wire live = head_valid & ~bist_wait;

    assign fifo_valid = live & pass;
    assign fifo_data = {head[127:125], is_begin & strip_open, head[123:0]};

    wire passed = fifo_valid & fifo_ready;
    wire dropped = live & ~pass & ~is_bist;
    wire bist_taken = live & is_bist;

    // A BIST packet in the second slot discards the packet ahead of it when
    // the segment FIFO has no room, so the test never waits for the binner.
    // The discarded packet still updates the configuration and strip count.
    wire second_valid = read_slot ? valid_0 : valid_1;
    wire [2:0] second_kind = read_slot ? slot_0[127:125] : slot_1[127:125];
    wire bist_behind = second_valid & (second_kind == KIND_BIST);
    wire flushed = live & pass & bist_behind & ~fifo_ready;
    wire pop = passed | flushed | dropped | bist_taken;
    wire pop_0 = pop & ~read_slot;
    wire pop_1 = pop & read_slot;

    // skid occupancy
    wire valid_0_next = load_0 | (valid_0 & ~pop_0);
    wire valid_1_next = load_1 | (valid_1 & ~pop_1);
    wire bist_wait_next = bist_taken | (bist_wait & ~bist_done);

    // A packet captured in this cycle is decoded only in the next, so one
    // packet after a BIST packet can still be accepted. It waits in a slot.
    wire bist_held = (valid_0 & (slot_0[127:125] == KIND_BIST)) | (valid_1 & (slot_1[127:125] == KIND_BIST));

    always @(posedge clk) begin
        if (rst) begin
            valid_0 <= 1'b0;
            valid_1 <= 1'b0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            valid_0 <= valid_0_next;
            valid_1 <= valid_1_next;
            write_slot <= write_slot ^ accept;
            read_slot <= read_slot ^ pop;
        end
    end

    always @(posedge clk) begin
        if (port_rst | rst)
            seg_ready <= 1'b0;
        else
            seg_ready <= ~(valid_0_next & valid_1_next) & ~bist_wait_next & ~bist_held;
    end

    // strip state and bist hold
    always @(posedge clk) begin
        if (rst) begin
            strip_open <= 1'b0;
            bist_wait <= 1'b0;
            bist_start <= 1'b0;
        end else begin
            bist_wait <= bist_wait_next;
            bist_start <= bist_taken;
            if (bist_taken)
                strip_open <= 1'b0;
            else if (passed & is_begin)
                strip_open <= 1'b1;
            else if (passed & is_end)
                strip_open <= 1'b0;
        end
    end

    // configuration shadow
    always @(posedge clk) begin
        if (rst) begin
            config_width <= 10'd512;
            config_fill <= 1'b0;
        end else if ((passed | flushed) & is_config) begin
            config_width <= width;
            config_fill <= head[16];
        end
    end

    // counters
    always @(posedge clk) begin
        if (rst)
            strips_begun <= 10'd0;
        else if ((passed | flushed) & is_begin)
            strips_begun <= strips_begun + 10'd1;
    end

    always @(posedge clk) begin
        if (rst | discard_clear)
            discard_count <= 16'd0;
        else if (dropped & (discard_count != 16'hffff))
            discard_count <= discard_count + 16'd1;
    end

endmodule
