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
    output reg            out_valid,
    output reg  [W-1:0]   x0_re,
    output reg  [W-1:0]   x0_im,
    output reg  [W-1:0]   x1_re,
    output reg  [W-1:0]   x1_im,
    output reg  [TAG-1:0] out_tag,
    output reg            out_sat
);

    localparam PW = W + 8;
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
    // has its twiddle arrive. The twiddles stay within +-32767, so -w_im never overflows.
    // The engine drains between passes, so the two orders never meet here.
    wire        load_operands = (in_valid & ~inverse) | inverse_3;
    reg [W-1:0] factor_re;
    reg [W-1:0] factor_im;
    reg [15:0]  twiddle_re;
    reg [15:0]  twiddle_im;

    always @(posedge clk) begin
        if (load_operands) begin
            factor_re <= inverse_3 ? clipped_re : b_re;
            factor_im <= inverse_3 ? clipped_im : b_im;
            twiddle_re <= w_re;
            twiddle_im <= inverse_3 ? -w_im : w_im;
        end
    end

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

    // partial products, factor times each byte of w
    wire signed [PW-1:0] next_re_re_low = $signed(factor_re) * $signed({1'b0, twiddle_re[7:0]});
    wire signed [PW-1:0] next_re_re_high = $signed(factor_re) * $signed(twiddle_re[15:8]);
    wire signed [PW-1:0] next_im_im_low = $signed(factor_im) * $signed({1'b0, twiddle_im[7:0]});
    wire signed [PW-1:0] next_im_im_high = $signed(factor_im) * $signed(twiddle_im[15:8]);
    wire signed [PW-1:0] next_re_im_low = $signed(factor_re) * $signed({1'b0, twiddle_im[7:0]});
    wire signed [PW-1:0] next_re_im_high = $signed(factor_re) * $signed(twiddle_im[15:8]);
    wire signed [PW-1:0] next_im_re_low = $signed(factor_im) * $signed({1'b0, twiddle_re[7:0]});
    wire signed [PW-1:0] next_im_re_high = $signed(factor_im) * $signed(twiddle_re[15:8]);

    reg [PW-1:0] re_re_low;
    reg [PW-1:0] re_re_high;
    reg [PW-1:0] im_im_low;
    reg [PW-1:0] im_im_high;
    reg [PW-1:0] re_im_low;
    reg [PW-1:0] re_im_high;
    reg [PW-1:0] im_re_low;
    reg [PW-1:0] im_re_high;

    always @(posedge clk) begin
        if ((valid_3 & ~inverse_3) | inverse_4) begin
            re_re_low <= next_re_re_low;
            re_re_high <= next_re_re_high;
            im_im_low <= next_im_im_low;
            im_im_high <= next_im_im_high;
            re_im_low <= next_re_im_low;
            re_im_high <= next_re_im_high;
            im_re_low <= next_im_re_low;
            im_re_high <= next_im_re_high;
        end
    end

    // full products
    wire [MW-1:0] next_re_re = {re_re_high, 8'd0} + {{8{re_re_low[PW-1]}}, re_re_low};
    wire [MW-1:0] next_im_im = {im_im_high, 8'd0} + {{8{im_im_low[PW-1]}}, im_im_low};
    wire [MW-1:0] next_re_im = {re_im_high, 8'd0} + {{8{re_im_low[PW-1]}}, re_im_low};
    wire [MW-1:0] next_im_re = {im_re_high, 8'd0} + {{8{im_re_low[PW-1]}}, im_re_low};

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
            // guard & (~remainder_zero_7[part] | truncated[0]). The carry-in only selects the
            // incremented value at the end of the stage, so that change adds no depth to the
            // increment.
            wire          guard = scale_7 ? value[15] : value[14];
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
            out_sat <= clip_8;
        end
    end

endmodule
