// Equalizer and slicer for the EQS pass, one subcarrier a cycle, five cycles deep.
// Y is equalized with 1/H into Z, Z is decided on the 4096-QAM grid (data) or by the
// sign of its real part (pilot), and the decision D is multiplied back by H to give
// the ideal point Yi that the inverse FFT turns into s(n).
module eq_slicer #(
    parameter W = 16,
    parameter TAG = 1
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           in_valid,
    input  wire [W-1:0]   y_re,
    input  wire [W-1:0]   y_im,
    input  wire [15:0]    r_re,
    input  wire [15:0]    r_im,
    input  wire [15:0]    h_re,
    input  wire [15:0]    h_im,
    input  wire [1:0]     cls,
    input  wire [6:0]     pilot_level,
    input  wire [TAG-1:0] in_tag,
    output reg            out_valid,
    output reg  [W-1:0]   yi_re,
    output reg  [W-1:0]   yi_im,
    output reg  [15:0]    decision,
    output reg  [TAG-1:0] out_tag
);

    localparam PW = W + 8;
    localparam SHIFT = 23 - W;

    reg valid_1;
    reg valid_2;
    reg valid_3;
    reg valid_4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            out_valid <= valid_4;
        end
    end

    // Y x (1/H), split on the low byte of 1/H
    wire signed [PW-1:0] next_re_re_low = $signed(y_re) * $signed({1'b0, r_re[7:0]});
    wire signed [PW-1:0] next_re_re_high = $signed(y_re) * $signed(r_re[15:8]);
    wire signed [PW-1:0] next_im_im_low = $signed(y_im) * $signed({1'b0, r_im[7:0]});
    wire signed [PW-1:0] next_im_im_high = $signed(y_im) * $signed(r_im[15:8]);
    wire signed [PW-1:0] next_re_im_low = $signed(y_re) * $signed({1'b0, r_im[7:0]});
    wire signed [PW-1:0] next_re_im_high = $signed(y_re) * $signed(r_im[15:8]);
    wire signed [PW-1:0] next_im_re_low = $signed(y_im) * $signed({1'b0, r_re[7:0]});
    wire signed [PW-1:0] next_im_re_high = $signed(y_im) * $signed(r_re[15:8]);

    reg [PW-1:0]  re_re_low;
    reg [PW-1:0]  re_re_high;
    reg [PW-1:0]  im_im_low;
    reg [PW-1:0]  im_im_high;
    reg [PW-1:0]  re_im_low;
    reg [PW-1:0]  re_im_high;
    reg [PW-1:0]  im_re_low;
    reg [PW-1:0]  im_re_high;
    reg [15:0]    channel_re_1;
    reg [15:0]    channel_im_1;
    reg [1:0]     class_1;
    reg [6:0]     pilot_level_1;
    reg [TAG-1:0] tag_1;

    always @(posedge clk) begin
        if (in_valid) begin
            re_re_low <= next_re_re_low;
            re_re_high <= next_re_re_high;
            im_im_low <= next_im_im_low;
            im_im_high <= next_im_im_high;
            re_im_low <= next_re_im_low;
            re_im_high <= next_re_im_high;
            im_re_low <= next_im_re_low;
            im_re_high <= next_im_re_high;
            channel_re_1 <= h_re;
            channel_im_1 <= h_im;
            class_1 <= cls;
            pilot_level_1 <= pilot_level;
            tag_1 <= in_tag;
        end
    end

    // Z rounded at bit 12, of which the slicer needs Z >>> (W-8) alone. Z_im reaches
    // 2^(W+3) when both parts of Y and of 1/H sit at their negative limits, so it keeps
    // one bit more than Z_re.
    wire [PW:0]   im_high_sum = {re_im_high[PW-1], re_im_high} + {im_re_high[PW-1], im_re_high};
    wire [W+15:0] equalized_re = {re_re_high - im_im_high, 8'd0} + {{8{re_re_low[PW-1]}}, re_re_low} - {{8{im_im_low[PW-1]}}, im_im_low} + 2048;
    wire [W+16:0] equalized_im = {im_high_sum, 8'd0} + {{9{re_im_low[PW-1]}}, re_im_low} + {{9{im_re_low[PW-1]}}, im_re_low} + 2048;

    reg [11:0]    grid_re;
    reg [12:0]    grid_im;
    reg [15:0]    channel_re_2;
    reg [15:0]    channel_im_2;
    reg [1:0]     class_2;
    reg [6:0]     pilot_level_2;
    reg [TAG-1:0] tag_2;

    always @(posedge clk) begin
        if (valid_1) begin
            grid_re <= equalized_re[W+15:W+4];
            grid_im <= equalized_im[W+16:W+4];
            channel_re_2 <= channel_re_1;
            channel_im_2 <= channel_im_1;
            class_2 <= class_1;
            pilot_level_2 <= pilot_level_1;
            tag_2 <= tag_1;
        end
    end

    // Bit W-9 of Z, set in the upper half of a decision cell, and whether any bit below
    // it is set, for the overload flag
    (* keep *) reg upper_half_re;
    (* keep *) reg upper_half_im;
    (* keep *) reg remainder_re;
    (* keep *) reg remainder_im;

    always @(posedge clk) begin
        if (valid_1) begin
            upper_half_re <= equalized_re[W+3];
            upper_half_im <= equalized_im[W+3];
            remainder_re <= |equalized_re[W+2:12];
            remainder_im <= |equalized_im[W+2:12];
        end
    end

    // grid index i = clamp(Z >>> (W-8), -32, 31), D = 2i + 1
    wire        grid_re_inside = (grid_re[11:5] == 7'd0) | (grid_re[11:5] == 7'h7F);
    wire        grid_im_inside = (grid_im[12:5] == 8'd0) | (grid_im[12:5] == 8'hFF);
    wire [5:0]  index_re = grid_re_inside ? grid_re[5:0] : {grid_re[11], {5{~grid_re[11]}}};
    wire [5:0]  index_im = grid_im_inside ? grid_im[5:0] : {grid_im[12], {5{~grid_im[12]}}};

    // Overload, abs(Z) above 65 d on a data subcarrier. With Z = 2d i + f, Z > 65 d when
    // i > 32, or i = 32 and f > d, and Z < -65 d when i < -33, or i = -33 and f < d.
    wire        beyond_re = ($signed(grid_re) > 12'sd32)
                          | ((grid_re == 12'd32) & upper_half_re & remainder_re)
                          | ($signed(grid_re) < -12'sd33)
                          | (($signed(grid_re) == -12'sd33) & ~upper_half_re);
    wire        beyond_im = ($signed(grid_im) > 13'sd32)
                          | ((grid_im == 13'd32) & upper_half_im & remainder_im)
                          | ($signed(grid_im) < -13'sd33)
                          | (($signed(grid_im) == -13'sd33) & ~upper_half_im);

    // Nothing reads this register in the base revision. It is kept so that the respin's
    // overload flag is a spare flop and its trailer bit alone.
    (* keep *) reg overload_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overload_3 <= 1'b0;
        end else begin
            overload_3 <= valid_2 & (class_2 == 2'd1) & (beyond_re | beyond_im);
        end
    end

    // pilots by the sign of Z_re, excluded and reserved subcarriers at zero
    wire [7:0]  pilot = {1'b0, pilot_level_2};
    wire [7:0]  pilot_re = grid_re[11] ? -pilot : pilot;
    wire [7:0]  next_decision_re = (class_2 == 2'd1) ? {index_re[5], index_re, 1'b1} : ((class_2 == 2'd2) ? pilot_re : 8'd0);
    wire [7:0]  next_decision_im = (class_2 == 2'd1) ? {index_im[5], index_im, 1'b1} : 8'd0;

    reg [7:0]     decision_re_3;
    reg [7:0]     decision_im_3;
    reg [15:0]    channel_re_3;
    reg [15:0]    channel_im_3;
    reg [TAG-1:0] tag_3;

    always @(posedge clk) begin
        if (valid_2) begin
            decision_re_3 <= next_decision_re;
            decision_im_3 <= next_decision_im;
            channel_re_3 <= channel_re_2;
            channel_im_3 <= channel_im_2;
            tag_3 <= tag_2;
        end
    end

    // D x H
    wire signed [22:0] next_d_re_h_re = $signed(decision_re_3) * $signed(channel_re_3);
    wire signed [22:0] next_d_im_h_im = $signed(decision_im_3) * $signed(channel_im_3);
    wire signed [22:0] next_d_re_h_im = $signed(decision_re_3) * $signed(channel_im_3);
    wire signed [22:0] next_d_im_h_re = $signed(decision_im_3) * $signed(channel_re_3);

    reg [22:0]    d_re_h_re;
    reg [22:0]    d_im_h_im;
    reg [22:0]    d_re_h_im;
    reg [22:0]    d_im_h_re;
    reg [15:0]    decision_4;
    reg [TAG-1:0] tag_4;

    always @(posedge clk) begin
        if (valid_3) begin
            d_re_h_re <= next_d_re_h_re;
            d_im_h_im <= next_d_im_h_im;
            d_re_h_im <= next_d_re_h_im;
            d_im_h_re <= next_d_im_h_re;
            decision_4 <= {decision_im_3, decision_re_3};
            tag_4 <= tag_3;
        end
    end

    // Yi, rounded at bit 23 - W. No clip is needed, because abs(Yi) stays below
    // 127 x 2^15 / 2^(23-W) + 1/2 < 2^(W-1) for every decision and channel.
    wire [22:0] rebuilt_re = d_re_h_re - d_im_h_im + (23'd1 << (SHIFT - 1));
    wire [22:0] rebuilt_im = d_re_h_im + d_im_h_re + (23'd1 << (SHIFT - 1));

    always @(posedge clk) begin
        if (valid_4) begin
            yi_re <= rebuilt_re[W+SHIFT-1:SHIFT];
            yi_im <= rebuilt_im[W+SHIFT-1:SHIFT];
            decision <= decision_4;
            out_tag <= tag_4;
        end
    end

endmodule
