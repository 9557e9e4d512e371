module hop_register #(
    parameter WIDTH = 1,
    parameter STAGES = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    generate
        if (STAGES == 0) begin : g_wire
            assign out = in;
        end else begin : g_stages
            reg [WIDTH-1:0] stage [0:STAGES-1];
            integer k;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    for (k = 0; k < STAGES; k = k + 1)
                        stage[k] <= {WIDTH{1'b0}};
                end else begin
                    stage[0] <= in;
                    for (k = 1; k < STAGES; k = k + 1)
                        stage[k] <= stage[k-1];
                end
            end

            assign out = stage[STAGES-1];
        end
    endgenerate

endmodule
