module pixel_fifo #(
    parameter DEPTH = 16,
    parameter MARGIN = 4
) (
    input clk,
    input gated_clk,
    input rst_n,
    input push,
    input [7:0] push_data,
    input pop,
    output [7:0] head,
    output empty,
    output reg ready
);

    localparam POINTER = $clog2(DEPTH);

    reg [7:0] entries [0:DEPTH-1];
    reg [POINTER:0] write_pointer;
    reg [POINTER:0] read_pointer;

    wire [POINTER:0] level = write_pointer - read_pointer;
    wire [POINTER:0] level_next = level + push - pop;

    // write side on the ungated clock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {(POINTER+1){1'b0}};
            ready <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            ready <= DEPTH - level_next > MARGIN;
        end
    end

    always @(posedge clk) begin
        if (push)
            entries[write_pointer[POINTER-1:0]] <= push_data;
    end

    // read side
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            read_pointer <= {(POINTER+1){1'b0}};
        else if (pop)
            read_pointer <= read_pointer + 1'b1;
    end

    assign head = entries[read_pointer[POINTER-1:0]];
    assign empty = level == {(POINTER+1){1'b0}};

endmodule
