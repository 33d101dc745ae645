module vge_set_pool (
    input  wire        clk,
    input  wire        rst,
    input  wire        bist_active,

    input  wire        fill_request,
    output reg         fill_grant,
    output reg  [1:0]  fill_set,
    input  wire        fill_done,
    input  wire [8:0]  fill_row,
    input  wire [9:0]  fill_width,
    input  wire        fill_rule,
    input  wire [10:0] fill_count,
    input  wire        fill_overflow,
    input  wire        fill_error,

    output reg         sort_start,
    output reg  [1:0]  sort_source_set,
    output reg  [1:0]  sort_scratch_set,
    output reg  [10:0] sort_count,
    input  wire        sort_busy,
    input  wire        sort_done,
    input  wire [1:0]  sort_result_set,

    output reg         cover_start,
    output reg  [1:0]  cover_set,
    output reg  [8:0]  cover_row,
    output reg  [9:0]  cover_width,
    output reg         cover_rule,
    output reg  [10:0] cover_count,
    output reg         cover_overflow,
    output reg         cover_error,
    input  wire        cover_busy,
    input  wire        cover_release
);

    localparam [2:0] FREE = 3'd0;
    localparam [2:0] FILLING = 3'd1;
    localparam [2:0] FILLED = 3'd2;
    localparam [2:0] SORT_SOURCE = 3'd3;
    localparam [2:0] SORT_SCRATCH = 3'd4;
    localparam [2:0] SORTED = 3'd5;
    localparam [2:0] COVERING = 3'd6;

    // descriptor fields: error, overflow, count, rule, width, row
    localparam DESCRIPTOR_WIDTH = 33;

    reg [2:0] role [0:3];
    reg [DESCRIPTOR_WIDTH-1:0] descriptor [0:3];

    reg filling;
    reg filled;
    reg sorting;
    reg covering;

    // sorted sets in strip order, head in entry 0
    reg [1:0] sorted_queue [0:2];
    reg [1:0] sorted_count;

    wire clear = rst | bist_active;

    // free sets
    wire [3:0] free;

    assign free[0] = (role[0] == FREE);
    assign free[1] = (role[1] == FREE);
    assign free[2] = (role[2] == FREE);
    assign free[3] = (role[3] == FREE);

    wire [2:0] free_count = {2'b00, free[0]} + {2'b00, free[1]} + {2'b00, free[2]} + {2'b00, free[3]};

    wire [1:0] lowest_free = free[0] ? 2'd0 : free[1] ? 2'd1 : free[2] ? 2'd2 : 2'd3;
    wire [1:0] highest_free = free[3] ? 2'd3 : free[2] ? 2'd2 : free[1] ? 2'd1 : 2'd0;

    // The sorter takes the filled set and the lowest free set, ahead of the
    // fill side. The filled set is still fill_set, since no fill is granted
    // while it waits.
    wire sort_go = !sorting && !sort_busy && filled && (free_count != 3'd0);

    wire [1:0] sort_source = fill_set;
    wire [1:0] sort_scratch = lowest_free;

    // The fill side gets the highest free set, and none while a filled set
    // still waits. Were it given the last free set then, all four sets could
    // end up filling or filled with no scratch set left for the sorter.
    wire [2:0] free_after_sort = free_count - {2'b00, sort_go};
    wire filled_after_sort = filled && !sort_go;
    wire fill_go = fill_request && !filling && !filled_after_sort && (free_after_sort != 3'd0);

    wire cover_go = !covering && !cover_busy && (sorted_count != 2'd0);

    wire [1:0] cover_next = sorted_queue[0];

    // completions
    wire fill_finish = fill_done && filling;
    wire sort_finish = sort_done && sorting;
    wire cover_finish = cover_release && covering;

    wire [1:0] sort_other_set = (sort_result_set == sort_source_set) ? sort_scratch_set : sort_source_set;

    // roles
    always @(posedge clk) begin
        if (clear) begin
            role[0] <= FREE;
            role[1] <= FREE;
            role[2] <= FREE;
            role[3] <= FREE;
        end else begin
            if (fill_go) begin
                role[highest_free] <= FILLING;
            end
            if (fill_finish) begin
                role[fill_set] <= FILLED;
            end
            if (sort_go) begin
                role[sort_source] <= SORT_SOURCE;
                role[sort_scratch] <= SORT_SCRATCH;
            end
            if (sort_finish) begin
                role[sort_result_set] <= SORTED;
                role[sort_other_set] <= FREE;
            end
            if (cover_go) begin
                role[cover_next] <= COVERING;
            end
            if (cover_finish) begin
                role[cover_set] <= FREE;
            end
        end
    end

    // descriptors follow the strip into the result set
    always @(posedge clk) begin
        if (fill_finish) begin
            descriptor[fill_set] <= {fill_error, fill_overflow, fill_count, fill_rule, fill_width, fill_row};
        end
        if (sort_finish && (sort_result_set != sort_source_set)) begin
            descriptor[sort_result_set] <= descriptor[sort_source_set];
        end
    end

    // stage flags
    always @(posedge clk) begin
        if (clear) begin
            filling <= 1'b0;
            sorting <= 1'b0;
            covering <= 1'b0;
        end else begin
            if (fill_go) begin
                filling <= 1'b1;
            end else if (fill_finish) begin
                filling <= 1'b0;
            end
            if (sort_go) begin
                sorting <= 1'b1;
            end else if (sort_finish) begin
                sorting <= 1'b0;
            end
            if (cover_go) begin
                covering <= 1'b1;
            end else if (cover_finish) begin
                covering <= 1'b0;
            end
        end
    end

    // filled set
    always @(posedge clk) begin
        if (clear) begin
            filled <= 1'b0;
        end else if (fill_finish) begin
            filled <= 1'b1;
        end else if (sort_go) begin
            filled <= 1'b0;
        end
    end

    // sorted queue
    wire [1:0] sorted_tail = sorted_count - {1'b0, cover_go};

    always @(posedge clk) begin
        if (clear) begin
            sorted_count <= 2'd0;
        end else begin
            sorted_count <= sorted_count + {1'b0, sort_finish} - {1'b0, cover_go};
        end
    end

    always @(posedge clk) begin
        if (cover_go) begin
            sorted_queue[0] <= sorted_queue[1];
            sorted_queue[1] <= sorted_queue[2];
        end
        if (sort_finish) begin
            sorted_queue[sorted_tail] <= sort_result_set;
        end
    end

    // grants
    always @(posedge clk) begin
        if (clear) begin
            fill_grant <= 1'b0;
            sort_start <= 1'b0;
            cover_start <= 1'b0;
        end else begin
            fill_grant <= fill_go;
            sort_start <= sort_go;
            cover_start <= cover_go;
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            fill_set <= 2'd0;
            sort_source_set <= 2'd0;
            sort_scratch_set <= 2'd0;
            cover_set <= 2'd0;
        end else begin
            if (fill_go) begin
                fill_set <= highest_free;
            end
            if (sort_go) begin
                sort_source_set <= sort_source;
                sort_scratch_set <= sort_scratch;
            end
            if (cover_go) begin
                cover_set <= cover_next;
            end
        end
    end

    always @(posedge clk) begin
        if (sort_go) begin
            sort_count <= descriptor[sort_source][30:20];
        end
        if (cover_go) begin
            cover_row <= descriptor[cover_next][8:0];
            cover_width <= descriptor[cover_next][18:9];
            cover_rule <= descriptor[cover_next][19];
            cover_count <= descriptor[cover_next][30:20];
            cover_overflow <= descriptor[cover_next][31];
            cover_error <= descriptor[cover_next][32];
        end
    end

    // role census for the checks below
    reg [2:0] count_filling;
    reg [2:0] count_filled;
    reg [2:0] count_source;
    reg [2:0] count_scratch;
    reg [2:0] count_sorted;
    reg [2:0] count_covering;

    integer set_index;

    always @* begin
        count_filling = 3'd0;
        count_filled = 3'd0;
        count_source = 3'd0;
        count_scratch = 3'd0;
        count_sorted = 3'd0;
        count_covering = 3'd0;
        for (set_index = 0; set_index < 4; set_index = set_index + 1) begin
            count_filling = count_filling + {2'b00, role[set_index] == FILLING};
            count_filled = count_filled + {2'b00, role[set_index] == FILLED};
            count_source = count_source + {2'b00, role[set_index] == SORT_SOURCE};
            count_scratch = count_scratch + {2'b00, role[set_index] == SORT_SCRATCH};
            count_sorted = count_sorted + {2'b00, role[set_index] == SORTED};
            count_covering = count_covering + {2'b00, role[set_index] == COVERING};
        end
    end

    wire roles_known = (role[0] <= COVERING) && (role[1] <= COVERING) && (role[2] <= COVERING) && (role[3] <= COVERING);
    wire [2:0] fill_set_role = role[fill_set];
    wire [2:0] source_role = role[sort_source_set];
    wire [2:0] scratch_role = role[sort_scratch_set];
    wire [2:0] cover_set_role = role[cover_set];
    wire [1:0] sorted_first = sorted_queue[0];
    wire [1:0] sorted_second = sorted_queue[1];
    wire [1:0] sorted_third = sorted_queue[2];
    wire [2:0] sorted_first_role = role[sorted_first];
    wire [2:0] sorted_second_role = role[sorted_second];
    wire [2:0] sorted_third_role = role[sorted_third];

    role_known: assert property (@(posedge clk) disable iff (clear)
        roles_known);

    one_filling: assert property (@(posedge clk) disable iff (clear)
        (count_filling == {2'b00, filling}) && (!filling || (fill_set_role == FILLING)));

    sort_pair: assert property (@(posedge clk) disable iff (clear)
        (count_source == {2'b00, sorting}) && (count_scratch == {2'b00, sorting})
        && (!sorting || ((source_role == SORT_SOURCE) && (scratch_role == SORT_SCRATCH))));

    one_covering: assert property (@(posedge clk) disable iff (clear)
        (count_covering == {2'b00, covering}) && (!covering || (cover_set_role == COVERING)));

    filled_match: assert property (@(posedge clk) disable iff (clear)
        (count_filled == {2'b00, filled}) && (!filled || (fill_set_role == FILLED)));

    sorted_match: assert property (@(posedge clk) disable iff (clear)
        ({1'b0, sorted_count} == count_sorted)
        && ((sorted_count < 2'd1) || (sorted_first_role == SORTED))
        && ((sorted_count < 2'd2) || ((sorted_second_role == SORTED) && (sorted_second != sorted_first)))
        && ((sorted_count < 2'd3) || ((sorted_third_role == SORTED) && (sorted_third != sorted_first)
            && (sorted_third != sorted_second))));

    // The fill side never holds more than one set, so at least three are left
    // to the sorter and coverage and the pool cannot run dry.
    fill_side_single: assert property (@(posedge clk) disable iff (clear)
        (count_filled + count_filling) <= 3'd1);

    no_double_grant: assert property (@(posedge clk) disable iff (clear)
        !(fill_go && sort_go) || (highest_free != lowest_free));

    result_in_pair: assert property (@(posedge clk) disable iff (clear)
        !sort_finish || (sort_result_set == sort_source_set) || (sort_result_set == sort_scratch_set));

endmodule
