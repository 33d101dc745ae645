module vge_strip_fifo (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         bist_active,
    input  wire         in_valid,
    output reg          in_ready,
    input  wire [159:0] in_data,
    output wire         out_valid,
    input  wire         out_ready,
    output reg  [159:0] out_data,
    input  wire         bist_sel,
    input  wire         bist_write,
    input  wire         bist_read,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_expect,
    output wire [2:0]   bist_fail
);

    wire clear = rst | bist_active;
    wire push = in_valid & in_ready;
    wire pop = out_valid & out_ready;

    // memory side
    reg [6:0] write_pointer;
    reg [6:0] read_pointer;
    reg [7:0] stored;
    reg stored_any;
    reg [2:0] reserved;
    wire issue = stored_any & (reserved != 3'd5);
    wire [7:0] stored_next = stored + {7'd0, push} - {7'd0, issue};

    always @(posedge clk) begin
        if (clear) begin
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
            stored <= 8'd0;
            stored_any <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {6'd0, push};
            read_pointer <= read_pointer + {6'd0, issue};
            stored <= stored_next;
            stored_any <= stored_next != 8'd0;
            in_ready <= stored_next != 8'd128;
        end
    end

    wire [63:0] low_word;
    wire [63:0] middle_word;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] high_word;
    /* verilator lint_on UNUSEDSIGNAL */

    vge_sram_rf_128x64 u_mem_18 (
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

    vge_sram_rf_128x64 u_mem_19 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_we      (push),
        .req_waddr   (write_pointer),
        .req_wdata   (in_data[127:64]),
        .req_re      (issue),
        .req_raddr   (read_pointer),
        .rdata       (middle_word),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[1])
    );

    vge_sram_rf_128x64 u_mem_20 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_we      (push),
        .req_waddr   (write_pointer),
        .req_wdata   ({32'd0, in_data[159:128]}),
        .req_re      (issue),
        .req_raddr   (read_pointer),
        .rdata       (high_word),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[2])
    );

    // read returns, three cycles after the issue
    reg [2:0] returning;

    always @(posedge clk) begin
        if (clear)
            returning <= 3'd0;
        else
            returning <= {returning[1:0], issue};
    end

    // Five output entries cover the five-cycle loop from a pop, through the
    // next issue and the read latency, back to the output, so a word can
    // leave every cycle although the issue never looks at out_ready.
    reg [2:0] fill_slot;
    reg [2:0] drain_slot;
    reg [2:0] held;
    wire [159:0] returned = {high_word[31:0], middle_word, low_word};

    always @(posedge clk) begin
        if (clear) begin
            reserved <= 3'd0;
            held <= 3'd0;
            fill_slot <= 3'd0;
            drain_slot <= 3'd0;
        end else begin
            reserved <= reserved + {2'd0, issue} - {2'd0, pop};
            held <= held + {2'd0, returning[2]} - {2'd0, pop};
            if (returning[2])
                fill_slot <= (fill_slot == 3'd4) ? 3'd0 : fill_slot + 3'd1;
            if (pop)
                drain_slot <= (drain_slot == 3'd4) ? 3'd0 : drain_slot + 3'd1;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 5; slot = slot + 1) begin : output_slot
            wire slot_clk;
            reg [159:0] word;

            vge_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      ((returning[2] & (fill_slot == slot)) | rst),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                word <= returned;
            end
        end
    endgenerate

    assign out_valid = held != 3'd0;
    always @(*) begin
        case (drain_slot)
            3'd0: out_data = output_slot[0].word;
            3'd1: out_data = output_slot[1].word;
            3'd2: out_data = output_slot[2].word;
            3'd3: out_data = output_slot[3].word;
            default: out_data = output_slot[4].word;
        endcase
    end

endmodule
