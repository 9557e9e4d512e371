module halftone_lane #(
    parameter CREDITS = 4,
    parameter PIX_DEPTH = 16,
    parameter PIX_MARGIN = 6
) (
    input clk,
    input rst_n,
    input test_mode,
    input scan_enable,
    input page_start,
    input lane_enable,
    input [11:0] cfg_width,
    input [1:0] cfg_passes,
    input cfg_bias_enable,
    input [2:0] cfg_bias_shift,
    input [23:0] cfg_thresholds,
    input [23:0] cfg_levels,
    input [5:0] cfg_offset_x,
    input [5:0] cfg_offset_y,
    input pix_valid,
    input [7:0] pix_value,
    output pix_ready,
    output reg lane_idle,
    output group_valid,
    output [15:0] group_codes,
    output [2:0] group_count,
    output group_last,
    input group_credit,
    output mask_request,
    output [7:0] mask_address,
    input mask_grant,
    input mask_valid,
    input [63:0] mask_data,
    output coverage_valid,
    output coverage_write,
    output [7:0] coverage_region,
    output [47:0] coverage_data,
    input coverage_valid_read,
    input [47:0] coverage_read_data
);

    // three words cover a one-column segment at each side of a turnaround
    localparam MASK_DEPTH = 3;

    wire clock_enable;
    wire fifo_clk;
    wire grouper_clk;

    // page configuration, sampled at page start
    reg active;
    reg [11:0] last_column;
    reg [1:0] page_passes;
    reg [2:0] page_shift;
    reg page_bias;
    reg [5:0] page_offset_x;
    reg [5:0] page_offset_y;
    reg [23:0] page_thresholds;
    reg [23:0] page_levels;

    // The lane's gate has a copy for each unit's registers, so that no clock net below a
    // gate spans the lane. Each part of the page configuration keeps its own gate below
    // the copy.
    localparam FIFO = 0;
    localparam GROUPER = 1;
    localparam PAGE = 2;
    localparam PARTS = 5;
    localparam GROUPS = PAGE + PARTS;

    // copy of the gate that clocks each group, groups sharing a copy where their
    // registers lie within 180 um of each other in every lane
    localparam COPIES = 5;
    localparam [5*GROUPS-1:0] COPY_OF = {5'd3, 5'd2, 5'd4, 5'd3, 5'd2, 5'd1, 5'd0};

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

    assign fifo_clk = group_clk[FIFO];
    assign grouper_clk = group_clk[GROUPER];

    wire [PARTS-1:0] configuration_clk;

    // the gates also pass edges in reset, so that a bank with a reset value takes it
    // at a clock edge even where the reset is held from time zero and shows no edge
    generate
        for (group = 0; group < PARTS; group = group + 1) begin : g_configuration
            clock_gate u_configuration_gate (
                .clk(group_clk[PAGE + group]),
                .enable(page_start | !rst_n),
                .test_enable(scan_enable),
                .gated_clk(configuration_clk[group])
            );
        end
    endgenerate

    always @(posedge configuration_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            last_column <= 12'd0;
        end else begin
            active <= lane_enable;
            last_column <= cfg_width - 12'd1;
        end
    end

    always @(posedge configuration_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            page_passes <= 2'd0;
            page_shift <= 3'd0;
            page_bias <= 1'b0;
        end else begin
            page_passes <= cfg_passes;
            page_shift <= cfg_bias_shift;
            page_bias <= cfg_bias_enable;
        end
    end

    always @(posedge configuration_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            page_offset_x <= 6'd0;
            page_offset_y <= 6'd0;
        end else begin
            page_offset_x <= cfg_offset_x;
            page_offset_y <= cfg_offset_y;
        end
    end

    always @(posedge configuration_clk[1])
        page_thresholds <= cfg_thresholds;

    always @(posedge configuration_clk[2])
        page_levels <= cfg_levels;

    wire [2:0] pass_mask = {page_passes == 2'd3, page_passes[1], page_passes != 2'd0};

    // pixel fifo
    wire pixel_empty;
    wire [7:0] pixel;
    wire pixel_take;

    pixel_fifo #(
        .DEPTH(PIX_DEPTH),
        .MARGIN(PIX_MARGIN)
    ) u_pixel_fifo (
        .clk(clk),
        .gated_clk(fifo_clk),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .push(pix_valid),
        .push_data(pix_value),
        .pop(pixel_take),
        .head(pixel),
        .empty(pixel_empty),
        .ready(pix_ready)
    );

    // mask words
    wire mask_available;
    wire [47:0] mask_passes;
    wire mask_take;
    wire mask_quiet;

    mask_buffer #(
        .DEPTH(MASK_DEPTH)
    ) u_mask_buffer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .page_start(page_start),
        .active(active),
        .last_column(last_column),
        .offset_x(page_offset_x),
        .offset_y(page_offset_y),
        .take(mask_take),
        .head_valid(mask_available),
        .head_passes(mask_passes),
        .mask_request(mask_request),
        .mask_address(mask_address),
        .mask_grant(mask_grant),
        .mask_valid(mask_valid),
        .mask_data(mask_data),
        .quiet(mask_quiet)
    );

    // quantizer with its error line
    wire [2:0] prep_pass;
    wire [32:0] threshold_gaps;
    wire prep_region_start;
    wire prep_bank;
    wire prep_left;
    wire prep_ready;
    wire pending;
    wire counted_plain;
    wire counted_drop;
    wire previous_counted;
    wire [29:0] plain_limits;
    wire [29:0] drop_limits;
    wire loop_fire;
    wire loop_drop;
    wire [2:0] loop_pass;
    wire [7:0] loop_region;
    wire loop_region_end;
    wire writeback_pending;
    wire code_room;
    wire code_valid;
    wire [1:0] code;
    wire code_last;
    wire sram_enable;
    wire sram_write;
    wire [8:0] sram_address;
    wire [59:0] sram_write_data;
    wire [63:0] sram_read_data;
    wire quantizer_busy;
    wire quantizer_idle;

    error_quantizer u_quantizer (
        .clk(clk),
        .clock_enable(clock_enable),
        .test_mode(test_mode),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .page_start(page_start),
        .last_column(last_column),
        .offset_x(page_offset_x[3:0]),
        .pass_mask(pass_mask),
        .thresholds(page_thresholds),
        .levels(page_levels),
        .pixel_available(!pixel_empty),
        .pixel(pixel),
        .pixel_take(pixel_take),
        .mask_available(mask_available),
        .mask_passes(mask_passes),
        .mask_take(mask_take),
        .prep_pass(prep_pass),
        .threshold_gaps(threshold_gaps),
        .prep_region_start(prep_region_start),
        .prep_bank(prep_bank),
        .prep_left(prep_left),
        .prep_ready(prep_ready),
        .pending(pending),
        .counted_plain(counted_plain),
        .counted_drop(counted_drop),
        .previous_counted(previous_counted),
        .plain_limits(plain_limits),
        .drop_limits(drop_limits),
        .loop_fire(loop_fire),
        .loop_drop(loop_drop),
        .loop_pass(loop_pass),
        .loop_region(loop_region),
        .loop_region_end(loop_region_end),
        .writeback_pending(writeback_pending),
        .code_room(code_room),
        .code_valid(code_valid),
        .code(code),
        .code_last(code_last),
        .sram_enable(sram_enable),
        .sram_write(sram_write),
        .sram_address(sram_address),
        .sram_write_data(sram_write_data),
        .sram_read_data(sram_read_data[59:0]),
        .busy(quantizer_busy),
        .idle(quantizer_idle)
    );

    sram_512x64 u_error_line (
        .clk(clk),
        .enable(sram_enable),
        .write(sram_write),
        .address(sram_address),
        .write_data({4'd0, sram_write_data}),
        .write_bytes(8'hff),
        .read_data(sram_read_data)
    );

    // bias and coverage
    wire [47:0] prep_counts;
    wire [8:0] prep_sum;
    wire tracker_busy;
    wire tracker_idle;

    bias_unit u_bias_unit (
        .counts(prep_counts),
        .sum(prep_sum),
        .pass(prep_pass),
        .previous_pass(loop_pass),
        .previous_counted(previous_counted),
        .passes(page_passes),
        .shift(page_shift),
        .enable(page_bias),
        .threshold_gaps(threshold_gaps),
        .first_in_region(prep_region_start),
        .previous_in_loop(loop_fire),
        .pending(pending),
        .counted_plain(counted_plain),
        .counted_drop(counted_drop),
        .plain_limits(plain_limits),
        .drop_limits(drop_limits)
    );

    coverage_tracker u_coverage_tracker (
        .clk(clk),
        .clock_enable(clock_enable),
        .test_mode(test_mode),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .page_start(page_start),
        .last_region(last_column[11:4]),
        .prep_bank(prep_bank),
        .prep_left(prep_left),
        .prep_ready(prep_ready),
        .prep_counts(prep_counts),
        .prep_sum(prep_sum),
        .loop_fire(loop_fire),
        .loop_drop(loop_drop),
        .loop_pass(loop_pass),
        .loop_region(loop_region),
        .loop_region_end(loop_region_end),
        .writeback_pending(writeback_pending),
        .coverage_valid(coverage_valid),
        .coverage_write(coverage_write),
        .coverage_region(coverage_region),
        .coverage_data(coverage_data),
        .coverage_valid_read(coverage_valid_read),
        .coverage_read_data(coverage_read_data),
        .busy(tracker_busy),
        .idle(tracker_idle)
    );

    // code groups toward the packer
    wire grouper_busy;
    wire grouper_idle;

    code_grouper #(
        .CREDITS(CREDITS)
    ) u_code_grouper (
        .clk(clk),
        .gated_clk(grouper_clk),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .code_valid(code_valid),
        .code(code),
        .code_last(code_last),
        .room(code_room),
        .group_valid(group_valid),
        .group_codes(group_codes),
        .group_count(group_count),
        .group_last(group_last),
        .group_credit(group_credit),
        .busy(grouper_busy),
        .idle(grouper_idle)
    );

    // the gate closes only with the fifo empty and nothing pending
    assign clock_enable = page_start | !pixel_empty | quantizer_busy | tracker_busy | grouper_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lane_idle <= 1'b1;
        else
            lane_idle <= !pix_valid & pixel_empty & quantizer_idle & tracker_idle & grouper_idle & mask_quiet;
    end

endmodule
