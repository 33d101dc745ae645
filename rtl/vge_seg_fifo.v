module vge_seg_fifo (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         bist_active,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [127:0] in_data,

    output wire         out_valid,
    input  wire         out_ready,
    output reg  [127:0] out_data,

    input  wire         bist_sel,
    input  wire         bist_write,
    input  wire         bist_read,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_expect,
    output wire [1:0]   bist_fail
);

    wire clear = rst | bist_active;

    reg room;
    reg [6:0] write_pointer;
    reg [6:0] read_pointer;
    reg [7:0] stored;
    reg stored_any;
    reg [2:0] reserved;
    reg [2:0] returning;
    reg [3:0] held;
    reg [1:0] fill_slot;
    reg [1:0] drain_slot;

    assign in_ready = room & ~clear;
    assign out_valid = held[drain_slot];

    wire push = in_valid & in_ready;
    wire pop = out_valid & out_ready;

    // A read is issued only when its word is stored and an output slot is
    // reserved for it. The pop of this cycle frees a slot at once, so four
    // slots cover the four cycles from issue to output.
    wire issue = ~bist_active & stored_any & ((reserved != 3'd4) | pop);
    wire [7:0] stored_next = stored + {7'd0, push} - {7'd0, issue};

    // memory side
    always @(posedge clk) begin
        if (clear) begin
            room <= 1'b0;
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
            stored <= 8'd0;
            stored_any <= 1'b0;
        end else begin
            room <= stored_next != 8'd128;
            write_pointer <= write_pointer + {6'd0, push};
            read_pointer <= read_pointer + {6'd0, issue};
            stored <= stored_next;
            stored_any <= stored_next != 8'd0;
        end
    end

    wire [63:0] low_word;
    wire [63:0] high_word;

    vge_sram_rf_128x64 u_mem_16 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_we      (push),
        .req_waddr   (write_pointer),
        .req_wdata   (in_data[63:0]),
        .req_re      (issue),
        .req_raddr   (read_pointer),
        .rdata       (low_word),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[0])
    );

    vge_sram_rf_128x64 u_mem_17 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_we      (push),
        .req_waddr   (write_pointer),
        .req_wdata   (in_data[127:64]),
        .req_re      (issue),
        .req_raddr   (read_pointer),
        .rdata       (high_word),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[1])
    );

    // read returns, three cycles after the issue
    always @(posedge clk) begin
        if (clear)
            returning <= 3'd0;
        else
            returning <= {returning[1:0], issue};
    end

    // output slots
    always @(posedge clk) begin
        if (clear) begin
            reserved <= 3'd0;
            fill_slot <= 2'd0;
            drain_slot <= 2'd0;
        end else begin
            reserved <= reserved + {2'd0, issue} - {2'd0, pop};
            fill_slot <= fill_slot + {1'b0, returning[2]};
            drain_slot <= drain_slot + {1'b0, pop};
        end
    end

    wire [127:0] returned = {high_word, low_word};

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : output_slot
            wire slot_clk;
            wire fill = returning[2] & (fill_slot == slot);
            reg [127:0] word;

            vge_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (fill | rst),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                word <= returned;
            end

            always @(posedge clk) begin
                if (clear)
                    held[slot] <= 1'b0;
                else if (fill)
                    held[slot] <= 1'b1;
                else if (pop & (drain_slot == slot))
                    held[slot] <= 1'b0;
            end
        end
    endgenerate

    always @(*) begin
        case (drain_slot)
            2'd0: out_data = output_slot[0].word;
            2'd1: out_data = output_slot[1].word;
            2'd2: out_data = output_slot[2].word;
            default: out_data = output_slot[3].word;
        endcase
    end

endmodule
