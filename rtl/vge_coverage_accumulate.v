module vge_coverage_accumulate #(
    parameter COVER_ROWS = 4
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    clear,
    input  wire                    scan_en,
    input  wire                    advance,
    input  wire [9:0]              width,
    input  wire                    fill,

    input  wire                    difference_valid,
    input  wire                    difference_phase,
    input  wire                    difference_end,
    input  wire                    difference_first,
    input  wire                    difference_new_tile,
    input  wire [8:0]              difference_column,
    input  wire                    difference_winding_negative,
    input  wire [COVER_ROWS-1:0]   difference_cross,
    input  wire [COVER_ROWS*84-1:0] difference,

    output reg                     event_valid,
    output reg  [287:0]            event_value,
    output reg                     event_tile,
    output reg  [8:0]              event_tile_column,
    output reg                     event_span,
    output reg  [8:0]              event_span_column,
    output reg  [9:0]              event_span_length,
    output reg  [3:0]              event_span_rows,
    output reg                     event_last
);

    localparam PHASES = 4 / COVER_ROWS;

    wire record_slice = difference_valid & ~difference_end;
    wire tile_start = record_slice & ~difference_phase & difference_new_tile;
    wire event_fire = difference_valid & ~difference_phase & (difference_end | (difference_new_tile & ~difference_first));

    // a new tile loads the first contribution on top of 131072 times its
    // backdrop, so the loop itself stays a plain add
    wire [399:0] accumulators;
    wire [31:0]  backdrops;

    wire accumulator_clk;
    vge_clock_gate u_gate_accumulator (
        .clk(clk),
        .enable((advance & record_slice) | rst),
        .test_enable(scan_en),
        .gated_clk(accumulator_clk)
    );

    generate
        if (PHASES == 1) begin : g_single
            reg  [399:0] accumulator;
            reg  [31:0]  backdrop;
            wire [399:0] accumulator_next;
            wire [31:0]  backdrop_next;
            genvar row;
            genvar pixel;
            for (row = 0; row < 4; row = row + 1) begin : g_row
                wire [7:0] present = difference_first ? 8'd0 : backdrop[8*row+7:8*row];
                wire [7:0] step = difference_winding_negative ? 8'hff : 8'h01;
                assign backdrop_next[8*row+7:8*row] = difference_cross[row] ? present + step : present;
                for (pixel = 4 * row; pixel < 4 * row + 4; pixel = pixel + 1) begin : g_pixel
                    wire [24:0] addend = {{4{difference[21*pixel+20]}}, difference[21*pixel+20:21*pixel]};
                    wire [24:0] start = {addend[24:17] + present, addend[16:0]};
                    wire [24:0] sum = accumulator[25*pixel+24:25*pixel] + addend;
                    assign accumulator_next[25*pixel+24:25*pixel] = difference_new_tile ? start : sum;
                end
            end
            always @(posedge accumulator_clk) begin
                accumulator <= accumulator_next;
                backdrop <= backdrop_next;
            end
            assign accumulators = accumulator;
            assign backdrops = backdrop;
        end else begin : g_rotate
            // every slice adds to the front group, writes the back group and
            // moves the back group to the front, so no select sits in the loop
            // and rows 0 and 1 are back in front after the second slice
            reg  [199:0] front;
            reg  [199:0] back;
            reg  [15:0]  front_backdrop;
            reg  [15:0]  back_backdrop;
            wire [199:0] back_next;
            wire [15:0]  back_backdrop_next;
            genvar row;
            genvar pixel;
            for (row = 0; row < 2; row = row + 1) begin : g_row
                wire [7:0] present = difference_first ? 8'd0 : front_backdrop[8*row+7:8*row];
                wire [7:0] step = difference_winding_negative ? 8'hff : 8'h01;
                assign back_backdrop_next[8*row+7:8*row] = difference_cross[row] ? present + step : present;
                for (pixel = 4 * row; pixel < 4 * row + 4; pixel = pixel + 1) begin : g_pixel
                    wire [24:0] addend = {{4{difference[21*pixel+20]}}, difference[21*pixel+20:21*pixel]};
                    wire [24:0] start = {addend[24:17] + present, addend[16:0]};
                    wire [24:0] sum = front[25*pixel+24:25*pixel] + addend;
                    assign back_next[25*pixel+24:25*pixel] = difference_new_tile ? start : sum;
                end
            end
            always @(posedge accumulator_clk) begin
                front <= back;
                back <= back_next;
                front_backdrop <= back_backdrop;
                back_backdrop <= back_backdrop_next;
            end
            assign accumulators = {back, front};
            assign backdrops = {back_backdrop, front_backdrop};
        end
    endgenerate

    // tile in progress
    reg [8:0] tile_column;
    reg       have_tile;

    wire tile_clk;
    vge_clock_gate u_gate_tile (
        .clk(clk),
        .enable((advance & tile_start) | rst),
        .test_enable(scan_en),
        .gated_clk(tile_clk)
    );

    always @(posedge tile_clk) begin
        tile_column <= difference_column;
    end

    always @(posedge clk) begin
        if (clear) begin
            have_tile <= 1'b0;
            event_valid <= 1'b0;
        end else if (advance) begin
            if (difference_valid & difference_end) begin
                have_tile <= 1'b0;
            end else if (tile_start) begin
                have_tile <= 1'b1;
            end
            event_valid <= event_fire;
        end
    end

    // pixel values of the finished tile
    reg [287:0] value;
    reg [24:0]  total;
    reg [17:0]  negated;
    integer p;
    always @(*) begin
        for (p = 0; p < 16; p = p + 1) begin
            total = accumulators[25*p +: 25];
            negated = 18'd0 - total[17:0];
            if (fill) begin
                value[18*p +: 18] = total[17] ? negated : total[17:0];
            end else if (~total[24]) begin
                value[18*p +: 18] = (total[24:17] != 8'd0) ? 18'd131072 : {1'b0, total[16:0]};
            end else begin
                value[18*p +: 18] = ((total[24:17] == 8'hff) & (total[16:0] != 17'd0)) ? negated : 18'd131072;
            end
        end
    end

    // gap after the finished tile
    wire [10:0] gap_end = difference_end ? {1'b0, width} : {2'b00, difference_column};
    wire [10:0] gap_length = gap_end - {2'b00, tile_column} - 11'd1;
    wire        gap_positive = ~gap_length[10] & (gap_length != 11'd0);
    reg  [3:0]  gap_rows;
    integer r;
    always @(*) begin
        for (r = 0; r < 4; r = r + 1) begin
            gap_rows[r] = fill ? backdrops[8*r] : (backdrops[8*r +: 8] != 8'd0);
        end
    end

    wire event_clk;
    vge_clock_gate u_gate_event (
        .clk(clk),
        .enable((advance & event_fire) | rst),
        .test_enable(scan_en),
        .gated_clk(event_clk)
    );

    always @(posedge event_clk) begin
        event_value <= value;
        event_tile <= have_tile;
        event_tile_column <= tile_column;
        event_last <= difference_end;
        if (have_tile) begin
            event_span <= gap_positive & (gap_rows != 4'd0);
            event_span_column <= tile_column + 9'd1;
            event_span_length <= gap_length[9:0];
            event_span_rows <= gap_rows;
        end else begin
            event_span <= 1'b1;
            event_span_column <= 9'd0;
            event_span_length <= 10'd0;
            event_span_rows <= 4'd0;
        end
    end

endmodule
