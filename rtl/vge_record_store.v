module vge_record_store (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         fill_active,
    input  wire [1:0]   fill_set,
    input  wire         fill_we,
    input  wire [1:0]   fill_bank,
    input  wire [7:0]   fill_addr,
    input  wire [63:0]  fill_data,

    input  wire         sort_active,
    input  wire [1:0]   sort_read_set,
    input  wire [1:0]   sort_write_set,
    input  wire [3:0]   sort_re,
    input  wire [31:0]  sort_raddr,
    input  wire [3:0]   sort_we,
    input  wire [31:0]  sort_waddr,
    input  wire [255:0] sort_wdata,
    output reg  [255:0] sort_rdata,

    input  wire         cover_active,
    input  wire [1:0]   cover_set,
    input  wire         cover_re,
    input  wire [1:0]   cover_bank,
    input  wire [7:0]   cover_addr,
    output reg  [63:0]  cover_rdata,

    input  wire         bist_sel,
    input  wire         bist_write,
    input  wire         bist_read,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_expect,
    output wire [15:0]  bist_fail
);

    // request select per macro, set s bank b is macro 4s + b
    wire [15:0] fill_select;
    wire [15:0] read_select;
    wire [15:0] write_select;
    wire [15:0] cover_select;
    wire [15:0] macro_ce;
    wire [15:0] macro_we;
    wire [7:0] macro_addr [0:15];
    wire [63:0] macro_wdata [0:15];
    wire [63:0] macro_rdata [0:15];

    genvar macro;
    generate
        for (macro = 0; macro < 16; macro = macro + 1) begin : g_select
            localparam integer SET = macro / 4;
            localparam integer BANK = macro % 4;
            wire [1:0] set_number = SET[1:0];
            wire [1:0] bank_number = BANK[1:0];

            assign fill_select[macro] = fill_active && (fill_set == set_number) && fill_we && (fill_bank == bank_number);
            assign read_select[macro] = sort_active && (sort_read_set == set_number) && sort_re[BANK];
            assign write_select[macro] = sort_active && (sort_write_set == set_number) && sort_we[BANK];
            assign cover_select[macro] = cover_active && (cover_set == set_number) && cover_re && (cover_bank == bank_number);

            assign macro_ce[macro] = fill_select[macro] || read_select[macro] || write_select[macro] || cover_select[macro];
            assign macro_we[macro] = fill_select[macro] || write_select[macro];
            assign macro_addr[macro] = ({8{fill_select[macro]}} & fill_addr)
                                     | ({8{read_select[macro]}} & sort_raddr[8*BANK+7:8*BANK])
                                     | ({8{write_select[macro]}} & sort_waddr[8*BANK+7:8*BANK])
                                     | ({8{cover_select[macro]}} & cover_addr);
            assign macro_wdata[macro] = fill_select[macro] ? fill_data : sort_wdata[64*BANK+63:64*BANK];
        end
    endgenerate

    // The read data of a request made in cycle t leaves in t + 3, so the
    // selects that pick it are delayed by the same three cycles.
    reg [15:0] read_return [0:2];
    reg [15:0] cover_return [0:2];

    always @(posedge clk) begin
        if (rst) begin
            read_return[0] <= 16'd0;
            read_return[1] <= 16'd0;
            read_return[2] <= 16'd0;
            cover_return[0] <= 16'd0;
            cover_return[1] <= 16'd0;
            cover_return[2] <= 16'd0;
        end else begin
            read_return[0] <= read_select;
            read_return[1] <= read_return[0];
            read_return[2] <= read_return[1];
            cover_return[0] <= cover_select;
            cover_return[1] <= cover_return[0];
            cover_return[2] <= cover_return[1];
        end
    end

    // read data
    integer set;
    integer bank;

    always @* begin
        sort_rdata = 256'd0;
        cover_rdata = 64'd0;
        for (set = 0; set < 4; set = set + 1) begin
            for (bank = 0; bank < 4; bank = bank + 1) begin
                sort_rdata[64*bank +: 64] = sort_rdata[64*bank +: 64] | ({64{read_return[2][4*set+bank]}} & macro_rdata[4*set+bank]);
                cover_rdata = cover_rdata | ({64{cover_return[2][4*set+bank]}} & macro_rdata[4*set+bank]);
            end
        end
    end

    wire [15:0] overlap = (fill_select & (read_select | write_select | cover_select))
                        | (read_select & (write_select | cover_select))
                        | (write_select & cover_select);

    one_source: assert property (@(posedge clk) disable iff (rst)
        overlap == 16'd0);

    // macros
    vge_sram_sp_256x64 u_mem_00 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[0]),
        .req_we      (macro_we[0]),
        .req_addr    (macro_addr[0]),
        .req_wdata   (macro_wdata[0]),
        .rdata       (macro_rdata[0]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[0])
    );

    vge_sram_sp_256x64 u_mem_01 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[1]),
        .req_we      (macro_we[1]),
        .req_addr    (macro_addr[1]),
        .req_wdata   (macro_wdata[1]),
        .rdata       (macro_rdata[1]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[1])
    );

    vge_sram_sp_256x64 u_mem_02 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[2]),
        .req_we      (macro_we[2]),
        .req_addr    (macro_addr[2]),
        .req_wdata   (macro_wdata[2]),
        .rdata       (macro_rdata[2]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[2])
    );

    vge_sram_sp_256x64 u_mem_03 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[3]),
        .req_we      (macro_we[3]),
        .req_addr    (macro_addr[3]),
        .req_wdata   (macro_wdata[3]),
        .rdata       (macro_rdata[3]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[3])
    );

    vge_sram_sp_256x64 u_mem_04 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[4]),
        .req_we      (macro_we[4]),
        .req_addr    (macro_addr[4]),
        .req_wdata   (macro_wdata[4]),
        .rdata       (macro_rdata[4]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[4])
    );

    vge_sram_sp_256x64 u_mem_05 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[5]),
        .req_we      (macro_we[5]),
        .req_addr    (macro_addr[5]),
        .req_wdata   (macro_wdata[5]),
        .rdata       (macro_rdata[5]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[5])
    );

    vge_sram_sp_256x64 u_mem_06 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[6]),
        .req_we      (macro_we[6]),
        .req_addr    (macro_addr[6]),
        .req_wdata   (macro_wdata[6]),
        .rdata       (macro_rdata[6]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[6])
    );

    vge_sram_sp_256x64 u_mem_07 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[7]),
        .req_we      (macro_we[7]),
        .req_addr    (macro_addr[7]),
        .req_wdata   (macro_wdata[7]),
        .rdata       (macro_rdata[7]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[7])
    );

    vge_sram_sp_256x64 u_mem_08 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[8]),
        .req_we      (macro_we[8]),
        .req_addr    (macro_addr[8]),
        .req_wdata   (macro_wdata[8]),
        .rdata       (macro_rdata[8]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[8])
    );

    vge_sram_sp_256x64 u_mem_09 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[9]),
        .req_we      (macro_we[9]),
        .req_addr    (macro_addr[9]),
        .req_wdata   (macro_wdata[9]),
        .rdata       (macro_rdata[9]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[9])
    );

    vge_sram_sp_256x64 u_mem_10 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[10]),
        .req_we      (macro_we[10]),
        .req_addr    (macro_addr[10]),
        .req_wdata   (macro_wdata[10]),
        .rdata       (macro_rdata[10]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[10])
    );

    vge_sram_sp_256x64 u_mem_11 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[11]),
        .req_we      (macro_we[11]),
        .req_addr    (macro_addr[11]),
        .req_wdata   (macro_wdata[11]),
        .rdata       (macro_rdata[11]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[11])
    );

    vge_sram_sp_256x64 u_mem_12 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[12]),
        .req_we      (macro_we[12]),
        .req_addr    (macro_addr[12]),
        .req_wdata   (macro_wdata[12]),
        .rdata       (macro_rdata[12]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[12])
    );

    vge_sram_sp_256x64 u_mem_13 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[13]),
        .req_we      (macro_we[13]),
        .req_addr    (macro_addr[13]),
        .req_wdata   (macro_wdata[13]),
        .rdata       (macro_rdata[13]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[13])
    );

    vge_sram_sp_256x64 u_mem_14 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[14]),
        .req_we      (macro_we[14]),
        .req_addr    (macro_addr[14]),
        .req_wdata   (macro_wdata[14]),
        .rdata       (macro_rdata[14]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[14])
    );

    vge_sram_sp_256x64 u_mem_15 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_ce      (macro_ce[15]),
        .req_we      (macro_we[15]),
        .req_addr    (macro_addr[15]),
        .req_wdata   (macro_wdata[15]),
        .rdata       (macro_rdata[15]),
        .bist_sel    (bist_sel),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[15])
    );

endmodule
