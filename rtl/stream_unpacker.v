module stream_unpacker #(
    parameter LANES = 6
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_mode,
    input  wire               scan_enable,

    input  wire [127:0]       s_axis_tdata,
    input  wire               s_axis_tvalid,
    output reg                s_axis_tready,
    input  wire               s_axis_tlast,
    input  wire [0:0]         s_axis_tuser,

    input  wire [11:0]        cfg_width,
    input  wire [15:0]        cfg_height,
    input  wire [2:0]         cfg_first_ink,
    input  wire [LANES-1:0]   cfg_lane_enable,

    input  wire               frame_error_clear,
    input  wire               page_done_clear,
    input  wire               status_reset,
    output reg                frame_error,
    output reg                page_done,
    output reg  [15:0]        page_count,
    output reg                page_active,
    input  wire               mask_write_pending,

    input  wire [LANES-1:0]   lane_ready,
    input  wire [LANES-1:0]   lane_idle,
    input  wire               packer_idle,

    output reg                page_start,
    output wire [LANES-1:0]   lane_enable,
    output reg  [2:0]         first_ink,
    output reg  [LANES-1:0]   pix_valid,
    output reg  [LANES*8-1:0] pix_value
);

    localparam SETTLE_CYCLES = 4'd15;

    // input register, on the free-running clock so that no beat is lost
    reg        in_valid;
    reg [95:0] in_data;
    reg        in_last;
    reg        in_user;

    // work register and page state, on the gated clock
    reg        work_valid;
    reg [95:0] work_data;
    reg        work_last;
    reg        work_first;
    reg        work_half;
    reg        page_open;
    reg [10:0] column;
    reg [15:0] line;
    reg [10:0] last_column;
    reg [15:0] last_line;
    reg [LANES-1:0] lane_enabled;
    reg [3:0]  settle;

    // one copy of the unit gate for each region of its registers: the data side by the
    // input, the control, the valid bits of lanes 0 to 2, and the work data's gates
    localparam DATA_SIDE = 0;
    localparam CONTROL = 1;
    localparam LOW_LANES = 2;
    localparam WORK_GATES = 3;
    localparam REGIONS = 4;

    wire [REGIONS-1:0] gated_clk;

    genvar region;
    generate
        for (region = 0; region < REGIONS; region = region + 1) begin : g_region
            clock_gate u_clock_gate (
                .clk(clk),
                .enable(page_active | in_valid | work_valid),
                .test_enable(test_mode),
                .gated_clk(gated_clk[region])
            );
        end
    endgenerate

    // pixel delivery
    wire all_ready = &(lane_ready | ~lane_enabled);
    wire send = work_valid & ~work_first & ~page_start & all_ready;
    wire work_free = ~work_valid | (send & work_half);

    // framing of the beat leaving the input register
    wire take = in_valid & work_free;
    wire opening = take & ~page_open & in_user;
    wire dropped = take & ~page_open & ~in_user;
    wire in_page = take & page_open;

    // the first beat is counted once the page's width and height are sampled
    wire        counting = in_page | page_start;
    wire        count_last = page_start ? work_last : in_last;
    wire [10:0] count_column = page_start ? 11'd0 : column;
    wire [15:0] count_line = page_start ? 16'd0 : line;
    wire [10:0] count_last_column = page_start ? cfg_width[11:1] - 11'd1 : last_column;
    wire [15:0] count_last_line = page_start ? cfg_height - 16'd1 : last_line;
    wire        line_end = count_column == count_last_column;
    wire        page_end = line_end & (count_line == count_last_line);

    wire framing_fault = dropped | (in_page & in_user) | (counting & (count_last != line_end));

    wire drained = settle == SETTLE_CYCLES;
    wire release_page = work_valid & work_first & ~page_start & drained & ~mask_write_pending;
    wire work_first_next = work_first ? ~release_page : opening;

    // input register and handshake
    // ready falls after every open cycle, which still takes a beat every two cycles
    // and keeps the valid input away from any logic ahead of its register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            if (s_axis_tready)
                in_valid <= s_axis_tvalid;
            else if (take)
                in_valid <= 1'b0;
            s_axis_tready <= ~s_axis_tready & (~in_valid | take) & ~work_first_next;
        end
    end

    // the beat's fields load in every open cycle, valid or not
    // the gate also passes edges in reset, so that a bank with a reset value takes it
    // at a clock edge even where the reset is held from time zero and shows no edge
    genvar slice;
    generate
        for (slice = 0; slice < 2; slice = slice + 1) begin : g_input
            wire input_clk;

            clock_gate u_input_gate (
                .clk(clk),
                .enable(s_axis_tready | !rst_n),
                .test_enable(scan_enable),
                .gated_clk(input_clk)
            );

            always @(posedge input_clk or negedge rst_n) begin
                if (!rst_n)
                    in_data[48*slice +: 48] <= 48'd0;
                else
                    in_data[48*slice +: 48] <= s_axis_tdata[48*slice +: 48];
            end
        end
    endgenerate

    wire input_flags_clk;

    clock_gate u_input_flags_gate (
        .clk(clk),
        .enable(s_axis_tready | !rst_n),
        .test_enable(scan_enable),
        .gated_clk(input_flags_clk)
    );

    always @(posedge input_flags_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_last <= 1'b0;
            in_user <= 1'b0;
        end else begin
            in_last <= s_axis_tlast;
            in_user <= s_axis_tuser[0];
        end
    end

    // a clear from the register file lasts two core cycles, so it acts only in the first
    reg frame_error_clear_seen;
    reg page_done_clear_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_error_clear_seen <= 1'b0;
            page_done_clear_seen <= 1'b0;
        end else begin
            frame_error_clear_seen <= frame_error_clear;
            page_done_clear_seen <= page_done_clear;
        end
    end

    wire frame_error_cleared = frame_error_clear & ~frame_error_clear_seen;
    wire page_done_cleared = page_done_clear & ~page_done_clear_seen;

    // sticky framing error, where a set wins over a clear in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_error <= 1'b0;
        else
            frame_error <= ~status_reset & (framing_fault | (frame_error & ~frame_error_cleared));
    end

    // work register
    always @(posedge gated_clk[CONTROL] or negedge rst_n) begin
        if (!rst_n) begin
            work_valid <= 1'b0;
            work_first <= 1'b0;
        end else begin
            if (opening | in_page)
                work_valid <= 1'b1;
            else if (send & work_half)
                work_valid <= 1'b0;
            work_first <= work_first_next;
        end
    end

    always @(posedge gated_clk[DATA_SIDE] or negedge rst_n) begin
        if (!rst_n)
            work_half <= 1'b0;
        else if (opening | in_page)
            work_half <= 1'b0;
        else if (send)
            work_half <= ~work_half;
    end

    generate
        for (slice = 0; slice < 2; slice = slice + 1) begin : g_work
            wire work_clk;

            clock_gate u_work_gate (
                .clk(gated_clk[WORK_GATES]),
                .enable(opening | in_page | !rst_n),
                .test_enable(scan_enable),
                .gated_clk(work_clk)
            );

            always @(posedge work_clk or negedge rst_n) begin
                if (!rst_n)
                    work_data[48*slice +: 48] <= 48'd0;
                else
                    work_data[48*slice +: 48] <= in_data[48*slice +: 48];
            end
        end
    endgenerate

    wire work_last_clk;

    clock_gate u_work_last_gate (
        .clk(gated_clk[WORK_GATES]),
        .enable(opening | in_page | !rst_n),
        .test_enable(scan_enable),
        .gated_clk(work_last_clk)
    );

    always @(posedge work_last_clk or negedge rst_n) begin
        if (!rst_n)
            work_last <= 1'b0;
        else
            work_last <= in_last;
    end

    // page and line counts
    always @(posedge gated_clk[CONTROL] or negedge rst_n) begin
        if (!rst_n) begin
            page_open <= 1'b0;
            column <= 11'd0;
            line <= 16'd0;
        end else begin
            if (opening)
                page_open <= 1'b1;
            else if (counting & page_end)
                page_open <= 1'b0;
            if (counting) begin
                column <= line_end ? 11'd0 : count_column + 11'd1;
                line <= line_end ? count_line + 16'd1 : count_line;
            end
        end
    end

    // page start, configuration sampled in the same cycle as in every lane
    always @(posedge gated_clk[CONTROL] or negedge rst_n) begin
        if (!rst_n)
            page_start <= 1'b0;
        else
            page_start <= release_page;
    end

    wire limit_clk;
    wire configuration_clk;

    clock_gate u_limit_gate (
        .clk(gated_clk[CONTROL]),
        .enable(page_start | !rst_n),
        .test_enable(scan_enable),
        .gated_clk(limit_clk)
    );

    clock_gate u_configuration_gate (
        .clk(gated_clk[LOW_LANES]),
        .enable(page_start | !rst_n),
        .test_enable(scan_enable),
        .gated_clk(configuration_clk)
    );

    always @(posedge limit_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_column <= 11'd0;
            last_line <= 16'd0;
        end else begin
            last_column <= cfg_width[11:1] - 11'd1;
            last_line <= cfg_height - 16'd1;
        end
    end

    always @(posedge configuration_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_enabled <= {LANES{1'b0}};
            first_ink <= 3'd0;
        end else begin
            lane_enabled <= cfg_lane_enable;
            first_ink <= cfg_first_ink;
        end
    end

    assign lane_enable = cfg_lane_enable;

    // drain, every lane and the packer idle for a while after the last pixel
    always @(posedge gated_clk[CONTROL] or negedge rst_n) begin
        if (!rst_n)
            settle <= 4'd0;
        else if ((send & |lane_enabled) | ~&lane_idle | ~packer_idle)
            settle <= 4'd0;
        else if (~drained)
            settle <= settle + 4'd1;
    end

    always @(posedge gated_clk[CONTROL] or negedge rst_n) begin
        if (!rst_n)
            page_active <= 1'b0;
        else if (opening)
            page_active <= 1'b1;
        else if (~page_open & ~work_valid & drained)
            page_active <= 1'b0;
    end

    // a started page ends once it has drained, also where the next page's first beat
    // already waits and PAGE_ACTIVE stays high
    reg page_started;
    wire page_finished = page_started & drained & (work_first | (~work_valid & ~page_open));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            page_started <= 1'b0;
        else if (page_start)
            page_started <= 1'b1;
        else if (page_finished)
            page_started <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            page_count <= 16'd0;
        else if (page_finished)
            page_count <= page_count + 16'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            page_done <= 1'b0;
        else
            page_done <= ~status_reset & (page_finished | (page_done & ~page_done_cleared));
    end

    // pixels to the lanes, lane j takes ink first_ink + j
    wire [127:0] work_bytes = {32'd0, work_data};

    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_pixel
            wire [2:0] lane_ink = first_ink + g;
            wire [3:0] byte_index = (work_half ? 4'd6 : 4'd0) + {1'b0, lane_ink};

            always @(posedge gated_clk[g < 3 ? LOW_LANES : CONTROL] or negedge rst_n) begin
                if (!rst_n)
                    pix_valid[g] <= 1'b0;
                else
                    pix_valid[g] <= send & lane_enabled[g];
            end

            always @(posedge gated_clk[DATA_SIDE] or negedge rst_n) begin
                if (!rst_n)
                    pix_value[8*g +: 8] <= 8'd0;
                else if (send)
                    pix_value[8*g +: 8] <= work_bytes[8*byte_index +: 8];
            end
        end
    endgenerate

endmodule
