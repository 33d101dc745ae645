module vge_binner (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         bist_active,
    input  wire [9:0]   config_width,
    input  wire         config_fill,

    input  wire         packet_valid,
    output wire         packet_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] packet_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire         item_valid,
    input  wire         item_ready,
    output wire [1:0]   item_kind,
    output wire [63:0]  item_data
);

    localparam [2:0] KIND_SEGMENT = 3'd1;
    localparam [2:0] KIND_STRIP_BEGIN = 3'd2;
    localparam [2:0] KIND_STRIP_END = 3'd3;
    localparam [2:0] KIND_CONFIG = 3'd4;

    localparam [1:0] TYPE_SEGMENT = 2'd0;
    localparam [1:0] TYPE_BEGIN = 2'd1;
    localparam [1:0] TYPE_END = 2'd2;

    wire clear = rst | bist_active;

    reg decode_valid;
    reg [2:0] decode_kind;
    reg decode_after_open;
    reg [96:0] decode_body;
    reg end_sent;
    reg [8:0] strip_row;
    reg [9:0] strip_row_below;
    reg [9:0] pending_width;
    reg pending_fill;

    wire entry_ready;
    wire take = packet_valid & packet_ready;

    // decode register
    wire decode_clk;

    vge_clock_gate u_gate_decode (
        .clk         (clk),
        .enable      (take | rst),
        .test_enable (scan_en),
        .gated_clk   (decode_clk)
    );

    always @(posedge decode_clk) begin
        decode_kind <= packet_data[127:125];
        decode_after_open <= packet_data[124];
        decode_body <= packet_data[96:0];
    end

    wire is_segment = decode_kind == KIND_SEGMENT;
    wire is_begin = decode_kind == KIND_STRIP_BEGIN;
    wire is_end = decode_kind == KIND_STRIP_END;
    wire is_config = decode_kind == KIND_CONFIG;

    wire negate = decode_body[96];
    wire [23:0] x0 = decode_body[95:72];
    wire [23:0] y0 = decode_body[71:48];
    wire [23:0] x1 = decode_body[47:24];
    wire [23:0] y1 = decode_body[23:0];
    wire [8:0] row = decode_body[8:0];

    // strip lines: top_gap is 1024R - y and bottom_gap is 1024(R + 1) - y
    wire [24:0] line_top = {6'd0, strip_row, 10'd0};
    wire [24:0] line_bottom = {5'd0, strip_row_below, 10'd0};
    wire [24:0] y0_wide = {y0[23], y0};
    wire [24:0] y1_wide = {y1[23], y1};
    wire [24:0] top_gap_0 = line_top - y0_wide;
    wire [24:0] top_gap_1 = line_top - y1_wide;
    wire [24:0] bottom_gap_0 = line_bottom - y0_wide;
    wire [24:0] bottom_gap_1 = line_bottom - y1_wide;

    wire above_0 = ~top_gap_0[24] & (top_gap_0 != 25'd0);
    wire above_1 = ~top_gap_1[24] & (top_gap_1 != 25'd0);
    wire below_0 = bottom_gap_0[24];
    wire below_1 = bottom_gap_1[24];
    wire on_or_above_0 = ~top_gap_0[24];
    wire on_or_above_1 = ~top_gap_1[24];
    wire on_or_below_0 = bottom_gap_0[24] | (bottom_gap_0 == 25'd0);
    wire on_or_below_1 = bottom_gap_1[24] | (bottom_gap_1 == 25'd0);
    wire reject = (on_or_above_0 & on_or_above_1) | (on_or_below_0 & on_or_below_1);

    // strip-local y of an endpoint inside the strip needs only bit 10 adjusted
    wire [10:0] local_y0 = {y0[10] ^ strip_row[0], y0[9:0]};
    wire [10:0] local_y1 = {y1[10] ^ strip_row[0], y1[9:0]};
    wire [10:0] clipped_y0 = above_0 ? 11'd0 : (below_0 ? 11'd1024 : local_y0);
    wire [10:0] clipped_y1 = above_1 ? 11'd0 : (below_1 ? 11'd1024 : local_y1);

    // spans for the clip quotients
    wire [24:0] y_forward = y1_wide - y0_wide;
    wire [23:0] y_backward = y0 - y1;
    wire upper_end = y_forward[24];
    wire [23:0] y_span = upper_end ? y_backward : y_forward[23:0];

    wire [24:0] x_forward = {x1[23], x1} - {x0[23], x0};
    wire [23:0] x_backward = x0 - x1;
    wire [23:0] x_span = x_forward[24] ? x_backward : x_forward[23:0];
    wire x_decreasing = x_forward[24] ^ upper_end;

    wire [23:0] top_span = upper_end ? top_gap_1[23:0] : top_gap_0[23:0];
    wire [23:0] bottom_span = upper_end ? bottom_gap_1[23:0] : bottom_gap_0[23:0];

    // A STRIP_BEGIN that arrived in an open strip sends the end item first
    // and stays one more cycle for the begin item.
    wire end_first = is_begin & decode_after_open & ~end_sent;
    wire send_end = is_end | end_first;
    wire send_begin = is_begin & ~end_first;
    wire send = decode_valid & (send_end | send_begin | is_segment);
    wire consume = decode_valid & (~send | entry_ready) & ~end_first;

    assign packet_ready = ~clear & (~decode_valid | consume);

    wire [19:0] begin_payload = {pending_fill, pending_width, row};
    wire [19:0] end_payload = {19'd0, end_first};

    wire [1:0] entry_type = is_segment ? TYPE_SEGMENT : (send_begin ? TYPE_BEGIN : TYPE_END);
    wire [23:0] entry_x0 = is_segment ? x0 : {4'd0, send_begin ? begin_payload : end_payload};

    always @(posedge clk) begin
        if (clear) begin
            decode_valid <= 1'b0;
            end_sent <= 1'b0;
        end else begin
            if (packet_ready)
                decode_valid <= packet_valid;
            if (consume)
                end_sent <= 1'b0;
            else if (end_first & entry_ready)
                end_sent <= 1'b1;
        end
    end

    // strip row of the open strip
    always @(posedge clk) begin
        if (rst) begin
            strip_row <= 9'd0;
            strip_row_below <= 10'd1;
        end else if (consume & is_begin) begin
            strip_row <= row;
            strip_row_below <= {1'b0, row} + 10'd1;
        end
    end

    // pending configuration, taken by the next strip begin
    always @(posedge clk) begin
        if (rst) begin
            pending_width <= 10'd512;
            pending_fill <= 1'b0;
        end else if (bist_active) begin
            pending_width <= config_width;
            pending_fill <= config_fill;
        end else if (consume & is_config) begin
            pending_width <= decode_body[9:0];
            pending_fill <= decode_body[16];
        end
    end

    wire segment_valid;
    wire segment_ready;
    wire [1:0] segment_type;
    wire [23:0] segment_x0;
    wire [10:0] segment_y0;
    wire [23:0] segment_x1;
    wire [10:0] segment_y1;
    wire segment_negate;

    vge_binner_clip u_clip (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .bist_active         (bist_active),
        .entry_valid         (send),
        .entry_ready         (entry_ready),
        .entry_type          (entry_type),
        .entry_x0            (entry_x0),
        .entry_y0            (clipped_y0),
        .entry_x1            (x1),
        .entry_y1            (clipped_y1),
        .entry_negate        (negate),
        .entry_reject        (is_segment & reject),
        .entry_upper_end     (upper_end),
        .entry_x_decreasing  (x_decreasing),
        .entry_clip_top      (is_segment & (above_0 | above_1)),
        .entry_clip_bottom   (is_segment & (below_0 | below_1)),
        .entry_top_span      (top_span),
        .entry_bottom_span   (bottom_span),
        .entry_x_span        (x_span),
        .entry_y_span        (y_span),
        .segment_valid       (segment_valid),
        .segment_ready       (segment_ready),
        .segment_type        (segment_type),
        .segment_x0          (segment_x0),
        .segment_y0          (segment_y0),
        .segment_x1          (segment_x1),
        .segment_y1          (segment_y1),
        .segment_negate      (segment_negate)
    );

    vge_binner_walk u_walk (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .bist_active     (bist_active),
        .segment_valid   (segment_valid),
        .segment_ready   (segment_ready),
        .segment_type    (segment_type),
        .segment_x0      (segment_x0),
        .segment_y0      (segment_y0),
        .segment_x1      (segment_x1),
        .segment_y1      (segment_y1),
        .segment_negate  (segment_negate),
        .item_valid      (item_valid),
        .item_ready      (item_ready),
        .item_kind       (item_kind),
        .item_data       (item_data)
    );

endmodule
