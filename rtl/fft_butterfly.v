// Radix-2 butterfly of the FFT engine, one butterfly a cycle, six cycles deep.
// Forward passes run decimation in time (a + bw, a - bw) and the inverse pass
// decimation in frequency (a + b, (a - b) conj(w)), with conj(w) taken by the signs
// of the complex sums. Both orders share the four multipliers: a DIF butterfly reaches
// them one cycle later, after its add and subtract, and a DIT butterfly spends that
// cycle on a + bw and a - bw instead.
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

    // pipeline occupancy and order
    reg valid_1;
    reg valid_2;
    reg valid_3;
    reg valid_4;
    reg valid_5;
    reg inverse_1;
    reg inverse_2;
    reg inverse_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            out_valid <= 1'b0;
            inverse_1 <= 1'b0;
            inverse_2 <= 1'b0;
            inverse_3 <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            out_valid <= valid_5;
            inverse_1 <= in_valid & inverse;
            inverse_2 <= inverse_1;
            inverse_3 <= inverse_2;
        end
    end

    // side band
    reg [TAG-1:0] tag_1;
    reg [TAG-1:0] tag_2;
    reg [TAG-1:0] tag_3;
    reg [TAG-1:0] tag_4;
    reg [TAG-1:0] tag_5;
    reg           scale_1;
    reg           scale_2;
    reg           scale_3;
    reg           scale_4;
    reg           clip_1;
    reg           clip_2;
    reg           clip_3;
    reg           clip_4;
    reg           clip_5;

    // DIF sum and clipped difference
    wire [W:0] sum_re = {a_re[W-1], a_re} + {b_re[W-1], b_re};
    wire [W:0] sum_im = {a_im[W-1], a_im} + {b_im[W-1], b_im};
    wire [W:0] difference_re = {a_re[W-1], a_re} - {b_re[W-1], b_re};
    wire [W:0] difference_im = {a_im[W-1], a_im} - {b_im[W-1], b_im};
    wire       difference_re_clips = difference_re[W] ^ difference_re[W-1];
    wire       difference_im_clips = difference_im[W] ^ difference_im[W-1];
    wire [W-1:0] clipped_re = difference_re_clips ? {difference_re[W], {(W-1){~difference_re[W]}}} : difference_re[W-1:0];
    wire [W-1:0] clipped_im = difference_im_clips ? {difference_im[W], {(W-1){~difference_im[W]}}} : difference_im[W-1:0];

    reg [W-1:0] difference_re_1;
    reg [W-1:0] difference_im_1;
    reg [15:0]  twiddle_re_1;
    reg [15:0]  twiddle_im_1;

    always @(posedge clk) begin
        if (in_valid & inverse) begin
            difference_re_1 <= clipped_re;
            difference_im_1 <= clipped_im;
            twiddle_re_1 <= w_re;
            twiddle_im_1 <= w_im;
        end
    end

    // a for DIT, a + b for DIF, held until the sums are aligned
    reg [W:0] direct_re_1;
    reg [W:0] direct_im_1;
    reg [W:0] direct_re_2;
    reg [W:0] direct_im_2;
    reg [W:0] direct_re_3;
    reg [W:0] direct_im_3;

    always @(posedge clk) begin
        if (in_valid) begin
            direct_re_1 <= inverse ? sum_re : {a_re[W-1], a_re};
            direct_im_1 <= inverse ? sum_im : {a_im[W-1], a_im};
            tag_1 <= in_tag;
            scale_1 <= scale;
            clip_1 <= inverse & (difference_re_clips | difference_im_clips);
        end
        if (valid_1) begin
            direct_re_2 <= direct_re_1;
            direct_im_2 <= direct_im_1;
            tag_2 <= tag_1;
            scale_2 <= scale_1;
            clip_2 <= clip_1;
        end
        if (valid_2) begin
            direct_re_3 <= direct_re_2;
            direct_im_3 <= direct_im_2;
            tag_3 <= tag_2;
            scale_3 <= scale_2;
            clip_3 <= clip_2;
        end
        if (valid_3) begin
            tag_4 <= tag_3;
            scale_4 <= scale_3;
            clip_4 <= clip_3;
        end
        if (valid_4) begin
            tag_5 <= tag_4;
        end
    end

    // A DIF butterfly holds the multipliers in its second cycle, so a DIT butterfly must
    // not follow it in the next cycle. The engine drains between stages, which covers this.
    wire         use_difference = inverse_1;
    wire [W-1:0] factor_re = use_difference ? difference_re_1 : b_re;
    wire [W-1:0] factor_im = use_difference ? difference_im_1 : b_im;
    wire [15:0]  twiddle_re = use_difference ? twiddle_re_1 : w_re;
    wire [15:0]  twiddle_im = use_difference ? twiddle_im_1 : w_im;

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
        if ((in_valid & ~inverse) | use_difference) begin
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
        if ((valid_1 & ~inverse_1) | inverse_2) begin
            re_re <= next_re_re;
            im_im <= next_im_im;
            re_im <= next_re_im;
            im_re <= next_im_re;
        end
    end

    // complex sums, conj(w) for DIF
    wire [UW-1:0] re_re_wide = {re_re[MW-1], re_re};
    wire [UW-1:0] im_im_wide = {im_im[MW-1], im_im};
    wire [UW-1:0] re_im_wide = {re_im[MW-1], re_im};
    wire [UW-1:0] im_re_wide = {im_re[MW-1], im_re};
    wire [UW-1:0] next_product_re = inverse_3 ? re_re_wide + im_im_wide : re_re_wide - im_im_wide;
    wire [UW-1:0] next_product_im = inverse_3 ? im_re_wide - re_im_wide : im_re_wide + re_im_wide;

    reg [UW-1:0] product_re;
    reg [UW-1:0] product_im;

    always @(posedge clk) begin
        if (valid_2 & ~inverse_2) begin
            product_re <= next_product_re;
            product_im <= next_product_im;
        end
    end

    // a + bw and a - bw, or a + b and the DIF product
    wire [UW-1:0] aligned_re = {direct_re_3[W], direct_re_3, 15'd0};
    wire [UW-1:0] aligned_im = {direct_im_3[W], direct_im_3, 15'd0};
    wire [UW-1:0] added_re = inverse_3 ? {UW{1'b0}} : product_re;
    wire [UW-1:0] added_im = inverse_3 ? {UW{1'b0}} : product_im;

    reg [UW-1:0] upper_re;
    reg [UW-1:0] upper_im;
    reg [UW-1:0] lower_re;
    reg [UW-1:0] lower_im;

    always @(posedge clk) begin
        if (valid_3) begin
            upper_re <= aligned_re + added_re;
            upper_im <= aligned_im + added_im;
            lower_re <= inverse_3 ? next_product_re : aligned_re - product_re;
            lower_im <= inverse_3 ? next_product_im : aligned_im - product_im;
        end
    end

    // scale, round and clip the four parts
    wire [4*UW-1:0] unrounded = {lower_im, lower_re, upper_im, upper_re};
    wire [4*W-1:0]  rounded;
    wire [3:0]      part_clips;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : output_part
            wire [UW-1:0] value = unrounded[part*UW +: UW];
            wire [W+1:0]  truncated = scale_4 ? {value[UW-1], value[UW-1:16]} : value[UW-1:15];
            wire [W-1:0]  incremented = truncated[W-1:0] + {{(W-1){1'b0}}, 1'b1};

            // Round half up takes the guard bit as the carry-in. Sticky has no load in this
            // revision and is kept so that round-half-even, guard & (sticky | lsb), is a metal
            // change of carry_in alone. The carry-in only selects the incremented value at the
            // end of the stage, so that change adds no depth to the increment.
            (* keep *) wire guard = scale_4 ? value[15] : value[14];
            (* keep *) wire sticky = (|value[13:0]) | (scale_4 & value[14]);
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
        if (valid_4) begin
            result_x0_re <= rounded[W-1:0];
            result_x0_im <= rounded[2*W-1:W];
            result_x1_re <= rounded[3*W-1:2*W];
            result_x1_im <= rounded[4*W-1:3*W];
            clip_5 <= clip_4 | (|part_clips);
        end
    end

    // output register
    always @(posedge clk) begin
        if (valid_5) begin
            x0_re <= result_x0_re;
            x0_im <= result_x0_im;
            x1_re <= result_x1_re;
            x1_im <= result_x1_im;
            out_tag <= tag_5;
            out_sat <= clip_5;
        end
    end

endmodule
