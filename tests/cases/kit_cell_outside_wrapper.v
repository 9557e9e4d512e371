module kit_cell_outside_wrapper (
    input  wire clk,
    input  wire enable,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .GCLK(gated_clk),
        .GATE(enable),
        .CLK(clk),
        .SCE(1'b0)
    );

endmodule
