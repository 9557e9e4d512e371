module coverage_port #(
    parameter FIRST_HOPS = 0,
    parameter SECOND_HOPS = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    input  wire [1:0]  command_valid,
    input  wire [1:0]  command_write,
    input  wire [15:0] command_region,
    input  wire [95:0] command_data,
    output wire [1:0]  read_valid,
    output wire [95:0] read_data
);

    localparam COMMAND_WIDTH = 58;
    localparam ANSWER_WIDTH = 49;

    integer k;

    // routes to the lanes
    wire [COMMAND_WIDTH-1:0] command [0:1];
    wire [ANSWER_WIDTH-1:0]  answer [0:1];

    hop_register #(.WIDTH(COMMAND_WIDTH), .STAGES(FIRST_HOPS)) u_hop_command_first (
        .clk(clk),
        .rst_n(rst_n),
        .in({command_valid[0], command_write[0], command_region[7:0], command_data[47:0]}),
        .out(command[0])
    );

    hop_register #(.WIDTH(COMMAND_WIDTH), .STAGES(SECOND_HOPS)) u_hop_command_second (
        .clk(clk),
        .rst_n(rst_n),
        .in({command_valid[1], command_write[1], command_region[15:8], command_data[95:48]}),
        .out(command[1])
    );

    hop_register #(.WIDTH(ANSWER_WIDTH), .STAGES(FIRST_HOPS)) u_hop_answer_first (
        .clk(clk),
        .rst_n(rst_n),
        .in(answer[0]),
        .out({read_valid[0], read_data[47:0]})
    );

    hop_register #(.WIDTH(ANSWER_WIDTH), .STAGES(SECOND_HOPS)) u_hop_answer_second (
        .clk(clk),
        .rst_n(rst_n),
        .in(answer[1]),
        .out({read_valid[1], read_data[95:48]})
    );

    // alternate cycles, first lane on phase 0
    reg phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    // one waiting command per lane is enough at one command in two cycles
    reg [1:0]  pending;
    reg [1:0]  pending_old;
    wire [1:0] pending_write;
    wire [15:0] pending_region;
    wire [95:0] pending_data;
    wire [1:0] issue = pending & {phase, ~phase};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 2'b00;
            pending_old <= 2'b00;
        end else begin
            for (k = 0; k < 2; k = k + 1) begin
                if (command[k][57]) begin
                    pending[k] <= 1'b1;
                    pending_old[k] <= 1'b0;
                end else if (issue[k]) begin
                    pending[k] <= 1'b0;
                end else if (pending[k]) begin
                    pending_old[k] <= 1'b1;
                end
            end
        end
    end

    // each lane's waiting command on a gate that opens with a new command
    genvar lane;
    genvar slice;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_command
            wire command_clk;

            // the gate also passes edges in reset, so that a bank with a reset value takes it
            // at a clock edge even where the reset is held from time zero and shows no edge
            clock_gate u_command_gate (
                .clk(clk),
                .enable(command[lane][57] | !rst_n),
                .test_enable(scan_enable),
                .gated_clk(command_clk)
            );

            reg        write;
            reg [7:0]  region;
            reg [47:0] data;

            always @(posedge command_clk or negedge rst_n) begin
                if (!rst_n) begin
                    write <= 1'b0;
                    region <= 8'd0;
                end else begin
                    write <= command[lane][56];
                    region <= command[lane][55:48];
                end
            end

            // data in slices along the store's pin edge
            for (slice = 0; slice < 4; slice = slice + 1) begin : g_data
                wire data_clk;

                clock_gate u_command_gate (
                    .clk(clk),
                    .enable(command[lane][57] | !rst_n),
                    .test_enable(scan_enable),
                    .gated_clk(data_clk)
                );

                always @(posedge data_clk or negedge rst_n) begin
                    if (!rst_n)
                        data[12*slice +: 12] <= 12'd0;
                    else
                        data[12*slice +: 12] <= command[lane][12*slice +: 12];
                end
            end

            assign pending_write[lane] = write;
            assign pending_region[8*lane +: 8] = region;
            assign pending_data[48*lane +: 48] = data;
        end
    endgenerate

    // store inputs, all from registers
    reg        store_enable;
    reg        store_write;
    reg [8:0]  store_address;
    reg [47:0] store_write_data;
    wire [63:0] store_read_data;
    wire       side = issue[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_enable <= 1'b0;
            store_write <= 1'b0;
        end else begin
            store_enable <= |issue;
            store_write <= pending_write[side];
        end
    end

    wire address_clk;

    clock_gate u_address_gate (
        .clk(clk),
        .enable(|issue | !rst_n),
        .test_enable(scan_enable),
        .gated_clk(address_clk)
    );

    always @(posedge address_clk or negedge rst_n) begin
        if (!rst_n)
            store_address <= 9'd0;
        else
            store_address <= {side, pending_region[8*side +: 8]};
    end

    generate
        for (slice = 0; slice < 3; slice = slice + 1) begin : g_store
            wire store_clk;

            clock_gate u_store_gate (
                .clk(clk),
                .enable(|issue | !rst_n),
                .test_enable(scan_enable),
                .gated_clk(store_clk)
            );

            always @(posedge store_clk or negedge rst_n) begin
                if (!rst_n)
                    store_write_data[16*slice +: 16] <= 16'd0;
                else
                    store_write_data[16*slice +: 16] <= pending_data[48*side + 16*slice +: 16];
            end
        end
    endgenerate

    sram_512x64 u_store (
        .clk(clk),
        .enable(store_enable),
        .write(store_write),
        .address(store_address),
        .write_data({16'd0, store_write_data}),
        .write_bytes(8'hff),
        .read_data(store_read_data)
    );

    // read pipeline, with one more cycle for a command that did not wait
    reg [1:0]  issued;
    reg [1:0]  issued_waited;
    reg [1:0]  reading;
    reg [1:0]  reading_waited;
    reg [1:0]  captured;
    reg [1:0]  captured_waited;
    reg [1:0]  answer_valid;
    reg [1:0]  answer_delayed;
    reg [47:0] capture;
    reg [47:0] delayed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued <= 2'b00;
            issued_waited <= 2'b00;
            reading <= 2'b00;
            reading_waited <= 2'b00;
            captured <= 2'b00;
            captured_waited <= 2'b00;
            answer_valid <= 2'b00;
            answer_delayed <= 2'b00;
        end else begin
            issued <= issue & ~pending_write;
            issued_waited <= pending_old;
            reading <= issued;
            reading_waited <= issued_waited;
            captured <= reading;
            captured_waited <= reading_waited;
            answer_valid <= (reading & reading_waited) | (captured & ~captured_waited);
            answer_delayed <= captured & ~captured_waited;
        end
    end

    // load only in the cycle after a read, because the sky130 macros drive x at other times
    generate
        for (slice = 0; slice < 3; slice = slice + 1) begin : g_capture
            wire capture_clk;

            clock_gate u_capture_gate (
                .clk(clk),
                .enable(|reading | !rst_n),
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

    // the two lanes' delayed answers are a cycle apart, so they share one register
    generate
        for (slice = 0; slice < 3; slice = slice + 1) begin : g_delayed
            wire delayed_clk;

            clock_gate u_delayed_gate (
                .clk(clk),
                .enable(|(captured & ~captured_waited) | !rst_n),
                .test_enable(scan_enable),
                .gated_clk(delayed_clk)
            );

            always @(posedge delayed_clk or negedge rst_n) begin
                if (!rst_n)
                    delayed[16*slice +: 16] <= 16'd0;
                else
                    delayed[16*slice +: 16] <= capture[16*slice +: 16];
            end
        end
    endgenerate

    assign answer[0] = {answer_valid[0], answer_delayed[0] ? delayed : capture};
    assign answer[1] = {answer_valid[1], answer_delayed[1] ? delayed : capture};

endmodule
