module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    // no clear on these two, so assertion waits for a clock edge as well
    reg stage_first;
    reg stage_second;

    always @(posedge clk) begin
        stage_first <= rst_n;
        stage_second <= stage_first;
    end

    assign rst_sync_n = test_mode ? rst_n : stage_second;

endmodule
