module plane_packer #(
    parameter LANES = 6,
    parameter CREDITS = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,
    input  wire                scan_enable,
    input  wire                page_active,
    input  wire [2:0]          first_ink,

    input  wire [LANES-1:0]    group_valid,
    input  wire [LANES*16-1:0] group_codes,
    input  wire [LANES*3-1:0]  group_count,
    input  wire [LANES-1:0]    group_last,
    output reg  [LANES-1:0]    group_credit,
    output wire                packer_idle,

    output reg  [63:0]         m_axis_tdata,
    output reg                 m_axis_tvalid,
    input  wire                m_axis_tready,
    output reg                 m_axis_tlast,
    output reg  [2:0]          m_axis_tuser
);

    localparam POINTER_BITS = CREDITS > 4 ? 3 : (CREDITS > 2 ? 2 : 1);

    integer k;

    // the unpacker holds the page active until every group has left
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(page_active),
        .test_enable(test_mode),
        .gated_clk(gated_clk)
    );

    // group fifos and beat assembly per lane
    wire [LANES-1:0]    fifo_filled;
    wire [LANES-1:0]    beat_complete;
    wire [LANES-1:0]    beat_partial;
    wire [LANES-1:0]    beat_last;
    wire [LANES*64-1:0] beat_data;

    // padded to eight inks so that no index reaches past a vector
    wire [7:0]   complete_by_ink = {{(8-LANES){1'b0}}, beat_complete};
    wire [7:0]   last_by_ink = {{(8-LANES){1'b0}}, beat_last};
    wire [511:0] data_by_ink = {{(8-LANES)*64{1'b0}}, beat_data};
    reg  [LANES-1:0]    beat_taken;

    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_ink
            // the ink's own copies of the unit gate, one for the fifo side with its entry
            // gates and one for the beat side with its field gates
            wire [1:0] ink_clk;

            genvar side;
            for (side = 0; side < 2; side = side + 1) begin : g_side
                clock_gate u_clock_gate (
                    .clk(clk),
                    .enable(page_active),
                    .test_enable(test_mode),
                    .gated_clk(ink_clk[side])
                );
            end

            wire [20*CREDITS-1:0] fifo;
            reg [POINTER_BITS-1:0] write_pointer;
            reg [POINTER_BITS-1:0] read_pointer;
            reg [3:0]  fill;
            wire [63:0] beat;
            reg [1:0]  position;
            reg        complete;
            reg        last;

            wire        pop = (fill != 4'd0) & ~complete;
            wire [19:0] head = (read_pointer < CREDITS) ? fifo[20*read_pointer +: 20] : 20'd0;
            wire [2:0]  head_count = head[18:16];
            wire        head_last = head[19];
            wire [15:0] head_codes;

            // codes past the end of a line go out as zero
            genvar c;
            assign head_codes[1:0] = head[1:0];
            for (c = 1; c < 8; c = c + 1) begin : g_code
                assign head_codes[2*c+1:2*c] = (head_count >= c) ? head[2*c+1:2*c] : 2'b00;
            end

            always @(posedge ink_clk[0] or negedge rst_n) begin
                if (!rst_n) begin
                    write_pointer <= {POINTER_BITS{1'b0}};
                    read_pointer <= {POINTER_BITS{1'b0}};
                    fill <= 4'd0;
                end else begin
                    if (group_valid[g])
                        write_pointer <= (write_pointer == CREDITS - 1) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
                    if (pop)
                        read_pointer <= (read_pointer == CREDITS - 1) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
                    fill <= fill + {3'd0, group_valid[g]} - {3'd0, pop};
                end
            end

            // each entry on a gate that opens when a group is written to it
            genvar e;
            for (e = 0; e < CREDITS; e = e + 1) begin : g_entry
                wire entry_clk;

                // the gate also passes edges in reset, so that a bank with a reset value takes it
                // at a clock edge even where the reset is held from time zero and shows no edge
                clock_gate u_entry_gate (
                    .clk(ink_clk[0]),
                    .enable((group_valid[g] & (write_pointer == e)) | !rst_n),
                    .test_enable(scan_enable),
                    .gated_clk(entry_clk)
                );

                reg [19:0] value;

                always @(posedge entry_clk or negedge rst_n) begin
                    if (!rst_n)
                        value <= 20'd0;
                    else
                        value <= {group_last[g], group_count[3*g +: 3], group_codes[16*g +: 16]};
                end

                assign fifo[20*e +: 20] = value;
            end

            // a field takes its group's codes, and the fields above the first clear when a beat starts
            genvar f;
            for (f = 0; f < 4; f = f + 1) begin : g_field
                wire mine = position == f;
                wire field_clk;

                clock_gate u_field_gate (
                    .clk(ink_clk[1]),
                    .enable((pop & (mine | (position == 2'd0))) | !rst_n),
                    .test_enable(scan_enable),
                    .gated_clk(field_clk)
                );

                reg [15:0] value;

                always @(posedge field_clk or negedge rst_n) begin
                    if (!rst_n)
                        value <= 16'd0;
                    else
                        value <= mine ? head_codes : 16'd0;
                end

                assign beat[16*f +: 16] = value;
            end

            always @(posedge ink_clk[1] or negedge rst_n) begin
                if (!rst_n) begin
                    position <= 2'd0;
                    complete <= 1'b0;
                    last <= 1'b0;
                    group_credit[g] <= 1'b0;
                end else begin
                    if (pop) begin
                        position <= (head_last | (position == 2'd3)) ? 2'd0 : position + 2'd1;
                        last <= head_last;
                    end
                    if (pop)
                        complete <= head_last | (position == 2'd3);
                    else if (beat_taken[g])
                        complete <= 1'b0;
                    group_credit[g] <= pop;
                end
            end

            assign fifo_filled[g] = fill != 4'd0;
            assign beat_complete[g] = complete;
            assign beat_partial[g] = position != 2'd0;
            assign beat_last[g] = last;
            assign beat_data[64*g +: 64] = beat;
        end
    endgenerate

    // round-robin choice among complete beats, from registered state only
    reg [2:0] turn;
    reg [2:0] choice;
    reg       chosen;
    reg [3:0] candidate;

    always @(*) begin
        chosen = 1'b0;
        choice = 3'd0;
        for (k = LANES; k >= 1; k = k - 1) begin
            candidate = {1'b0, turn} + k[3:0];
            if (candidate >= LANES)
                candidate = candidate - LANES[3:0];
            if (complete_by_ink[candidate[2:0]]) begin
                chosen = 1'b1;
                choice = candidate[2:0];
            end
        end
    end

    // output register, loaded whenever it is empty or accepted
    wire load = ~m_axis_tvalid | m_axis_tready;

    always @(*) begin
        beat_taken = {LANES{1'b0}};
        beat_taken[choice] = load & chosen;
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            m_axis_tvalid <= 1'b0;
        else if (load)
            m_axis_tvalid <= chosen;
    end

    // the output beat lies along the east edge, so its gate has one copy for each
    // half of the data word
    wire [1:0] beat_clk;
    wire turn_clk;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_beat
            clock_gate u_beat_gate (
                .clk(gated_clk),
                .enable((load & chosen) | !rst_n),
                .test_enable(scan_enable),
                .gated_clk(beat_clk[half])
            );
        end
    endgenerate

    clock_gate u_turn_gate (
        .clk(gated_clk),
        .enable((load & chosen) | !rst_n),
        .test_enable(scan_enable),
        .gated_clk(turn_clk)
    );

    always @(posedge beat_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata[31:0] <= 32'd0;
            m_axis_tuser <= 3'd0;
        end else begin
            m_axis_tdata[31:0] <= data_by_ink[64*choice +: 32];
            m_axis_tuser <= first_ink + choice;
        end
    end

    always @(posedge beat_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata[63:32] <= 32'd0;
            m_axis_tlast <= 1'b0;
        end else begin
            m_axis_tdata[63:32] <= data_by_ink[64*choice + 32 +: 32];
            m_axis_tlast <= last_by_ink[choice];
        end
    end

    always @(posedge turn_clk or negedge rst_n) begin
        if (!rst_n)
            turn <= LANES - 1;
        else
            turn <= choice;
    end

    // idle once nothing is queued, assembled, offered or owed
    reg busy;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 1'b0;
        else
            busy <= |group_valid | |fifo_filled | |beat_complete | |beat_partial | |group_credit | m_axis_tvalid;
    end

    assign packer_idle = ~busy;

endmodule
