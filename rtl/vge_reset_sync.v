module vge_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire port_rst,
    output wire rst
);

    reg sync_first;
    reg sync_second;
    reg logic_reset;

    always @(posedge clk) begin
        sync_first <= ~rst_n;
        sync_second <= sync_first;
        logic_reset <= sync_second;
    end

    // scan test drives both resets straight from the pin
    assign port_rst = test_mode ? ~rst_n : sync_second;
    assign rst = test_mode ? ~rst_n : logic_reset;

endmodule
