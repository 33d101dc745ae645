module vge_coverage_fetch #(
    parameter PHASES = 1
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire        scan_en,
    input  wire        start,
    input  wire [10:0] count,
    input  wire        advance,

    output wire        cover_re,
    output wire [1:0]  cover_bank,
    output wire [7:0]  cover_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] cover_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         release_pulse,

    output reg         entry_valid,
    output reg         entry_phase,
    output reg         entry_end,
    output reg         entry_first,
    output reg         entry_new_tile,
    output reg  [53:0] entry_record
);

    // five slots cover the three-cycle read latency, the capture cycle and
    // the take, so one read a cycle never waits on an empty buffer
    localparam DEPTH = 5;

    // read issue
    reg [10:0] issue_index;
    reg [10:0] issue_left;
    reg        more_reads;
    reg [2:0]  outstanding;
    reg        credit;
    reg [2:0]  flight;
    reg [2:0]  flight_last;

    assign cover_re = more_reads & credit;
    assign cover_bank = issue_index[1:0];
    assign cover_addr = issue_index[9:2];

    wire [10:0] issue_left_next = issue_left - 11'd1;

    // read buffer
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [2:0]  fill_count;
    wire [54*DEPTH-1:0] slots;

    // entry control
    reg [10:0] take_left;
    reg        none_taken;
    reg        end_pending;
    reg [8:0]  last_column;

    wire entry_free = ~entry_valid | entry_phase | (PHASES == 1);
    wire buffer_ready = fill_count != 3'd0;
    wire take = advance & entry_free & buffer_ready;
    wire send_end = advance & entry_free & ~buffer_ready & (take_left == 11'd0) & end_pending;

    wire [2:0] outstanding_next = outstanding + {2'b00, cover_re} - {2'b00, take};

    always @(posedge clk) begin
        if (clear) begin
            issue_index <= 11'd0;
            issue_left <= 11'd0;
            more_reads <= 1'b0;
            outstanding <= 3'd0;
            credit <= 1'b0;
            flight <= 3'b000;
            flight_last <= 3'b000;
            release_pulse <= 1'b0;
        end else begin
            if (start) begin
                issue_index <= 11'd0;
                issue_left <= count;
                more_reads <= count != 11'd0;
            end else if (cover_re) begin
                issue_index <= issue_index + 11'd1;
                issue_left <= issue_left_next;
                more_reads <= issue_left_next != 11'd0;
            end
            outstanding <= outstanding_next;
            credit <= outstanding_next < DEPTH;
            flight <= {flight[1:0], cover_re};
            flight_last <= {flight_last[1:0], cover_re & (issue_left == 11'd1)};
            release_pulse <= (flight[2] & flight_last[2]) | (start & (count == 11'd0));
        end
    end

    // read buffer, written straight from the record store
    always @(posedge clk) begin
        if (clear) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            fill_count <= 3'd0;
        end else begin
            if (flight[2]) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
            end
            if (take) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
            end
            fill_count <= fill_count + {2'b00, flight[2]} - {2'b00, take};
        end
    end

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_slot
            wire slot_clk;
            reg [53:0] record;
            vge_clock_gate u_gate (
                .clk(clk),
                .enable((flight[2] & (write_pointer == index)) | rst),
                .test_enable(scan_en),
                .gated_clk(slot_clk)
            );
            always @(posedge slot_clk) begin
                record <= cover_rdata[63:10];
            end
            assign slots[54*index+53:54*index] = record;
        end
    endgenerate

    wire [53:0] head = slots[54*read_pointer +: 54];
    wire [8:0]  head_column = head[53:45];

    // entry stage
    always @(posedge clk) begin
        if (clear) begin
            take_left <= 11'd0;
            none_taken <= 1'b0;
            end_pending <= 1'b0;
            entry_valid <= 1'b0;
            entry_phase <= 1'b0;
        end else begin
            if (start) begin
                take_left <= count;
                none_taken <= 1'b1;
                end_pending <= 1'b1;
            end else begin
                if (take) begin
                    take_left <= take_left - 11'd1;
                    none_taken <= 1'b0;
                end
                if (send_end) begin
                    end_pending <= 1'b0;
                end
            end
            if (advance) begin
                if (entry_valid & ~entry_free) begin
                    entry_phase <= ~entry_phase;
                end else begin
                    entry_valid <= take | send_end;
                    entry_phase <= 1'b0;
                end
            end
        end
    end

    wire entry_clk;
    vge_clock_gate u_gate_entry (
        .clk(clk),
        .enable(take | send_end | rst),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
    );

    always @(posedge entry_clk) begin
        entry_end <= send_end;
        entry_first <= take & none_taken;
        entry_new_tile <= take & (none_taken | (head_column != last_column));
        entry_record <= head;
        last_column <= head_column;
    end

endmodule
