module vge_coverage #(
    parameter COVER_ROWS = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         bist_active,

    input  wire         cover_start,
    input  wire [1:0]   cover_set,
    input  wire [8:0]   cover_row,
    input  wire [9:0]   cover_width,
    input  wire         cover_rule,
    input  wire [10:0]  cover_count,
    input  wire         cover_overflow,
    input  wire         cover_error,
    output reg          cover_busy,
    output wire         cover_release,

    output reg          cover_active,
    output reg  [1:0]   cover_read_set,
    output wire         cover_re,
    output wire [1:0]   cover_bank,
    output wire [7:0]   cover_addr,
    input  wire [63:0]  cover_rdata,

    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [159:0] beat_data
);

    localparam PHASES = 4 / COVER_ROWS;

    wire clear = rst | bist_active;
    wire start = cover_start & ~cover_busy & ~bist_active;
    wire advance;
    wire strip_done;

    // strip descriptor
    reg [8:0]  strip_row;
    reg [9:0]  strip_width;
    reg        strip_fill;
    reg        strip_error;

    wire descriptor_clk;
    vge_clock_gate u_gate_descriptor (
        .clk(clk),
        .enable(start | rst),
        .test_enable(scan_en),
        .gated_clk(descriptor_clk)
    );

    always @(posedge descriptor_clk) begin
        if (rst) begin
            cover_read_set <= 2'd0;
        end else begin
            cover_read_set <= cover_set;
        end
        strip_row <= cover_row;
        strip_width <= cover_width;
        strip_fill <= cover_rule;
        strip_error <= cover_overflow | cover_error;
    end

    always @(posedge clk) begin
        if (clear) begin
            cover_busy <= 1'b0;
            cover_active <= 1'b0;
        end else begin
            if (start) begin
                cover_busy <= 1'b1;
            end else if (strip_done) begin
                cover_busy <= 1'b0;
            end
            if (start) begin
                cover_active <= 1'b1;
            end else if (cover_release) begin
                cover_active <= 1'b0;
            end
        end
    end

    // record reads and entry stage
    wire        entry_valid;
    wire        entry_phase;
    wire        entry_end;
    wire        entry_first;
    wire        entry_new_tile;
    wire [53:0] entry_record;

    vge_coverage_fetch #(
        .PHASES(PHASES)
    ) u_fetch (
        .clk(clk),
        .rst(rst),
        .clear(clear),
        .scan_en(scan_en),
        .start(start),
        .count(cover_count),
        .advance(advance),
        .cover_re(cover_re),
        .cover_bank(cover_bank),
        .cover_addr(cover_addr),
        .cover_rdata(cover_rdata),
        .release_pulse(cover_release),
        .entry_valid(entry_valid),
        .entry_phase(entry_phase),
        .entry_end(entry_end),
        .entry_first(entry_first),
        .entry_new_tile(entry_new_tile),
        .entry_record(entry_record)
    );

    // crossings of the row and column lines
    wire        slice_valid;
    wire        slice_phase;
    wire [10:0] bundle_top_x;
    wire [10:0] bundle_top_y;
    wire [10:0] bundle_bottom_x;
    wire [10:0] bundle_bottom_y;
    wire [32:0] bundle_cross_x;
    wire [32:0] bundle_cross_y;
    wire        bundle_winding_negative;
    wire [8:0]  bundle_column;
    wire        bundle_end;
    wire        bundle_first;
    wire        bundle_new_tile;

    vge_coverage_crossing #(
        .PHASES(PHASES)
    ) u_crossing (
        .clk(clk),
        .rst(rst),
        .clear(clear),
        .scan_en(scan_en),
        .advance(advance),
        .active(cover_busy),
        .entry_valid(entry_valid),
        .entry_phase(entry_phase),
        .entry_end(entry_end),
        .entry_first(entry_first),
        .entry_new_tile(entry_new_tile),
        .entry_record(entry_record),
        .slice_valid(slice_valid),
        .slice_phase(slice_phase),
        .bundle_top_x(bundle_top_x),
        .bundle_top_y(bundle_top_y),
        .bundle_bottom_x(bundle_bottom_x),
        .bundle_bottom_y(bundle_bottom_y),
        .bundle_cross_x(bundle_cross_x),
        .bundle_cross_y(bundle_cross_y),
        .bundle_winding_negative(bundle_winding_negative),
        .bundle_column(bundle_column),
        .bundle_end(bundle_end),
        .bundle_first(bundle_first),
        .bundle_new_tile(bundle_new_tile)
    );

    // slice control through the row stages
    reg        ends_valid;
    reg        ends_phase;
    reg        ends_end;
    reg        ends_first;
    reg        ends_new_tile;
    reg [8:0]  ends_column;
    reg        ends_winding_negative;
    reg [32:0] ends_cross_y;

    reg        factors_valid;
    reg        factors_phase;
    reg        factors_end;
    reg        factors_first;
    reg        factors_new_tile;
    reg [8:0]  factors_column;
    reg        factors_winding_negative;

    reg        products_valid;
    reg        products_phase;
    reg        products_end;
    reg        products_first;
    reg        products_new_tile;
    reg [8:0]  products_column;
    reg        products_winding_negative;

    reg        sums_valid;
    reg        sums_phase;
    reg        sums_end;
    reg        sums_first;
    reg        sums_new_tile;
    reg [8:0]  sums_column;
    reg        sums_winding_negative;

    reg        differences_valid;
    reg        differences_phase;
    reg        differences_end;
    reg        differences_first;
    reg        differences_new_tile;
    reg [8:0]  differences_column;
    reg        differences_winding_negative;

    wire ends_clk;
    wire factor_clk;
    wire product_clk;
    wire sum_clk;
    wire difference_clk;

    vge_clock_gate u_gate_ends (
        .clk(clk),
        .enable((advance & slice_valid) | rst),
        .test_enable(scan_en),
        .gated_clk(ends_clk)
    );

    vge_clock_gate u_gate_factor (
        .clk(clk),
        .enable((advance & ends_valid) | rst),
        .test_enable(scan_en),
        .gated_clk(factor_clk)
    );

    vge_clock_gate u_gate_product (
        .clk(clk),
        .enable((advance & factors_valid) | rst),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    vge_clock_gate u_gate_sum (
        .clk(clk),
        .enable((advance & products_valid) | rst),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    vge_clock_gate u_gate_difference (
        .clk(clk),
        .enable((advance & sums_valid) | rst),
        .test_enable(scan_en),
        .gated_clk(difference_clk)
    );

    always @(posedge clk) begin
        if (clear) begin
            ends_valid <= 1'b0;
            factors_valid <= 1'b0;
            products_valid <= 1'b0;
            sums_valid <= 1'b0;
            differences_valid <= 1'b0;
        end else if (advance) begin
            ends_valid <= slice_valid;
            factors_valid <= ends_valid;
            products_valid <= factors_valid;
            sums_valid <= products_valid;
            differences_valid <= sums_valid;
        end
    end

    always @(posedge ends_clk) begin
        ends_phase <= slice_phase;
        ends_end <= bundle_end;
        ends_first <= bundle_first;
        ends_new_tile <= bundle_new_tile;
        ends_column <= bundle_column;
        ends_winding_negative <= bundle_winding_negative;
        ends_cross_y <= bundle_cross_y;
    end

    always @(posedge factor_clk) begin
        factors_phase <= ends_phase;
        factors_end <= ends_end;
        factors_first <= ends_first;
        factors_new_tile <= ends_new_tile;
        factors_column <= ends_column;
        factors_winding_negative <= ends_winding_negative;
    end

    always @(posedge product_clk) begin
        products_phase <= factors_phase;
        products_end <= factors_end;
        products_first <= factors_first;
        products_new_tile <= factors_new_tile;
        products_column <= factors_column;
        products_winding_negative <= factors_winding_negative;
    end

    always @(posedge sum_clk) begin
        sums_phase <= products_phase;
        sums_end <= products_end;
        sums_first <= products_first;
        sums_new_tile <= products_new_tile;
        sums_column <= products_column;
        sums_winding_negative <= products_winding_negative;
    end

    always @(posedge difference_clk) begin
        differences_phase <= sums_phase;
        differences_end <= sums_end;
        differences_first <= sums_first;
        differences_new_tile <= sums_new_tile;
        differences_column <= sums_column;
        differences_winding_negative <= sums_winding_negative;
    end

    // row datapaths
    wire [COVER_ROWS*84-1:0] difference;
    wire [COVER_ROWS-1:0]    difference_cross;

    genvar slot;
    generate
        for (slot = 0; slot < COVER_ROWS; slot = slot + 1) begin : g_row
            vge_coverage_row #(
                .COVER_ROWS(COVER_ROWS),
                .SLOT(slot)
            ) u_row (
                .ends_clk(ends_clk),
                .factor_clk(factor_clk),
                .product_clk(product_clk),
                .sum_clk(sum_clk),
                .difference_clk(difference_clk),
                .slice_phase(slice_phase),
                .top_x(bundle_top_x),
                .top_y(bundle_top_y),
                .bottom_x(bundle_bottom_x),
                .bottom_y(bundle_bottom_y),
                .cross_x(bundle_cross_x),
                .ends_phase(ends_phase),
                .cross_y(ends_cross_y),
                .factor_winding_negative(factors_winding_negative),
                .product_winding_negative(products_winding_negative),
                .sum_winding_negative(sums_winding_negative),
                .difference(difference[84*slot+83:84*slot]),
                .difference_cross(difference_cross[slot])
            );
        end
    endgenerate

    // accumulation, backdrop carry and finished tiles
    wire         event_valid;
    wire [287:0] event_value;
    wire         event_tile;
    wire [8:0]   event_tile_column;
    wire         event_span;
    wire [8:0]   event_span_column;
    wire [9:0]   event_span_length;
    wire [3:0]   event_span_rows;
    wire         event_last;

    vge_coverage_accumulate #(
        .COVER_ROWS(COVER_ROWS)
    ) u_accumulate (
        .clk(clk),
        .rst(rst),
        .clear(clear),
        .scan_en(scan_en),
        .advance(advance),
        .width(strip_width),
        .fill(strip_fill),
        .difference_valid(differences_valid),
        .difference_phase(differences_phase),
        .difference_end(differences_end),
        .difference_first(differences_first),
        .difference_new_tile(differences_new_tile),
        .difference_column(differences_column),
        .difference_winding_negative(differences_winding_negative),
        .difference_cross(difference_cross),
        .difference(difference),
        .event_valid(event_valid),
        .event_value(event_value),
        .event_tile(event_tile),
        .event_tile_column(event_tile_column),
        .event_span(event_span),
        .event_span_column(event_span_column),
        .event_span_length(event_span_length),
        .event_span_rows(event_span_rows),
        .event_last(event_last)
    );

    // alpha, beat queue and port
    vge_coverage_output u_output (
        .clk(clk),
        .rst(rst),
        .clear(clear),
        .scan_en(scan_en),
        .strip_row(strip_row),
        .strip_error(strip_error),
        .event_valid(event_valid),
        .event_value(event_value),
        .event_tile(event_tile),
        .event_tile_column(event_tile_column),
        .event_span(event_span),
        .event_span_column(event_span_column),
        .event_span_length(event_span_length),
        .event_span_rows(event_span_rows),
        .event_last(event_last),
        .advance(advance),
        .beat_valid(beat_valid),
        .beat_ready(beat_ready),
        .beat_data(beat_data),
        .strip_done(strip_done)
    );

endmodule
