module vge_coverage_row #(
    parameter COVER_ROWS = 4,
    parameter SLOT = 0
) (
    input  wire        ends_clk,
    input  wire        factor_clk,
    input  wire        product_clk,
    input  wire        sum_clk,
    input  wire        difference_clk,

    input  wire        slice_phase,
    input  wire [10:0] top_x,
    input  wire [10:0] top_y,
    input  wire [10:0] bottom_x,
    input  wire [10:0] bottom_y,
    input  wire [32:0] cross_x,

    input  wire        ends_phase,
    input  wire [32:0] cross_y,
    input  wire        factor_winding_negative,
    input  wire        product_winding_negative,
    input  wire        sum_winding_negative,

    output reg  [83:0] difference,
    output reg         difference_cross
);

    localparam integer SECOND_INDEX = COVER_ROWS + SLOT;
    localparam [2:0] FIRST_ROW = SLOT;
    localparam [2:0] SECOND_ROW = SECOND_INDEX[2:0];

    // row ends, from the bundle of the current slice
    wire [2:0] row = slice_phase ? SECOND_ROW : FIRST_ROW;

    wire [2:0] top_band = top_y[10:8];
    wire [2:0] bottom_band = bottom_y[10:8];
    wire top_low_zero = top_y[7:0] == 8'd0;
    wire bottom_low_zero = bottom_y[7:0] == 8'd0;

    wire top_inside = top_band >= row;
    wire bottom_inside = (bottom_band <= row) | ((bottom_band == row + 3'd1) & bottom_low_zero);
    wire bottom_below_top_line = (bottom_band > row) | ((bottom_band == row) & ~bottom_low_zero);

    reg [10:0] line_top_x;
    reg [10:0] line_bottom_x;
    always @(*) begin
        case (row)
            3'd1: line_top_x = cross_x[10:0];
            3'd2: line_top_x = cross_x[21:11];
            3'd3: line_top_x = cross_x[32:22];
            default: line_top_x = top_x;
        endcase
        case (row)
            3'd0: line_bottom_x = cross_x[10:0];
            3'd1: line_bottom_x = cross_x[21:11];
            3'd2: line_bottom_x = cross_x[32:22];
            default: line_bottom_x = bottom_x;
        endcase
    end

    wire [10:0] piece_top_x = top_inside ? top_x : line_top_x;
    wire [10:0] piece_bottom_x = bottom_inside ? bottom_x : line_bottom_x;
    wire [7:0]  piece_top_y = (top_band == row) ? top_y[7:0] : 8'd0;
    wire [8:0]  piece_bottom_y = (bottom_band == row) ? {1'b0, bottom_y[7:0]} : 9'd256;

    wire horizontal = top_y == bottom_y;
    wire piece_present = ~horizontal & (top_band <= row) & bottom_below_top_line;
    wire line_cross = ((top_band < row) | ((top_band == row) & top_low_zero)) & bottom_below_top_line;

    // left edge term in units of 512
    wire top_on_edge = (top_x == 11'd0) & (top_band == row) & ~top_low_zero;
    wire bottom_on_edge = (bottom_x == 11'd0) & (bottom_band == row) & ~bottom_low_zero;
    wire [8:0] edge_plus = top_on_edge ? {1'b0, top_y[7:0]} : {bottom_on_edge, 8'd0};
    wire [8:0] edge_minus = bottom_on_edge ? {1'b0, bottom_y[7:0]} : {top_on_edge, 8'd0};

    reg [10:0] ends_top_x;
    reg [10:0] ends_bottom_x;
    reg [7:0]  ends_top_y;
    reg [8:0]  ends_bottom_y;
    reg        ends_present;
    reg        ends_cross;
    reg [8:0]  ends_edge_plus;
    reg [8:0]  ends_edge_minus;

    always @(posedge ends_clk) begin
        ends_top_x <= piece_top_x;
        ends_bottom_x <= piece_bottom_x;
        ends_top_y <= piece_top_y;
        ends_bottom_y <= piece_bottom_y;
        ends_present <= piece_present;
        ends_cross <= line_cross;
        ends_edge_plus <= edge_plus;
        ends_edge_minus <= edge_minus;
    end

    // product factors for u = 256, 512, 768 and 1024
    // a column crossing lies within the record's own y range, so clamping it
    // to the row lines gives the same value as clamping it to the row piece
    wire [2:0] factor_row = ends_phase ? SECOND_ROW : FIRST_ROW;
    wire [8:0] height = ends_bottom_y - {1'b0, ends_top_y};
    wire [11:0] x_sum = {1'b0, ends_top_x} + {1'b0, ends_bottom_x};

    wire [47:0] factor_x;
    wire [35:0] factor_y;

    genvar k;
    generate
        for (k = 1; k <= 3; k = k + 1) begin : g_line
            localparam [2:0] BAND = k;
            localparam [11:0] U = 256 * k;
            localparam [11:0] TWICE_U = 512 * k;
            wire top_left_of = (ends_top_x[10:8] < BAND) | ((ends_top_x[10:8] == BAND) & (ends_top_x[7:0] == 8'd0));
            wire bottom_left_of = (ends_bottom_x[10:8] < BAND) | ((ends_bottom_x[10:8] == BAND) & (ends_bottom_x[7:0] == 8'd0));
            wire full = top_left_of & bottom_left_of;
            wire none = (ends_top_x[10:8] >= BAND) & (ends_bottom_x[10:8] >= BAND);
            wire [2:0] cross_band = cross_y[11*k-1:11*k-3];
            wire [8:0] clamped_y = (cross_band < factor_row) ? 9'd0
                                 : (cross_band == factor_row) ? {1'b0, cross_y[11*k-4:11*k-11]}
                                 : 9'd256;
            // where u splits the piece, the end left of u is the end with the
            // smaller x
            wire [8:0] height_partial = top_left_of ? clamped_y - {1'b0, ends_top_y} : ends_bottom_y - clamped_y;
            wire [11:0] width_top = U - {1'b0, ends_top_x};
            wire [11:0] width_bottom = U - {1'b0, ends_bottom_x};
            assign factor_x[12*k-1:12*k-12] = full ? TWICE_U - x_sum : top_left_of ? width_top : width_bottom;
            assign factor_y[9*k-1:9*k-9] = (~ends_present | (none & ~full)) ? 9'd0
                                         : full ? height
                                         : height_partial;
        end
    endgenerate

    assign factor_x[47:36] = 12'd2048 - x_sum;
    assign factor_y[35:27] = ends_present ? height : 9'd0;

    reg [47:0] factors_x;
    reg [35:0] factors_y;
    reg        factors_cross;
    reg [9:0]  factors_edge;
    reg [10:0] factors_edge_triple;

    always @(posedge factor_clk) begin
        factors_x <= factor_x;
        factors_y <= factor_y;
        factors_cross <= ends_cross;
        factors_edge <= {1'b0, ends_edge_plus} - {1'b0, ends_edge_minus};
        factors_edge_triple <= {2'b00, ends_edge_plus} + {1'b0, ends_edge_plus, 1'b0} - {2'b00, ends_edge_minus} - {1'b0, ends_edge_minus, 1'b0};
    end

    // twice the area left of each u plus u / 256 edge terms, so each pixel
    // difference holds one edge term
    // every area of a row has the sign of the record's winding, so the
    // products are magnitudes and the winding is applied to their sums
    wire [83:0] edge_multiple = {
        factors_edge, 11'd0,
        {factors_edge_triple[10], factors_edge_triple, 9'd0},
        factors_edge[9], factors_edge, 10'd0,
        {2{factors_edge[9]}}, factors_edge, 9'd0
    };
    wire [83:0] area_sum;
    wire [83:0] area_carry;

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_area
            vge_coverage_product #(
                .A_WIDTH(12),
                .B_WIDTH(9),
                .WIDTH(21)
            ) u_product (
                .a(factors_x[12*column+11:12*column]),
                .b(factors_y[9*column+8:9*column]),
                .addend(edge_multiple[21*column+20:21*column]),
                .sum(area_sum[21*column+20:21*column]),
                .carry(area_carry[21*column+20:21*column])
            );
        end
    endgenerate

    // inverted for a negative winding, completed by the carry input below
    reg [83:0] products_sum;
    reg [83:0] products_carry;
    reg        products_cross;

    always @(posedge product_clk) begin
        products_sum <= area_sum ^ {84{factor_winding_negative}};
        products_carry <= area_carry ^ {84{factor_winding_negative}};
        products_cross <= factors_cross;
    end

    wire [83:0] area_total;
    reg  [83:0] sums;
    reg         sums_cross;

    generate
        for (column = 0; column < 4; column = column + 1) begin : g_sum
            assign area_total[21*column+20:21*column] = products_sum[21*column+20:21*column] + products_carry[21*column+20:21*column] + {20'd0, product_winding_negative};
        end
    endgenerate

    always @(posedge sum_clk) begin
        sums <= area_total;
        sums_cross <= products_cross;
    end

    // pixel differences
    wire [83:0] pixel;

    assign pixel[20:0] = sums[20:0] + {20'd0, sum_winding_negative};

    genvar c;
    generate
        for (c = 1; c < 4; c = c + 1) begin : g_pixel
            assign pixel[21*c+20:21*c] = sums[21*c+20:21*c] + ~sums[21*c-1:21*c-21] + 21'd1;
        end
    endgenerate

    always @(posedge difference_clk) begin
        difference <= pixel;
        difference_cross <= sums_cross;
    end

endmodule
