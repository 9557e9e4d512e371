module register_file #(
    parameter LANES = 6
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_enable,
    input  wire               core_reset_n,

    input  wire [11:0]        s_axi_awaddr,
    input  wire               s_axi_awvalid,
    output reg                s_axi_awready,
    input  wire [31:0]        s_axi_wdata,
    input  wire [3:0]         s_axi_wstrb,
    input  wire               s_axi_wvalid,
    output reg                s_axi_wready,
    output reg  [1:0]         s_axi_bresp,
    output reg                s_axi_bvalid,
    input  wire               s_axi_bready,
    input  wire [11:0]        s_axi_araddr,
    input  wire               s_axi_arvalid,
    output reg                s_axi_arready,
    output reg  [31:0]        s_axi_rdata,
    output reg  [1:0]         s_axi_rresp,
    output reg                s_axi_rvalid,
    input  wire               s_axi_rready,

    input  wire               page_active,
    input  wire               frame_error,
    input  wire               page_done,
    input  wire [15:0]        page_count,
    output wire               frame_error_clear,
    output wire               page_done_clear,
    output wire               status_reset,

    output reg  [11:0]        cfg_width,
    output reg  [15:0]        cfg_height,
    output reg  [1:0]         cfg_passes,
    output reg                cfg_bias_enable,
    output reg  [2:0]         cfg_bias_shift,
    output wire [2:0]         cfg_first_ink,
    output reg  [LANES-1:0]   cfg_lane_enable,
    output reg  [LANES*24-1:0] cfg_thresholds,
    output reg  [LANES*24-1:0] cfg_levels,
    output reg  [LANES*6-1:0] cfg_offset_x,
    output reg  [LANES*6-1:0] cfg_offset_y,

    output reg                mask_request,
    output reg                mask_write,
    output reg  [7:0]         mask_word,
    output reg                mask_half,
    output reg  [31:0]        mask_write_data,
    output reg  [3:0]         mask_write_bytes,
    input  wire               mask_acknowledge,
    input  wire               mask_error,
    input  wire [31:0]        mask_read_data
);

    localparam OKAY = 2'b00;
    localparam SLVERR = 2'b10;
    localparam [31:0] IDENTITY = 32'h48540200 | LANES;

    integer i;

    // registers
    reg [5:0]  ink_enable;
    wire [2:0] first_ink;
    wire [143:0] thresholds;
    wire [143:0] levels;
    wire [35:0] offset_x;
    wire [35:0] offset_y;
    reg        clear_pulse;
    reg        done_clear_pulse;

    // address and data channels, each held until the access is answered
    reg        write_address_full;
    reg [11:0] write_address;
    reg        write_data_full;
    reg [31:0] write_data;
    reg [3:0]  write_strobes;
    reg        write_started;
    reg        read_address_full;
    reg [11:0] read_address;
    reg        read_started;

    wire write_accepted = s_axi_bvalid & s_axi_bready;
    wire read_accepted = s_axi_rvalid & s_axi_rready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            write_address_full <= 1'b0;
            write_address <= 12'd0;
            write_data_full <= 1'b0;
            write_data <= 32'd0;
            write_strobes <= 4'd0;
            read_address_full <= 1'b0;
            read_address <= 12'd0;
        end else begin
            // ready falls after each open cycle, so the valid inputs meet only their registers
            s_axi_awready <= ~s_axi_awready & ~write_address_full;
            s_axi_wready <= ~s_axi_wready & ~write_data_full;
            s_axi_arready <= ~s_axi_arready & ~read_address_full;

            if (s_axi_awready) begin
                write_address_full <= s_axi_awvalid;
                write_address <= s_axi_awaddr;
            end else if (write_accepted) begin
                write_address_full <= 1'b0;
            end

            if (s_axi_wready) begin
                write_data_full <= s_axi_wvalid;
                write_data <= s_axi_wdata;
                write_strobes <= s_axi_wstrb;
            end else if (write_accepted) begin
                write_data_full <= 1'b0;
            end

            if (s_axi_arready) begin
                read_address_full <= s_axi_arvalid;
                read_address <= s_axi_araddr;
            end else if (read_accepted) begin
                read_address_full <= 1'b0;
            end
        end
    end

    // choice of the next access, the write first
    wire core_in_reset = ~core_reset_n;
    wire mask_port_free = ~mask_request & ~mask_acknowledge;
    wire write_waiting = write_address_full & write_data_full & ~write_started;
    wire read_waiting = read_address_full & ~read_started;
    wire write_to_mask = write_address[11];
    wire read_to_mask = read_address[11];
    wire start_write = write_waiting & (~write_to_mask | core_in_reset | mask_port_free);
    wire start_read = read_waiting & ~write_waiting & (~read_to_mask | core_in_reset | mask_port_free);

    // the decode sees no core signal, so the core-to-axi paths stay short
    wire [11:0] address = write_waiting ? write_address : read_address;

    // register decode
    wire [9:0] word = address[11:2];
    wire [3:0] ink_slot = word[5:2];
    wire       ink_register = (word[9:6] == 4'b0001) & (ink_slot < 4'd6);

    wire [2:0] ink = ink_slot[2:0];
    reg        mapped;

    // selected ink's registers, zero for the unmapped slots 6 and 7
    reg [23:0] ink_thresholds;
    reg [23:0] ink_levels;
    reg [5:0]  ink_offset_x;
    reg [5:0]  ink_offset_y;
    integer    n;

    always @(*) begin
        ink_thresholds = 24'd0;
        ink_levels = 24'd0;
        ink_offset_x = 6'd0;
        ink_offset_y = 6'd0;
        for (n = 0; n < 6; n = n + 1) begin
            if (ink == n) begin
                ink_thresholds = thresholds[24*n +: 24];
                ink_levels = levels[24*n +: 24];
                ink_offset_x = offset_x[6*n +: 6];
                ink_offset_y = offset_y[6*n +: 6];
            end
        end
    end
    reg [31:0] current;

    always @(*) begin
        mapped = 1'b1;
        current = 32'd0;
        if (word[9:3] == 7'd0) begin
            case (word[2:0])
                3'd0: current = IDENTITY;
                3'd1: current = 32'd0;
                3'd2: current = {20'd0, cfg_width};
                3'd3: current = {16'd0, cfg_height};
                3'd4: current = {30'd0, cfg_passes};
                3'd5: current = {23'd0, cfg_bias_enable, 5'd0, cfg_bias_shift};
                3'd6: current = {26'd0, ink_enable};
                default: current = {29'd0, first_ink};
            endcase
        end else if (ink_register) begin
            case (word[1:0])
                2'd0: current = {8'd0, ink_thresholds};
                2'd1: current = {8'd0, ink_levels};
                2'd2: current = {18'd0, ink_offset_y, 2'd0, ink_offset_x};
                default: mapped = 1'b0;
            endcase
        end else if (word == 10'd8) begin
            // PAGE_COUNT, taken from the core beside STATUS
            current = 32'd0;
        end else begin
            mapped = 1'b0;
        end
    end

    // strobes merged before the checks
    wire [31:0] byte_mask = {{8{write_strobes[3]}}, {8{write_strobes[2]}}, {8{write_strobes[1]}}, {8{write_strobes[0]}}};
    wire [31:0] merged = (current & ~byte_mask) | (write_data & byte_mask);
    wire        width_bad = merged[0] | (merged[11:0] < 12'd2) | (merged[11:0] > 12'd3072);
    wire        height_bad = merged[15:0] == 16'd0;
    wire        identity = word == 10'd0;
    wire        status = word == 10'd1;
    wire        count = word == 10'd8;
    wire [31:0] status_word = {23'd0, frame_error, 5'd0, page_done, core_in_reset, page_active};
    wire [31:0] count_word = {16'd0, page_count};
    wire        refused = ~mapped | identity | count | (word == 10'd2 & width_bad) | (word == 10'd3 & height_bad);
    wire        write_register = write_waiting & ~write_to_mask;
    wire        write_allowed = write_register & ~refused;

    // one gate a register, open in the cycle of an allowed write to it
    wire [4:0] global_clk;
    genvar slot;
    generate
        for (slot = 0; slot < 5; slot = slot + 1) begin : g_global
            // the gate also passes edges in reset, so that a bank with a reset value takes it
            // at a clock edge even where the reset is held from time zero and shows no edge
            clock_gate u_register_gate (
                .clk(clk),
                .enable((write_allowed & (word == slot + 2)) | !rst_n),
                .test_enable(scan_enable),
                .gated_clk(global_clk[slot])
            );
        end
    endgenerate

    always @(posedge global_clk[0] or negedge rst_n) begin
        if (!rst_n)
            cfg_width <= 12'd3072;
        else
            cfg_width <= merged[11:0];
    end

    always @(posedge global_clk[1] or negedge rst_n) begin
        if (!rst_n)
            cfg_height <= 16'd1;
        else
            cfg_height <= merged[15:0];
    end

    always @(posedge global_clk[2] or negedge rst_n) begin
        if (!rst_n)
            cfg_passes <= 2'd0;
        else
            cfg_passes <= merged[1:0];
    end

    always @(posedge global_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            cfg_bias_shift <= 3'd0;
            cfg_bias_enable <= 1'b0;
        end else begin
            cfg_bias_shift <= merged[2:0];
            cfg_bias_enable <= merged[8];
        end
    end

    always @(posedge global_clk[4] or negedge rst_n) begin
        if (!rst_n)
            ink_enable <= 6'h3f;
        else
            ink_enable <= merged[5:0];
    end

    genvar index;
    generate
        for (index = 0; index < 6; index = index + 1) begin : g_ink
            wire [2:0] ink_clk;
            genvar kind;
            for (kind = 0; kind < 3; kind = kind + 1) begin : g_kind
                clock_gate u_register_gate (
                    .clk(clk),
                    .enable((write_allowed & ink_register & (word[1:0] == kind) & (ink == index)) | !rst_n),
                    .test_enable(scan_enable),
                    .gated_clk(ink_clk[kind])
                );
            end

            // the offsets lie apart, so the y offset has its own copy of kind 2's gate
            wire offset_y_clk;

            clock_gate u_offset_y_gate (
                .clk(clk),
                .enable((write_allowed & ink_register & (word[1:0] == 2) & (ink == index)) | !rst_n),
                .test_enable(scan_enable),
                .gated_clk(offset_y_clk)
            );

            reg [23:0] ink_thresholds_value;
            reg [23:0] ink_levels_value;
            reg [5:0]  ink_offset_x_value;
            reg [5:0]  ink_offset_y_value;

            always @(posedge ink_clk[0] or negedge rst_n) begin
                if (!rst_n)
                    ink_thresholds_value <= 24'hc08040;
                else
                    ink_thresholds_value <= merged[23:0];
            end

            always @(posedge ink_clk[1] or negedge rst_n) begin
                if (!rst_n)
                    ink_levels_value <= 24'hffaa55;
                else
                    ink_levels_value <= merged[23:0];
            end

            always @(posedge ink_clk[2] or negedge rst_n) begin
                if (!rst_n)
                    ink_offset_x_value <= 6'd0;
                else
                    ink_offset_x_value <= merged[5:0];
            end

            always @(posedge offset_y_clk or negedge rst_n) begin
                if (!rst_n)
                    ink_offset_y_value <= 6'd0;
                else
                    ink_offset_y_value <= merged[13:8];
            end

            assign thresholds[24*index +: 24] = ink_thresholds_value;
            assign levels[24*index +: 24] = ink_levels_value;
            assign offset_x[6*index +: 6] = ink_offset_x_value;
            assign offset_y[6*index +: 6] = ink_offset_y_value;
        end
    endgenerate

    // first ink of a sweep, fixed at 0 with six lanes
    generate
        if (LANES < 6) begin : g_first_ink
            reg [2:0] value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 3'd0;
                else if (write_allowed & word == 10'd7)
                    value <= merged[2:0];
            end

            assign first_ink = value;
        end else begin : g_no_first_ink
            assign first_ink = 3'd0;
        end
    endgenerate

    assign cfg_first_ink = first_ink;

    // status clears, one clk_axi cycle each; the unpacker takes them once and holds
    // both bits clear while this side is in reset
    wire status_write = write_register & (write_address[11:2] == 10'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pulse <= 1'b0;
            done_clear_pulse <= 1'b0;
        end else begin
            clear_pulse <= write_allowed & status & merged[8];
            done_clear_pulse <= status_write & write_strobes[0] & write_data[2];
        end
    end

    assign frame_error_clear = clear_pulse;
    assign page_done_clear = done_clear_pulse;
    assign status_reset = ~rst_n;

    // configuration of each lane's ink
    reg [2:0] lane_ink;

    always @(*) begin
        for (i = 0; i < LANES; i = i + 1) begin
            lane_ink = first_ink + i[2:0];
            cfg_lane_enable[i] = 1'b0;
            cfg_thresholds[24*i +: 24] = 24'd0;
            cfg_levels[24*i +: 24] = 24'd0;
            cfg_offset_x[6*i +: 6] = 6'd0;
            cfg_offset_y[6*i +: 6] = 6'd0;
            if (lane_ink < 3'd6) begin
                cfg_lane_enable[i] = ink_enable[lane_ink];
                cfg_thresholds[24*i +: 24] = thresholds[24*lane_ink +: 24];
                cfg_levels[24*i +: 24] = levels[24*lane_ink +: 24];
                cfg_offset_x[6*i +: 6] = offset_x[6*lane_ink +: 6];
                cfg_offset_y[6*i +: 6] = offset_y[6*lane_ink +: 6];
            end
        end
    end

    // mask port and responses
    wire mask_start_write = start_write & write_to_mask & ~core_in_reset;
    wire mask_start_read = start_read & read_to_mask & ~core_in_reset;
    wire mask_done = mask_request & mask_acknowledge;
    wire mask_abort = mask_request & ~mask_acknowledge & core_in_reset;
    wire mask_finish = mask_done | mask_abort;
    wire mask_finish_error = mask_abort | mask_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mask_request <= 1'b0;
        else if (mask_start_write | mask_start_read)
            mask_request <= 1'b1;
        else if (mask_finish)
            mask_request <= 1'b0;
    end

    // the word and the data lie apart, each on its own copy of the gate
    wire mask_address_clk;
    wire mask_data_clk;

    clock_gate u_mask_address_gate (
        .clk(clk),
        .enable(mask_start_write | mask_start_read | !rst_n),
        .test_enable(scan_enable),
        .gated_clk(mask_address_clk)
    );

    clock_gate u_mask_data_gate (
        .clk(clk),
        .enable(mask_start_write | mask_start_read | !rst_n),
        .test_enable(scan_enable),
        .gated_clk(mask_data_clk)
    );

    always @(posedge mask_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_write <= 1'b0;
            mask_word <= 8'd0;
            mask_half <= 1'b0;
        end else begin
            mask_write <= mask_start_write;
            mask_word <= address[10:3];
            mask_half <= address[2];
        end
    end

    always @(posedge mask_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_write_data <= 32'd0;
            mask_write_bytes <= 4'd0;
        end else begin
            mask_write_data <= write_data;
            mask_write_bytes <= write_strobes;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_started <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
        end else begin
            if (start_write)
                write_started <= 1'b1;
            else if (write_accepted)
                write_started <= 1'b0;

            if (start_write & (~write_to_mask | core_in_reset)) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= (write_to_mask | refused) ? SLVERR : OKAY;
            end else if (mask_finish & mask_write) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= mask_finish_error ? SLVERR : OKAY;
            end else if (write_accepted) begin
                s_axi_bvalid <= 1'b0;
            end
        end
    end

    wire answer_here = start_read & (~read_to_mask | core_in_reset);
    wire answer_mask = mask_finish & ~mask_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_started <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else begin
            if (start_read)
                read_started <= 1'b1;
            else if (read_accepted)
                read_started <= 1'b0;

            if (answer_here | answer_mask)
                s_axi_rvalid <= 1'b1;
            else if (read_accepted)
                s_axi_rvalid <= 1'b0;
        end
    end

    wire read_response_clk;

    clock_gate u_read_response_gate (
        .clk(clk),
        .enable(answer_here | answer_mask | !rst_n),
        .test_enable(scan_enable),
        .gated_clk(read_response_clk)
    );

    always @(posedge read_response_clk or negedge rst_n) begin
        if (!rst_n)
            s_axi_rresp <= OKAY;
        else if (answer_here)
            s_axi_rresp <= (read_to_mask | ~mapped) ? SLVERR : OKAY;
        else
            s_axi_rresp <= mask_finish_error ? SLVERR : OKAY;
    end

    wire [31:0] register_data = (read_to_mask | ~mapped) ? 32'd0 : (status ? status_word : (count ? count_word : current));
    wire [31:0] mask_data = mask_abort ? 32'd0 : mask_read_data;
    wire [31:0] read_data_next = answer_here ? register_data : mask_data;

    genvar slice;
    generate
        for (slice = 0; slice < 2; slice = slice + 1) begin : g_read_data
            wire read_data_clk;

            clock_gate u_read_data_gate (
                .clk(clk),
                .enable(answer_here | answer_mask | !rst_n),
                .test_enable(scan_enable),
                .gated_clk(read_data_clk)
            );

            always @(posedge read_data_clk or negedge rst_n) begin
                if (!rst_n)
                    s_axi_rdata[16*slice +: 16] <= 16'd0;
                else
                    s_axi_rdata[16*slice +: 16] <= read_data_next[16*slice +: 16];
            end
        end
    endgenerate

endmodule
