// Logic that the respin adds to the base netlist, with the base nets it reads as ports

// Round-half-even on one output part, where the base keeps the carry-in and truncated
// bit 0 as nets (guard, lowest). The carry-in's loads move to carry_in.
module round_half_even_carry (
    input  wire guard,
    input  wire lowest,
    input  wire remainder_zero,
    output wire carry_in
);

    assign carry_in = guard & (~remainder_zero | lowest);

endmodule

// Round-half-even on one output part of the frozen base
// Synthesis folded the carry-in into each part's increment and clip, so bit 0 of the
// result register is edited instead. An even tie is the only input on which the two
// roundings differ, and there bit 0 becomes 1 if the part clips high and 0 otherwise.
// clips_high_n is the base's inverted clip-high net of the part.
module round_half_even_bit0 (
    input  wire scale,
    input  wire value_14,
    input  wire value_15,
    input  wire value_16,
    input  wire remainder_zero,
    input  wire clips_high_n,
    input  wire data_0,
    output wire data_0_even
);

    wire even_tie = remainder_zero & (scale ? (value_15 & ~value_16) : (value_14 & ~value_15));

    assign data_0_even = even_tie ? ~clips_high_n : data_0;

endmodule

// Sticky overload flag and its trailer bit, where the base keeps overload_3
module overload_flag (
    input  wire overload_3,
    input  wire finish,
    input  wire trailer_loaded,
    input  wire data_0,
    input  wire flag,
    output wire flag_next,
    output wire data_0_flag
);

    assign flag_next = overload_3 | (flag & ~finish);
    assign data_0_flag = data_0 | (trailer_loaded & flag);

endmodule

// The overload rule itself, from the grid index and the four kept bits of Z
module overload_rule (
    input  wire [11:0] grid_re,
    input  wire [12:0] grid_im,
    input  wire        upper_half_re,
    input  wire        upper_half_im,
    input  wire        remainder_re,
    input  wire        remainder_im,
    input  wire [1:0]  class_2,
    input  wire        valid_2,
    output wire        overload
);

    wire beyond_re = ($signed(grid_re) > 12'sd32)
                   | ((grid_re == 12'd32) & upper_half_re & remainder_re)
                   | ($signed(grid_re) < -12'sd33)
                   | (($signed(grid_re) == -12'sd33) & ~upper_half_re);
    wire beyond_im = ($signed(grid_im) > 13'sd32)
                   | ((grid_im == 13'd32) & upper_half_im & remainder_im)
                   | ($signed(grid_im) < -13'sd33)
                   | (($signed(grid_im) == -13'sd33) & ~upper_half_im);

    assign overload = valid_2 & (class_2 == 2'd1) & (beyond_re | beyond_im);

endmodule

// The four bits of Z below the grid index, rebuilt from the slicer's stage-1 product
// registers as the frozen base would need them. Bits 17 to 12 of each sum depend only
// on the low 18 bits of its operands.
module overload_bits (
    input  wire [17:0] re_re_low,
    input  wire [17:0] im_im_low,
    input  wire [9:0]  re_re_high,
    input  wire [9:0]  im_im_high,
    input  wire [17:0] re_im_low,
    input  wire [17:0] im_re_low,
    input  wire [9:0]  re_im_high,
    input  wire [9:0]  im_re_high,
    output wire        upper_half_re,
    output wire        upper_half_im,
    output wire        remainder_re,
    output wire        remainder_im
);

    wire [17:0] equalized_re = {re_re_high - im_im_high, 8'd0} + re_re_low - im_im_low + 18'd2048;
    wire [17:0] equalized_im = {re_im_high + im_re_high, 8'd0} + re_im_low + im_re_low + 18'd2048;

    assign upper_half_re = equalized_re[17];
    assign upper_half_im = equalized_im[17];
    assign remainder_re = |equalized_re[16:12];
    assign remainder_im = |equalized_im[16:12];

endmodule
