module vge_coverage_output (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,
    input  wire         scan_en,
    input  wire [8:0]   strip_row,
    input  wire         strip_error,

    input  wire         event_valid,
    input  wire [287:0] event_value,
    input  wire         event_tile,
    input  wire [8:0]   event_tile_column,
    input  wire         event_span,
    input  wire [8:0]   event_span_column,
    input  wire [9:0]   event_span_length,
    input  wire [3:0]   event_span_rows,
    input  wire         event_last,

    output reg          advance,
    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [159:0] beat_data,
    output wire         strip_done
);

    // advance is registered, so the queue stops the pipeline while one entry
    // is still free for the event pushed in the next cycle
    localparam ENTRY_WIDTH = 163;

    // rounding to alpha
    reg [127:0] alpha;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [25:0]  scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    integer p;
    always @(*) begin
        for (p = 0; p < 16; p = p + 1) begin
            scaled = {event_value[18*p +: 18], 8'd0} - {8'd0, event_value[18*p +: 18]} + 26'd65536;
            alpha[8*p +: 8] = scaled[24:17];
        end
    end

    wire push = advance & event_valid;
    wire [ENTRY_WIDTH-1:0] push_entry = {
        event_tile,
        event_tile_column,
        event_span,
        event_span_column,
        event_span_length,
        event_span_rows,
        event_last,
        alpha
    };

    wire [2*ENTRY_WIDTH-1:0] entries;
    reg                   write_pointer;
    reg                   read_pointer;
    reg [1:0]             occupancy;
    reg                   span_next;

    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : g_entry
            wire entry_clk;
            reg [ENTRY_WIDTH-1:0] entry;
            vge_clock_gate u_gate (
                .clk(clk),
                .enable((push & (write_pointer == index)) | rst),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );
            always @(posedge entry_clk) begin
                entry <= push_entry;
            end
            assign entries[ENTRY_WIDTH*index+ENTRY_WIDTH-1:ENTRY_WIDTH*index] = entry;
        end
    endgenerate

    // tile beat first, then span beat
    wire [ENTRY_WIDTH-1:0] head = read_pointer ? entries[2*ENTRY_WIDTH-1:ENTRY_WIDTH] : entries[ENTRY_WIDTH-1:0];
    wire         head_tile = head[162];
    wire [8:0]   head_tile_column = head[161:153];
    wire         head_span = head[152];
    wire [8:0]   head_span_column = head[151:143];
    wire [9:0]   head_span_length = head[142:133];
    wire [3:0]   head_span_rows = head[132:129];
    wire         head_last = head[128];
    wire [127:0] head_alpha = head[127:0];

    wire send_span = span_next | ~head_tile;
    wire final_beat = send_span | ~head_span;
    wire beat_last = final_beat & head_last;

    wire [127:0] span_alpha = {
        {4{{8{head_span_rows[3]}}}},
        {4{{8{head_span_rows[2]}}}},
        {4{{8{head_span_rows[1]}}}},
        {4{{8{head_span_rows[0]}}}}
    };

    assign beat_valid = occupancy != 2'd0;
    assign beat_data = {
        1'b0,
        send_span,
        beat_last,
        beat_last & strip_error,
        strip_row,
        send_span ? head_span_column : head_tile_column,
        send_span ? head_span_length : 10'd1,
        send_span ? span_alpha : head_alpha
    };

    wire taken = beat_valid & beat_ready;
    wire pop = taken & final_beat;
    assign strip_done = taken & beat_last;

    wire [1:0] occupancy_next = occupancy + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (clear) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            occupancy <= 2'd0;
            span_next <= 1'b0;
            advance <= 1'b1;
        end else begin
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
            if (taken) begin
                span_next <= ~final_beat;
            end
            occupancy <= occupancy_next;
            advance <= occupancy_next != 2'd2;
        end
    end

endmodule
