module coverage_tracker (
    input clk,
    input clock_enable,
    input test_mode,
    input rst_n,
    input scan_enable,
    input page_start,
    input [7:0] last_region,
    input prep_bank,
    input prep_left,
    output prep_ready,
    output [47:0] prep_counts,
    output [8:0] prep_sum,
    input loop_fire,
    input loop_drop,
    input [2:0] loop_pass,
    input [7:0] loop_region,
    input loop_region_end,
    output reg writeback_pending,
    output reg coverage_valid,
    output reg coverage_write,
    output reg [7:0] coverage_region,
    output [47:0] coverage_data,
    input coverage_valid_read,
    input [47:0] coverage_read_data,
    output busy,
    output idle
);

    function [47:0] halved;
        input [47:0] counts;
        integer j;
        begin
            for (j = 0; j < 8; j = j + 1)
                halved[6*j +: 6] = {1'b0, counts[6*j+1 +: 5]};
        end
    endfunction

    // counts of the two regions in use, by region parity
    reg [47:0] bank_even;
    reg [47:0] bank_odd;
    reg [8:0] sum_even;
    reg [8:0] sum_odd;
    reg [1:0] bank_ready;
    reg line_left;
    reg line_top;

    reg [7:0] writeback_region;
    reg read_pending;
    reg [7:0] read_region;
    reg read_outstanding;
    reg read_bank;

    // read data, taken on the ungated clock
    reg capture_valid;
    reg [47:0] capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture_valid <= 1'b0;
        else
            capture_valid <= coverage_valid_read;
    end

    // the capture lies along the store's pin edge, so each half has a gate of its own
    genvar slice;
    generate
        for (slice = 0; slice < 2; slice = slice + 1) begin : g_capture
            wire capture_clk;

            clock_gate u_capture_gate (
                .clk(clk),
                .enable(coverage_valid_read),
                .test_enable(scan_enable),
                .gated_clk(capture_clk)
            );

            always @(posedge capture_clk)
                capture[24*slice +: 24] <= coverage_read_data[24*slice +: 24];
        end
    endgenerate

    // the lane's gate, one copy for the commands, one for each sum and one for each half
    // of each bank, so that no clock net below a gate spans the tracker
    localparam COMMAND = 0;
    localparam SUM = 1;
    localparam EVEN = 2;
    localparam ODD = 4;
    localparam SUM_ODD = 6;
    localparam GROUPS = 7;

    // copy of the gate that clocks each group
    localparam COPIES = 7;
    localparam [5*GROUPS-1:0] COPY_OF = {5'd6, 5'd5, 5'd4, 5'd3, 5'd2, 5'd1, 5'd0};

    wire [COPIES-1:0] copy_clk;
    wire [GROUPS-1:0] group_clk;

    genvar group;
    generate
        for (group = 0; group < COPIES; group = group + 1) begin : g_group
            clock_gate u_clock_gate (
                .clk(clk),
                .enable(clock_enable),
                .test_enable(test_mode),
                .gated_clk(copy_clk[group])
            );
        end
        for (group = 0; group < GROUPS; group = group + 1) begin : g_copy
            assign group_clk[group] = copy_clk[COPY_OF[5*group +: 5]];
        end
    endgenerate

    assign prep_counts = prep_bank ? bank_odd : bank_even;
    assign prep_sum = prep_bank ? sum_odd : sum_even;
    assign prep_ready = bank_ready[prep_bank] & (line_left == prep_left);

    // command decisions, one command in two cycles
    wire line_end = line_left ? (writeback_region == 8'd0) : (writeback_region == last_region);
    wire [7:0] next_region = line_left ? writeback_region - 8'd2 : writeback_region + 8'd2;
    wire next_exists = line_left ? (writeback_region >= 8'd2) : (writeback_region + 8'd2 <= last_region);

    wire issue_writeback = writeback_pending & !read_pending & !coverage_valid;
    wire issue_read = read_pending & !read_outstanding & !coverage_valid;
    // a written bank keeps its counts through the command cycle, which drives coverage_data
    reg command_halve;
    reg command_clear;
    wire halve_banks = command_halve;
    wire clear_bank = command_clear;
    wire command_bank = coverage_region[0];
    wire leave = loop_fire & loop_region_end;

    always @(posedge group_clk[COMMAND] or negedge rst_n) begin
        if (!rst_n) begin
            writeback_pending <= 1'b0;
            writeback_region <= 8'd0;
            read_pending <= 1'b0;
            read_region <= 8'd0;
            read_outstanding <= 1'b0;
            read_bank <= 1'b0;
            line_left <= 1'b0;
            line_top <= 1'b1;
            coverage_valid <= 1'b0;
            coverage_write <= 1'b0;
            coverage_region <= 8'd0;
            command_halve <= 1'b0;
            command_clear <= 1'b0;
        end else if (page_start) begin
            command_halve <= 1'b0;
            command_clear <= 1'b0;
            writeback_pending <= 1'b0;
            read_pending <= 1'b0;
            read_outstanding <= 1'b0;
            line_left <= 1'b0;
            line_top <= 1'b1;
            coverage_valid <= 1'b0;
        end else begin
            if (leave) begin
                writeback_pending <= 1'b1;
                writeback_region <= loop_region;
            end else if (issue_writeback) begin
                writeback_pending <= 1'b0;
            end

            command_halve <= issue_writeback & line_end;
            command_clear <= issue_writeback & !line_end & next_exists & line_top;
            if (halve_banks) begin
                line_left <= !line_left;
                line_top <= 1'b0;
            end

            if (issue_writeback & !line_end & next_exists & !line_top) begin
                read_pending <= 1'b1;
                read_region <= next_region;
            end else if (issue_read) begin
                read_pending <= 1'b0;
            end

            if (issue_read) begin
                read_outstanding <= 1'b1;
                read_bank <= read_region[0];
            end else if (capture_valid) begin
                read_outstanding <= 1'b0;
            end

            coverage_valid <= issue_writeback | issue_read;
            if (issue_writeback) begin
                coverage_write <= 1'b1;
                coverage_region <= writeback_region;
            end else if (issue_read) begin
                coverage_write <= 1'b0;
                coverage_region <= read_region;
            end
        end
    end

    assign coverage_data = command_bank ? bank_odd : bank_even;

    // bank contents and readiness
    function [47:0] bank_next;
        input [47:0] counts;
        input clear;
        input halve;
        input load;
        input increment;
        input [2:0] pass;
        input [47:0] loaded;
        reg [5:0] count;
        integer j;
        begin
            count = counts[6*pass +: 6];
            bank_next = counts;
            if (clear)
                bank_next = 48'd0;
            else if (halve)
                bank_next = halved(counts);
            else if (load)
                bank_next = halved(loaded);
            else if (increment & (count != 6'd63))
                for (j = 0; j < 8; j = j + 1)
                    if (pass == j)
                        bank_next[6*j +: 6] = count + 6'd1;
        end
    endfunction

    // the pass sum of each bank is kept beside its counts
    function [8:0] sum_next;
        input [8:0] sum;
        input [47:0] counts;
        input clear;
        input halve;
        input load;
        input increment;
        input [2:0] pass;
        input [8:0] loaded;
        reg [3:0] odd;
        reg [8:0] remainder;
        integer j;
        begin
            odd = 4'd0;
            for (j = 0; j < 8; j = j + 1)
                odd = odd + {3'd0, counts[6*j]};
            remainder = sum - {5'd0, odd};
            sum_next = sum;
            if (clear)
                sum_next = 9'd0;
            else if (halve)
                sum_next = {1'b0, remainder[8:1]};
            else if (load)
                sum_next = loaded;
            else if (increment & (counts[6*pass +: 6] != 6'd63))
                sum_next = sum + 9'd1;
        end
    endfunction

    wire [47:0] capture_halved = halved(capture);
    reg [8:0] capture_sum;
    integer pass_index;
    always @(*) begin
        capture_sum = 9'd0;
        for (pass_index = 0; pass_index < 8; pass_index = pass_index + 1)
            capture_sum = capture_sum + {3'd0, capture_halved[6*pass_index +: 6]};
    end

    wire increment = loop_fire & loop_drop;
    wire load_even = capture_valid & !read_bank;
    wire load_odd = capture_valid & read_bank;
    wire clear_even = page_start | (clear_bank & !command_bank);
    wire clear_odd = page_start | (clear_bank & command_bank);

    wire [47:0] even_next = bank_next(bank_even, clear_even, halve_banks, load_even, increment & !loop_region[0], loop_pass, capture);
    wire [47:0] odd_next = bank_next(bank_odd, clear_odd, halve_banks, load_odd, increment & loop_region[0], loop_pass, capture);

    generate
        for (slice = 0; slice < 2; slice = slice + 1) begin : g_bank
            always @(posedge group_clk[EVEN + slice])
                bank_even[24*slice +: 24] <= even_next[24*slice +: 24];

            always @(posedge group_clk[ODD + slice])
                bank_odd[24*slice +: 24] <= odd_next[24*slice +: 24];
        end
    endgenerate

    always @(posedge group_clk[SUM])
        sum_even <= sum_next(sum_even, bank_even, clear_even, halve_banks, load_even, increment & !loop_region[0], loop_pass, capture_sum);

    always @(posedge group_clk[SUM_ODD])
        sum_odd <= sum_next(sum_odd, bank_odd, clear_odd, halve_banks, load_odd, increment & loop_region[0], loop_pass, capture_sum);

    always @(posedge group_clk[SUM] or negedge rst_n) begin
        if (!rst_n) begin
            bank_ready <= 2'b11;
        end else begin
            if (clear_even | halve_banks | load_even)
                bank_ready[0] <= 1'b1;
            else if (leave & !loop_region[0])
                bank_ready[0] <= 1'b0;
            if (clear_odd | halve_banks | load_odd)
                bank_ready[1] <= 1'b1;
            else if (leave & loop_region[0])
                bank_ready[1] <= 1'b0;
        end
    end

    assign busy = writeback_pending | read_pending | coverage_valid | capture_valid;
    assign idle = !busy & !read_outstanding;

endmodule
