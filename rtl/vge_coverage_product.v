module vge_coverage_product #(
    parameter A_WIDTH = 12,
    parameter B_WIDTH = 9,
    parameter WIDTH = 20
) (
    input  wire [A_WIDTH-1:0] a,
    input  wire [B_WIDTH-1:0] b,
    input  wire [WIDTH-1:0]   addend,
    output wire [WIDTH-1:0]   sum,
    output wire [WIDTH-1:0]   carry
);

    // the tree ends in carry-save form, so the caller registers sum and carry
    // and adds them in its next stage

    function integer rows_after;
        input integer rows;
        input integer levels;
        integer count;
        integer level;
        begin
            count = rows;
            for (level = 0; level < levels; level = level + 1) begin
                count = (count / 3) * 2 + (count % 3);
            end
            rows_after = count;
        end
    endfunction

    function integer level_count;
        input integer rows;
        integer count;
        integer levels;
        begin
            count = rows;
            levels = 0;
            while (count > 2) begin
                count = (count / 3) * 2 + (count % 3);
                levels = levels + 1;
            end
            level_count = levels;
        end
    endfunction

    localparam ROWS = B_WIDTH + 1;
    localparam LEVELS = level_count(ROWS);

    wire [WIDTH-1:0] tree [0:(LEVELS+1)*ROWS-1];

    // partial products
    genvar row;
    genvar level;
    generate
        for (row = 0; row < B_WIDTH; row = row + 1) begin : g_partial
            wire [WIDTH-1:0] shifted = {{(WIDTH-A_WIDTH){1'b0}}, a} << row;
            assign tree[row] = b[row] ? shifted : {WIDTH{1'b0}};
        end
        assign tree[B_WIDTH] = addend;
    endgenerate

    // 3:2 compression levels
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam IN_ROWS = rows_after(ROWS, level);
            localparam GROUPS = IN_ROWS / 3;
            localparam LEFT = IN_ROWS % 3;
            localparam IN_BASE = level * ROWS;
            localparam OUT_BASE = (level + 1) * ROWS;
            genvar group;
            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] x = tree[IN_BASE+3*group];
                wire [WIDTH-1:0] y = tree[IN_BASE+3*group+1];
                wire [WIDTH-1:0] z = tree[IN_BASE+3*group+2];
                wire [WIDTH-2:0] majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
                assign tree[OUT_BASE+2*group] = x ^ y ^ z;
                assign tree[OUT_BASE+2*group+1] = {majority, 1'b0};
            end
            genvar pass;
            for (pass = 0; pass < LEFT; pass = pass + 1) begin : g_pass
                assign tree[OUT_BASE+2*GROUPS+pass] = tree[IN_BASE+3*GROUPS+pass];
            end
            genvar unused;
            for (unused = 2 * GROUPS + LEFT; unused < ROWS; unused = unused + 1) begin : g_unused
                assign tree[OUT_BASE+unused] = {WIDTH{1'b0}};
            end
        end
    endgenerate

    assign sum = tree[LEVELS*ROWS];
    assign carry = tree[LEVELS*ROWS+1];

endmodule
