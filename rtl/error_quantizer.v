module error_quantizer (
    input clk,
    input clock_enable,
    input test_mode,
    input rst_n,
    input scan_enable,
    input page_start,
    input [11:0] last_column,
    input [3:0] offset_x,
    input [2:0] pass_mask,
    input [23:0] thresholds,
    input [23:0] levels,
    input pixel_available,
    input [7:0] pixel,
    output pixel_take,
    input mask_available,
    input [47:0] mask_passes,
    output mask_take,
    output [2:0] prep_pass,
    output [32:0] threshold_gaps,
    output prep_region_start,
    output prep_bank,
    output prep_left,
    input prep_ready,
    input pending,
    input counted_plain,
    input counted_drop,
    output previous_counted,
    input [29:0] plain_limits,
    input [29:0] drop_limits,
    output loop_fire,
    output loop_drop,
    output [2:0] loop_pass,
    output [7:0] loop_region,
    output loop_region_end,
    input writeback_pending,
    input code_room,
    output code_valid,
    output [1:0] code,
    output code_last,
    output reg sram_enable,
    output reg sram_write,
    output reg [8:0] sram_address,
    output [59:0] sram_write_data,
    input [59:0] sram_read_data,
    output busy,
    output idle
);

    // floor(7e/16) of a 10-bit error
    function [8:0] seven_sixteenths;
        input [9:0] error;
        reg [12:0] product;
        begin
            product = {error[9], error, 2'b00} + {{2{error[9]}}, error, 1'b0} + {{3{error[9]}}, error};
            seven_sixteenths = product[12:4];
        end
    endfunction

    // The lane's gate has one copy for each group of registers that the layout places
    // together, so that no clock net below a gate spans the lane.
    localparam COLUMN = 0;
    localparam CONTROL = 1;
    localparam WORD = 2;
    localparam PIXEL = 3;
    localparam LIMITS = 4;
    localparam OFFSETS = 5;
    localparam LOOP = 6;
    localparam CONTROL_LINE = 7;
    localparam WORD_LINE = 8;
    localparam GAPS = 9;
    localparam REGION = 10;
    localparam OFFSETS_HIGH = 11;
    localparam DROP_LIMITS = 12;
    localparam SHARES = 13;
    localparam REGION_LINE = 14;
    localparam PORT = 15;
    localparam PLAIN_HIGH = 18;
    localparam DROP_HIGH = 19;

    // two copies for the write slots' gates, three each, and three for the gates of
    // the word in use
    localparam SLOT_GATES = 16;
    localparam WORD_GATES = 20;
    localparam GROUPS = 23;

    // copy of the gate that clocks each group, groups sharing a copy where their
    // registers lie within 180 um of each other in every lane
    localparam COPIES = 21;
    localparam [5*GROUPS-1:0] COPY_OF = {5'd20, 5'd20, 5'd16, 5'd19, 5'd18, 5'd17, 5'd16, 5'd15, 5'd14, 5'd13, 5'd12, 5'd11, 5'd10, 5'd9, 5'd8, 5'd7, 5'd6, 5'd5, 5'd4, 5'd3, 5'd2, 5'd1, 5'd0};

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

    // position of the next pixel

    reg [11:0] next_column;
    reg [8:0] next_word;
    reg [2:0] next_slot;
    reg next_left;
    reg next_first;
    reg next_top;

    wire next_last = next_left ? (next_column == 12'd0) : (next_column == last_column);

    // stage A: pixel with its position
    reg a_valid;
    reg [7:0] a_pixel;
    reg [11:0] a_column;
    reg [8:0] a_word;
    reg [2:0] a_slot;
    reg a_left;
    reg a_first;
    reg a_last;
    reg a_top;

    // error words: the one in use and the one read ahead
    reg [59:0] current_word;
    reg current_valid;
    reg forward_ready;
    reg read_done;
    reg [59:0] capture;
    reg capture_valid;
    reg read_pending;
    reg [8:0] read_address;

    wire b_space;
    reg flush;
    wire write_word;

    wire [3:0] tile_position = a_column[3:0] + offset_x;
    wire tile_end = a_last | (a_left ? tile_position == 4'd0 : tile_position == 4'd15);
    wire word_end = a_last | (a_left ? a_slot == 3'd0 : a_slot == 3'd5);
    wire word_start = !a_first & (a_left ? a_slot == 3'd5 : a_slot == 3'd0);
    wire region_start = a_first | (a_left ? a_column[3:0] == 4'd15 : a_column[3:0] == 4'd0);
    wire region_end = a_last | (a_left ? a_column[3:0] == 4'd0 : a_column[3:0] == 4'd15);

    reg [9:0] word_error;
    always @(*) begin
        case (a_slot)
            3'd0: word_error = current_word[9:0];
            3'd1: word_error = current_word[19:10];
            3'd2: word_error = current_word[29:20];
            3'd3: word_error = current_word[39:30];
            3'd4: word_error = current_word[49:40];
            default: word_error = current_word[59:50];
        endcase
    end

    wire [9:0] line_error = a_top ? 10'd0 : word_error;
    wire [2:0] pass = mask_passes[3*tile_position +: 3] & pass_mask;

    wire [10:0] a_base = {3'd0, a_pixel} + {line_error[9], line_error};
    wire [32:0] a_gaps;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_gap
            assign a_gaps[11*k +: 11] = {3'd0, thresholds[8*k +: 8]} - a_base;
        end
    endgenerate

    wire a_go = a_valid & mask_available & (a_top | current_valid) & b_space;
    assign pixel_take = pixel_available & (!a_valid | a_go);
    assign mask_take = a_go & tile_end;

    // a new line starts on the word that the last one wrote
    wire setup = a_valid & a_first & !a_top & !current_valid & forward_ready;
    wire fill = !current_valid & capture_valid;
    wire next_word_due = a_go & word_end & !a_last & !a_top;
    wire consume = (next_word_due | fill) & capture_valid;

    wire next_word_exists = a_left ? (a_column >= 12'd6) : (a_column + 12'd6 <= last_column);
    wire read_request = next_word_exists & !a_top & (setup | (a_go & word_start));

    always @(posedge group_clk[COLUMN] or negedge rst_n) begin
        if (!rst_n)
            next_column <= 12'd0;
        else if (page_start)
            next_column <= 12'd0;
        else if (pixel_take & !next_last) begin
            if (next_left)
                next_column <= next_column - 12'd1;
            else
                next_column <= next_column + 12'd1;
        end
    end

    always @(posedge group_clk[WORD] or negedge rst_n) begin
        if (!rst_n) begin
            next_word <= 9'd0;
            next_slot <= 3'd0;
        end else if (page_start) begin
            next_word <= 9'd0;
            next_slot <= 3'd0;
        end else if (pixel_take & !next_last) begin
            if (next_left) begin
                if (next_slot == 3'd0) begin
                    next_slot <= 3'd5;
                    next_word <= next_word - 9'd1;
                end else begin
                    next_slot <= next_slot - 3'd1;
                end
            end else begin
                if (next_slot == 3'd5) begin
                    next_slot <= 3'd0;
                    next_word <= next_word + 9'd1;
                end else begin
                    next_slot <= next_slot + 3'd1;
                end
            end
        end
    end

    always @(posedge group_clk[CONTROL] or negedge rst_n) begin
        if (!rst_n) begin
            next_left <= 1'b0;
            next_first <= 1'b1;
            next_top <= 1'b1;
        end else if (page_start) begin
            next_left <= 1'b0;
            next_first <= 1'b1;
            next_top <= 1'b1;
        end else if (pixel_take) begin
            next_first <= next_last;
            if (next_last) begin
                next_left <= !next_left;
                next_top <= 1'b0;
            end
        end
    end

    always @(posedge group_clk[CONTROL] or negedge rst_n) begin
        if (!rst_n)
            a_valid <= 1'b0;
        else if (pixel_take)
            a_valid <= 1'b1;
        else if (a_go)
            a_valid <= 1'b0;
    end

    always @(posedge group_clk[PIXEL]) begin
        if (pixel_take)
            a_pixel <= pixel;
    end

    always @(posedge group_clk[COLUMN]) begin
        if (pixel_take)
            a_column <= next_column;
    end

    always @(posedge group_clk[WORD]) begin
        if (pixel_take) begin
            a_word <= next_word;
            a_slot <= next_slot;
        end
    end

    always @(posedge group_clk[CONTROL]) begin
        if (pixel_take) begin
            a_left <= next_left;
            a_first <= next_first;
            a_last <= next_last;
            a_top <= next_top;
        end
    end

    always @(posedge group_clk[CONTROL] or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            forward_ready <= 1'b0;
        end else if (page_start) begin
            current_valid <= 1'b0;
            forward_ready <= 1'b0;
        end else begin
            if (setup | fill)
                current_valid <= 1'b1;
            else if (a_go & word_end & !a_top)
                current_valid <= capture_valid & !a_last;

            if (flush)
                forward_ready <= 1'b1;
            else if (setup)
                forward_ready <= 1'b0;
        end
    end

    always @(posedge group_clk[WORD] or negedge rst_n) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else if (page_start)
            read_pending <= 1'b0;
        else if (read_request)
            read_pending <= 1'b1;
        else if (!write_word)
            read_pending <= 1'b0;
    end

    wire read_address_clk;

    // the gate also passes edges in reset, so that a bank with a reset value takes it
    // at a clock edge even where the reset is held from time zero and shows no edge
    clock_gate u_read_address_gate (
        .clk(group_clk[WORD]),
        .enable((read_request & !page_start) | !rst_n),
        .test_enable(scan_enable),
        .gated_clk(read_address_clk)
    );

    always @(posedge read_address_clk or negedge rst_n) begin
        if (!rst_n)
            read_address <= 9'd0;
        else
            read_address <= a_left ? a_word - 9'd1 : a_word + 9'd1;
    end

    // the word in use and the capture lie along the macro's pin edge, so each 20-bit
    // slice of the word and each 15-bit slice of the capture has a gate of its own
    genvar slice;
    generate
        for (slice = 0; slice < 3; slice = slice + 1) begin : g_word
            wire word_clk;

            clock_gate u_word_gate (
                .clk(group_clk[WORD_GATES + slice]),
                .enable(setup | consume),
                .test_enable(scan_enable),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk)
                current_word[20*slice +: 20] <= setup ? sram_write_data[20*slice +: 20] : capture[20*slice +: 20];
        end
    endgenerate

    // read data is valid only in the cycle after the read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            read_done <= sram_enable & !sram_write;
            if (read_done)
                capture_valid <= 1'b1;
            else if (consume)
                capture_valid <= 1'b0;
        end
    end

    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_capture
            wire capture_clk;

            clock_gate u_capture_gate (
                .clk(clk),
                .enable(read_done),
                .test_enable(scan_enable),
                .gated_clk(capture_clk)
            );

            always @(posedge capture_clk)
                capture[15*slice +: 15] <= sram_read_data[15*slice +: 15];
        end
    endgenerate

    // stage B: base value b = pixel + line error

    reg b_valid;
    reg [10:0] b_base;
    reg [32:0] b_gaps;
    reg [2:0] b_pass;
    reg [7:0] b_region;
    reg [8:0] b_word;
    reg [2:0] b_slot;
    reg b_left;
    reg b_first;
    reg b_last;
    reg b_region_start;
    reg b_region_end;

    wire c_space;
    wire b_go = b_valid & prep_ready & c_space;
    assign b_space = !b_valid | b_go;

    always @(posedge group_clk[CONTROL] or negedge rst_n) begin
        if (!rst_n)
            b_valid <= 1'b0;
        else if (a_go)
            b_valid <= 1'b1;
        else if (b_go)
            b_valid <= 1'b0;
    end

    always @(posedge group_clk[GAPS]) begin
        if (a_go) begin
            b_base <= a_base;
            b_gaps <= a_gaps;
        end
    end

    always @(posedge group_clk[REGION]) begin
        if (a_go) begin
            b_pass <= pass;
            b_region <= a_column[11:4];
        end
    end

    always @(posedge group_clk[WORD]) begin
        if (a_go) begin
            b_word <= a_word;
            b_slot <= a_slot;
        end
    end

    always @(posedge group_clk[CONTROL]) begin
        if (a_go) begin
            b_left <= a_left;
            b_first <= a_first;
            b_last <= a_last;
            b_region_start <= region_start;
            b_region_end <= region_end;
        end
    end

    assign prep_pass = b_pass;
    assign prep_region_start = b_region_start;
    assign prep_bank = b_region[0];
    assign prep_left = b_left;

    // candidates b - level
    wire [43:0] b_offsets;
    assign b_offsets[10:0] = b_base;
    assign threshold_gaps = b_gaps;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_level
            assign b_offsets[11*(k+1) +: 11] = b_base - {3'd0, levels[8*k +: 8]};
        end
    endgenerate

    // stage C: everything the loop needs that does not depend on the previous decision

    reg c_valid;
    reg [29:0] c_plain;
    reg [29:0] c_drop;
    reg c_pending;
    reg c_counted_plain;
    reg c_counted_drop;
    reg [43:0] c_offsets;
    reg [2:0] c_pass;
    reg [7:0] c_region;
    reg [8:0] c_word;
    reg [2:0] c_slot;
    reg c_left;
    reg c_first;
    reg c_last;
    reg c_region_end;

    assign loop_fire = c_valid & code_room & !(c_region_end & writeback_pending);
    assign c_space = !c_valid | loop_fire;

    always @(posedge group_clk[CONTROL] or negedge rst_n) begin
        if (!rst_n)
            c_valid <= 1'b0;
        else if (b_go)
            c_valid <= 1'b1;
        else if (loop_fire)
            c_valid <= 1'b0;
    end

    always @(posedge group_clk[DROP_LIMITS]) begin
        if (b_go)
            c_drop[14:0] <= drop_limits[14:0];
    end

    always @(posedge group_clk[DROP_HIGH]) begin
        if (b_go)
            c_drop[29:15] <= drop_limits[29:15];
    end

    always @(posedge group_clk[PLAIN_HIGH]) begin
        if (b_go)
            c_plain[29:15] <= plain_limits[29:15];
    end

    always @(posedge group_clk[LIMITS]) begin
        if (b_go) begin
            c_plain[14:0] <= plain_limits[14:0];
            c_pending <= pending;
            c_counted_plain <= counted_plain;
            c_counted_drop <= counted_drop;
        end
    end

    always @(posedge group_clk[REGION_LINE]) begin
        if (b_go) begin
            c_pass <= b_pass;
            c_region <= b_region;
        end
    end

    always @(posedge group_clk[OFFSETS]) begin
        if (b_go)
            c_offsets[21:0] <= b_offsets[21:0];
    end

    always @(posedge group_clk[OFFSETS_HIGH]) begin
        if (b_go)
            c_offsets[43:22] <= b_offsets[43:22];
    end

    always @(posedge group_clk[WORD_LINE]) begin
        if (b_go) begin
            c_word <= b_word;
            c_slot <= b_slot;
        end
    end

    always @(posedge group_clk[CONTROL_LINE]) begin
        if (b_go) begin
            c_left <= b_left;
            c_first <= b_first;
            c_last <= b_last;
            c_region_end <= b_region_end;
        end
    end

    assign loop_pass = c_pass;
    assign loop_region = c_region;
    assign loop_region_end = c_region_end;

    // the loop: one decision per cycle on the carried error

    reg [8:0] carry;
    reg previous_drop;
    reg [9:0] l_error;
    reg [1:0] l_code;
    reg l_valid;
    reg [8:0] l_word;
    reg [2:0] l_slot;
    reg l_left;
    reg l_first;
    reg l_last;

    // both threshold variants are compared, the drop of the previous pixel picks late
    wire use_drop = c_pending & previous_drop;
    assign previous_counted = use_drop ? c_counted_drop : c_counted_plain;
    wire signed [9:0] carry_wide = {carry[8], carry};
    wire [2:0] above_plain;
    wire [2:0] above_drop;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_compare
            assign above_plain[k] = carry_wide >= $signed(c_plain[10*k +: 10]);
            assign above_drop[k] = carry_wide >= $signed(c_drop[10*k +: 10]);
        end
    endgenerate

    wire [2:0] above = use_drop ? above_drop : above_plain;
    wire [3:0] chosen;
    assign chosen[3] = above[2];
    assign chosen[2] = !above[2] & above[1];
    assign chosen[1] = !above[2] & !above[1] & above[0];
    assign chosen[0] = !above[2] & !above[1] & !above[0];
    wire [1:0] decision = {chosen[3] | chosen[2], chosen[3] | chosen[1]};
    assign loop_drop = |above;

    // four candidates in parallel: e = clamp(b - level + c), carry = floor(7e/16)
    wire [39:0] candidate_errors;
    wire [35:0] candidate_carries;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_candidate
            wire [10:0] offset = c_offsets[11*k +: 11];
            wire [11:0] value = {offset[10], offset} + {{3{carry[8]}}, carry};
            wire [12:0] value_seven = {offset[9:0], 3'd0} - {{2{offset[10]}}, offset} + {carry[8], carry, 3'd0} - {{4{carry[8]}}, carry};
            wire high = !value[11] & (value[10] | value[9]);
            wire low = value[11] & !(value[10] & value[9]);
            assign candidate_errors[10*k +: 10] = high ? 10'h1ff : low ? 10'h200 : value[9:0];
            assign candidate_carries[9*k +: 9] = high ? 9'd223 : low ? 9'h120 : value_seven[12:4];
        end
    endgenerate

    reg [9:0] error;
    reg [8:0] next_carry;
    integer candidate;
    always @(*) begin
        error = 10'd0;
        next_carry = 9'd0;
        for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
            error = error | ({10{chosen[candidate]}} & candidate_errors[10*candidate +: 10]);
            next_carry = next_carry | ({9{chosen[candidate]}} & candidate_carries[9*candidate +: 9]);
        end
    end

    always @(posedge group_clk[OFFSETS] or negedge rst_n) begin
        if (!rst_n) begin
            carry <= 9'd0;
            previous_drop <= 1'b0;
        end else if (loop_fire) begin
            carry <= c_last ? 9'd0 : next_carry;
            previous_drop <= loop_drop;
        end
    end

    always @(posedge group_clk[CONTROL_LINE] or negedge rst_n) begin
        if (!rst_n)
            l_valid <= 1'b0;
        else
            l_valid <= loop_fire;
    end

    always @(posedge group_clk[LOOP]) begin
        if (loop_fire) begin
            l_error <= error;
            l_code <= decision;
        end
    end

    always @(posedge group_clk[WORD_LINE]) begin
        if (loop_fire) begin
            l_word <= c_word;
            l_slot <= c_slot;
        end
    end

    always @(posedge group_clk[CONTROL_LINE]) begin
        if (loop_fire) begin
            l_left <= c_left;
            l_first <= c_first;
            l_last <= c_last;
        end
    end

    assign code_valid = l_valid;
    assign code = l_code;
    assign code_last = l_last;

    // distribution: 3/16 back, 5/16 down, the rest forward on the next line

    reg [8:0] near_sum;
    reg [6:0] far_share;
    reg [8:0] previous_word;
    reg [2:0] previous_slot;
    reg previous_left;
    reg word_fresh;

    wire [12:0] error_wide = {{3{l_error[9]}}, l_error};
    wire [12:0] error_times_three = {error_wide[11:0], 1'b0} + error_wide;
    wire [12:0] error_times_five = {error_wide[10:0], 2'b00} + error_wide;
    wire [8:0] share_three = error_times_three[12:4];
    wire [8:0] share_five = error_times_five[12:4];
    wire [8:0] share_seven = seven_sixteenths(l_error);
    wire [9:0] share_one = l_error - {share_seven[8], share_seven} - {share_three[8], share_three} - {share_five[8], share_five};

    wire emit = (l_valid & !l_first) | flush;
    wire [9:0] near_wide = {near_sum[8], near_sum};
    wire [9:0] emit_value = flush ? near_wide : near_wide + {share_three[8], share_three};
    wire emit_word_end = flush | (previous_left ? previous_slot == 3'd0 : previous_slot == 3'd5);
    assign write_word = emit & emit_word_end;

    always @(posedge group_clk[CONTROL_LINE] or negedge rst_n) begin
        if (!rst_n)
            flush <= 1'b0;
        else
            flush <= l_valid & l_last;
    end

    always @(posedge group_clk[PORT] or negedge rst_n) begin
        if (!rst_n)
            word_fresh <= 1'b1;
        else if (page_start)
            word_fresh <= 1'b1;
        else if (emit)
            word_fresh <= emit_word_end;
    end

    always @(posedge group_clk[SHARES]) begin
        if (l_valid) begin
            near_sum <= (l_first ? 9'd0 : {{2{far_share[6]}}, far_share}) + share_five;
            far_share <= share_one[6:0];
        end
    end

    always @(posedge group_clk[PORT]) begin
        if (l_valid) begin
            previous_word <= l_word;
            previous_slot <= l_slot;
            previous_left <= l_left;
        end
    end

    // the write data register assembles the word, and the next line reads its last word from it;
    // a slot loads its error, or zero when a fresh word starts
    genvar slot;
    generate
        for (slot = 0; slot < 6; slot = slot + 1) begin : g_write_slot
            wire mine = previous_slot == slot;
            wire slot_clk;

            clock_gate u_slot_gate (
                .clk(group_clk[SLOT_GATES + slot / 3]),
                .enable(emit & (mine | word_fresh)),
                .test_enable(scan_enable),
                .gated_clk(slot_clk)
            );

            reg [9:0] value;

            always @(posedge slot_clk)
                value <= mine ? emit_value : 10'd0;

            assign sram_write_data[10*slot +: 10] = value;
        end
    endgenerate

    // error line port: writes first, reads wait a cycle
    always @(posedge group_clk[PORT] or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
            sram_address <= 9'd0;
        end else begin
            sram_enable <= write_word | read_pending;
            sram_write <= write_word;
            if (write_word)
                sram_address <= previous_word;
            else if (read_pending)
                sram_address <= read_address;
        end
    end

    assign busy = a_valid | b_valid | c_valid | l_valid | flush | sram_enable | read_pending | fill;
    assign idle = !(a_valid | b_valid | c_valid | l_valid | flush | sram_enable | read_pending);

endmodule
