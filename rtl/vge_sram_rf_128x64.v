module vge_sram_rf_128x64 (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        req_we,
    input  wire [6:0]  req_waddr,
    input  wire [63:0] req_wdata,
    input  wire        req_re,
    input  wire [6:0]  req_raddr,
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
    reg func_we;
    reg [6:0] func_waddr;
    reg [63:0] func_wdata;
    reg func_re;
    reg [6:0] func_raddr;
    reg select;
    reg test_we;
    reg test_re;
    reg [6:0] test_addr;
    reg test_data;
    reg test_expect;
    reg read_pending;
    reg compare_read;
    reg compare_expect;
    reg check_read;
    reg check_expect;
    reg [63:0] capture;
    wire macro_we;
    wire [6:0] macro_waddr;
    wire [63:0] macro_wdata;
    wire macro_re;
    wire [6:0] macro_raddr;
    wire [63:0] macro_rdata;

    // The macro takes clk ahead of the gate, where the tree can give it its
    // lead over the collar flops. The gate stays open one edge past a request
    // so that the enables return to 0.
    vge_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (req_we | req_re | func_we | func_re | read_pending | bist_sel | select | rst),
        .test_enable (scan_en),
        .gated_clk   (collar_clk)
    );

    // input flops
    always @(posedge collar_clk) begin
        if (rst) begin
            func_we <= 1'b0;
            func_re <= 1'b0;
        end else begin
            func_we <= req_we;
            func_re <= req_re;
        end
        func_waddr <= req_waddr;
        func_wdata <= req_wdata;
        func_raddr <= req_raddr;
    end

    // bist operations at addresses 128 and above are dropped here
    always @(posedge collar_clk) begin
        if (rst) begin
            select <= 1'b0;
            test_we <= 1'b0;
            test_re <= 1'b0;
        end else begin
            select <= bist_sel;
            test_we <= bist_sel & bist_write & ~bist_addr[7];
            test_re <= bist_sel & bist_read & ~bist_addr[7];
        end
        test_addr <= bist_addr[6:0];
        test_data <= bist_data;
        test_expect <= bist_expect;
    end

    // bist select mux
    assign macro_we = select ? test_we : func_we;
    assign macro_waddr = select ? test_addr : func_waddr;
    assign macro_wdata = select ? {64{test_data}} : func_wdata;
    assign macro_re = select ? test_re : func_re;
    assign macro_raddr = select ? test_addr : func_raddr;

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (macro_re),
        .raddr_in  (macro_raddr),
        .rdata_out (macro_rdata),
        .wen_in    (macro_we),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}})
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
            read_pending <= macro_re;
            compare_read <= select & test_re;
            check_read <= compare_read;
            bist_fail <= check_read & (check_expect ? ~&capture : |capture);
        end
        compare_expect <= test_expect;
        check_expect <= compare_expect;
    end

endmodule
