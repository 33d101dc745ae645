`timescale 1ns / 1ps

module four_state_tb;

    localparam int RESET_CYCLES = 8;
    localparam int PACKET_LIMIT = 8192;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg seg_valid = 1'b0;
    reg [127:0] seg_data = 128'd0;
    wire seg_ready;
    wire strip_valid;
    reg strip_ready = 1'b0;
    wire [159:0] strip_data;
    reg scan_en = 1'b0;
    reg test_mode = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    chalcocite_vge dut (
        .clk(clk),
        .rst_n(rst_n),
        .seg_valid(seg_valid),
        .seg_ready(seg_ready),
        .seg_data(seg_data),
        .strip_valid(strip_valid),
        .strip_ready(strip_ready),
        .strip_data(strip_data),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #0.5 clk = ~clk;

    // packets
    reg [127:0] packet_word [0:PACKET_LIMIT-1];
    integer packet_gap [0:PACKET_LIMIT-1];
    integer packet_count;

    initial begin : read_packets
        reg [8*1024-1:0] path;
        reg [8*1024-1:0] rest;
        reg [8*16-1:0] directive;
        integer file;
        integer gap;
        reg [127:0] word;
        packet_count = 0;
        if (!$value$plusargs("packets=%s", path)) begin
            $display("four-state: no +packets=FILE");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("four-state: cannot open %0s", path);
            $finish;
        end

        // Only packet lines are read. Every other directive and comment is skipped
        // to the end of its line.
        while ($fscanf(file, "%s", directive) == 1 && packet_count < PACKET_LIMIT) begin
            if (directive == "P" && $fscanf(file, "%d %h", gap, word) == 2) begin
                packet_word[packet_count] = word;
                packet_gap[packet_count] = gap;
                packet_count = packet_count + 1;
            end else begin
                void'($fgets(rest, file));
            end
        end
        $fclose(file);
    end

    // segment port
    integer next_packet = 0;
    integer idle = 0;
    integer packets_taken = 0;

    always @(posedge clk) begin
        if (seg_valid && seg_ready) begin
            packets_taken <= packets_taken + 1;
            seg_valid <= 1'b0;
        end else if (!seg_valid && rst_n && next_packet < packet_count) begin
            if (idle >= packet_gap[next_packet]) begin
                seg_valid <= 1'b1;
                seg_data <= packet_word[next_packet];
                next_packet <= next_packet + 1;
                idle <= 0;
            end else begin
                idle <= idle + 1;
            end
        end
    end

    // strip port, ready three cycles in four on a pseudo-random pattern
    reg [15:0] pattern = 16'hace1;
    integer beats_taken = 0;

    always @(posedge clk) begin
        pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
        strip_ready <= rst_n && (pattern[1:0] != 2'b00);
        if (strip_valid === 1'b1 && strip_ready)
            beats_taken <= beats_taken + 1;
    end

    // unknown outputs after reset
    integer cycles = 4000;
    integer seg_ready_unknown = 0;
    integer strip_valid_unknown = 0;
    integer scan_out_unknown = 0;

    initial begin : run
        integer cycle;
        void'($value$plusargs("cycles=%d", cycles));
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2 rst_n = 1'b1;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            if (^seg_ready === 1'bx)
                seg_ready_unknown = seg_ready_unknown + 1;
            if (^strip_valid === 1'bx)
                strip_valid_unknown = strip_valid_unknown + 1;
            if (^scan_out === 1'bx)
                scan_out_unknown = scan_out_unknown + 1;
        end
        $display("four-state: %0d cycles after reset, %0d of %0d packets offered", cycles, next_packet, packet_count);
        report("seg_ready_unknown_cycles", seg_ready_unknown, 0, seg_ready_unknown == 0);
        report("strip_valid_unknown_cycles", strip_valid_unknown, 0, strip_valid_unknown == 0);
        report("scan_out_unknown_cycles", scan_out_unknown, 0, scan_out_unknown == 0);
        report("packets_taken", packets_taken, 1, packets_taken >= 1);
        report("beats_taken", beats_taken, 1, beats_taken >= 1);
        $finish;
    end

    task report(input [8*32-1:0] name, input integer figure, input integer limit, input pass);
        $display("CHECK %0s %0d %0d %0s", name, figure, limit, pass ? "PASS" : "FAIL");
    endtask

endmodule
