module vge_sram_sp_256x64 (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        req_ce,
    input  wire        req_we,
    input  wire [7:0]  req_addr,
    input  wire [63:0] req_wdata,
    output wire [63:0] rdata,
    input  wire        bist_sel,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_expect,
    output reg         bist_fail
);

    wire collar_clk;
    reg func_ce;
    reg func_we;
    reg [7:0] func_addr;
    reg [63:0] func_wdata;
    reg select;
    reg test_ce;
    reg test_we;
    reg [7:0] test_addr;
    reg test_data;
    reg test_read;
    reg test_expect;
    reg read_pending;
    reg compare_read;
    reg compare_expect;
    reg check_read;
    reg check_expect;
    reg [63:0] capture;
    wire macro_ce;
    wire macro_we;
    wire [7:0] macro_addr;
    wire [63:0] macro_wdata;
    wire [63:0] macro_rdata;

    // The macro takes clk ahead of the gate, where the tree can give it its
    // lead over the collar flops. The gate stays open one edge past a request
    // so that ce and we return to 0.
    vge_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (req_ce | func_ce | read_pending | bist_sel | select | rst),
        .test_enable (scan_en),
        .gated_clk   (collar_clk)
    );

    // input flops
    always @(posedge collar_clk) begin
        if (rst) begin
            func_ce <= 1'b0;
            func_we <= 1'b0;
        end else begin
            func_ce <= req_ce;
            func_we <= req_we;
        end
        func_addr <= req_addr;
        func_wdata <= req_wdata;
    end

    always @(posedge collar_clk) begin
        if (rst) begin
            select <= 1'b0;
            test_ce <= 1'b0;
            test_we <= 1'b0;
            test_read <= 1'b0;
        end else begin
            select <= bist_sel;
            test_ce <= bist_sel & (bist_write | bist_read);
            test_we <= bist_sel & bist_write;
            test_read <= bist_sel & bist_read;
        end
        test_addr <= bist_addr;
        test_data <= bist_data;
        test_expect <= bist_expect;
    end

    // bist select mux
    assign macro_ce = select ? test_ce : func_ce;
    assign macro_we = select ? test_we : func_we;
    assign macro_addr = select ? test_addr : func_addr;
    assign macro_wdata = select ? {64{test_data}} : func_wdata;

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (macro_rdata)
    );

    // read data capture
    always @(posedge collar_clk) begin
        capture <= macro_rdata;
    end

    assign rdata = capture;

    // bist compare
    always @(posedge collar_clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            compare_read <= 1'b0;
            check_read <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            read_pending <= macro_ce & ~macro_we;
            compare_read <= select & test_read;
            check_read <= compare_read;
            bist_fail <= check_read & (check_expect ? ~&capture : |capture);
        end
        compare_expect <= test_expect;
        check_expect <= compare_expect;
    end

endmodule
