module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:255];
    reg [63:0] fault_mask;
    reg [7:0] fault_addr;
    reg [63:0] couple_mask;
    reg [7:0] couple_aggressor;
    reg [7:0] couple_victim;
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
        fault_addr = 8'd0;
        couple_mask = 64'd0;
        couple_aggressor = 8'd0;
        couple_victim = 8'd0;
        $sformat(name, "%m");
        if ($value$plusargs("sram_fault_mem=%d", mem_index)
            && $value$plusargs("sram_fault_addr=%d", address)
            && $value$plusargs("sram_fault_bit=%d", bit_index)) begin
            tag = $sformatf("u_mem_%02d", mem_index);
            for (position = 0; position + tag.len() <= name.len(); position = position + 1) begin
                if (name.substr(position, position + tag.len() - 1) == tag) begin
                    fault_mask = 64'd1 << bit_index;
                    fault_addr = address;
                end
            end
        end
        if ($value$plusargs("sram_couple_mem=%d", mem_index)
            && $value$plusargs("sram_couple_aggressor=%d", address)
            && $value$plusargs("sram_couple_victim=%d", victim)
            && $value$plusargs("sram_couple_bit=%d", bit_index)
            && address != victim) begin
            tag = $sformatf("u_mem_%02d", mem_index);
            for (position = 0; position + tag.len() <= name.len(); position = position + 1) begin
                if (name.substr(position, position + tag.len() - 1) == tag) begin
                    couple_mask = 64'd1 << bit_index;
                    couple_aggressor = address;
                    couple_victim = victim;
                end
            end
        end
    end

    // writes replace the word, and a write also reads the old word as the kit model does
    always @(posedge clk) begin
        if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
            for (index = 0; index < 256; index = index + 1)
                mem[index] <= 64'bx;
            rd_out <= 64'bx;
        end else if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                // a write that raises the bit at the aggressor also sets it at the victim
                if (addr_in == couple_aggressor && |(wd_in & ~mem[addr_in] & couple_mask))
                    mem[couple_victim] <= mem[couple_victim] | couple_mask;
            end
            rd_out <= (addr_in == fault_addr) ? mem[addr_in] ^ fault_mask : mem[addr_in];
        end else begin
            rd_out <= 64'bx;
        end
    end

endmodule
