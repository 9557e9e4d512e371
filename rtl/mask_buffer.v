module mask_buffer #(
    parameter DEPTH = 3
) (
    input clk,
    input rst_n,
    input scan_enable,
    input page_start,
    input active,
    input [11:0] last_column,
    input [5:0] offset_x,
    input [5:0] offset_y,
    input take,
    output head_valid,
    output [47:0] head_passes,
    output reg mask_request,
    output reg [7:0] mask_address,
    input mask_grant,
    input mask_valid,
    input [63:0] mask_data,
    output quiet
);

    localparam POINTER = DEPTH > 2 ? $clog2(DEPTH) : 1;
    localparam COUNT = $clog2(DEPTH + 1);

    // words in scan order, three pass bits of each position
    wire [48*DEPTH-1:0] words;
    reg [POINTER-1:0] write_pointer;
    reg [POINTER-1:0] read_pointer;
    reg [COUNT-1:0] held;
    reg [COUNT-1:0] in_flight;

    // start column, tile row and direction of the next segment to request
    reg [11:0] segment_column;
    reg [5:0] segment_line;
    reg segment_left;

    wire [5:0] tile_column = segment_column[5:0] + offset_x;
    wire [5:0] tile_row = segment_line + offset_y;
    wire [3:0] position = tile_column[3:0];

    wire [12:0] segment_last = {1'b0, segment_column} + 13'd15 - {9'd0, position};
    wire right_line_end = segment_last >= {1'b0, last_column};
    wire left_line_end = segment_column <= {8'd0, position};

    wire [COUNT:0] claimed = held + in_flight + mask_request;
    wire raise = active & !mask_request & (claimed < DEPTH);

    function [POINTER-1:0] step;
        input [POINTER-1:0] pointer;
        begin
            if (pointer == DEPTH - 1)
                step = {POINTER{1'b0}};
            else
                step = pointer + 1'b1;
        end
    endfunction

    function [47:0] pass_bits;
        input [63:0] data;
        integer j;
        begin
            for (j = 0; j < 16; j = j + 1)
                pass_bits[3*j +: 3] = data[4*j +: 3];
        end
    endfunction

    // request, held until the grant
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_request <= 1'b0;
            mask_address <= 8'd0;
            segment_column <= 12'd0;
            segment_line <= 6'd0;
            segment_left <= 1'b0;
        end else if (page_start) begin
            segment_column <= 12'd0;
            segment_line <= 6'd0;
            segment_left <= 1'b0;
        end else if (mask_grant) begin
            mask_request <= 1'b0;
        end else if (raise) begin
            mask_request <= 1'b1;
            mask_address <= {tile_row, tile_column[5:4]};
            if (segment_left ? left_line_end : right_line_end) begin
                segment_column <= segment_left ? 12'd0 : last_column;
                segment_line <= segment_line + 6'd1;
                segment_left <= !segment_left;
            end else if (segment_left) begin
                segment_column <= segment_column - {8'd0, position} - 12'd1;
            end else begin
                segment_column <= segment_last[11:0] + 12'd1;
            end
        end
    end

    // words in flight and held
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= {COUNT{1'b0}};
            held <= {COUNT{1'b0}};
            write_pointer <= {POINTER{1'b0}};
            read_pointer <= {POINTER{1'b0}};
        end else begin
            in_flight <= in_flight + mask_grant - mask_valid;
            if (page_start) begin
                held <= {COUNT{1'b0}};
                write_pointer <= {POINTER{1'b0}};
                read_pointer <= {POINTER{1'b0}};
            end else begin
                held <= held + mask_valid - take;
                if (mask_valid)
                    write_pointer <= step(write_pointer);
                if (take)
                    read_pointer <= step(read_pointer);
            end
        end
    end

    // one gate for each half of a word, open in the cycle that delivers it; a word
    // spreads too far for one gate's clock net
    wire [47:0] passes = pass_bits(mask_data);

    genvar word;
    genvar half;
    generate
        for (word = 0; word < DEPTH; word = word + 1) begin : g_word
            reg [47:0] value;

            for (half = 0; half < 2; half = half + 1) begin : g_half
                wire word_clk;

                clock_gate u_word_gate (
                    .clk(clk),
                    .enable(mask_valid & (write_pointer == word)),
                    .test_enable(scan_enable),
                    .gated_clk(word_clk)
                );

                always @(posedge word_clk)
                    value[24*half +: 24] <= passes[24*half +: 24];
            end

            assign words[48*word +: 48] = value;
        end
    endgenerate

    assign head_valid = held != {COUNT{1'b0}};
    reg [47:0] head_word;
    integer entry;
    always @(*) begin
        head_word = words[47:0];
        for (entry = 1; entry < DEPTH; entry = entry + 1)
            if (read_pointer == entry[POINTER-1:0])
                head_word = words[48*entry +: 48];
    end

    assign head_passes = head_word;
    assign quiet = !mask_request & (in_flight == {COUNT{1'b0}});

endmodule
