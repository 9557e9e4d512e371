module sram_256x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    input  wire [7:0]  write_bytes,
    output wire [63:0] read_data
);

    // one macro per 32-bit half, second port unused
    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_half
            sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
                .clk0(clk),
                .csb0(~enable),
                .web0(~write),
                .wmask0(write_bytes[4*h+3:4*h]),
                .addr0(address),
                .din0(write_data[32*h+31:32*h]),
                .dout0(read_data[32*h+31:32*h]),
                .clk1(1'b0),
                .csb1(1'b1),
                .addr1({8{1'b0}}),
                .dout1()
            );
        end
    endgenerate

endmodule
