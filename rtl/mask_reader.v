module mask_reader #(
    parameter LANES = 6
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_enable,

    input  wire [LANES-1:0]   lane_request,
    input  wire [LANES*8-1:0] lane_address,
    output reg  [LANES-1:0]   lane_grant,
    output reg  [LANES-1:0]   lane_valid,
    output wire [63:0]        mask_data,

    input  wire               page_active,
    output reg                mask_write_pending,
    output reg                core_running,

    input  wire               mask_request,
    input  wire               mask_write,
    input  wire [7:0]         mask_word,
    input  wire               mask_half,
    input  wire [31:0]        mask_write_data,
    input  wire [3:0]         mask_write_bytes,
    output reg                mask_acknowledge,
    output reg                mask_error,
    output reg  [31:0]        mask_read_data
);

    integer j;

    // the register file reads the core reset from a register, not from the reset tree
    always @(posedge clk)
        core_running <= rst_n;

    // slot schedule
    reg [2:0] slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot <= 3'd0;
        else
            slot <= slot + 3'd1;
    end

    // lane request of this slot
    reg       lane_take;
    reg [7:0] lane_take_address;

    always @(*) begin
        lane_take = 1'b0;
        lane_take_address = 8'd0;
        for (j = 0; j < LANES; j = j + 1) begin
            if (slot == j[2:0]) begin
                lane_take = lane_request[j];
                lane_take_address = lane_address[8*j+7 -: 8];
            end
        end
    end

    // register-file request of this slot
    reg  host_busy;
    reg  host_cancelled;
    wire host_slot = (slot == 3'd6) | (slot == 3'd7);
    wire host_take = host_slot & mask_request & ~host_busy & ~mask_acknowledge;
    wire host_refuse = host_take & mask_write & page_active;
    wire host_access = host_take & ~host_refuse;

    // store inputs, all from registers
    reg        store_enable;
    reg        store_write;
    reg [7:0]  store_address;
    reg [63:0] store_write_data;
    reg [7:0]  store_write_bytes;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_enable <= 1'b0;
            store_write <= 1'b0;
            store_address <= 8'd0;
        end else begin
            store_enable <= lane_take | host_access;
            store_write <= host_access & mask_write;
            if (lane_take)
                store_address <= lane_take_address;
            else if (host_access)
                store_address <= mask_word;
        end
    end

    wire [63:0] write_data_next = {mask_write_data, mask_write_data};
    wire [7:0]  write_bytes_next = mask_half ? {mask_write_bytes, 4'd0} : {4'd0, mask_write_bytes};

    // one slice of the data and its two byte masks for each stretch of the store's pin edge
    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_write_data
            wire write_data_clk;

            // the gate also passes edges in reset, so that a bank with a reset value takes it
            // at a clock edge even where the reset is held from time zero and shows no edge
            clock_gate u_write_data_gate (
                .clk(clk),
                .enable((host_access & mask_write) | !rst_n),
                .test_enable(scan_enable),
                .gated_clk(write_data_clk)
            );

            always @(posedge write_data_clk or negedge rst_n) begin
                if (!rst_n) begin
                    store_write_data[16*slice +: 16] <= 16'd0;
                    store_write_bytes[2*slice +: 2] <= 2'd0;
                end else begin
                    store_write_data[16*slice +: 16] <= write_data_next[16*slice +: 16];
                    store_write_bytes[2*slice +: 2] <= write_bytes_next[2*slice +: 2];
                end
            end
        end
    endgenerate

    wire [63:0] store_read_data;

    sram_256x64 u_store (
        .clk(clk),
        .enable(store_enable),
        .write(store_write),
        .address(store_address),
        .write_data(store_write_data),
        .write_bytes(store_write_bytes),
        .read_data(store_read_data)
    );

    // access pipeline
    reg [LANES-1:0] lane_issued;
    reg             read_issued;
    reg             read_issued_store;
    reg [2:0]       host_stage;
    reg             host_refused;
    reg             host_reading;
    reg             host_half;
    reg [63:0]      capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_grant <= {LANES{1'b0}};
            lane_issued <= {LANES{1'b0}};
            lane_valid <= {LANES{1'b0}};
            read_issued <= 1'b0;
            read_issued_store <= 1'b0;
            host_stage <= 3'd0;
        end else begin
            for (j = 0; j < LANES; j = j + 1)
                lane_grant[j] <= lane_take & (slot == j[2:0]);
            lane_issued <= lane_grant;
            lane_valid <= lane_issued;
            read_issued <= lane_take | (host_access & ~mask_write);
            read_issued_store <= read_issued;
            host_stage <= {host_stage[1:0], host_take};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_refused <= 1'b0;
            host_reading <= 1'b0;
            host_half <= 1'b0;
        end else if (host_take) begin
            host_refused <= host_refuse;
            host_reading <= ~mask_write;
            host_half <= mask_half;
        end
    end

    // load only in the cycle after a read, because the sky130 macros drive x at other times
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_capture
            wire capture_clk;

            clock_gate u_capture_gate (
                .clk(clk),
                .enable(read_issued_store | !rst_n),
                .test_enable(scan_enable),
                .gated_clk(capture_clk)
            );

            always @(posedge capture_clk or negedge rst_n) begin
                if (!rst_n)
                    capture[16*slice +: 16] <= 16'd0;
                else
                    capture[16*slice +: 16] <= store_read_data[16*slice +: 16];
            end
        end
    endgenerate

    assign mask_data = capture;

    // write landing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mask_write_pending <= 1'b0;
        else
            mask_write_pending <= host_access & mask_write;
    end

    // four-phase answer to the register file
    wire host_done = host_stage[2];
    wire host_answer = host_done & mask_request & ~host_cancelled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_busy <= 1'b0;
            host_cancelled <= 1'b0;
            mask_acknowledge <= 1'b0;
            mask_error <= 1'b0;
        end else begin
            if (host_take)
                host_busy <= 1'b1;
            else if (host_done)
                host_busy <= 1'b0;

            // a request dropped during the access must never see its answer
            if (host_done)
                host_cancelled <= 1'b0;
            else if (host_busy & ~mask_request)
                host_cancelled <= 1'b1;

            if (host_answer)
                mask_acknowledge <= 1'b1;
            else if (~mask_request)
                mask_acknowledge <= 1'b0;

            if (host_answer)
                mask_error <= host_refused;
        end
    end

    wire read_data_clk;

    clock_gate u_read_data_gate (
        .clk(clk),
        .enable((host_answer & host_reading) | !rst_n),
        .test_enable(scan_enable),
        .gated_clk(read_data_clk)
    );

    always @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n)
            mask_read_data <= 32'd0;
        else
            mask_read_data <= host_half ? capture[63:32] : capture[31:0];
    end

endmodule
