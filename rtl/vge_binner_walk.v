module vge_binner_walk (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        bist_active,

    input  wire        segment_valid,
    output wire        segment_ready,
    input  wire [1:0]  segment_type,
    input  wire [23:0] segment_x0,
    input  wire [10:0] segment_y0,
    input  wire [23:0] segment_x1,
    input  wire [10:0] segment_y1,
    input  wire        segment_negate,

    output wire        item_valid,
    input  wire        item_ready,
    output wire [1:0]  item_kind,
    output wire [63:0] item_data
);

    localparam [1:0] TYPE_SEGMENT = 2'd0;
    localparam [1:0] TYPE_BEGIN = 2'd1;

    localparam [1:0] TAG_CUT = 2'd0;
    localparam [1:0] TAG_LAST_CUT = 2'd1;
    localparam [1:0] TAG_FINAL = 2'd2;
    localparam [1:0] TAG_MARKER = 2'd3;

    localparam QUEUE = 8;

    wire clear = rst | bist_active;

    // Everything from the walk register to the item queue moves only while
    // the queue has room, so the cut divider stalls with it.
    reg [1:0] out_count;
    wire advance = ~out_count[1];

    // order stage
    reg order_valid;
    reg [1:0] order_type;
    reg [23:0] order_x0;
    reg [10:0] order_y0;
    reg [23:0] order_x1;
    reg [10:0] order_y1;
    reg order_negate;

    wire order_take;
    wire order_clk;

    vge_clock_gate u_gate_order (
        .clk         (clk),
        .enable      ((segment_valid & segment_ready) | rst),
        .test_enable (scan_en),
        .gated_clk   (order_clk)
    );

    always @(posedge order_clk) begin
        order_type <= segment_type;
        order_x0 <= segment_x0;
        order_y0 <= segment_y0;
        order_x1 <= segment_x1;
        order_y1 <= segment_y1;
        order_negate <= segment_negate;
    end

    assign segment_ready = ~clear & (~order_valid | order_take);

    always @(posedge clk) begin
        if (clear)
            order_valid <= 1'b0;
        else if (segment_ready)
            order_valid <= segment_valid;
    end

    // left and right ends
    wire [24:0] x_forward = {order_x1[23], order_x1} - {order_x0[23], order_x0};
    wire [23:0] x_backward = order_x0 - order_x1;
    wire swap = x_forward[24];
    wire [23:0] x_width = swap ? x_backward : x_forward[23:0];
    wire [23:0] left_x = swap ? order_x1 : order_x0;
    wire [9:0] right_fraction = swap ? order_x0[9:0] : order_x1[9:0];
    wire [10:0] left_y = swap ? order_y1 : order_y0;
    wire [10:0] right_y = swap ? order_y0 : order_y1;

    wire [11:0] y_forward = {1'b0, order_y1} - {1'b0, order_y0};
    wire [11:0] y_backward = {1'b0, order_y0} - {1'b0, order_y1};
    wire [10:0] y_height = y_forward[11] ? y_backward[10:0] : y_forward[10:0];
    wire y_falling = swap ? y_backward[11] : y_forward[11];

    // distance from the left end to the first cut, x = 0 or the next tile edge
    wire [23:0] distance_0 = order_x0[23] ? 24'd0 - order_x0 : {13'd0, 11'd1024 - {1'b0, order_x0[9:0]}};
    wire [23:0] distance_1 = order_x1[23] ? 24'd0 - order_x1 : {13'd0, 11'd1024 - {1'b0, order_x1[9:0]}};
    wire [23:0] left_distance = swap ? distance_1 : distance_0;

    // ceil(x / 1024) of the right end, used only when it is positive
    wire [13:0] ceiling_0 = order_x0[23:10] + {13'd0, order_x0[9:0] != 10'd0};
    wire [13:0] ceiling_1 = order_x1[23:10] + {13'd0, order_x1[9:0] != 10'd0};
    wire [13:0] right_ceiling = swap ? ceiling_0 : ceiling_1;
    wire nonpositive_0 = order_x0[23] | (order_x0 == 24'd0);
    wire nonpositive_1 = order_x1[23] | (order_x1 == 24'd0);
    wire right_nonpositive = swap ? nonpositive_0 : nonpositive_1;

    // span stage
    reg span_valid;
    reg [1:0] span_type;
    reg span_negate;
    reg span_swap;
    reg span_y_falling;
    reg span_left_negative;
    reg [13:0] span_left_column;
    reg [9:0] span_left_fraction;
    reg [23:0] span_left_distance;
    reg span_right_nonpositive;
    reg [13:0] span_right_ceiling;
    reg [9:0] span_right_fraction;
    reg [23:0] span_x_width;
    reg [10:0] span_y_height;
    reg [10:0] span_left_y;
    reg [10:0] span_right_y;

    wire span_take;
    wire span_clk;

    assign order_take = order_valid & (~span_valid | span_take);

    vge_clock_gate u_gate_span (
        .clk         (clk),
        .enable      (order_take | rst),
        .test_enable (scan_en),
        .gated_clk   (span_clk)
    );

    // strip markers carry their 20-bit payload in x0, and from here on in the y fields
    wire order_marker = order_type != TYPE_SEGMENT;

    always @(posedge span_clk) begin
        span_type <= order_type;
        span_negate <= order_negate;
        span_swap <= swap;
        span_y_falling <= y_falling;
        span_left_negative <= left_x[23];
        span_left_column <= left_x[23:10];
        span_left_fraction <= left_x[9:0];
        span_left_distance <= left_distance;
        span_right_nonpositive <= right_nonpositive;
        span_right_ceiling <= right_ceiling;
        span_right_fraction <= right_fraction;
        span_x_width <= x_width;
        span_y_height <= y_height;
        span_left_y <= order_marker ? order_x0[10:0] : left_y;
        span_right_y <= order_marker ? {2'd0, order_x0[19:11]} : right_y;
    end

    always @(posedge clk) begin
        if (clear)
            span_valid <= 1'b0;
        else if (~span_valid | span_take)
            span_valid <= order_valid;
    end

    // tile range against the strip width
    reg [9:0] strip_width;
    reg [9:0] strip_width_after;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] span_payload = {span_right_y[8:0], span_left_y};
    /* verilator lint_on UNUSEDSIGNAL */
    wire span_segment = span_type == TYPE_SEGMENT;
    wire span_left_inside = span_left_column < {4'd0, strip_width};
    wire span_drop = span_segment & ~span_left_negative & ~span_left_inside;
    wire span_beyond = ~span_right_nonpositive & (span_right_ceiling > {4'd0, strip_width});

    wire [9:0] first_cut = span_left_negative ? 10'd0 : span_left_column[9:0] + 10'd1;
    wire [9:0] cut_end = span_right_nonpositive ? 10'd0 : (span_beyond ? strip_width_after : span_right_ceiling[9:0]);
    wire [8:0] left_tile = span_left_negative ? 9'd0 : span_left_column[8:0];
    wire [9:0] left_local = span_left_negative ? 10'd0 : span_left_fraction;
    wire right_on_edge = span_right_fraction == 10'd0;
    wire [10:0] right_edge_local = (span_x_width != 24'd0) ? 11'd1024 : 11'd0;
    wire [10:0] right_local = span_right_nonpositive ? 11'd0 : (right_on_edge ? right_edge_local : {1'b0, span_right_fraction});

    always @(posedge clk) begin
        if (rst) begin
            strip_width <= 10'd512;
            strip_width_after <= 10'd513;
        end else if (span_take & (span_type == TYPE_BEGIN)) begin
            strip_width <= span_payload[18:9];
            strip_width_after <= span_payload[18:9] + 10'd1;
        end
    end

    // walk register: one cut of the current segment a cycle, then its last piece
    reg walk_busy;
    reg walk_marker;
    reg walk_final;
    reg [9:0] walk_cut;
    reg [9:0] walk_cut_end;
    reg [23:0] walk_distance;
    reg [23:0] walk_x_width;
    reg [10:0] walk_y_height;

    reg [3:0] queue_count;
    wire queue_full = queue_count[3];

    wire cut_pending = ~walk_marker & (walk_cut < walk_cut_end);
    wire [9:0] next_cut = walk_cut + 10'd1;
    wire last_cut = cut_pending & ~walk_final & (next_cut == walk_cut_end);
    wire walk_last = walk_marker | ~cut_pending | last_cut;
    wire walk_issue = advance & walk_busy & (walk_marker | cut_pending | walk_final);
    wire [1:0] walk_tag = walk_marker ? TAG_MARKER : (cut_pending ? (last_cut ? TAG_LAST_CUT : TAG_CUT) : TAG_FINAL);
    wire walk_free = ~walk_busy | walk_last;
    wire walk_load = advance & walk_free & span_valid & ~span_drop & ~queue_full;

    assign span_take = span_valid & (span_drop | walk_load);

    always @(posedge clk) begin
        if (clear) begin
            walk_busy <= 1'b0;
        end else if (advance) begin
            if (walk_free)
                walk_busy <= walk_load;
        end
    end

    always @(posedge clk) begin
        if (walk_load) begin
            walk_marker <= ~span_segment;
            walk_final <= ~span_beyond;
            walk_cut <= first_cut;
            walk_cut_end <= cut_end;
            walk_distance <= span_left_distance;
            walk_x_width <= span_x_width;
            walk_y_height <= span_y_height;
        end else if (walk_issue & cut_pending) begin
            walk_cut <= next_cut;
            walk_distance <= walk_distance + 24'd1024;
        end
    end

    // cut numerator (1024k - x_left) |dy|, in two stages
    reg product_valid;
    reg [1:0] product_tag;
    reg [33:0] product_sum;
    reg [33:0] product_carry;
    reg [23:0] product_width;
    reg numerator_valid;
    reg [1:0] numerator_tag;
    reg [33:0] numerator;
    reg [23:0] numerator_width;

    wire product_clk;
    wire numerator_clk;

    vge_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (walk_issue | rst),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    vge_clock_gate u_gate_numerator (
        .clk         (clk),
        .enable      ((advance & product_valid) | rst),
        .test_enable (scan_en),
        .gated_clk   (numerator_clk)
    );

    // a cut numerator is below |dx| 2^10 < 2^34, so 34 bits hold it
    wire [33:0] distance_sum;
    wire [33:0] distance_carry;

    vge_binner_multiplier #(
        .A_WIDTH       (24),
        .B_WIDTH       (11),
        .PRODUCT_WIDTH (34)
    ) u_multiplier (
        .a     (walk_distance),
        .b     (walk_y_height),
        .sum   (distance_sum),
        .carry (distance_carry)
    );

    always @(posedge product_clk) begin
        product_tag <= walk_tag;
        product_sum <= distance_sum;
        product_carry <= distance_carry;
        product_width <= walk_x_width;
    end

    always @(posedge numerator_clk) begin
        numerator_tag <= product_tag;
        numerator <= product_sum + product_carry;
        numerator_width <= product_width;
    end

    always @(posedge clk) begin
        if (clear) begin
            product_valid <= 1'b0;
            numerator_valid <= 1'b0;
        end else if (advance) begin
            product_valid <= walk_issue;
            numerator_valid <= product_valid;
        end
    end

    // cross_y quotient, below |dy| because the cut lies strictly inside the x range
    wire quotient_valid;
    wire [9:0] quotient;
    wire [1:0] quotient_tag;

    vge_divider #(
        .NUMERATOR_WIDTH   (34),
        .DENOMINATOR_WIDTH (24),
        .QUOTIENT_WIDTH    (10),
        .TAG_WIDTH         (2)
    ) u_divider (
        .clk            (clk),
        .rst            (clear),
        .enable         (advance),
        .in_valid       (numerator_valid),
        .in_numerator   (numerator),
        .in_denominator (numerator_width),
        .in_tag         (numerator_tag),
        .out_valid      (quotient_valid),
        .out_quotient   (quotient),
        .out_tag        (quotient_tag)
    );

    // segment queue: what the record former needs of each segment in the divider
    reg [2:0] queue_head;
    reg [2:0] queue_tail;

    wire [QUEUE-1:0] queue_begin_flat;
    wire [QUEUE-1:0] queue_negate_flat;
    wire [QUEUE-1:0] queue_swap_flat;
    wire [QUEUE-1:0] queue_falling_flat;
    wire [QUEUE-1:0] queue_projected_flat;
    wire [QUEUE*9-1:0] queue_left_tile_flat;
    wire [QUEUE*10-1:0] queue_left_local_flat;
    wire [QUEUE*11-1:0] queue_left_y_flat;
    wire [QUEUE*11-1:0] queue_right_local_flat;
    wire [QUEUE*11-1:0] queue_right_y_flat;

    genvar entry;
    generate
        for (entry = 0; entry < QUEUE; entry = entry + 1) begin : g_queue
            wire entry_clk;
            reg begin_field;
            reg negate_field;
            reg swap_field;
            reg falling_field;
            reg projected_field;
            reg [8:0] left_tile_field;
            reg [9:0] left_local_field;
            reg [10:0] left_y_field;
            reg [10:0] right_local_field;
            reg [10:0] right_y_field;

            vge_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      ((walk_load & (queue_tail == entry)) | rst),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                begin_field <= span_type == TYPE_BEGIN;
                negate_field <= span_negate;
                swap_field <= span_swap;
                falling_field <= span_y_falling;
                projected_field <= span_left_negative;
                left_tile_field <= left_tile;
                left_local_field <= left_local;
                left_y_field <= span_left_y;
                right_local_field <= right_local;
                right_y_field <= span_right_y;
            end

            assign queue_begin_flat[entry] = begin_field;
            assign queue_negate_flat[entry] = negate_field;
            assign queue_swap_flat[entry] = swap_field;
            assign queue_falling_flat[entry] = falling_field;
            assign queue_projected_flat[entry] = projected_field;
            assign queue_left_tile_flat[entry*9 +: 9] = left_tile_field;
            assign queue_left_local_flat[entry*10 +: 10] = left_local_field;
            assign queue_left_y_flat[entry*11 +: 11] = left_y_field;
            assign queue_right_local_flat[entry*11 +: 11] = right_local_field;
            assign queue_right_y_flat[entry*11 +: 11] = right_y_field;
        end
    endgenerate

    wire head_begin = queue_begin_flat[queue_head];
    wire head_negate = queue_negate_flat[queue_head];
    wire head_swap = queue_swap_flat[queue_head];
    wire head_falling = queue_falling_flat[queue_head];
    wire head_projected = queue_projected_flat[queue_head];
    wire [8:0] head_left_tile = queue_left_tile_flat[queue_head*9 +: 9];
    wire [9:0] head_left_local = queue_left_local_flat[queue_head*10 +: 10];
    wire [10:0] head_left_y = queue_left_y_flat[queue_head*11 +: 11];
    wire [10:0] head_right_local = queue_right_local_flat[queue_head*11 +: 11];
    wire [10:0] head_right_y = queue_right_y_flat[queue_head*11 +: 11];

    // record former: each divider result closes the piece left of its point
    reg piece_first;
    reg [8:0] piece_tile;
    reg [10:0] piece_y;

    wire piece_valid = advance & quotient_valid;
    wire piece_marker = quotient_tag == TAG_MARKER;
    wire piece_cut = ~quotient_tag[1];
    wire piece_last = quotient_tag != TAG_CUT;
    wire projected = piece_first & head_projected;

    wire [10:0] cut_y = head_falling ? head_left_y - {1'b0, quotient} : head_left_y + {1'b0, quotient};
    wire [8:0] tile = piece_first ? head_left_tile : piece_tile;
    wire [10:0] left_point_x = piece_first ? {1'b0, head_left_local} : 11'd0;
    wire [10:0] left_point_y = piece_first ? head_left_y : piece_y;
    wire [10:0] right_point_x = piece_cut ? (projected ? 11'd0 : 11'd1024) : head_right_local;
    wire [10:0] right_point_y = piece_cut ? cut_y : head_right_y;
    wire piece_empty = (left_point_x == right_point_x) & (left_point_y == right_point_y);

    wire [43:0] points = head_swap ? {right_point_x, right_point_y, left_point_x, left_point_y} : {left_point_x, left_point_y, right_point_x, right_point_y};
    wire [63:0] record = {tile, head_negate, points, 10'd0};
    wire [19:0] marker_payload = {head_right_y[8:0], head_left_y};
    wire [1:0] piece_kind = piece_marker ? (head_begin ? 2'd1 : 2'd2) : 2'd0;
    wire [63:0] piece_data = piece_marker ? {44'd0, marker_payload} : record;
    wire emit = piece_valid & (piece_marker | ~piece_empty);

    always @(posedge clk) begin
        if (clear) begin
            piece_first <= 1'b1;
        end else if (piece_valid) begin
            piece_first <= piece_last;
        end
        if (piece_valid) begin
            piece_tile <= projected ? 9'd0 : tile + 9'd1;
            piece_y <= cut_y;
        end
    end

    wire queue_pop = piece_valid & piece_last;

    always @(posedge clk) begin
        if (clear) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            queue_head <= queue_head + {2'd0, queue_pop};
            queue_tail <= queue_tail + {2'd0, walk_load};
            queue_count <= queue_count + {3'd0, walk_load} - {3'd0, queue_pop};
        end
    end

    // item queue, two entries, so that advance comes from a flop
    reg out_head;
    reg out_tail;
    reg [1:0] out_kind_0;
    reg [1:0] out_kind_1;
    reg [63:0] out_data_0;
    reg [63:0] out_data_1;

    wire out_clk_0;
    wire out_clk_1;
    wire out_pop = item_valid & item_ready;

    vge_clock_gate u_gate_out_0 (
        .clk         (clk),
        .enable      ((emit & ~out_tail) | rst),
        .test_enable (scan_en),
        .gated_clk   (out_clk_0)
    );

    vge_clock_gate u_gate_out_1 (
        .clk         (clk),
        .enable      ((emit & out_tail) | rst),
        .test_enable (scan_en),
        .gated_clk   (out_clk_1)
    );

    always @(posedge out_clk_0) begin
        out_kind_0 <= piece_kind;
        out_data_0 <= piece_data;
    end

    always @(posedge out_clk_1) begin
        out_kind_1 <= piece_kind;
        out_data_1 <= piece_data;
    end

    always @(posedge clk) begin
        if (clear) begin
            out_head <= 1'b0;
            out_tail <= 1'b0;
            out_count <= 2'd0;
        end else begin
            out_head <= out_head ^ out_pop;
            out_tail <= out_tail ^ emit;
            out_count <= out_count + {1'b0, emit} - {1'b0, out_pop};
        end
    end

    assign item_valid = out_count != 2'd0;
    assign item_kind = out_head ? out_kind_1 : out_kind_0;
    assign item_data = out_head ? out_data_1 : out_data_0;

endmodule
