module vge_run_former (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        bist_active,

    input  wire        item_valid,
    output wire        item_ready,
    input  wire [1:0]  item_kind,
    input  wire [63:0] item_data,

    output reg         fill_request,
    input  wire        fill_grant,
    output wire        fill_active,
    output reg         fill_we,
    output reg  [1:0]  fill_bank,
    output reg  [7:0]  fill_addr,
    output reg  [63:0] fill_data,

    output reg         fill_done,
    output reg  [8:0]  fill_row,
    output reg  [9:0]  fill_width,
    output reg         fill_rule,
    output reg  [10:0] fill_count,
    output reg         fill_overflow,
    output reg         fill_error
);

    localparam [1:0] KIND_RECORD = 2'd0;
    localparam [1:0] KIND_BEGIN = 2'd1;
    localparam [1:0] KIND_END = 2'd2;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] GRANTED = 3'd1;
    localparam [2:0] OPEN = 3'd2;
    localparam [2:0] CLOSING = 3'd3;
    localparam [2:0] FLUSH = 3'd4;

    reg [2:0] state;

    wire clear = rst | bist_active;

    // item handshake
    wire is_record = (item_kind == KIND_RECORD);
    wire is_begin = (item_kind == KIND_BEGIN);
    wire is_end = (item_kind == KIND_END);

    // Items outside a strip are taken and dropped, and a begin inside an open
    // strip is left waiting while that strip closes with its error flag set.
    assign item_ready = !clear && (((state == IDLE) && !is_begin) || ((state == GRANTED) && is_begin) || ((state == OPEN) && !is_begin));

    wire item_taken = item_valid && item_ready;
    wire take_begin = item_taken && (state == GRANTED);
    wire take_record = item_taken && (state == OPEN) && is_record;
    wire take_end = item_taken && (state == OPEN) && is_end;
    wire early_begin = item_valid && (state == OPEN) && is_begin && !clear;

    assign fill_active = (state != IDLE);

    // strip count, the run in progress is count[9:4]
    wire store_record = take_record && !fill_count[10];
    wire run_complete = store_record && (fill_count[3:0] == 4'd15);

    // insertion buffer
    wire [63:0] entry [0:15];
    reg [15:0] entry_valid;
    wire [8:0] new_key = item_data[63:55];
    wire [15:0] behind;
    wire [63:0] entry_next [0:15];

    // A new record goes behind every entry of equal or lower column, and
    // every later entry moves up one place, which keeps the binning order.
    genvar position;
    generate
        for (position = 0; position < 16; position = position + 1) begin : g_entry
            wire entry_clk;
            reg [63:0] word;

            assign entry[position] = word;

            assign behind[position] = !entry_valid[position] || (entry[position][63:55] > new_key);

            if (position == 0) begin : g_first
                assign entry_next[position] = item_data;
            end else begin : g_later
                assign entry_next[position] = behind[position-1] ? entry[position-1] : item_data;
            end

            vge_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      ((store_record && behind[position]) || rst),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= entry_next[position];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (clear) begin
            entry_valid <= 16'd0;
        end else if (run_complete || take_begin) begin
            entry_valid <= 16'd0;
        end else if (store_record) begin
            entry_valid <= {entry_valid[14:0], 1'b1};
        end
    end

    // write-out buffer
    reg [63:0] run [0:15];
    reg [3:0] run_left;
    reg [5:0] run_index;
    reg [3:0] run_position;
    reg [15:0] run_select;
    reg run_busy;
    reg run_filled;
    wire run_clk;

    // A full run is copied one cycle after its last record went in. The first
    // record of the next run can enter in that cycle, since the copy takes the
    // entries as they were before the clock edge.
    always @(posedge clk) begin
        if (clear) begin
            run_filled <= 1'b0;
        end else begin
            run_filled <= run_complete;
        end
    end

    wire run_free = !run_busy || (run_left == 4'd0);
    wire partial_load = (state == CLOSING) && !run_filled && run_free && (fill_count[3:0] != 4'd0);
    wire run_load = run_filled || partial_load;

    vge_clock_gate u_run_clock_gate (
        .clk         (clk),
        .enable      (run_load || rst),
        .test_enable (scan_en),
        .gated_clk   (run_clk)
    );

    integer slot;

    always @(posedge run_clk) begin
        for (slot = 0; slot < 16; slot = slot + 1) begin
            run[slot] <= entry[slot];
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            run_busy <= 1'b0;
            run_position <= 4'd0;
        end else if (run_load) begin
            run_busy <= 1'b1;
            run_position <= 4'd0;
        end else if (run_busy) begin
            run_busy <= (run_left != 4'd0);
            run_position <= run_position + 4'd1;
        end
    end

    // one-hot read select, so that no select line drives more than one word
    always @(posedge clk) begin
        if (run_load) begin
            run_select <= 16'd1;
        end else if (run_busy) begin
            run_select <= {run_select[14:0], run_select[15]};
        end
    end

    always @(posedge clk) begin
        if (run_load) begin
            run_left <= fill_count[3:0] - 4'd1;
            run_index <= fill_count[9:4] - {5'd0, run_filled};
        end else if (run_busy) begin
            run_left <= run_left - 4'd1;
        end
    end

    // record store writes, run j to bank 2 (j / 32) + j mod 2
    always @(posedge clk) begin
        if (clear) begin
            fill_we <= 1'b0;
        end else begin
            fill_we <= run_busy;
        end
    end

    reg [63:0] run_word;

    always @* begin
        run_word = 64'd0;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            run_word = run_word | ({64{run_select[slot]}} & run[slot]);
        end
    end

    always @(posedge clk) begin
        fill_bank <= {run_index[5], run_index[0]};
        fill_addr <= {run_index[4:1], run_position};
        fill_data <= run_word;
    end

    // set request, held until the grant arrives
    always @(posedge clk) begin
        if (clear) begin
            fill_request <= 1'b0;
        end else begin
            fill_request <= item_valid && is_begin && (state == IDLE) && !fill_grant;
        end
    end

    // strip state
    always @(posedge clk) begin
        if (clear) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (fill_grant) begin
                        state <= GRANTED;
                    end
                end
                GRANTED: begin
                    if (take_begin) begin
                        state <= OPEN;
                    end
                end
                OPEN: begin
                    if (take_end || early_begin) begin
                        state <= CLOSING;
                    end
                end
                CLOSING: begin
                    if (run_free && !run_filled) begin
                        state <= FLUSH;
                    end
                end
                FLUSH: begin
                    if (!run_busy && !fill_we) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            fill_done <= 1'b0;
        end else begin
            fill_done <= (state == FLUSH) && !run_busy && !fill_we;
        end
    end

    // descriptor
    always @(posedge clk) begin
        if (clear) begin
            fill_count <= 11'd0;
            fill_overflow <= 1'b0;
            fill_error <= 1'b0;
        end else if (take_begin) begin
            fill_count <= 11'd0;
            fill_overflow <= 1'b0;
            fill_error <= 1'b0;
        end else begin
            if (store_record) begin
                fill_count <= fill_count + 11'd1;
            end
            if (take_record && fill_count[10]) begin
                fill_overflow <= 1'b1;
            end
            if (early_begin) begin
                fill_error <= 1'b1;
            end else if (take_end && item_data[0]) begin
                fill_error <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (take_begin) begin
            fill_row <= item_data[8:0];
            fill_width <= item_data[18:9];
            fill_rule <= item_data[19];
        end
    end

    run_ready: assert property (@(posedge clk) disable iff (clear)
        !run_filled || run_free);

    state_known: assert property (@(posedge clk) disable iff (clear)
        state <= FLUSH);

endmodule
