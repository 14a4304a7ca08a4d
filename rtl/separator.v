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
    localparam RW = W + 16;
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

    // Products in carry-save form, e_im s_re, e_re (-s_im), s_re^2 and s_im^2. Each adds the
    // radix-4 Booth rows of its multiplicand and their sign bits in a tree of carry-save
    // adders, and the next age adds the four sums and carries of p and of q. The digits
    // of -s_im are those of s_im with their signs turned. Rows are sign-extended to 2W
    // bits, where every sum wraps like the product itself.
    function [RW-1:0] majority(input [RW-1:0] first, input [RW-1:0] second, input [RW-1:0] third);
        majority = (first & second) | (first & third) | (second & third);
    endfunction

    wire [4*W-1:0]  multiplicands = {signal_im_1, signal_re_1, error_re_1, error_im_1};
    wire [4*W-1:0]  multipliers = {signal_im_1, signal_re_1, signal_im_1, signal_re_1};
    wire [4*PW-1:0] next_sums;
    wire [4*PW-1:0] next_carries;

    genvar product;
    genvar digit;
    generate
        for (product = 0; product < 4; product = product + 1) begin : multiplier
            wire [W-1:0]       multiplicand = multiplicands[product*W +: W];
            wire signed [16:0] window = $signed({multipliers[product*W +: W], 1'b0});
            wire [9*PW-1:0]    rows;

            for (digit = 0; digit < 8; digit = digit + 1) begin : row
                wire [2:0]    bits = window[2*digit +: 3];
                wire          one = bits[1] ^ bits[0];
                wire          two = (bits == 3'b100) | (bits == 3'b011);
                wire          digit_negative = bits[2] & ~(bits[1] & bits[0]);
                wire          negative = (product == 1) ? ((one | two) & ~digit_negative) : digit_negative;
                wire [W:0]    magnitude = one ? {multiplicand[W-1], multiplicand} : (two ? {multiplicand, 1'b0} : {(W+1){1'b0}});
                wire [W:0]    signed_row = magnitude ^ {(W+1){negative}};
                wire [PW-1:0] extended = {{(PW-W-1){signed_row[W]}}, signed_row};

                assign rows[digit*PW +: PW] = extended << (2 * digit);
                assign rows[8*PW + 2*digit] = negative;
                assign rows[8*PW + 2*digit + 1] = 1'b0;
            end

            assign rows[9*PW-1:8*PW+16] = {(PW-16){1'b0}};

            // nine rows to six
            wire [PW-1:0] sum_1a = rows[0*PW +: PW] ^ rows[1*PW +: PW] ^ rows[2*PW +: PW];
            wire [PW-1:0] carry_1a = majority(rows[0*PW +: PW], rows[1*PW +: PW], rows[2*PW +: PW]) << 1;
            wire [PW-1:0] sum_1b = rows[3*PW +: PW] ^ rows[4*PW +: PW] ^ rows[5*PW +: PW];
            wire [PW-1:0] carry_1b = majority(rows[3*PW +: PW], rows[4*PW +: PW], rows[5*PW +: PW]) << 1;
            wire [PW-1:0] sum_1c = rows[6*PW +: PW] ^ rows[7*PW +: PW] ^ rows[8*PW +: PW];
            wire [PW-1:0] carry_1c = majority(rows[6*PW +: PW], rows[7*PW +: PW], rows[8*PW +: PW]) << 1;

            // six to four
            wire [PW-1:0] sum_2a = sum_1a ^ carry_1a ^ sum_1b;
            wire [PW-1:0] carry_2a = majority(sum_1a, carry_1a, sum_1b) << 1;
            wire [PW-1:0] sum_2b = carry_1b ^ sum_1c ^ carry_1c;
            wire [PW-1:0] carry_2b = majority(carry_1b, sum_1c, carry_1c) << 1;

            // four to three, three to two
            wire [PW-1:0] sum_3 = sum_2a ^ carry_2a ^ sum_2b;
            wire [PW-1:0] carry_3 = majority(sum_2a, carry_2a, sum_2b) << 1;

            assign next_sums[product*PW +: PW] = sum_3 ^ carry_3 ^ carry_2b;
            assign next_carries[product*PW +: PW] = majority(sum_3, carry_3, carry_2b) << 1;
        end
    endgenerate

    reg [PW-1:0] plus_sum;
    reg [PW-1:0] plus_carry;
    reg [PW-1:0] minus_sum;
    reg [PW-1:0] minus_carry;
    reg [PW-1:0] power_re_sum;
    reg [PW-1:0] power_re_carry;
    reg [PW-1:0] power_im_sum;
    reg [PW-1:0] power_im_carry;

    always @(posedge clk) begin
        if (advance[2]) begin
            plus_sum <= next_sums[0*PW +: PW];
            plus_carry <= next_carries[0*PW +: PW];
            minus_sum <= next_sums[1*PW +: PW];
            minus_carry <= next_carries[1*PW +: PW];
            power_re_sum <= next_sums[2*PW +: PW];
            power_re_carry <= next_carries[2*PW +: PW];
            power_im_sum <= next_sums[3*PW +: PW];
            power_im_carry <= next_carries[3*PW +: PW];
        end
    end

    // p and q, two more carry-save rows and a carry-propagate add each, split at bit k
    wire [PW-1:0] projection_sum_a = plus_sum ^ plus_carry ^ minus_sum;
    wire [PW-1:0] projection_carry_a = majority(plus_sum, plus_carry, minus_sum) << 1;
    wire [PW-1:0] projection_sum_b = projection_sum_a ^ projection_carry_a ^ minus_carry;
    wire [PW-1:0] projection_carry_b = majority(projection_sum_a, projection_carry_a, minus_carry) << 1;
    wire [PW-1:0] power_sum_a = power_re_sum ^ power_re_carry ^ power_im_sum;
    wire [PW-1:0] power_carry_a = majority(power_re_sum, power_re_carry, power_im_sum) << 1;
    wire [PW-1:0] power_sum_b = power_sum_a ^ power_carry_a ^ power_im_carry;
    wire [PW-1:0] power_carry_b = majority(power_sum_a, power_carry_a, power_im_carry) << 1;
    wire [PW-1:0] projection = projection_sum_b + projection_carry_b;
    wire [PW-1:0] power = power_sum_b + power_carry_b;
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

    // theta s in carry-save form, as the products above, with theta as the multiplier
    // and a multiplicand of W + 1 bits
    wire [2*W+1:0]  rotated_factors = {factor_im_20, factor_re_20};
    wire signed [16:0] theta_window = {1'b0, theta_20, 1'b0};
    wire [2*RW-1:0] next_rotated_sums;
    wire [2*RW-1:0] next_rotated_carries;

    generate
        for (product = 0; product < 2; product = product + 1) begin : rotation
            wire [W:0]      multiplicand = rotated_factors[product*(W+1) +: W+1];
            wire [9*RW-1:0] rows;

            for (digit = 0; digit < 8; digit = digit + 1) begin : row
                wire [2:0]    bits = theta_window[2*digit +: 3];
                wire          one = bits[1] ^ bits[0];
                wire          two = (bits == 3'b100) | (bits == 3'b011);
                wire          negative = bits[2] & ~(bits[1] & bits[0]);
                wire [W+1:0]  magnitude = one ? {multiplicand[W], multiplicand} : (two ? {multiplicand, 1'b0} : {(W+2){1'b0}});
                wire [W+1:0]  signed_row = magnitude ^ {(W+2){negative}};
                wire [RW-1:0] extended = {{(RW-W-2){signed_row[W+1]}}, signed_row};

                assign rows[digit*RW +: RW] = extended << (2 * digit);
                assign rows[8*RW + 2*digit] = negative;
                assign rows[8*RW + 2*digit + 1] = 1'b0;
            end

            assign rows[9*RW-1:8*RW+16] = {(RW-16){1'b0}};

            // nine rows to six
            wire [RW-1:0] sum_1a = rows[0*RW +: RW] ^ rows[1*RW +: RW] ^ rows[2*RW +: RW];
            wire [RW-1:0] carry_1a = majority(rows[0*RW +: RW], rows[1*RW +: RW], rows[2*RW +: RW]) << 1;
            wire [RW-1:0] sum_1b = rows[3*RW +: RW] ^ rows[4*RW +: RW] ^ rows[5*RW +: RW];
            wire [RW-1:0] carry_1b = majority(rows[3*RW +: RW], rows[4*RW +: RW], rows[5*RW +: RW]) << 1;
            wire [RW-1:0] sum_1c = rows[6*RW +: RW] ^ rows[7*RW +: RW] ^ rows[8*RW +: RW];
            wire [RW-1:0] carry_1c = majority(rows[6*RW +: RW], rows[7*RW +: RW], rows[8*RW +: RW]) << 1;

            // six to four
            wire [RW-1:0] sum_2a = sum_1a ^ carry_1a ^ sum_1b;
            wire [RW-1:0] carry_2a = majority(sum_1a, carry_1a, sum_1b) << 1;
            wire [RW-1:0] sum_2b = carry_1b ^ sum_1c ^ carry_1c;
            wire [RW-1:0] carry_2b = majority(carry_1b, sum_1c, carry_1c) << 1;

            // four to three, three to two
            wire [RW-1:0] sum_3 = sum_2a ^ carry_2a ^ sum_2b;
            wire [RW-1:0] carry_3 = majority(sum_2a, carry_2a, sum_2b) << 1;

            assign next_rotated_sums[product*RW +: RW] = sum_3 ^ carry_3 ^ carry_2b;
            assign next_rotated_carries[product*RW +: RW] = majority(sum_3, carry_3, carry_2b) << 1;
        end
    endgenerate

    reg [RW-1:0] im_sum;
    reg [RW-1:0] im_carry;
    reg [RW-1:0] re_sum;
    reg [RW-1:0] re_carry;

    always @(posedge clk) begin
        if (advance[ROTATE]) begin
            im_sum <= next_rotated_sums[0 +: RW];
            im_carry <= next_rotated_carries[0 +: RW];
            re_sum <= next_rotated_sums[RW +: RW];
            re_carry <= next_rotated_carries[RW +: RW];
        end
    end

    // e_pn
    wire [RW-1:0] rotated_re = re_sum + re_carry + 16384;
    wire [RW-1:0] rotated_im = im_sum + im_carry + 16384;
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
        end
    end

    // out_sat only with out_valid, for the report's root gate
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_sat <= 1'b0;
        end else begin
            out_sat <= live[PHASE] & (delayed_22[2*W] | phase_clip_22 | additive_re_clips | additive_im_clips);
        end
    end

endmodule
