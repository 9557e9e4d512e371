module halftone_engine #(
    parameter LANES = 6
) (
    input  wire         clk_core,
    input  wire         clk_axi,
    input  wire         rst_core_n,
    input  wire         rst_axi_n,

    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire [0:0]   s_axis_tuser,

    output wire [63:0]  m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,
    output wire [2:0]   m_axis_tuser,

    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // one register stage each way between the west gap, the lanes and the east gap
    localparam PIXEL_HOPS = 1;
    localparam READY_HOPS = 1;
    localparam GROUP_HOPS = 1;
    localparam CREDIT_HOPS = 1;
    localparam IDLE_HOPS = 1;

    // margin and credits cover the round trips over those hops
    localparam PIX_DEPTH = 16;
    localparam PIX_MARGIN = 6;
    localparam CREDITS = 3;

    localparam PAIRS = (LANES + 1) / 2;

    // chains are stitched after synthesis
    assign scan_out = 8'd0;

    // resets
    wire rst_core_sync_n;
    wire rst_axi_sync_n;

    reset_sync u_reset_sync_core (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .test_mode(test_mode),
        .rst_sync_n(rst_core_sync_n)
    );

    reset_sync u_reset_sync_axi (
        .clk(clk_axi),
        .rst_n(rst_axi_n),
        .test_mode(test_mode),
        .rst_sync_n(rst_axi_sync_n)
    );

    // register file
    wire                core_running;
    wire [11:0]         cfg_width;
    wire [15:0]         cfg_height;
    wire [1:0]          cfg_passes;
    wire                cfg_bias_enable;
    wire [2:0]          cfg_bias_shift;
    wire [2:0]          cfg_first_ink;
    wire [LANES-1:0]    cfg_lane_enable;
    wire [LANES*24-1:0] cfg_thresholds;
    wire [LANES*24-1:0] cfg_levels;
    wire [LANES*6-1:0]  cfg_offset_x;
    wire [LANES*6-1:0]  cfg_offset_y;
    wire                page_active;
    wire                frame_error;
    wire                frame_error_clear;
    wire                page_done;
    wire [15:0]         page_count;
    wire                page_done_clear;
    wire                status_reset;
    wire                host_mask_request;
    wire                host_mask_write;
    wire [7:0]          host_mask_word;
    wire                host_mask_half;
    wire [31:0]         host_mask_write_data;
    wire [3:0]          host_mask_write_bytes;
    wire                host_mask_acknowledge;
    wire                host_mask_error;
    wire [31:0]         host_mask_read_data;

    register_file #(.LANES(LANES)) u_register_file (
        .clk(clk_axi),
        .rst_n(rst_axi_sync_n),
        .scan_enable(scan_en),
        .core_reset_n(core_running),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .page_active(page_active),
        .frame_error(frame_error),
        .page_done(page_done),
        .page_count(page_count),
        .frame_error_clear(frame_error_clear),
        .page_done_clear(page_done_clear),
        .status_reset(status_reset),
        .cfg_width(cfg_width),
        .cfg_height(cfg_height),
        .cfg_passes(cfg_passes),
        .cfg_bias_enable(cfg_bias_enable),
        .cfg_bias_shift(cfg_bias_shift),
        .cfg_first_ink(cfg_first_ink),
        .cfg_lane_enable(cfg_lane_enable),
        .cfg_thresholds(cfg_thresholds),
        .cfg_levels(cfg_levels),
        .cfg_offset_x(cfg_offset_x),
        .cfg_offset_y(cfg_offset_y),
        .mask_request(host_mask_request),
        .mask_write(host_mask_write),
        .mask_word(host_mask_word),
        .mask_half(host_mask_half),
        .mask_write_data(host_mask_write_data),
        .mask_write_bytes(host_mask_write_bytes),
        .mask_acknowledge(host_mask_acknowledge),
        .mask_error(host_mask_error),
        .mask_read_data(host_mask_read_data)
    );

    // stream unpacker
    wire                mask_write_pending;
    wire [LANES-1:0]    lane_ready_seen;
    wire [LANES-1:0]    lane_idle_seen;
    wire                packer_idle;
    wire                packer_idle_seen;
    wire                page_start;
    wire [LANES-1:0]    lane_enable;
    wire [2:0]          first_ink;
    wire [LANES-1:0]    pix_valid;
    wire [LANES*8-1:0]  pix_value;

    stream_unpacker #(.LANES(LANES)) u_stream_unpacker (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .test_mode(test_mode),
        .scan_enable(scan_en),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .cfg_width(cfg_width),
        .cfg_height(cfg_height),
        .cfg_first_ink(cfg_first_ink),
        .cfg_lane_enable(cfg_lane_enable),
        .frame_error_clear(frame_error_clear),
        .page_done_clear(page_done_clear),
        .status_reset(status_reset),
        .frame_error(frame_error),
        .page_done(page_done),
        .page_count(page_count),
        .page_active(page_active),
        .mask_write_pending(mask_write_pending),
        .lane_ready(lane_ready_seen),
        .lane_idle(lane_idle_seen),
        .packer_idle(packer_idle_seen),
        .page_start(page_start),
        .lane_enable(lane_enable),
        .first_ink(first_ink),
        .pix_valid(pix_valid),
        .pix_value(pix_value)
    );

    hop_register #(.WIDTH(1), .STAGES(IDLE_HOPS)) u_hop_packer_idle (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .in(packer_idle),
        .out(packer_idle_seen)
    );

    // mask reader
    wire [LANES-1:0]    mask_request;
    wire [LANES*8-1:0]  mask_address;
    wire [LANES-1:0]    mask_grant;
    wire [LANES-1:0]    mask_valid;
    wire [63:0]         mask_data;

    mask_reader #(.LANES(LANES)) u_mask_reader (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .scan_enable(scan_en),
        .lane_request(mask_request),
        .lane_address(mask_address),
        .lane_grant(mask_grant),
        .lane_valid(mask_valid),
        .mask_data(mask_data),
        .page_active(page_active),
        .mask_write_pending(mask_write_pending),
        .core_running(core_running),
        .mask_request(host_mask_request),
        .mask_write(host_mask_write),
        .mask_word(host_mask_word),
        .mask_half(host_mask_half),
        .mask_write_data(host_mask_write_data),
        .mask_write_bytes(host_mask_write_bytes),
        .mask_acknowledge(host_mask_acknowledge),
        .mask_error(host_mask_error),
        .mask_read_data(host_mask_read_data)
    );

    // lanes
    wire [LANES-1:0]    group_valid;
    wire [LANES*16-1:0] group_codes;
    wire [LANES*3-1:0]  group_count;
    wire [LANES-1:0]    group_last;
    wire [LANES-1:0]    group_credit;
    wire [PAIRS*2-1:0]  coverage_valid;
    wire [PAIRS*2-1:0]  coverage_write;
    wire [PAIRS*16-1:0] coverage_region;
    wire [PAIRS*96-1:0] coverage_data;
    wire [PAIRS*2-1:0]  coverage_valid_read;
    wire [PAIRS*96-1:0] coverage_read_data;

    genvar j;
    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_lane
            wire       lane_pix_valid;
            wire [7:0] lane_pix_value;
            wire       lane_pix_ready;
            wire       lane_idle;
            wire       lane_group_valid;
            wire [15:0] lane_group_codes;
            wire [2:0] lane_group_count;
            wire       lane_group_last;
            wire       lane_group_credit;

            hop_register #(.WIDTH(9), .STAGES(PIXEL_HOPS)) u_hop_pixel (
                .clk(clk_core),
                .rst_n(rst_core_sync_n),
                .in({pix_valid[j], pix_value[8*j +: 8]}),
                .out({lane_pix_valid, lane_pix_value})
            );

            hop_register #(.WIDTH(2), .STAGES(READY_HOPS)) u_hop_ready (
                .clk(clk_core),
                .rst_n(rst_core_sync_n),
                .in({lane_pix_ready, lane_idle}),
                .out({lane_ready_seen[j], lane_idle_seen[j]})
            );

            hop_register #(.WIDTH(21), .STAGES(GROUP_HOPS)) u_hop_group (
                .clk(clk_core),
                .rst_n(rst_core_sync_n),
                .in({lane_group_valid, lane_group_last, lane_group_count, lane_group_codes}),
                .out({group_valid[j], group_last[j], group_count[3*j +: 3], group_codes[16*j +: 16]})
            );

            hop_register #(.WIDTH(1), .STAGES(CREDIT_HOPS)) u_hop_credit (
                .clk(clk_core),
                .rst_n(rst_core_sync_n),
                .in(group_credit[j]),
                .out(lane_group_credit)
            );

            halftone_lane #(
                .CREDITS(CREDITS),
                .PIX_DEPTH(PIX_DEPTH),
                .PIX_MARGIN(PIX_MARGIN)
            ) u_lane (
                .clk(clk_core),
                .rst_n(rst_core_sync_n),
                .test_mode(test_mode),
                .scan_enable(scan_en),
                .page_start(page_start),
                .lane_enable(lane_enable[j]),
                .cfg_width(cfg_width),
                .cfg_passes(cfg_passes),
                .cfg_bias_enable(cfg_bias_enable),
                .cfg_bias_shift(cfg_bias_shift),
                .cfg_thresholds(cfg_thresholds[24*j +: 24]),
                .cfg_levels(cfg_levels[24*j +: 24]),
                .cfg_offset_x(cfg_offset_x[6*j +: 6]),
                .cfg_offset_y(cfg_offset_y[6*j +: 6]),
                .pix_valid(lane_pix_valid),
                .pix_value(lane_pix_value),
                .pix_ready(lane_pix_ready),
                .group_valid(lane_group_valid),
                .group_codes(lane_group_codes),
                .group_count(lane_group_count),
                .group_last(lane_group_last),
                .group_credit(lane_group_credit),
                .lane_idle(lane_idle),
                .mask_request(mask_request[j]),
                .mask_address(mask_address[8*j +: 8]),
                .mask_grant(mask_grant[j]),
                .mask_valid(mask_valid[j]),
                .mask_data(mask_data),
                .coverage_valid(coverage_valid[j]),
                .coverage_write(coverage_write[j]),
                .coverage_region(coverage_region[8*j +: 8]),
                .coverage_data(coverage_data[48*j +: 48]),
                .coverage_valid_read(coverage_valid_read[j]),
                .coverage_read_data(coverage_read_data[48*j +: 48])
            );
        end

        // an odd lane count leaves the last store half used
        if (LANES < PAIRS * 2) begin : g_unused_half
            assign coverage_valid[PAIRS*2-1] = 1'b0;
            assign coverage_write[PAIRS*2-1] = 1'b0;
            assign coverage_region[PAIRS*16-1 -: 8] = 8'd0;
            assign coverage_data[PAIRS*96-1 -: 48] = 48'd0;
        end
    endgenerate

    // coverage stores, lane 3 reaches its store through the east gap
    genvar a;
    generate
        for (a = 0; a < PAIRS; a = a + 1) begin : g_pair
            coverage_port #(
                .FIRST_HOPS(0),
                .SECOND_HOPS(a == 1 ? 1 : 0)
            ) u_coverage_port (
                .clk(clk_core),
                .rst_n(rst_core_sync_n),
                .scan_enable(scan_en),
                .command_valid(coverage_valid[2*a +: 2]),
                .command_write(coverage_write[2*a +: 2]),
                .command_region(coverage_region[16*a +: 16]),
                .command_data(coverage_data[96*a +: 96]),
                .read_valid(coverage_valid_read[2*a +: 2]),
                .read_data(coverage_read_data[96*a +: 96])
            );
        end
    endgenerate

    // plane packer
    plane_packer #(
        .LANES(LANES),
        .CREDITS(CREDITS)
    ) u_plane_packer (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .test_mode(test_mode),
        .scan_enable(scan_en),
        .page_active(page_active),
        .first_ink(first_ink),
        .group_valid(group_valid),
        .group_codes(group_codes),
        .group_count(group_count),
        .group_last(group_last),
        .group_credit(group_credit),
        .packer_idle(packer_idle),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tuser(m_axis_tuser)
    );

endmodule
