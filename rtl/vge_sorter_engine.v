module vge_sorter_engine #(
    parameter ENGINE = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire [10:0] total,
    input  wire [3:0]  run_shift,
    input  wire        striped,
    input  wire        final_merge,

    input  wire        first_ready,
    input  wire [63:0] first_data,
    output wire        first_pop,
    input  wire        second_ready,
    input  wire [63:0] second_data,
    output wire        second_pop,

    output wire        take,
    output wire [63:0] take_data,
    output reg  [1:0]  take_bank,
    output wire        done
);

    // heads of the two runs
    reg [63:0] first_head;
    reg [63:0] second_head;
    reg first_valid;
    reg second_valid;

    // records left in the two runs of the current pair, and in the pass
    reg [9:0] first_left;
    reg [9:0] second_left;
    reg [10:0] unpaired;
    reg [10:0] remaining;

    wire first_open = (first_left != 10'd0);
    wire second_open = (second_left != 10'd0);

    // A tie goes to the first run, which holds the earlier records.
    wire second_lower = (second_head[63:55] < first_head[63:55]);
    wire take_first = first_open && first_valid && (!second_open || (second_valid && !second_lower));
    wire take_second = second_open && second_valid && (!first_open || (first_valid && second_lower));

    assign take = take_first || take_second;
    assign take_data = take_first ? first_head : second_head;
    assign done = (remaining == 11'd0);

    assign first_pop = first_ready && (!first_valid || take_first);
    assign second_pop = second_ready && (!second_valid || take_second);

    always @(posedge clk) begin
        if (rst || clear) begin
            first_valid <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            first_valid <= first_pop || (first_valid && !take_first);
            second_valid <= second_pop || (second_valid && !take_second);
        end
    end

    always @(posedge clk) begin
        if (first_pop) begin
            first_head <= first_data;
        end
        if (second_pop) begin
            second_head <= second_data;
        end
    end

    // Next pair, two runs of 2^run_shift records with the last pair shorter.
    // It is registered, so the first pair loads one cycle after clear. A later
    // pair starts at least 32 cycles after the previous one, since only the
    // last pair can be short.
    reg [9:0] next_first;
    reg [9:0] next_second;
    reg [10:0] next_size;
    reg settled;

    wire [10:0] run_length = 11'd1 << run_shift;
    wire [10:0] run_mask = run_length - 11'd1;
    wire [10:0] pair_mask = {run_mask[9:0], 1'b1};
    wire one_run = ((unpaired & ~run_mask) != 11'd0);
    wire two_runs = ((unpaired & ~pair_mask) != 11'd0);

    always @(posedge clk) begin
        next_first <= one_run ? run_length[9:0] : unpaired[9:0];
        next_second <= two_runs ? run_length[9:0] : (one_run ? (unpaired[9:0] & run_mask[9:0]) : 10'd0);
        next_size <= two_runs ? {run_length[9:0], 1'b0} : unpaired;
    end

    always @(posedge clk) begin
        if (rst || clear) begin
            settled <= 1'b0;
        end else begin
            settled <= 1'b1;
        end
    end

    wire pair_empty = !first_open && !second_open;
    wire pair_last = ((first_left == 10'd1) && !second_open) || (!first_open && (second_left == 10'd1));
    wire pair_end = take && pair_last;
    wire load_pair = (unpaired != 11'd0) && ((pair_empty && settled) || pair_end);

    always @(posedge clk) begin
        if (rst) begin
            first_left <= 10'd0;
            second_left <= 10'd0;
            unpaired <= 11'd0;
            remaining <= 11'd0;
        end else if (clear) begin
            first_left <= 10'd0;
            second_left <= 10'd0;
            unpaired <= total;
            remaining <= total;
        end else begin
            if (load_pair) begin
                first_left <= next_first;
                second_left <= next_second;
                unpaired <= unpaired - next_size;
            end else begin
                first_left <= first_left - {9'd0, take_first};
                second_left <= second_left - {9'd0, take_second};
            end
            remaining <= remaining - {10'd0, take};
        end
    end

    // Run m of a pass goes to bank m mod 2 of the half, record j of the
    // striped pass to bank j mod 2, and record i of the final merge to bank
    // i mod 4.
    localparam [1:0] FIRST_BANK = 2 * ENGINE;

    always @(posedge clk) begin
        if (rst || clear) begin
            take_bank <= FIRST_BANK;
        end else if (take) begin
            if (final_merge) begin
                take_bank <= take_bank + 2'd1;
            end else if (striped || pair_last) begin
                take_bank <= {take_bank[1], !take_bank[0]};
            end
        end
    end

    take_in_pair: assert property (@(posedge clk) disable iff (rst || clear)
        !(take_first && take_second) && (!take || !done));

endmodule
