module bias_unit (
    input [47:0] counts,
    input [8:0] sum,
    input [2:0] pass,
    input [2:0] previous_pass,
    input previous_counted,
    input [1:0] passes,
    input [2:0] shift,
    input enable,
    input [32:0] threshold_gaps,
    input first_in_region,
    input previous_in_loop,
    output pending,
    output counted_plain,
    output counted_drop,
    output [29:0] plain_limits,
    output [29:0] drop_limits
);

    // the loop compares its carry c (-224 to 223) against floor(total/8) = T' - b
    function [9:0] carry_limit;
        input signed [14:0] total;
        begin
            if (total < -15'sd1792)
                carry_limit = -10'sd224;
            else if (total >= 15'sd1800)
                carry_limit = 10'sd224;
            else
                carry_limit = total[12:3];
        end
    endfunction

    // floor(sum / 2^passes), at most 63
    function [5:0] pass_mean;
        input [8:0] total;
        input [1:0] shift_right;
        begin
            case (shift_right)
                2'd0: pass_mean = total[5:0];
                2'd1: pass_mean = total[6:1];
                2'd2: pass_mean = total[7:2];
                default: pass_mean = total[8:3];
            endcase
        end
    endfunction

    assign pending = previous_in_loop & !first_in_region;

    // pass select
    wire [5:0] count = counts[6*pass +: 6];

    // a drop of the previous pixel counts only below saturation
    wire counted = previous_counted;
    wire same_pass = counted & (pass == previous_pass);

    // the same test for this pixel, ready for the next one, in both variants
    assign counted_plain = count != 6'd63;
    assign counted_drop = same_pass ? count != 6'd62 : count != 6'd63;

    // mean of all passes, before and after that drop
    wire [8:0] sum_after = sum + 9'd1;
    wire [5:0] mean = pass_mean(sum, passes);
    wire [5:0] mean_after = counted ? pass_mean(sum_after, passes) : mean;

    // bias = floor((count - mean) * 2^shift / 8), applied as 8(T - b) + (count << shift) - (mean << shift)
    wire [12:0] scaled_count = enable ? {7'd0, count} << shift : 13'd0;
    wire [7:0] scaled_same = (enable & same_pass) ? 8'd1 << shift : 8'd0;
    wire [12:0] scaled_mean = enable ? {7'd0, mean} << shift : 13'd0;
    wire [12:0] scaled_mean_after = enable ? {7'd0, mean_after} << shift : 13'd0;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_threshold
            wire [10:0] gap = threshold_gaps[11*k +: 11];
            wire [14:0] gap_eight = {gap[10], gap, 3'd0};
            wire [14:0] plain = gap_eight + {2'd0, scaled_count} - {2'd0, scaled_mean};
            wire [14:0] drop = gap_eight + {2'd0, scaled_count} + {7'd0, scaled_same} - {2'd0, scaled_mean_after};
            assign plain_limits[10*k +: 10] = carry_limit(plain);
            assign drop_limits[10*k +: 10] = carry_limit(drop);
        end
    endgenerate

endmodule
