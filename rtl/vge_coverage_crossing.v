module vge_coverage_crossing #(
    parameter PHASES = 1
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,
    input  wire         scan_en,
    input  wire         advance,
    input  wire         active,

    input  wire         entry_valid,
    input  wire         entry_phase,
    input  wire         entry_end,
    input  wire         entry_first,
    input  wire         entry_new_tile,
    input  wire [53:0]  entry_record,

    output reg          slice_valid,
    output reg          slice_phase,
    output reg  [10:0]  bundle_top_x,
    output reg  [10:0]  bundle_top_y,
    output reg  [10:0]  bundle_bottom_x,
    output reg  [10:0]  bundle_bottom_y,
    output reg  [32:0]  bundle_cross_x,
    output reg  [32:0]  bundle_cross_y,
    output reg          bundle_winding_negative,
    output reg  [8:0]   bundle_column,
    output reg          bundle_end,
    output reg          bundle_first,
    output reg          bundle_new_tile
);

    localparam LANES = 6 / PHASES;
    localparam CONTEXT_WIDTH = 61;

    // record fields
    wire [8:0]  column = entry_record[53:45];
    wire        negate = entry_record[44];
    wire [10:0] start_x = entry_record[43:33];
    wire [10:0] start_y = entry_record[32:22];
    wire [10:0] end_x = entry_record[21:11];
    wire [10:0] end_y = entry_record[10:0];

    // endpoint order
    wire [11:0] dx_forward = {1'b0, end_x} - {1'b0, start_x};
    wire [11:0] dx_reverse = {1'b0, start_x} - {1'b0, end_x};
    wire [11:0] dy_forward = {1'b0, end_y} - {1'b0, start_y};
    wire [11:0] dy_reverse = {1'b0, start_y} - {1'b0, end_y};
    wire right = dx_reverse[11];
    wire down = dy_reverse[11];
    wire [10:0] span_x = right ? dx_forward[10:0] : dx_reverse[10:0];
    wire [10:0] span_y = down ? dy_forward[10:0] : dy_reverse[10:0];

    wire [10:0] top_x = down ? start_x : end_x;
    wire [10:0] top_y = down ? start_y : end_y;
    wire [10:0] bottom_x = down ? end_x : start_x;
    wire [10:0] bottom_y = down ? end_y : start_y;

    wire cross_x_negative = down ? dx_forward[11] : right;
    wire cross_y_negative = right ? dy_forward[11] : down;
    wire left_is_top = right == down;
    wire winding_negative = down ? negate : ~negate;

    // distances to the lines 256, 512 and 768, zero where the line is not
    // strictly inside the record, which keeps every divider input in range
    wire [29:0] line_y_offset;
    wire [29:0] line_x_offset;

    genvar line;
    generate
        for (line = 1; line <= 3; line = line + 1) begin : g_line
            localparam [2:0] BAND = line;
            localparam [9:0] POSITION = 256 * line;
            wire start_y_above = start_y[10:8] < BAND;
            wire end_y_above = end_y[10:8] < BAND;
            wire start_y_below = (start_y[10:8] > BAND) | ((start_y[10:8] == BAND) & (start_y[7:0] != 8'd0));
            wire end_y_below = (end_y[10:8] > BAND) | ((end_y[10:8] == BAND) & (end_y[7:0] != 8'd0));
            wire start_x_left = start_x[10:8] < BAND;
            wire end_x_left = end_x[10:8] < BAND;
            wire start_x_right = (start_x[10:8] > BAND) | ((start_x[10:8] == BAND) & (start_x[7:0] != 8'd0));
            wire end_x_right = (end_x[10:8] > BAND) | ((end_x[10:8] == BAND) & (end_x[7:0] != 8'd0));
            wire row_inside = (start_y_above & end_y_below) | (end_y_above & start_y_below);
            wire column_inside = (start_x_left & end_x_right) | (end_x_left & start_x_right);
            wire [9:0] start_y_offset = POSITION - start_y[9:0];
            wire [9:0] end_y_offset = POSITION - end_y[9:0];
            wire [9:0] start_x_offset = POSITION - start_x[9:0];
            wire [9:0] end_x_offset = POSITION - end_x[9:0];
            assign line_y_offset[10*line-1:10*line-10] = row_inside ? (down ? start_y_offset : end_y_offset) : 10'd0;
            assign line_x_offset[10*line-1:10*line-10] = column_inside ? (right ? start_x_offset : end_x_offset) : 10'd0;
        end
    endgenerate

    wire [CONTEXT_WIDTH-1:0] entry_context = {
        entry_end,
        entry_first,
        entry_new_tile,
        entry_phase,
        column,
        winding_negative,
        cross_x_negative,
        cross_y_negative,
        left_is_top,
        top_x,
        top_y,
        bottom_x,
        bottom_y
    };

    // row lines take the x span over the y span, column lines the reverse
    localparam GROUPS = 2 / PHASES;

    wire [10*LANES-1:0] lane_offset;
    wire [11*GROUPS-1:0] group_span;
    wire [11*GROUPS-1:0] group_denominator;

    generate
        if (PHASES == 1) begin : g_parallel
            assign lane_offset = {line_x_offset, line_y_offset};
            assign group_span = {span_y, span_x};
            assign group_denominator = {span_x, span_y};
        end else begin : g_shared
            assign lane_offset = entry_phase ? line_x_offset : line_y_offset;
            assign group_span = entry_phase ? span_y : span_x;
            assign group_denominator = entry_phase ? span_x : span_y;
        end
    endgenerate

    // decode register
    reg                     decode_valid;
    reg [10*LANES-1:0]      decode_offset;
    reg [11*GROUPS-1:0]     decode_span;
    reg [11*GROUPS-1:0]     decode_denominator;
    reg [CONTEXT_WIDTH-1:0] decode_context;

    wire decode_clk;
    vge_clock_gate u_gate_decode (
        .clk(clk),
        .enable((advance & entry_valid) | rst),
        .test_enable(scan_en),
        .gated_clk(decode_clk)
    );

    always @(posedge decode_clk) begin
        decode_offset <= lane_offset;
        decode_span <= group_span;
        decode_denominator <= group_denominator;
        decode_context <= entry_context;
    end

    // numerator products in carry-save form
    reg                     product_valid;
    reg [20*LANES-1:0]      product_sum;
    reg [20*LANES-1:0]      product_carry;
    reg [11*LANES-1:0]      product_denominator;
    reg [CONTEXT_WIDTH-1:0] product_context;

    wire [20*LANES-1:0] lane_sum;
    wire [20*LANES-1:0] lane_carry;
    wire [11*LANES-1:0] lane_denominator;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam GROUP = lane / 3;
            vge_coverage_product #(
                .A_WIDTH(11),
                .B_WIDTH(10),
                .WIDTH(20)
            ) u_product (
                .a(decode_span[11*GROUP+10:11*GROUP]),
                .b(decode_offset[10*lane+9:10*lane]),
                .addend(20'd0),
                .sum(lane_sum[20*lane+19:20*lane]),
                .carry(lane_carry[20*lane+19:20*lane])
            );
            assign lane_denominator[11*lane+10:11*lane] = decode_denominator[11*GROUP+10:11*GROUP];
        end
    endgenerate

    wire product_clk;
    vge_clock_gate u_gate_product (
        .clk(clk),
        .enable((advance & decode_valid) | rst),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    always @(posedge product_clk) begin
        product_sum <= lane_sum;
        product_carry <= lane_carry;
        product_denominator <= lane_denominator;
        product_context <= decode_context;
    end

    // numerators
    reg                     numerator_valid;
    reg [20*LANES-1:0]      numerator;
    reg [11*LANES-1:0]      numerator_denominator;
    reg [CONTEXT_WIDTH-1:0] numerator_context;

    wire numerator_clk;
    vge_clock_gate u_gate_numerator (
        .clk(clk),
        .enable((advance & product_valid) | rst),
        .test_enable(scan_en),
        .gated_clk(numerator_clk)
    );

    integer sum_lane;
    always @(posedge numerator_clk) begin
        for (sum_lane = 0; sum_lane < LANES; sum_lane = sum_lane + 1) begin
            numerator[20*sum_lane +: 20] <= product_sum[20*sum_lane +: 20] + product_carry[20*sum_lane +: 20];
        end
        numerator_denominator <= product_denominator;
        numerator_context <= product_context;
    end

    always @(posedge clk) begin
        if (clear) begin
            decode_valid <= 1'b0;
            product_valid <= 1'b0;
            numerator_valid <= 1'b0;
        end else if (advance) begin
            decode_valid <= entry_valid;
            product_valid <= decode_valid;
            numerator_valid <= product_valid;
        end
    end

    // dividers, stalled by their clock
    wire divider_clk;
    vge_clock_gate u_gate_divider (
        .clk(clk),
        .enable((advance & active) | clear),
        .test_enable(scan_en),
        .gated_clk(divider_clk)
    );

    wire                     quotient_valid;
    wire [10*LANES-1:0]      quotient;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [CONTEXT_WIDTH-1:0] quotient_context;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_divider
            if (lane == 0) begin : g_lead
                vge_divider #(
                    .NUMERATOR_WIDTH(20),
                    .DENOMINATOR_WIDTH(11),
                    .QUOTIENT_WIDTH(10),
                    .TAG_WIDTH(CONTEXT_WIDTH)
                ) u_divider (
                    .clk(divider_clk),
                    .rst(clear),
                    .enable(1'b1),
                    .in_valid(numerator_valid),
                    .in_numerator(numerator[19:0]),
                    .in_denominator(numerator_denominator[10:0]),
                    .in_tag(numerator_context),
                    .out_valid(quotient_valid),
                    .out_quotient(quotient[9:0]),
                    .out_tag(quotient_context)
                );
            end else begin : g_follow
                wire unused_valid;
                wire unused_tag;
                vge_divider #(
                    .NUMERATOR_WIDTH(20),
                    .DENOMINATOR_WIDTH(11),
                    .QUOTIENT_WIDTH(10),
                    .TAG_WIDTH(1)
                ) u_divider (
                    .clk(divider_clk),
                    .rst(clear),
                    .enable(1'b1),
                    .in_valid(1'b0),
                    .in_numerator(numerator[20*lane+19:20*lane]),
                    .in_denominator(numerator_denominator[11*lane+10:11*lane]),
                    .in_tag(1'b0),
                    .out_valid(unused_valid),
                    .out_quotient(quotient[10*lane+9:10*lane]),
                    .out_tag(unused_tag)
                );
            end
        end
    endgenerate

    // crossing values
    wire        quotient_end = quotient_context[60];
    wire        quotient_first = quotient_context[59];
    wire        quotient_new_tile = quotient_context[58];
    wire [8:0]  quotient_column = quotient_context[56:48];
    wire        quotient_winding_negative = quotient_context[47];
    wire        quotient_cross_x_negative = quotient_context[46];
    wire        quotient_cross_y_negative = quotient_context[45];
    wire        quotient_left_is_top = quotient_context[44];
    wire [10:0] quotient_top_x = quotient_context[43:33];
    wire [10:0] quotient_top_y = quotient_context[32:22];
    wire [10:0] quotient_bottom_x = quotient_context[21:11];
    wire [10:0] quotient_bottom_y = quotient_context[10:0];
    wire [10:0] quotient_left_y = quotient_left_is_top ? quotient_top_y : quotient_bottom_y;

    wire [29:0] row_quotient;
    wire [29:0] column_quotient;
    wire        bundle_load;

    generate
        if (PHASES == 1) begin : g_direct
            assign row_quotient = quotient[29:0];
            assign column_quotient = quotient[59:30];
            assign bundle_load = advance & quotient_valid;
        end else begin : g_held
            wire quotient_phase = quotient_context[57];
            reg [29:0] held_quotient;
            wire held_clk;
            vge_clock_gate u_gate_held (
                .clk(clk),
                .enable((advance & quotient_valid & ~quotient_phase) | rst),
                .test_enable(scan_en),
                .gated_clk(held_clk)
            );
            always @(posedge held_clk) begin
                held_quotient <= quotient;
            end
            assign row_quotient = held_quotient;
            assign column_quotient = quotient;
            assign bundle_load = advance & quotient_valid & quotient_phase;
        end
    endgenerate

    reg [32:0] cross_x;
    reg [32:0] cross_y;
    integer index;
    always @(*) begin
        for (index = 0; index < 3; index = index + 1) begin
            if (quotient_cross_x_negative) begin
                cross_x[11*index +: 11] = quotient_top_x - {1'b0, row_quotient[10*index +: 10]};
            end else begin
                cross_x[11*index +: 11] = quotient_top_x + {1'b0, row_quotient[10*index +: 10]};
            end
            if (quotient_cross_y_negative) begin
                cross_y[11*index +: 11] = quotient_left_y - {1'b0, column_quotient[10*index +: 10]};
            end else begin
                cross_y[11*index +: 11] = quotient_left_y + {1'b0, column_quotient[10*index +: 10]};
            end
        end
    end

    // record bundle, held for each row slice
    wire bundle_clk;
    vge_clock_gate u_gate_bundle (
        .clk(clk),
        .enable(bundle_load | rst),
        .test_enable(scan_en),
        .gated_clk(bundle_clk)
    );

    always @(posedge bundle_clk) begin
        bundle_top_x <= quotient_top_x;
        bundle_top_y <= quotient_top_y;
        bundle_bottom_x <= quotient_bottom_x;
        bundle_bottom_y <= quotient_bottom_y;
        bundle_cross_x <= cross_x;
        bundle_cross_y <= cross_y;
        bundle_winding_negative <= quotient_winding_negative;
        bundle_column <= quotient_column;
        bundle_end <= quotient_end;
        bundle_first <= quotient_first;
        bundle_new_tile <= quotient_new_tile;
    end

    always @(posedge clk) begin
        if (clear) begin
            slice_valid <= 1'b0;
            slice_phase <= 1'b0;
        end else if (advance) begin
            if (bundle_load) begin
                slice_valid <= 1'b1;
                slice_phase <= 1'b0;
            end else if (slice_valid & ~slice_phase & (PHASES > 1)) begin
                slice_phase <= 1'b1;
            end else begin
                slice_valid <= 1'b0;
                slice_phase <= 1'b0;
            end
        end
    end

endmodule
