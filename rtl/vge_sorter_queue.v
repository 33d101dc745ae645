module vge_sorter_queue #(
    parameter DEPTH = 6
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        enable,
    input  wire [8:0]  read_total,

    output reg         read_request,
    output reg  [7:0]  read_address,
    input  wire [63:0] read_data,

    input  wire        pop,
    output wire        head_ready,
    output reg  [63:0] head_data
);

    // reads to issue
    reg [8:0] read_left;
    reg [7:0] next_address;
    reg [3:0] credit;

    wire issue = enable && (read_left != 9'd0) && (credit != 4'd0);

    always @(posedge clk) begin
        if (rst || clear) begin
            read_request <= 1'b0;
            next_address <= 8'd0;
            credit <= DEPTH[3:0];
        end else begin
            read_request <= issue;
            next_address <= next_address + {7'd0, issue};
            credit <= credit - {3'd0, issue} + {3'd0, pop};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_left <= 9'd0;
        end else if (clear) begin
            read_left <= read_total;
        end else begin
            read_left <= read_left - {8'd0, issue};
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_address <= next_address;
        end
    end

    // returning words, three cycles after the request leaves
    reg [2:0] returning;

    always @(posedge clk) begin
        if (rst || clear) begin
            returning <= 3'd0;
        end else begin
            returning <= {returning[1:0], read_request};
        end
    end

    wire push = returning[2];

    // storage, written straight from the record store through gated clocks
    reg [DEPTH-1:0] write_select;
    reg [DEPTH-1:0] read_select;
    reg [3:0] count;
    wire [63:0] word [0:DEPTH-1];

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            wire slot_clk;
            reg [63:0] slot_word;

            vge_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      ((push && write_select[slot]) || rst),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_word <= read_data;
            end

            assign word[slot] = slot_word;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst || clear) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            count <= 4'd0;
        end else begin
            if (push) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    assign head_ready = (count != 4'd0);

    integer entry;

    always @* begin
        head_data = 64'd0;
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            head_data = head_data | ({64{read_select[entry]}} & word[entry]);
        end
    end

    no_overrun: assert property (@(posedge clk) disable iff (rst || clear)
        (count <= DEPTH[3:0]) && !(pop && !head_ready));

endmodule
