module vge_sorter (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         bist_active,

    input  wire         sort_start,
    input  wire [1:0]   sort_source_set,
    input  wire [1:0]   sort_scratch_set,
    input  wire [10:0]  sort_count,
    output wire         sort_busy,
    output wire         sort_done,
    output reg  [1:0]   sort_result_set,

    output wire         sort_active,
    output reg  [1:0]   sort_read_set,
    output reg  [1:0]   sort_write_set,
    output wire [3:0]   sort_re,
    output wire [31:0]  sort_raddr,
    input  wire [255:0] sort_rdata,
    output reg  [3:0]   sort_we,
    output reg  [31:0]  sort_waddr,
    output wire [255:0] sort_wdata
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] SETUP = 2'd1;
    localparam [1:0] RUN = 2'd2;
    localparam [1:0] DONE = 2'd3;

    // passes 1 to 5 merge within each half, pass 6 is the final merge
    localparam [2:0] LAST_PASS = 3'd6;

    reg [1:0] state;
    reg [2:0] pass;
    reg [10:0] count;

    wire flush = rst || bist_active;
    wire setup = (state == SETUP);
    wire final_merge = (pass == LAST_PASS);
    wire striped = (pass == 3'd5);

    assign sort_busy = (state != IDLE);
    assign sort_active = (state != IDLE);
    assign sort_done = (state == DONE);

    // pass geometry, runs of 2^run_shift records
    reg [3:0] run_shift;
    wire [9:0] half_count [0:1];
    wire [8:0] bank_total [0:3];

    assign half_count[0] = (count[10:9] != 2'd0) ? 10'd512 : {1'b0, count[8:0]};
    assign half_count[1] = count[9:0] - half_count[0];

    // The second bank of a half holds the odd runs of 2^k records (k = pass +
    // 3), and the first bank the rest. The final merge reads striped halves,
    // where k is 0.
    function [8:0] second_bank_records(input [9:0] records, input [2:0] pass_number);
        begin
            case (pass_number)
                3'd1: second_bank_records = {1'b0, records[8:5], records[4] ? records[3:0] : 4'd0};
                3'd2: second_bank_records = {1'b0, records[8:6], records[5] ? records[4:0] : 5'd0};
                3'd3: second_bank_records = {1'b0, records[8:7], records[6] ? records[5:0] : 6'd0};
                3'd4: second_bank_records = {1'b0, records[8], records[7] ? records[6:0] : 7'd0};
                3'd5: second_bank_records = {1'b0, records[8] ? records[7:0] : 8'd0};
                default: second_bank_records = {1'b0, records[8:1]};
            endcase
            if (records[9]) begin
                second_bank_records = 9'd256;
            end
        end
    endfunction

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            wire [8:0] second_total = second_bank_records(half_count[half], pass);

            assign bank_total[2*half] = half_count[half][8:0] - second_total;
            assign bank_total[2*half+1] = second_total;
        end
    endgenerate

    // prefetch queues, one per bank of the read set
    wire [3:0] queue_ready;
    wire [63:0] queue_head [0:3];
    wire [3:0] queue_pop;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_queue
            vge_sorter_queue u_queue (
                .clk          (clk),
                .rst          (rst),
                .scan_en      (scan_en),
                .clear        (setup || bist_active),
                .enable       (state == RUN),
                .read_total   (bank_total[bank]),
                .read_request (sort_re[bank]),
                .read_address (sort_raddr[8*bank+7:8*bank]),
                .read_data    (sort_rdata[64*bank+63:64*bank]),
                .pop          (queue_pop[bank]),
                .head_ready   (queue_ready[bank]),
                .head_data    (queue_head[bank])
            );
        end
    endgenerate

    // The final merge reads each half from both of its banks in turn, so
    // engine 0 follows the record parity of each half.
    reg first_parity;
    reg second_parity;

    wire lower_first_ready = final_merge ? (first_parity ? queue_ready[1] : queue_ready[0]) : queue_ready[0];
    wire [63:0] lower_first_data = final_merge ? (first_parity ? queue_head[1] : queue_head[0]) : queue_head[0];
    wire lower_second_ready = final_merge ? (second_parity ? queue_ready[3] : queue_ready[2]) : queue_ready[1];
    wire [63:0] lower_second_data = final_merge ? (second_parity ? queue_head[3] : queue_head[2]) : queue_head[1];

    wire lower_first_pop;
    wire lower_second_pop;
    wire upper_first_pop;
    wire upper_second_pop;

    assign queue_pop[0] = lower_first_pop && !(final_merge && first_parity);
    assign queue_pop[1] = final_merge ? (lower_first_pop && first_parity) : lower_second_pop;
    assign queue_pop[2] = final_merge ? (lower_second_pop && !second_parity) : upper_first_pop;
    assign queue_pop[3] = final_merge ? (lower_second_pop && second_parity) : upper_second_pop;

    always @(posedge clk) begin
        if (flush || setup) begin
            first_parity <= 1'b0;
            second_parity <= 1'b0;
        end else if (final_merge) begin
            first_parity <= first_parity ^ lower_first_pop;
            second_parity <= second_parity ^ lower_second_pop;
        end
    end

    // merge engines
    wire lower_take;
    wire upper_take;
    wire [63:0] lower_data;
    wire [63:0] upper_data;
    wire [1:0] lower_bank;
    wire [1:0] upper_bank;
    wire lower_done;
    wire upper_done;

    vge_sorter_engine #(
        .ENGINE (0)
    ) u_lower_engine (
        .clk          (clk),
        .rst          (rst),
        .clear        (setup || bist_active),
        .total        (final_merge ? count : {1'b0, half_count[0]}),
        .run_shift    (run_shift),
        .striped      (striped),
        .final_merge  (final_merge),
        .first_ready  (lower_first_ready),
        .first_data   (lower_first_data),
        .first_pop    (lower_first_pop),
        .second_ready (lower_second_ready),
        .second_data  (lower_second_data),
        .second_pop   (lower_second_pop),
        .take         (lower_take),
        .take_data    (lower_data),
        .take_bank    (lower_bank),
        .done         (lower_done)
    );

    vge_sorter_engine #(
        .ENGINE (1)
    ) u_upper_engine (
        .clk          (clk),
        .rst          (rst),
        .clear        (setup || bist_active),
        .total        (final_merge ? 11'd0 : {1'b0, half_count[1]}),
        .run_shift    (run_shift),
        .striped      (striped),
        .final_merge  (1'b0),
        .first_ready  (queue_ready[2] && !final_merge),
        .first_data   (queue_head[2]),
        .first_pop    (upper_first_pop),
        .second_ready (queue_ready[3] && !final_merge),
        .second_data  (queue_head[3]),
        .second_pop   (upper_second_pop),
        .take         (upper_take),
        .take_data    (upper_data),
        .take_bank    (upper_bank),
        .done         (upper_done)
    );

    // writes, one per engine to its own bank of the write set
    reg [7:0] write_address [0:3];
    reg [63:0] lower_wdata;
    reg [63:0] upper_wdata;
    wire [3:0] write_bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_write
            assign write_bank[bank] = (lower_take && (lower_bank == bank)) || (upper_take && (upper_bank == bank));

            always @(posedge clk) begin
                if (flush || setup) begin
                    write_address[bank] <= 8'd0;
                end else begin
                    write_address[bank] <= write_address[bank] + {7'd0, write_bank[bank]};
                end
            end

            always @(posedge clk) begin
                sort_waddr[8*bank+7:8*bank] <= write_address[bank];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (flush) begin
            sort_we <= 4'd0;
        end else begin
            sort_we <= write_bank;
        end
    end

    always @(posedge clk) begin
        lower_wdata <= lower_data;
        upper_wdata <= final_merge ? lower_data : upper_data;
    end

    assign sort_wdata = {upper_wdata, upper_wdata, lower_wdata, lower_wdata};

    // pass sequence
    wire pass_done = (state == RUN) && lower_done && upper_done;

    always @(posedge clk) begin
        if (flush) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (sort_start) begin
                        state <= SETUP;
                    end
                end
                SETUP: begin
                    state <= RUN;
                end
                RUN: begin
                    if (pass_done) begin
                        state <= final_merge ? DONE : SETUP;
                    end
                end
                DONE: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (flush || ((state == IDLE) && sort_start)) begin
            pass <= 3'd1;
            run_shift <= 4'd4;
        end else if (pass_done && !final_merge) begin
            pass <= pass + 3'd1;
            run_shift <= striped ? 4'd9 : run_shift + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (flush) begin
            count <= 11'd0;
            sort_read_set <= 2'd0;
            sort_write_set <= 2'd0;
            sort_result_set <= 2'd0;
        end else if ((state == IDLE) && sort_start) begin
            count <= sort_count;
            sort_read_set <= sort_source_set;
            sort_write_set <= sort_scratch_set;
            sort_result_set <= sort_source_set;
        end else if (pass_done && !final_merge) begin
            sort_read_set <= sort_write_set;
            sort_write_set <= sort_read_set;
        end
    end

    sets_apart: assert property (@(posedge clk) disable iff (flush)
        !sort_active || (sort_read_set != sort_write_set));

    count_in_range: assert property (@(posedge clk) disable iff (flush)
        !sort_active || (count <= 11'd1024));

endmodule
