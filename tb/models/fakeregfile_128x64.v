module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:127];
    reg [63:0] fault_mask;
    reg [6:0] fault_addr;
    reg [63:0] couple_mask;
    reg [6:0] couple_aggressor;
    reg [6:0] couple_victim;
    integer index;

    // fault injection by plusargs, matched on the wrapper instance name
    initial begin : fault_setup
        integer mem_index;
        reg [7:0] address;
        integer bit_index;
        integer position;
        string name;
        string tag;
        reg [7:0] victim;
        fault_mask = 64'd0;
        fault_addr = 7'd0;
        couple_mask = 64'd0;
        couple_aggressor = 7'd0;
        couple_victim = 7'd0;
        $sformat(name, "%m");
        if ($value$plusargs("sram_fault_mem=%d", mem_index)
            && $value$plusargs("sram_fault_addr=%d", address)
            && $value$plusargs("sram_fault_bit=%d", bit_index)
            && !address[7]) begin
            tag = $sformatf("u_mem_%02d", mem_index);
            for (position = 0; position + tag.len() <= name.len(); position = position + 1) begin
                if (name.substr(position, position + tag.len() - 1) == tag) begin
                    fault_mask = 64'd1 << bit_index;
                    fault_addr = address[6:0];
                end
            end
        end
        if ($value$plusargs("sram_couple_mem=%d", mem_index)
            && $value$plusargs("sram_couple_aggressor=%d", address)
            && $value$plusargs("sram_couple_victim=%d", victim)
            && $value$plusargs("sram_couple_bit=%d", bit_index)
            && !address[7] && !victim[7] && address != victim) begin
            tag = $sformatf("u_mem_%02d", mem_index);
            for (position = 0; position + tag.len() <= name.len(); position = position + 1) begin
                if (name.substr(position, position + tag.len() - 1) == tag) begin
                    couple_mask = 64'd1 << bit_index;
                    couple_aggressor = address[6:0];
                    couple_victim = victim[6:0];
                end
            end
        end
    end

    // write port, bit-masked
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in === 1'bx) begin
            for (index = 0; index < 128; index = index + 1)
                mem[index] <= 64'bx;
        end else if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            // a write that raises the bit at the aggressor also sets it at the victim
            if (waddr_in == couple_aggressor && |(wdata_in & wmask_in & ~mem[waddr_in] & couple_mask))
                mem[couple_victim] <= mem[couple_victim] | couple_mask;
        end
    end

    // read port; a read of the word being written returns the old word
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= (raddr_in == fault_addr) ? mem[raddr_in] ^ fault_mask : mem[raddr_in];
        else
            rdata_out <= 64'bx;
    end

endmodule
