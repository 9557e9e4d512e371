module sram_256x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    input  wire [7:0]  write_bytes,
    output wire [63:0] read_data
);

    wire [63:0] bit_mask;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_byte
            assign bit_mask[8*b+7:8*b] = {8{write_bytes[b]}};
        end
    endgenerate

    // read enable only on reads, so a write leaves the output register as it was
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(enable & write),
        .A_REN(enable & ~write),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM(bit_mask),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR({8{1'b0}}),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

endmodule
