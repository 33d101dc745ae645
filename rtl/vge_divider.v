module vge_divider #(
    parameter NUMERATOR_WIDTH = 36,
    parameter DENOMINATOR_WIDTH = 25,
    parameter QUOTIENT_WIDTH = 11,
    parameter TAG_WIDTH = 1
) (
    input  wire                          clk,
    input  wire                          rst,
    input  wire                          enable,
    input  wire                          in_valid,
    input  wire [NUMERATOR_WIDTH-1:0]    in_numerator,
    input  wire [DENOMINATOR_WIDTH-1:0]  in_denominator,
    input  wire [TAG_WIDTH-1:0]          in_tag,
    output wire                          out_valid,
    output wire [QUOTIENT_WIDTH-1:0]     out_quotient,
    output wire [TAG_WIDTH-1:0]          out_tag
);

    // the caller guarantees numerator < denominator * 2^QUOTIENT_WIDTH,
    // so the leading remainder already lies below the denominator
    localparam HIGH_WIDTH = NUMERATOR_WIDTH - QUOTIENT_WIDTH;

    reg                          stage_valid     [0:QUOTIENT_WIDTH-1];
    reg [DENOMINATOR_WIDTH-1:0]  stage_remainder [0:QUOTIENT_WIDTH-1];
    reg [QUOTIENT_WIDTH-1:0]     stage_bits      [0:QUOTIENT_WIDTH-1];
    reg [DENOMINATOR_WIDTH-1:0]  stage_divisor   [0:QUOTIENT_WIDTH-1];
    reg [TAG_WIDTH-1:0]          stage_tag       [0:QUOTIENT_WIDTH-1];

    wire [DENOMINATOR_WIDTH-1:0] first_remainder;

    generate
        if (HIGH_WIDTH > 0) begin : g_high
            assign first_remainder = in_numerator[NUMERATOR_WIDTH-1:QUOTIENT_WIDTH];
        end else begin : g_no_high
            assign first_remainder = {DENOMINATOR_WIDTH{1'b0}};
        end
    endgenerate

    genvar stage;
    generate
        for (stage = 0; stage < QUOTIENT_WIDTH; stage = stage + 1) begin : g_stage
            wire                         previous_valid;
            wire [DENOMINATOR_WIDTH-1:0] previous_remainder;
            wire [QUOTIENT_WIDTH-1:0]    previous_bits;
            wire [DENOMINATOR_WIDTH-1:0] previous_divisor;
            wire [TAG_WIDTH-1:0]         previous_tag;

            if (stage == 0) begin : g_input
                assign previous_valid = in_valid;
                assign previous_remainder = first_remainder;
                assign previous_bits = in_numerator[QUOTIENT_WIDTH-1:0];
                assign previous_divisor = in_denominator;
                assign previous_tag = in_tag;
            end else begin : g_chain
                assign previous_valid = stage_valid[stage-1];
                assign previous_remainder = stage_remainder[stage-1];
                assign previous_bits = stage_bits[stage-1];
                assign previous_divisor = stage_divisor[stage-1];
                assign previous_tag = stage_tag[stage-1];
            end

            // one restoring step: shift in the next numerator bit, subtract,
            // keep the difference when it does not borrow
            wire [DENOMINATOR_WIDTH:0] shifted = {previous_remainder, previous_bits[QUOTIENT_WIDTH-1]};
            wire [DENOMINATOR_WIDTH+1:0] difference = {1'b0, shifted} - {2'b00, previous_divisor};
            wire quotient_bit = ~difference[DENOMINATOR_WIDTH+1];
            wire [DENOMINATOR_WIDTH:0] next_remainder = quotient_bit ? difference[DENOMINATOR_WIDTH:0] : shifted;

            always @(posedge clk) begin
                if (rst) begin
                    stage_valid[stage] <= 1'b0;
                end else if (enable) begin
                    stage_valid[stage] <= previous_valid;
                end
            end

            always @(posedge clk) begin
                if (enable) begin
                    stage_remainder[stage] <= next_remainder[DENOMINATOR_WIDTH-1:0];
                    stage_bits[stage] <= {previous_bits[QUOTIENT_WIDTH-2:0], quotient_bit};
                    stage_divisor[stage] <= previous_divisor;
                    stage_tag[stage] <= previous_tag;
                end
            end
        end
    endgenerate

    assign out_valid = stage_valid[QUOTIENT_WIDTH-1];
    assign out_quotient = stage_bits[QUOTIENT_WIDTH-1];
    assign out_tag = stage_tag[QUOTIENT_WIDTH-1];

endmodule
