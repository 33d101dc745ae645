module vge_binner_clip (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        bist_active,

    input  wire        entry_valid,
    output wire        entry_ready,
    input  wire [1:0]  entry_type,
    input  wire [23:0] entry_x0,
    input  wire [10:0] entry_y0,
    input  wire [23:0] entry_x1,
    input  wire [10:0] entry_y1,
    input  wire        entry_negate,
    input  wire        entry_reject,
    input  wire        entry_upper_end,
    input  wire        entry_x_decreasing,
    input  wire        entry_clip_top,
    input  wire        entry_clip_bottom,
    input  wire [23:0] entry_top_span,
    input  wire [23:0] entry_bottom_span,
    input  wire [23:0] entry_x_span,
    input  wire [23:0] entry_y_span,

    output wire        segment_valid,
    input  wire        segment_ready,
    output wire [1:0]  segment_type,
    output wire [23:0] segment_x0,
    output wire [10:0] segment_y0,
    output wire [23:0] segment_x1,
    output wire [10:0] segment_y1,
    output wire        segment_negate
);

    localparam SLOTS = 8;

    wire clear = rst | bist_active;

    // issue stage
    reg issue_valid;
    reg issue_second;
    reg [2:0] issue_slot;
    reg [1:0] issue_type;
    reg [23:0] issue_x0;
    reg [10:0] issue_y0;
    reg [23:0] issue_x1;
    reg [10:0] issue_y1;
    reg issue_negate;
    reg issue_reject;
    reg issue_upper_end;
    reg issue_x_decreasing;
    reg issue_clip_top;
    reg issue_clip_bottom;
    reg [23:0] issue_top_span;
    reg [23:0] issue_bottom_span;
    reg [23:0] issue_x_span;
    reg [23:0] issue_y_span;

    reg [2:0] tail;
    reg [2:0] head;
    reg [3:0] held;

    // A segment clipped at both lines takes two cycles here. The bottom clip
    // goes first because both quotients are measured from the upper end, and
    // the top result overwrites that end. Segments outside the strip are
    // dropped here rather than in decode, which keeps the strip-line
    // arithmetic off the ready path.
    wire push = issue_valid & ~issue_second & ~issue_reject & ~held[3];
    wire both_clips = issue_clip_top & issue_clip_bottom;
    wire operation_valid = issue_second | (push & (issue_clip_top | issue_clip_bottom));
    wire operation_bottom = ~issue_second & issue_clip_bottom;
    wire [23:0] operation_span = operation_bottom ? issue_bottom_span : issue_top_span;
    wire [2:0] operation_slot = issue_second ? issue_slot : tail;
    wire operation_end = operation_bottom ? ~issue_upper_end : issue_upper_end;
    wire issue_done = issue_second | issue_reject | (push & ~both_clips);

    assign entry_ready = ~clear & (~issue_valid | issue_done);

    wire issue_clk;

    vge_clock_gate u_gate_issue (
        .clk         (clk),
        .enable      ((entry_valid & entry_ready) | rst),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk) begin
        issue_type <= entry_type;
        issue_x0 <= entry_x0;
        issue_y0 <= entry_y0;
        issue_x1 <= entry_x1;
        issue_y1 <= entry_y1;
        issue_negate <= entry_negate;
        issue_reject <= entry_reject;
        issue_upper_end <= entry_upper_end;
        issue_x_decreasing <= entry_x_decreasing;
        issue_clip_top <= entry_clip_top;
        issue_clip_bottom <= entry_clip_bottom;
        issue_top_span <= entry_top_span;
        issue_bottom_span <= entry_bottom_span;
        issue_x_span <= entry_x_span;
        issue_y_span <= entry_y_span;
    end

    always @(posedge clk) begin
        if (clear) begin
            issue_valid <= 1'b0;
            issue_second <= 1'b0;
        end else begin
            if (entry_ready)
                issue_valid <= entry_valid;
            issue_second <= push & both_clips;
        end
        if (push)
            issue_slot <= tail;
    end

    // product of the clip numerator, in two stages
    reg multiply_valid;
    reg [3:0] multiply_tag;
    reg [47:0] multiply_sum;
    reg [47:0] multiply_carry;
    reg [23:0] multiply_divisor;
    reg numerator_valid;
    reg [3:0] numerator_tag;
    reg [47:0] numerator;
    reg [23:0] numerator_divisor;

    wire multiply_clk;
    wire numerator_clk;

    vge_clock_gate u_gate_multiply (
        .clk         (clk),
        .enable      (operation_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    vge_clock_gate u_gate_numerator (
        .clk         (clk),
        .enable      (multiply_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (numerator_clk)
    );

    wire [47:0] product_sum;
    wire [47:0] product_carry;

    vge_binner_multiplier #(
        .A_WIDTH       (24),
        .B_WIDTH       (24),
        .PRODUCT_WIDTH (48)
    ) u_multiplier (
        .a     (operation_span),
        .b     (issue_x_span),
        .sum   (product_sum),
        .carry (product_carry)
    );

    always @(posedge multiply_clk) begin
        multiply_tag <= {operation_slot, operation_end};
        multiply_sum <= product_sum;
        multiply_carry <= product_carry;
        multiply_divisor <= issue_y_span;
    end

    always @(posedge numerator_clk) begin
        numerator_tag <= multiply_tag;
        numerator <= multiply_sum + multiply_carry;
        numerator_divisor <= multiply_divisor;
    end

    always @(posedge clk) begin
        if (clear) begin
            multiply_valid <= 1'b0;
            numerator_valid <= 1'b0;
        end else begin
            multiply_valid <= operation_valid;
            numerator_valid <= multiply_valid;
        end
    end

    // floor((Y - y_upper) |dx| / |dy|), below |dx| because Y lies inside the y range
    wire quotient_valid;
    wire [23:0] quotient;
    wire [3:0] quotient_tag;

    vge_divider #(
        .NUMERATOR_WIDTH   (48),
        .DENOMINATOR_WIDTH (24),
        .QUOTIENT_WIDTH    (24),
        .TAG_WIDTH         (4)
    ) u_divider (
        .clk            (clk),
        .rst            (clear),
        .enable         (1'b1),
        .in_valid       (numerator_valid),
        .in_numerator   (numerator),
        .in_denominator (numerator_divisor),
        .in_tag         (numerator_tag),
        .out_valid      (quotient_valid),
        .out_quotient   (quotient),
        .out_tag        (quotient_tag)
    );

    // slots, flattened for the read muxes
    wire [SLOTS*2-1:0] slot_type_flat;
    wire [SLOTS*24-1:0] slot_x0_flat;
    wire [SLOTS*11-1:0] slot_y0_flat;
    wire [SLOTS*24-1:0] slot_x1_flat;
    wire [SLOTS*11-1:0] slot_y1_flat;
    wire [SLOTS-1:0] slot_negate_flat;
    wire [SLOTS-1:0] slot_upper_end_flat;
    wire [SLOTS-1:0] slot_x_decreasing_flat;
    wire [SLOTS-1:0] slot_waiting_flat;

    // clip result, written back into the clipped end of its slot
    reg result_valid;
    reg [2:0] result_slot;
    reg result_end;
    reg [23:0] result_step;
    reg [23:0] result_upper_x;
    reg result_x_decreasing;

    wire [2:0] quotient_slot = quotient_tag[3:1];
    wire quotient_upper_end = slot_upper_end_flat[quotient_slot];
    wire quotient_x_decreasing = slot_x_decreasing_flat[quotient_slot];
    wire [23:0] quotient_x0 = slot_x0_flat[quotient_slot*24 +: 24];
    wire [23:0] quotient_x1 = slot_x1_flat[quotient_slot*24 +: 24];
    wire result_clk;

    vge_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (quotient_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        result_slot <= quotient_slot;
        result_end <= quotient_tag[0];
        result_step <= quotient ^ {24{quotient_x_decreasing}};
        result_upper_x <= quotient_upper_end ? quotient_x1 : quotient_x0;
        result_x_decreasing <= quotient_x_decreasing;
    end

    always @(posedge clk) begin
        if (clear)
            result_valid <= 1'b0;
        else
            result_valid <= quotient_valid;
    end

    // x_upper - q is formed as x_upper + ~q + 1, one adder on the way to the slot
    wire [23:0] result_x = result_upper_x + result_step + {23'd0, result_x_decreasing};

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            wire load = push & (tail == slot);
            wire write = result_valid & (result_slot == slot);
            wire slot_clk;
            reg [1:0] type_field;
            reg [23:0] x0_field;
            reg [10:0] y0_field;
            reg [23:0] x1_field;
            reg [10:0] y1_field;
            reg negate_field;
            reg upper_end_field;
            reg x_decreasing_field;
            reg [1:0] waiting;

            vge_clock_gate u_gate_slot (
                .clk         (clk),
                .enable      (load | write | rst),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                if (load) begin
                    type_field <= issue_type;
                    x0_field <= issue_x0;
                    y0_field <= issue_y0;
                    x1_field <= issue_x1;
                    y1_field <= issue_y1;
                    negate_field <= issue_negate;
                    upper_end_field <= issue_upper_end;
                    x_decreasing_field <= issue_x_decreasing;
                end else if (result_end) begin
                    x1_field <= result_x;
                end else begin
                    x0_field <= result_x;
                end
            end

            // clips still owed to each end
            always @(posedge clk) begin
                if (clear) begin
                    waiting <= 2'b00;
                end else if (load) begin
                    waiting[0] <= issue_upper_end ? issue_clip_bottom : issue_clip_top;
                    waiting[1] <= issue_upper_end ? issue_clip_top : issue_clip_bottom;
                end else if (write) begin
                    waiting[result_end] <= 1'b0;
                end
            end

            assign slot_type_flat[slot*2 +: 2] = type_field;
            assign slot_x0_flat[slot*24 +: 24] = x0_field;
            assign slot_y0_flat[slot*11 +: 11] = y0_field;
            assign slot_x1_flat[slot*24 +: 24] = x1_field;
            assign slot_y1_flat[slot*11 +: 11] = y1_field;
            assign slot_negate_flat[slot] = negate_field;
            assign slot_upper_end_flat[slot] = upper_end_field;
            assign slot_x_decreasing_flat[slot] = x_decreasing_field;
            assign slot_waiting_flat[slot] = |waiting;
        end
    endgenerate

    // head of the slots, in arrival order
    assign segment_valid = (held != 4'd0) & ~slot_waiting_flat[head];
    assign segment_type = slot_type_flat[head*2 +: 2];
    assign segment_x0 = slot_x0_flat[head*24 +: 24];
    assign segment_y0 = slot_y0_flat[head*11 +: 11];
    assign segment_x1 = slot_x1_flat[head*24 +: 24];
    assign segment_y1 = slot_y1_flat[head*11 +: 11];
    assign segment_negate = slot_negate_flat[head];

    wire pop = segment_valid & segment_ready;

    always @(posedge clk) begin
        if (clear) begin
            tail <= 3'd0;
            head <= 3'd0;
            held <= 4'd0;
        end else begin
            tail <= tail + {2'd0, push};
            head <= head + {2'd0, pop};
            held <= held + {3'd0, push} - {3'd0, pop};
        end
    end

endmodule
