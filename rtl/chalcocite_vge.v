module chalcocite_vge #(
    parameter COVER_ROWS = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         seg_valid,
    output wire         seg_ready,
    input  wire [127:0] seg_data,
    output wire         strip_valid,
    input  wire         strip_ready,
    output wire [159:0] strip_data,
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    // chains are stitched after placement
    assign scan_out = 8'd0;

    wire port_rst;
    wire rst;

    vge_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .port_rst  (port_rst),
        .rst       (rst)
    );

    // bist bus and results
    wire bist_start;
    wire bist_active;
    wire bist_done;
    wire discard_clear;
    wire bist_sel;
    wire bist_write;
    wire bist_read;
    wire [7:0] bist_addr;
    wire bist_data;
    wire bist_expect;
    wire [20:0] bist_fail;

    // ingress
    wire ingress_valid;
    wire ingress_ready;
    wire [127:0] ingress_data;
    wire [9:0] config_width;
    wire config_fill;
    wire [15:0] discard_count;
    wire [9:0] strips_begun;

    vge_ingress u_ingress (
        .clk           (clk),
        .rst           (rst),
        .port_rst      (port_rst),
        .scan_en       (scan_en),
        .seg_valid     (seg_valid),
        .seg_ready     (seg_ready),
        .seg_data      (seg_data),
        .fifo_valid    (ingress_valid),
        .fifo_ready    (ingress_ready),
        .fifo_data     (ingress_data),
        .bist_start    (bist_start),
        .bist_done     (bist_done),
        .config_width  (config_width),
        .config_fill   (config_fill),
        .discard_count (discard_count),
        .discard_clear (discard_clear),
        .strips_begun  (strips_begun)
    );

    // segment fifo
    wire packet_valid;
    wire packet_ready;
    wire [127:0] packet_data;

    vge_seg_fifo u_seg_fifo (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .bist_active (bist_active),
        .in_valid    (ingress_valid),
        .in_ready    (ingress_ready),
        .in_data     (ingress_data),
        .out_valid   (packet_valid),
        .out_ready   (packet_ready),
        .out_data    (packet_data),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[17:16])
    );

    // binner
    wire item_valid;
    wire item_ready;
    wire [1:0] item_kind;
    wire [63:0] item_data;

    vge_binner u_binner (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .bist_active  (bist_active),
        .config_width (config_width),
        .config_fill  (config_fill),
        .packet_valid (packet_valid),
        .packet_ready (packet_ready),
        .packet_data  (packet_data),
        .item_valid   (item_valid),
        .item_ready   (item_ready),
        .item_kind    (item_kind),
        .item_data    (item_data)
    );

    // run former
    wire fill_request;
    wire fill_grant;
    wire [1:0] fill_set;
    wire fill_active;
    wire fill_we;
    wire [1:0] fill_bank;
    wire [7:0] fill_addr;
    wire [63:0] fill_data;
    wire fill_done;
    wire [8:0] fill_row;
    wire [9:0] fill_width;
    wire fill_rule;
    wire [10:0] fill_count;
    wire fill_overflow;
    wire fill_error;

    vge_run_former u_run_former (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .bist_active   (bist_active),
        .item_valid    (item_valid),
        .item_ready    (item_ready),
        .item_kind     (item_kind),
        .item_data     (item_data),
        .fill_request  (fill_request),
        .fill_grant    (fill_grant),
        .fill_active   (fill_active),
        .fill_we       (fill_we),
        .fill_bank     (fill_bank),
        .fill_addr     (fill_addr),
        .fill_data     (fill_data),
        .fill_done     (fill_done),
        .fill_row      (fill_row),
        .fill_width    (fill_width),
        .fill_rule     (fill_rule),
        .fill_count    (fill_count),
        .fill_overflow (fill_overflow),
        .fill_error    (fill_error)
    );

    // set pool
    wire sort_start;
    wire [1:0] sort_source_set;
    wire [1:0] sort_scratch_set;
    wire [10:0] sort_count;
    wire sort_busy;
    wire sort_done;
    wire [1:0] sort_result_set;
    wire cover_start;
    wire [1:0] cover_set;
    wire [8:0] cover_row;
    wire [9:0] cover_width;
    wire cover_rule;
    wire [10:0] cover_count;
    wire cover_overflow;
    wire cover_error;
    wire cover_busy;
    wire cover_release;

    vge_set_pool u_set_pool (
        .clk              (clk),
        .rst              (rst),
        .bist_active      (bist_active),
        .fill_request     (fill_request),
        .fill_grant       (fill_grant),
        .fill_set         (fill_set),
        .fill_done        (fill_done),
        .fill_row         (fill_row),
        .fill_width       (fill_width),
        .fill_rule        (fill_rule),
        .fill_count       (fill_count),
        .fill_overflow    (fill_overflow),
        .fill_error       (fill_error),
        .sort_start       (sort_start),
        .sort_source_set  (sort_source_set),
        .sort_scratch_set (sort_scratch_set),
        .sort_count       (sort_count),
        .sort_busy        (sort_busy),
        .sort_done        (sort_done),
        .sort_result_set  (sort_result_set),
        .cover_start      (cover_start),
        .cover_set        (cover_set),
        .cover_row        (cover_row),
        .cover_width      (cover_width),
        .cover_rule       (cover_rule),
        .cover_count      (cover_count),
        .cover_overflow   (cover_overflow),
        .cover_error      (cover_error),
        .cover_busy       (cover_busy),
        .cover_release    (cover_release)
    );

    // record store
    wire sort_active;
    wire [1:0] sort_read_set;
    wire [1:0] sort_write_set;
    wire [3:0] sort_re;
    wire [31:0] sort_raddr;
    wire [255:0] sort_rdata;
    wire [3:0] sort_we;
    wire [31:0] sort_waddr;
    wire [255:0] sort_wdata;
    wire cover_active;
    wire [1:0] cover_read_set;
    wire cover_re;
    wire [1:0] cover_bank;
    wire [7:0] cover_addr;
    wire [63:0] cover_rdata;

    vge_record_store u_record_store (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .fill_active    (fill_active),
        .fill_set       (fill_set),
        .fill_we        (fill_we),
        .fill_bank      (fill_bank),
        .fill_addr      (fill_addr),
        .fill_data      (fill_data),
        .sort_active    (sort_active),
        .sort_read_set  (sort_read_set),
        .sort_write_set (sort_write_set),
        .sort_re        (sort_re),
        .sort_raddr     (sort_raddr),
        .sort_we        (sort_we),
        .sort_waddr     (sort_waddr),
        .sort_wdata     (sort_wdata),
        .sort_rdata     (sort_rdata),
        .cover_active   (cover_active),
        .cover_set      (cover_read_set),
        .cover_re       (cover_re),
        .cover_bank     (cover_bank),
        .cover_addr     (cover_addr),
        .cover_rdata    (cover_rdata),
        .bist_sel       (bist_sel),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_expect    (bist_expect),
        .bist_fail      (bist_fail[15:0])
    );

    // sorter
    vge_sorter u_sorter (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .bist_active      (bist_active),
        .sort_start       (sort_start),
        .sort_source_set  (sort_source_set),
        .sort_scratch_set (sort_scratch_set),
        .sort_count       (sort_count),
        .sort_busy        (sort_busy),
        .sort_done        (sort_done),
        .sort_result_set  (sort_result_set),
        .sort_active      (sort_active),
        .sort_read_set    (sort_read_set),
        .sort_write_set   (sort_write_set),
        .sort_re          (sort_re),
        .sort_raddr       (sort_raddr),
        .sort_rdata       (sort_rdata),
        .sort_we          (sort_we),
        .sort_waddr       (sort_waddr),
        .sort_wdata       (sort_wdata)
    );

    // coverage
    wire beat_valid;
    wire beat_ready;
    wire [159:0] beat_data;

    vge_coverage #(
        .COVER_ROWS (COVER_ROWS)
    ) u_coverage (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .bist_active    (bist_active),
        .cover_start    (cover_start),
        .cover_set      (cover_set),
        .cover_row      (cover_row),
        .cover_width    (cover_width),
        .cover_rule     (cover_rule),
        .cover_count    (cover_count),
        .cover_overflow (cover_overflow),
        .cover_error    (cover_error),
        .cover_busy     (cover_busy),
        .cover_release  (cover_release),
        .cover_active   (cover_active),
        .cover_read_set (cover_read_set),
        .cover_re       (cover_re),
        .cover_bank     (cover_bank),
        .cover_addr     (cover_addr),
        .cover_rdata    (cover_rdata),
        .beat_valid     (beat_valid),
        .beat_ready     (beat_ready),
        .beat_data      (beat_data)
    );

    // strip fifo
    wire writer_valid;
    wire writer_ready;
    wire [159:0] writer_data;

    vge_strip_fifo u_strip_fifo (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .bist_active (bist_active),
        .in_valid    (beat_valid),
        .in_ready    (beat_ready),
        .in_data     (beat_data),
        .out_valid   (writer_valid),
        .out_ready   (writer_ready),
        .out_data    (writer_data),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[20:18])
    );

    // strip writer
    wire status_valid;
    wire status_ready;
    wire [159:0] status_data;
    wire [9:0] strips_done;

    vge_strip_writer u_strip_writer (
        .clk          (clk),
        .port_rst     (port_rst),
        .rst          (rst),
        .scan_en      (scan_en),
        .bist_active  (bist_active),
        .fifo_valid   (writer_valid),
        .fifo_ready   (writer_ready),
        .fifo_data    (writer_data),
        .status_valid (status_valid),
        .status_ready (status_ready),
        .status_data  (status_data),
        .strips_begun (strips_begun),
        .strips_done  (strips_done),
        .strip_valid  (strip_valid),
        .strip_ready  (strip_ready),
        .strip_data   (strip_data)
    );

    // memory bist
    vge_mbist u_mbist (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .bist_start    (bist_start),
        .bist_active   (bist_active),
        .bist_done     (bist_done),
        .discard_clear (discard_clear),
        .bist_sel      (bist_sel),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_fail     (bist_fail),
        .strip_valid   (strip_valid),
        .strips_begun  (strips_begun),
        .strips_done   (strips_done),
        .discard_count (discard_count),
        .config_width  (config_width),
        .config_fill   (config_fill),
        .status_valid  (status_valid),
        .status_ready  (status_ready),
        .status_data   (status_data)
    );

endmodule
