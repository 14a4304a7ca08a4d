// Error separator: splits e = r - s into a phase-noise part e_pn = j theta s and the
// additive rest e_add = e - e_pn, one sample a cycle. The projection p and the power q
// of every sample, warm-up ones included, feed two first-order smoothers. Warm-up samples
// stop there; every other sample gets theta = P / Q from a restoring divider, one
// quotient bit a stage, and leaves 23 cycles after it arrived.
module separator #(
    parameter W = 16,
    parameter TAG = 1
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           in_valid,
    input  wire           in_first,
    input  wire           in_warm,
    input  wire [W-1:0]   r_re,
    input  wire [W-1:0]   r_im,
    input  wire [W-1:0]   s_re,
    input  wire [W-1:0]   s_im,
    input  wire [3:0]     smooth_shift,
    input  wire [TAG-1:0] in_tag,
    output reg            out_valid,
    output reg  [W-1:0]   epn_re,
    output reg  [W-1:0]   epn_im,
    output reg  [W-1:0]   eadd_re,
    output reg  [W-1:0]   eadd_im,
    output reg  [TAG-1:0] out_tag,
    output reg            out_sat
);

    localparam PW = 2 * W;
    localparam DELAY = 2 * W + 1 + TAG;

    // ages of the divider and after it
    localparam DIVIDE_FIRST = 6;
    localparam DIVIDE_LAST = 19;
    localparam THETA = 20;
    localparam ROTATE = 21;
    localparam PHASE = 22;

    // occupancy, warm-up samples drop out after the smoothers
    reg        valid_1;
    reg        valid_2;
    reg        valid_3;
    reg        warm_1;
    reg        warm_2;
    reg        warm_3;
    reg        first_1;
    reg        first_2;
    reg        first_3;
    reg [PHASE:4] live;
    reg [3:0]  shift_1;
    reg [3:0]  shift_2;
    reg [3:0]  shift_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            warm_1 <= 1'b0;
            warm_2 <= 1'b0;
            warm_3 <= 1'b0;
            first_1 <= 1'b0;
            first_2 <= 1'b0;
            first_3 <= 1'b0;
            live <= {(PHASE-3){1'b0}};
            out_valid <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            warm_1 <= in_warm;
            warm_2 <= warm_1;
            warm_3 <= warm_2;
            first_1 <= in_first;
            first_2 <= first_1;
            first_3 <= first_2;
            live <= {live[PHASE-1:4], valid_3 & ~warm_3};
            out_valid <= live[PHASE];
        end
    end

    // load enable of each age
    wire [PHASE:1] advance = {live[PHASE-1:4], valid_3 & ~warm_3, valid_2, valid_1, in_valid};

    // k travels with each sample, so the pass may change it as soon as its last sample is in
    always @(posedge clk) begin
        if (advance[1])
            shift_1 <= smooth_shift;
        if (advance[2])
            shift_2 <= shift_1;
        if (advance[3])
            shift_3 <= shift_2;
    end

    // error
    wire [W:0]   difference_re = {r_re[W-1], r_re} - {s_re[W-1], s_re};
    wire [W:0]   difference_im = {r_im[W-1], r_im} - {s_im[W-1], s_im};
    wire         error_re_clips = difference_re[W] ^ difference_re[W-1];
    wire         error_im_clips = difference_im[W] ^ difference_im[W-1];
    wire [W-1:0] error_re = error_re_clips ? {difference_re[W], {(W-1){~difference_re[W]}}} : difference_re[W-1:0];
    wire [W-1:0] error_im = error_im_clips ? {difference_im[W], {(W-1){~difference_im[W]}}} : difference_im[W-1:0];

    // e, its clip flag and the tag wait for e_pn
    wire [(PHASE+1)*DELAY-1:0] delayed;

    assign delayed[DELAY-1:0] = {in_tag, error_re_clips | error_im_clips, error_im, error_re};

    genvar age;
    generate
        for (age = 1; age <= PHASE; age = age + 1) begin : delay_stage
            reg [DELAY-1:0] held;

            always @(posedge clk) begin
                if (advance[age])
                    held <= delayed[(age-1)*DELAY +: DELAY];
            end

            assign delayed[age*DELAY +: DELAY] = held;
        end
    endgenerate

    wire [W-1:0] error_re_1 = delayed[DELAY +: W];
    wire [W-1:0] error_im_1 = delayed[DELAY+W +: W];

    // s until the sign of P is known
    reg [W-1:0] signal_re_1;
    reg [W-1:0] signal_im_1;
    reg [W-1:0] signal_re_2;
    reg [W-1:0] signal_im_2;
    reg [W-1:0] signal_re_3;
    reg [W-1:0] signal_im_3;
    reg [W-1:0] signal_re_4;
    reg [W-1:0] signal_im_4;

    always @(posedge clk) begin
        if (advance[1]) begin
            signal_re_1 <= s_re;
            signal_im_1 <= s_im;
        end
        if (advance[2]) begin
            signal_re_2 <= signal_re_1;
            signal_im_2 <= signal_im_1;
        end
        if (advance[3]) begin
            signal_re_3 <= signal_re_2;
            signal_im_3 <= signal_im_2;
        end
        if (advance[4]) begin
            signal_re_4 <= signal_re_3;
            signal_im_4 <= signal_im_3;
        end
    end

    // partial products of p = e_im s_re - e_re s_im and q = s_re^2 + s_im^2, split on the low byte of s
    wire signed [W+7:0]  next_plus_low = $signed(error_im_1) * $signed({1'b0, signal_re_1[7:0]});
    wire signed [PW-9:0] next_plus_high = $signed(error_im_1) * $signed(signal_re_1[W-1:8]);
    wire signed [W+7:0]  next_minus_low = $signed(error_re_1) * $signed({1'b0, signal_im_1[7:0]});
    wire signed [PW-9:0] next_minus_high = $signed(error_re_1) * $signed(signal_im_1[W-1:8]);
    wire signed [W+7:0]  next_power_re_low = $signed(signal_re_1) * $signed({1'b0, signal_re_1[7:0]});
    wire signed [PW-9:0] next_power_re_high = $signed(signal_re_1) * $signed(signal_re_1[W-1:8]);
    wire signed [W+7:0]  next_power_im_low = $signed(signal_im_1) * $signed({1'b0, signal_im_1[7:0]});
    wire signed [PW-9:0] next_power_im_high = $signed(signal_im_1) * $signed(signal_im_1[W-1:8]);

    reg [W+7:0]  plus_low;
    reg [PW-9:0] plus_high;
    reg [W+7:0]  minus_low;
    reg [PW-9:0] minus_high;
    reg [W+7:0]  power_re_low;
    reg [PW-9:0] power_re_high;
    reg [W+7:0]  power_im_low;
    reg [PW-9:0] power_im_high;

    always @(posedge clk) begin
        if (advance[2]) begin
            plus_low <= next_plus_low;
            plus_high <= next_plus_high;
            minus_low <= next_minus_low;
            minus_high <= next_minus_high;
            power_re_low <= next_power_re_low;
            power_re_high <= next_power_re_high;
            power_im_low <= next_power_im_low;
            power_im_high <= next_power_im_high;
        end
    end

    // p and q, split at bit k for the smoothers
    wire [PW-1:0] plus = {plus_high, 8'd0} + {{(W-8){plus_low[W+7]}}, plus_low};
    wire [PW-1:0] minus = {minus_high, 8'd0} + {{(W-8){minus_low[W+7]}}, minus_low};
    wire [PW-1:0] power_re = {power_re_high, 8'd0} + {{(W-8){power_re_low[W+7]}}, power_re_low};
    wire [PW-1:0] power_im = {power_im_high, 8'd0} + {{(W-8){power_im_low[W+7]}}, power_im_low};
    wire [PW-1:0] projection = plus - minus;
    wire [PW-1:0] power = power_re + power_im;
    wire [14:0]   low_mask_2 = ~(15'h7FFF << shift_2);

    reg [PW-1:0] projection_high;
    reg [14:0]   projection_low;
    reg [PW-1:0] power_high;
    reg [14:0]   power_low;

    always @(posedge clk) begin
        if (advance[3]) begin
            projection_high <= $signed(projection) >>> shift_2;
            projection_low <= projection[14:0] & low_mask_2;
            power_high <= power >> shift_2;
            power_low <= power[14:0] & low_mask_2;
        end
    end

    // Smoothers. With x = xh 2^k + xl, P + ((p - P) >>> k) = P - Ph + ph - (pl < Pl), and the
    // three terms go through one carry-save row, so the loop holds a single carry-propagate add.
    reg [PW-1:0] smooth_p;
    reg [PW-1:0] smooth_q;

    wire [PW-1:0] base_p = first_3 ? {PW{1'b0}} : smooth_p;
    wire [PW-1:0] base_q = first_3 ? {PW{1'b0}} : smooth_q;
    wire [14:0]   low_mask_3 = ~(15'h7FFF << shift_3);
    wire [PW-1:0] base_p_high = $signed(base_p) >>> shift_3;
    wire [PW-1:0] base_q_high = base_q >> shift_3;
    wire          p_borrow = projection_low < (base_p[14:0] & low_mask_3);
    wire          q_borrow = power_low < (base_q[14:0] & low_mask_3);

    wire [PW-1:0] p_save_sum = base_p ^ ~base_p_high ^ projection_high;
    wire [PW-2:0] p_save_carry = (base_p[PW-2:0] & ~base_p_high[PW-2:0]) | (base_p[PW-2:0] & projection_high[PW-2:0]) | (~base_p_high[PW-2:0] & projection_high[PW-2:0]);
    wire [PW-1:0] q_save_sum = base_q ^ ~base_q_high ^ power_high;
    wire [PW-2:0] q_save_carry = (base_q[PW-2:0] & ~base_q_high[PW-2:0]) | (base_q[PW-2:0] & power_high[PW-2:0]) | (~base_q_high[PW-2:0] & power_high[PW-2:0]);

    always @(posedge clk) begin
        if (valid_3) begin
            smooth_p <= p_save_sum + {p_save_carry, ~p_borrow};
            smooth_q <= q_save_sum + {q_save_carry, ~q_borrow};
        end
    end

    // Divider set-up. The sign of P moves onto s, and abs(P) >= Q is found beside abs(P)
    // itself.
    wire          p_negative = smooth_p[PW-1];
    wire [PW-1:0] magnitude = p_negative ? -smooth_p : smooth_p;
    wire [PW:0]   p_less_q = {smooth_p[PW-1], smooth_p} - {1'b0, smooth_q};
    wire [PW:0]   p_plus_q = {smooth_p[PW-1], smooth_p} + {1'b0, smooth_q};
    wire          saturates = p_negative ? (p_plus_q[PW] | ~|p_plus_q) : ~p_less_q[PW];
    wire [W:0]    signal_re_wide = {signal_re_4[W-1], signal_re_4};
    wire [W:0]    signal_im_wide = {signal_im_4[W-1], signal_im_4};

    reg [PW-1:0] remainder_5;
    reg [PW-1:0] divisor_5;
    reg          saturate_5;
    reg          zero_5;
    reg [W:0]    factor_re_5;
    reg [W:0]    factor_im_5;

    always @(posedge clk) begin
        if (advance[5]) begin
            remainder_5 <= magnitude;
            divisor_5 <= smooth_q;
            saturate_5 <= saturates;
            zero_5 <= ~|smooth_q;
            factor_re_5 <= p_negative ? -signal_re_wide : signal_re_wide;
            factor_im_5 <= p_negative ? signal_im_wide : -signal_im_wide;
        end
    end

    // Restoring division, one quotient bit in each of ages 6 to 19 (bits 14 to 1). Q is at
    // most 2^(PW-1), since it is a smoothed sum of two squares of W-bit numbers, so 2R - Q
    // fits PW + 1 bits with its sign.
    localparam STAGE = 2 * PW + 2 + 2 * (W + 1);
    localparam STAGES = DIVIDE_LAST - DIVIDE_FIRST + 1;

    wire [(STAGES+1)*STAGE-1:0] divider;
    wire [(STAGES+1)*14-1:0]    quotients;

    assign divider[STAGE-1:0] = {factor_im_5, factor_re_5, zero_5, saturate_5, divisor_5, remainder_5};
    assign quotients[13:0] = 14'd0;

    generate
        for (age = DIVIDE_FIRST; age <= DIVIDE_LAST; age = age + 1) begin : divide_stage
            localparam       BIT = DIVIDE_LAST + 1 - age;
            localparam       INDEX = age - DIVIDE_FIRST;
            wire [STAGE-1:0] previous = divider[INDEX*STAGE +: STAGE];
            wire [PW:0]      twice_r = {previous[PW-1:0], 1'b0};
            wire [PW:0]      trial = twice_r - {1'b0, previous[PW +: PW]};
            wire             fits = ~trial[PW];
            wire [PW-1:0]    remainder = fits ? trial[PW-1:0] : twice_r[PW-1:0];
            wire [13:0]      quotient = quotients[INDEX*14 +: 14];

            reg [STAGE-1:0]  held;
            reg [13:0]       quotient_held;

            always @(posedge clk) begin
                if (advance[age]) begin
                    held <= {previous[STAGE-1:PW], remainder};
                    quotient_held <= quotient;
                    quotient_held[BIT-1] <= fits;
                end
            end

            assign divider[(INDEX+1)*STAGE +: STAGE] = held;
            assign quotients[(INDEX+1)*14 +: 14] = quotient_held;
        end
    endgenerate

    // last quotient bit, limit and zero divisor
    wire [STAGE-1:0] divided = divider[STAGES*STAGE +: STAGE];
    wire [PW:0]      last_trial = {divided[PW-1:0], 1'b0} - {1'b0, divided[PW +: PW]};
    wire             saturate_divided = divided[2*PW];
    wire             zero_divided = divided[2*PW+1];
    wire [14:0]      quotient_divided = {quotients[STAGES*14 +: 14], ~last_trial[PW]};

    reg [14:0] theta_20;
    reg [W:0]  factor_re_20;
    reg [W:0]  factor_im_20;

    always @(posedge clk) begin
        if (advance[THETA]) begin
            theta_20 <= zero_divided ? 15'd0 : (saturate_divided ? 15'h7FFF : quotient_divided);
            factor_re_20 <= divided[2*PW+2 +: W+1];
            factor_im_20 <= divided[2*PW+W+3 +: W+1];
        end
    end

    // theta s, split on the low byte of abs(theta)
    wire signed [W+8:0] next_im_low = $signed(factor_re_20) * $signed({1'b0, theta_20[7:0]});
    wire signed [W+7:0] next_im_high = $signed(factor_re_20) * $signed({1'b0, theta_20[14:8]});
    wire signed [W+8:0] next_re_low = $signed(factor_im_20) * $signed({1'b0, theta_20[7:0]});
    wire signed [W+7:0] next_re_high = $signed(factor_im_20) * $signed({1'b0, theta_20[14:8]});

    reg [W+8:0] im_low;
    reg [W+7:0] im_high;
    reg [W+8:0] re_low;
    reg [W+7:0] re_high;

    always @(posedge clk) begin
        if (advance[ROTATE]) begin
            im_low <= next_im_low;
            im_high <= next_im_high;
            re_low <= next_re_low;
            re_high <= next_re_high;
        end
    end

    // e_pn
    wire [W+15:0] rotated_re = {re_high, 8'd0} + {{7{re_low[W+8]}}, re_low} + 16384;
    wire [W+15:0] rotated_im = {im_high, 8'd0} + {{7{im_low[W+8]}}, im_low} + 16384;
    wire [W:0]    scaled_re = rotated_re[W+15:15];
    wire [W:0]    scaled_im = rotated_im[W+15:15];
    wire          phase_re_clips = scaled_re[W] ^ scaled_re[W-1];
    wire          phase_im_clips = scaled_im[W] ^ scaled_im[W-1];

    reg [W-1:0] phase_re_22;
    reg [W-1:0] phase_im_22;
    reg         phase_clip_22;

    always @(posedge clk) begin
        if (advance[PHASE]) begin
            phase_re_22 <= phase_re_clips ? {scaled_re[W], {(W-1){~scaled_re[W]}}} : scaled_re[W-1:0];
            phase_im_22 <= phase_im_clips ? {scaled_im[W], {(W-1){~scaled_im[W]}}} : scaled_im[W-1:0];
            phase_clip_22 <= phase_re_clips | phase_im_clips;
        end
    end

    // e_add and the output register
    wire [DELAY-1:0] delayed_22 = delayed[PHASE*DELAY +: DELAY];
    wire [W-1:0]     error_re_22 = delayed_22[W-1:0];
    wire [W-1:0]     error_im_22 = delayed_22[2*W-1:W];
    wire [W:0]       additive_re = {error_re_22[W-1], error_re_22} - {phase_re_22[W-1], phase_re_22};
    wire [W:0]       additive_im = {error_im_22[W-1], error_im_22} - {phase_im_22[W-1], phase_im_22};
    wire             additive_re_clips = additive_re[W] ^ additive_re[W-1];
    wire             additive_im_clips = additive_im[W] ^ additive_im[W-1];

    always @(posedge clk) begin
        if (live[PHASE]) begin
            epn_re <= phase_re_22;
            epn_im <= phase_im_22;
            eadd_re <= additive_re_clips ? {additive_re[W], {(W-1){~additive_re[W]}}} : additive_re[W-1:0];
            eadd_im <= additive_im_clips ? {additive_im[W], {(W-1){~additive_im[W]}}} : additive_im[W-1:0];
            out_tag <= delayed_22[DELAY-1 -: TAG];
            out_sat <= delayed_22[2*W] | phase_clip_22 | additive_re_clips | additive_im_clips;
        end
    end

endmodule
