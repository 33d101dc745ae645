module vge_binner_multiplier #(
    parameter A_WIDTH = 24,
    parameter B_WIDTH = 24,
    parameter PRODUCT_WIDTH = 48
) (
    input  wire [A_WIDTH-1:0]       a,
    input  wire [B_WIDTH-1:0]       b,
    output wire [PRODUCT_WIDTH-1:0] sum,
    output wire [PRODUCT_WIDTH-1:0] carry
);

    // The product is left in carry-save form, so the caller registers two
    // words and adds them in its next stage. PRODUCT_WIDTH must be at least
    // A_WIDTH + B_WIDTH - 1. The words are kept modulo 2^PRODUCT_WIDTH, and
    // so is their sum.

    // rows left after each level of 3:2 compressors
    function integer rows_at;
        input integer level;
        integer count;
        integer step;
        begin
            count = B_WIDTH;
            for (step = 0; step < level; step = step + 1)
                count = count - count / 3;
            rows_at = count;
        end
    endfunction

    function integer levels;
        input integer first;
        integer level;
        begin
            level = first;
            while (rows_at(level) > 2)
                level = level + 1;
            levels = level;
        end
    endfunction

    localparam LEVELS = levels(0);

    wire [B_WIDTH*PRODUCT_WIDTH-1:0] partials;

    genvar level;
    genvar index;
    generate
        for (index = 0; index < B_WIDTH; index = index + 1) begin : g_partial
            wire [PRODUCT_WIDTH-1:0] partial = {{(PRODUCT_WIDTH-A_WIDTH){1'b0}}, a & {A_WIDTH{b[index]}}};
            assign partials[index*PRODUCT_WIDTH +: PRODUCT_WIDTH] = partial << index;
        end

        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam COUNT = rows_at(level);
            localparam GROUPS = COUNT / 3;
            localparam NEXT = COUNT - GROUPS;
            wire [COUNT*PRODUCT_WIDTH-1:0] rows_in;
            wire [NEXT*PRODUCT_WIDTH-1:0] rows_out;

            if (level == 0) begin : g_first
                assign rows_in = partials;
            end else begin : g_later
                assign rows_in = g_level[level-1].rows_out;
            end

            for (index = 0; index < GROUPS; index = index + 1) begin : g_compress
                wire [PRODUCT_WIDTH-1:0] x = rows_in[(3*index)*PRODUCT_WIDTH +: PRODUCT_WIDTH];
                wire [PRODUCT_WIDTH-1:0] y = rows_in[(3*index+1)*PRODUCT_WIDTH +: PRODUCT_WIDTH];
                wire [PRODUCT_WIDTH-1:0] z = rows_in[(3*index+2)*PRODUCT_WIDTH +: PRODUCT_WIDTH];
                wire [PRODUCT_WIDTH-2:0] majority = (x[PRODUCT_WIDTH-2:0] & y[PRODUCT_WIDTH-2:0])
                                                  | (x[PRODUCT_WIDTH-2:0] & z[PRODUCT_WIDTH-2:0])
                                                  | (y[PRODUCT_WIDTH-2:0] & z[PRODUCT_WIDTH-2:0]);
                assign rows_out[(2*index)*PRODUCT_WIDTH +: PRODUCT_WIDTH] = x ^ y ^ z;
                assign rows_out[(2*index+1)*PRODUCT_WIDTH +: PRODUCT_WIDTH] = {majority, 1'b0};
            end

            for (index = 3 * GROUPS; index < COUNT; index = index + 1) begin : g_pass
                assign rows_out[(index-GROUPS)*PRODUCT_WIDTH +: PRODUCT_WIDTH] = rows_in[index*PRODUCT_WIDTH +: PRODUCT_WIDTH];
            end
        end
    endgenerate

    assign sum = g_level[LEVELS-1].rows_out[PRODUCT_WIDTH-1:0];
    assign carry = g_level[LEVELS-1].rows_out[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];

endmodule
