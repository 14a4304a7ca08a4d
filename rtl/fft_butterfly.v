// Radix-2 butterfly of the FFT engine, one butterfly a cycle from the operand register
// (cycle 2) to the output register (cycle 8). Forward passes run decimation in time
// (a + bw, a - bw) and the inverse pass decimation in frequency (a + b, (a - b) conj(w)).
// Both orders share the four multipliers, which a DIT butterfly reaches in cycle 3 and a
// DIF butterfly in cycle 4, after its add and subtract, and in either order the cycle
// before loads the multiplier's operand registers, with w conjugated for DIF.
module fft_butterfly #(
    parameter W = 16,
    parameter TAG = 1
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           in_valid,
    input  wire           inverse,
    input  wire           scale,
    input  wire [W-1:0]   a_re,
    input  wire [W-1:0]   a_im,
    input  wire [W-1:0]   b_re,
    input  wire [W-1:0]   b_im,
    input  wire [15:0]    w_re,
    input  wire [15:0]    w_im,
    input  wire [TAG-1:0] in_tag,
    output wire           out_valid_next,
    output reg            out_valid,
    output reg  [W-1:0]   x0_re,
    output reg  [W-1:0]   x0_im,
    output reg  [W-1:0]   x1_re,
    output reg  [W-1:0]   x1_im,
    output reg  [TAG-1:0] out_tag,
    output reg            out_sat
);

    localparam MW = W + 16;
    localparam UW = W + 17;

    // Pipeline occupancy and order. Each register is named after the cycle in which it
    // feeds the logic.
    reg valid_3;
    reg valid_4;
    reg valid_5;
    reg valid_6;
    reg valid_7;
    reg valid_8;
    reg inverse_3;
    reg inverse_4;
    reg inverse_5;
    reg inverse_6;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
            valid_8 <= 1'b0;
            out_valid <= 1'b0;
            inverse_3 <= 1'b0;
            inverse_4 <= 1'b0;
            inverse_5 <= 1'b0;
            inverse_6 <= 1'b0;
        end else begin
            valid_3 <= in_valid;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6;
            valid_8 <= valid_7;
            out_valid <= valid_8;
            inverse_3 <= in_valid & inverse;
            inverse_4 <= inverse_3;
            inverse_5 <= inverse_4;
            inverse_6 <= inverse_5;
        end
    end

    // operand register
    reg [W-1:0]   a_re_3;
    reg [W-1:0]   a_im_3;
    reg [W-1:0]   b_re_3;
    reg [W-1:0]   b_im_3;
    reg [TAG-1:0] tag_3;
    reg           scale_3;

    always @(posedge clk) begin
        if (in_valid) begin
            a_re_3 <= a_re;
            a_im_3 <= a_im;
            tag_3 <= in_tag;
            scale_3 <= scale;
        end
        if (in_valid & inverse) begin
            b_re_3 <= b_re;
            b_im_3 <= b_im;
        end
    end

    // DIF sum and clipped difference
    wire [W:0]   sum_re = {a_re_3[W-1], a_re_3} + {b_re_3[W-1], b_re_3};
    wire [W:0]   sum_im = {a_im_3[W-1], a_im_3} + {b_im_3[W-1], b_im_3};
    wire [W:0]   difference_re = {a_re_3[W-1], a_re_3} - {b_re_3[W-1], b_re_3};
    wire [W:0]   difference_im = {a_im_3[W-1], a_im_3} - {b_im_3[W-1], b_im_3};
    wire         difference_re_clips = difference_re[W] ^ difference_re[W-1];
    wire         difference_im_clips = difference_im[W] ^ difference_im[W-1];
    wire [W-1:0] clipped_re = difference_re_clips ? {difference_re[W], {(W-1){~difference_re[W]}}} : difference_re[W-1:0];
    wire [W-1:0] clipped_im = difference_im_clips ? {difference_im[W], {(W-1){~difference_im[W]}}} : difference_im[W-1:0];

    // Multiplier operands. A DIT butterfly loads b and w at cycle 2. A DIF butterfly loads
    // its clipped difference and conj(w) at cycle 3, which is when the address generator
    // has its twiddle arrive. The engine drains between passes, so the two orders never
    // meet here.
    wire        load_operands = (in_valid & ~inverse) | inverse_3;
    reg [W-1:0] factor_re;
    reg [W-1:0] factor_im;

    always @(posedge clk) begin
        if (load_operands) begin
            factor_re <= inverse_3 ? clipped_re : b_re;
            factor_im <= inverse_3 ? clipped_im : b_im;
        end
    end

    // Twiddle register, in radix-4 Booth digits. Digit j of a part y is
    // -2 y[2j+1] + y[2j] + y[2j-1], held as a magnitude of one or two and a sign.
    // DIF conjugates w by flipping the sign of every digit of w_im rather than by
    // negating w_im itself, since the table may hold -1.0 (-32768), whose 16-bit
    // negation overflows. A zero digit with its sign flipped still adds zero.
    wire [16:0] window_re = {w_re, 1'b0};
    wire [16:0] window_im = {w_im, 1'b0};
    reg  [7:0]  twiddle_re_one;
    reg  [7:0]  twiddle_re_two;
    reg  [7:0]  twiddle_re_negative;
    reg  [7:0]  twiddle_im_one;
    reg  [7:0]  twiddle_im_two;
    reg  [7:0]  twiddle_im_negative;

    genvar digit;
    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : booth_digit
            wire [2:0] bits_re = window_re[2*digit +: 3];
            wire [2:0] bits_im = window_im[2*digit +: 3];

            always @(posedge clk) begin
                if (load_operands) begin
                    twiddle_re_one[digit] <= bits_re[1] ^ bits_re[0];
                    twiddle_re_two[digit] <= (bits_re == 3'b100) | (bits_re == 3'b011);
                    twiddle_re_negative[digit] <= bits_re[2] & ~(bits_re[1] & bits_re[0]);
                    twiddle_im_one[digit] <= bits_im[1] ^ bits_im[0];
                    twiddle_im_two[digit] <= (bits_im == 3'b100) | (bits_im == 3'b011);
                    twiddle_im_negative[digit] <= (bits_im[2] & ~(bits_im[1] & bits_im[0])) ^ inverse_3;
                end
            end
        end
    endgenerate

    // a for DIT, a + b for DIF, held until the sums are aligned
    reg [W:0]     direct_re_4;
    reg [W:0]     direct_im_4;
    reg [W:0]     direct_re_5;
    reg [W:0]     direct_im_5;
    reg [W:0]     direct_re_6;
    reg [W:0]     direct_im_6;
    reg [TAG-1:0] tag_4;
    reg [TAG-1:0] tag_5;
    reg [TAG-1:0] tag_6;
    reg [TAG-1:0] tag_7;
    reg [TAG-1:0] tag_8;
    reg           scale_4;
    reg           scale_5;
    reg           scale_6;
    reg           scale_7;
    reg           clip_4;
    reg           clip_5;
    reg           clip_6;
    reg           clip_7;
    reg           clip_8;

    always @(posedge clk) begin
        if (valid_3) begin
            direct_re_4 <= inverse_3 ? sum_re : {a_re_3[W-1], a_re_3};
            direct_im_4 <= inverse_3 ? sum_im : {a_im_3[W-1], a_im_3};
            tag_4 <= tag_3;
            scale_4 <= scale_3;
            clip_4 <= inverse_3 & (difference_re_clips | difference_im_clips);
        end
        if (valid_4) begin
            direct_re_5 <= direct_re_4;
            direct_im_5 <= direct_im_4;
            tag_5 <= tag_4;
            scale_5 <= scale_4;
            clip_5 <= clip_4;
        end
        if (valid_5) begin
            direct_re_6 <= direct_re_5;
            direct_im_6 <= direct_im_5;
            tag_6 <= tag_5;
            scale_6 <= scale_5;
            clip_6 <= clip_5;
        end
        if (valid_6) begin
            tag_7 <= tag_6;
            scale_7 <= scale_6;
            clip_7 <= clip_6;
        end
        if (valid_7) begin
            tag_8 <= tag_7;
        end
    end

    // Products in carry-save form. Each of the four products adds eight Booth rows and
    // their sign bits in a tree of carry-save adders and leaves the last sum and carry
    // for the carry-propagate add of the next cycle. Rows are sign-extended to the full
    // product width, and the sum wraps there like the product itself.
    function [MW-1:0] majority(input [MW-1:0] first, input [MW-1:0] second, input [MW-1:0] third);
        majority = (first & second) | (first & third) | (second & third);
    endfunction

    wire [4*W-1:0] multiplicands = {factor_im, factor_re, factor_im, factor_re};
    wire [31:0]    ones = {twiddle_re_one, twiddle_im_one, twiddle_im_one, twiddle_re_one};
    wire [31:0]    twos = {twiddle_re_two, twiddle_im_two, twiddle_im_two, twiddle_re_two};
    wire [31:0]    negatives = {twiddle_re_negative, twiddle_im_negative, twiddle_im_negative, twiddle_re_negative};
    wire [4*MW-1:0] next_sums;
    wire [4*MW-1:0] next_carries;

    genvar product;
    generate
        for (product = 0; product < 4; product = product + 1) begin : multiplier
            wire [W-1:0]    multiplicand = multiplicands[product*W +: W];
            wire [7:0]      one = ones[product*8 +: 8];
            wire [7:0]      two = twos[product*8 +: 8];
            wire [7:0]      negative = negatives[product*8 +: 8];
            wire [9*MW-1:0] rows;

            for (digit = 0; digit < 8; digit = digit + 1) begin : row
                wire [W:0] magnitude = one[digit] ? {multiplicand[W-1], multiplicand} : (two[digit] ? {multiplicand, 1'b0} : {(W+1){1'b0}});
                wire [W:0] signed_row = magnitude ^ {(W+1){negative[digit]}};
                wire [MW-1:0] extended = {{(MW-W-1){signed_row[W]}}, signed_row};

                assign rows[digit*MW +: MW] = extended << (2 * digit);
            end

            // the +1 of each negated row, at the row's own position
            assign rows[8*MW +: MW] = {{(MW-16){1'b0}}, 1'b0, negative[7], 1'b0, negative[6], 1'b0, negative[5], 1'b0, negative[4],
                                       1'b0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

            // nine rows to six
            wire [MW-1:0] sum_1a = rows[0*MW +: MW] ^ rows[1*MW +: MW] ^ rows[2*MW +: MW];
            wire [MW-1:0] carry_1a = majority(rows[0*MW +: MW], rows[1*MW +: MW], rows[2*MW +: MW]) << 1;
            wire [MW-1:0] sum_1b = rows[3*MW +: MW] ^ rows[4*MW +: MW] ^ rows[5*MW +: MW];
            wire [MW-1:0] carry_1b = majority(rows[3*MW +: MW], rows[4*MW +: MW], rows[5*MW +: MW]) << 1;
            wire [MW-1:0] sum_1c = rows[6*MW +: MW] ^ rows[7*MW +: MW] ^ rows[8*MW +: MW];
            wire [MW-1:0] carry_1c = majority(rows[6*MW +: MW], rows[7*MW +: MW], rows[8*MW +: MW]) << 1;

            // six to four
            wire [MW-1:0] sum_2a = sum_1a ^ carry_1a ^ sum_1b;
            wire [MW-1:0] carry_2a = majority(sum_1a, carry_1a, sum_1b) << 1;
            wire [MW-1:0] sum_2b = carry_1b ^ sum_1c ^ carry_1c;
            wire [MW-1:0] carry_2b = majority(carry_1b, sum_1c, carry_1c) << 1;

            // four to three, three to two
            wire [MW-1:0] sum_3 = sum_2a ^ carry_2a ^ sum_2b;
            wire [MW-1:0] carry_3 = majority(sum_2a, carry_2a, sum_2b) << 1;

            assign next_sums[product*MW +: MW] = sum_3 ^ carry_3 ^ carry_2b;
            assign next_carries[product*MW +: MW] = majority(sum_3, carry_3, carry_2b) << 1;
        end
    endgenerate

    reg [MW-1:0] re_re_sum;
    reg [MW-1:0] re_re_carry;
    reg [MW-1:0] im_im_sum;
    reg [MW-1:0] im_im_carry;
    reg [MW-1:0] re_im_sum;
    reg [MW-1:0] re_im_carry;
    reg [MW-1:0] im_re_sum;
    reg [MW-1:0] im_re_carry;

    always @(posedge clk) begin
        if ((valid_3 & ~inverse_3) | inverse_4) begin
            re_re_sum <= next_sums[0*MW +: MW];
            re_re_carry <= next_carries[0*MW +: MW];
            im_im_sum <= next_sums[1*MW +: MW];
            im_im_carry <= next_carries[1*MW +: MW];
            re_im_sum <= next_sums[2*MW +: MW];
            re_im_carry <= next_carries[2*MW +: MW];
            im_re_sum <= next_sums[3*MW +: MW];
            im_re_carry <= next_carries[3*MW +: MW];
        end
    end

    // full products
    wire [MW-1:0] next_re_re = re_re_sum + re_re_carry;
    wire [MW-1:0] next_im_im = im_im_sum + im_im_carry;
    wire [MW-1:0] next_re_im = re_im_sum + re_im_carry;
    wire [MW-1:0] next_im_re = im_re_sum + im_re_carry;

    reg [MW-1:0] re_re;
    reg [MW-1:0] im_im;
    reg [MW-1:0] re_im;
    reg [MW-1:0] im_re;

    always @(posedge clk) begin
        if ((valid_4 & ~inverse_4) | inverse_5) begin
            re_re <= next_re_re;
            im_im <= next_im_im;
            re_im <= next_re_im;
            im_re <= next_im_re;
        end
    end

    // complex sums, the same in both orders since DIF has conj(w) in its twiddle
    wire [UW-1:0] next_product_re = {re_re[MW-1], re_re} - {im_im[MW-1], im_im};
    wire [UW-1:0] next_product_im = {re_im[MW-1], re_im} + {im_re[MW-1], im_re};

    reg [UW-1:0] product_re;
    reg [UW-1:0] product_im;

    always @(posedge clk) begin
        if (valid_5 & ~inverse_5) begin
            product_re <= next_product_re;
            product_im <= next_product_im;
        end
    end

    // a + bw and a - bw, or a + b and the DIF product
    wire [UW-1:0] aligned_re = {direct_re_6[W], direct_re_6, 15'd0};
    wire [UW-1:0] aligned_im = {direct_im_6[W], direct_im_6, 15'd0};
    wire [UW-1:0] added_re = inverse_6 ? {UW{1'b0}} : product_re;
    wire [UW-1:0] added_im = inverse_6 ? {UW{1'b0}} : product_im;

    reg [UW-1:0] upper_re;
    reg [UW-1:0] upper_im;
    reg [UW-1:0] lower_re;
    reg [UW-1:0] lower_im;

    always @(posedge clk) begin
        if (valid_6) begin
            upper_re <= aligned_re + added_re;
            upper_im <= aligned_im + added_im;
            lower_re <= inverse_6 ? next_product_re : aligned_re - product_re;
            lower_im <= inverse_6 ? next_product_im : aligned_im - product_im;
        end
    end

    // Remainders below the rounding bit, zero or not, for the respin's round-half-even.
    // They are taken from the operands of the adds above rather than from their sums,
    // so they add no depth to this stage. Bit i of a match is set when bit i of the sum
    // or difference is zero given that every bit below it is, and a + b has its low k
    // bits zero exactly when a ^ b equals (a | b) << 1 on those bits.
    wire [14:0]   product_re_match = ~product_re[14:0];
    wire [14:0]   product_im_match = ~product_im[14:0];
    wire [14:0]   difference_match = ~(re_re[14:0] ^ im_im[14:0]);
    wire [14:0]   sum_match = ~(re_im[14:0] ^ im_re[14:0] ^ {re_im[13:0] | im_re[13:0], 1'b0});
    wire [4*15-1:0] remainder_match = inverse_6 ? {sum_match, difference_match, {30{1'b1}}}
                                                : {product_im_match, product_re_match, product_im_match, product_re_match};
    wire [3:0]    remainder_zero;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : remainder_part
            wire [14:0] match = remainder_match[part*15 +: 15];

            assign remainder_zero[part] = (&match[13:0]) & (~scale_6 | match[14]);
        end
    endgenerate

    // Nothing reads this register in the base revision. It is kept so that the respin's
    // rounding is a change of carry_in alone.
    (* keep *) reg [3:0] remainder_zero_7;

    always @(posedge clk) begin
        if (valid_6) begin
            remainder_zero_7 <= remainder_zero;
        end
    end

    // scale, round and clip the four parts
    wire [4*UW-1:0] unrounded = {lower_im, lower_re, upper_im, upper_re};
    wire [4*W-1:0]  rounded;
    wire [3:0]      part_clips;

    generate
        for (part = 0; part < 4; part = part + 1) begin : output_part
            wire [UW-1:0] value = unrounded[part*UW +: UW];
            wire [W+1:0]  truncated = scale_7 ? {value[UW-1], value[UW-1:16]} : value[UW-1:15];
            wire [W-1:0]  incremented = truncated[W-1:0] + {{(W-1){1'b0}}, 1'b1};

            // Round half up takes the rounding bit as the carry-in. Round-half-even would be
            // guard & (~remainder_zero_7[part] | lowest). The carry-in only selects the
            // incremented value at the end of the stage, so that change adds no depth to the
            // increment. Synthesis folds guard and lowest into the increment and clip of each
            // part unless they are kept as nets of their own.
            (* keep *) wire guard = scale_7 ? value[15] : value[14];
            (* keep *) wire lowest = truncated[0];
            wire          carry_in = guard;

            // clip beside the increment
            wire          ones_below = &truncated[W-2:0];
            wire          over_max = ~truncated[W+1] & (truncated[W] | truncated[W-1] | (ones_below & carry_in));
            wire          under_min = truncated[W+1] & ~(truncated[W] & truncated[W-1]) & ~(truncated[W] & ones_below & carry_in);
            wire [W-1:0]  limit = {under_min, {(W-1){over_max}}};
            wire [W-1:0]  rounded_part = carry_in ? incremented : truncated[W-1:0];

            assign part_clips[part] = over_max | under_min;
            assign rounded[part*W +: W] = part_clips[part] ? limit : rounded_part;
        end
    endgenerate

    reg [W-1:0] result_x0_re;
    reg [W-1:0] result_x0_im;
    reg [W-1:0] result_x1_re;
    reg [W-1:0] result_x1_im;

    always @(posedge clk) begin
        if (valid_7) begin
            result_x0_re <= rounded[W-1:0];
            result_x0_im <= rounded[2*W-1:W];
            result_x1_re <= rounded[3*W-1:2*W];
            result_x1_im <= rounded[4*W-1:3*W];
            clip_8 <= clip_7 | (|part_clips);
        end
    end

    // output register
    always @(posedge clk) begin
        if (valid_8) begin
            x0_re <= result_x0_re;
            x0_im <= result_x0_im;
            x1_re <= result_x1_re;
            x1_im <= result_x1_im;
            out_tag <= tag_8;
        end
    end

    // out_valid a cycle ahead and out_sat only with out_valid, for the root gates
    // of the accumulator and the report
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_sat <= 1'b0;
        end else begin
            out_sat <= valid_8 & clip_8;
        end
    end

    assign out_valid_next = valid_8;

endmodule
