// Power accumulator for the last stage of FWD2 and FWD3. Each cycle takes X(j) and
// X(j+256), forms (re^2 + im^2) >> ACC_SHIFT for both and adds them, saturating at
// 2^32-1, to word {spectrum, j} of spec_lo and spec_hi by read-modify-write. The first
// symbol of a report interval writes the new values without reading.
module power_acc #(
    parameter W = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire [W-1:0] x0_re,
    input  wire [W-1:0] x0_im,
    input  wire [W-1:0] x1_re,
    input  wire [W-1:0] x1_im,
    input  wire [7:0]   j,
    input  wire         spectrum,
    input  wire         first,
    input  wire [4:0]   acc_shift,
    output reg          lo_rd_en,
    output reg  [8:0]   lo_rd_addr,
    input  wire [31:0]  lo_rd_data,
    output reg          lo_wr_en,
    output reg  [8:0]   lo_wr_addr,
    output reg  [31:0]  lo_wr_data,
    output reg          hi_rd_en,
    output reg  [8:0]   hi_rd_addr,
    input  wire [31:0]  hi_rd_data,
    output reg          hi_wr_en,
    output reg  [8:0]   hi_wr_addr,
    output reg  [31:0]  hi_wr_data,
    output reg  [1:0]   sat_count,
    output reg          busy,
    output wire         busy_next
);

    localparam PW = 2 * W;

    reg valid_1;
    reg valid_2;
    reg valid_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            lo_rd_en <= 1'b0;
            hi_rd_en <= 1'b0;
            lo_wr_en <= 1'b0;
            hi_wr_en <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            lo_rd_en <= in_valid & ~first;
            hi_rd_en <= in_valid & ~first;
            lo_wr_en <= valid_3;
            hi_wr_en <= valid_3;
        end
    end

    // busy is valid_1 | valid_2 | valid_3 | lo_wr_en, as a flop for the root gate
    assign busy_next = in_valid | valid_1 | valid_2 | valid_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= busy_next;
        end
    end

    // The read data for a word comes back two cycles after its address, when the same
    // entry reaches the adders. Each word is read and written once a pass (j never repeats
    // and spectrum is fixed), so no read overtakes a pending write and nothing is forwarded.
    always @(posedge clk) begin
        if (in_valid) begin
            lo_rd_addr <= {spectrum, j};
            hi_rd_addr <= {spectrum, j};
        end
    end

    // Squares in carry-save form. Each square adds the radix-4 Booth rows of x times x and
    // their sign bits in a tree of carry-save adders, and the next cycle adds the four
    // sums and carries of a word. Rows are sign-extended to 2W bits, where the sum wraps
    // like the square itself.
    function [PW-1:0] majority(input [PW-1:0] first, input [PW-1:0] second, input [PW-1:0] third);
        majority = (first & second) | (first & third) | (second & third);
    endfunction

    wire [4*W-1:0]  squared = {x1_im, x1_re, x0_im, x0_re};
    wire [4*PW-1:0] next_sums;
    wire [4*PW-1:0] next_carries;

    genvar part;
    genvar digit;
    generate
        for (part = 0; part < 4; part = part + 1) begin : square
            wire [W-1:0]        value = squared[part*W +: W];
            wire signed [16:0]  window = $signed({value, 1'b0});
            wire [9*PW-1:0]     rows;

            for (digit = 0; digit < 8; digit = digit + 1) begin : row
                wire [2:0]    bits = window[2*digit +: 3];
                wire          one = bits[1] ^ bits[0];
                wire          two = (bits == 3'b100) | (bits == 3'b011);
                wire          negative = bits[2] & ~(bits[1] & bits[0]);
                wire [W:0]    magnitude = one ? {value[W-1], value} : (two ? {value, 1'b0} : {(W+1){1'b0}});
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

            assign next_sums[part*PW +: PW] = sum_3 ^ carry_3 ^ carry_2b;
            assign next_carries[part*PW +: PW] = majority(sum_3, carry_3, carry_2b) << 1;
        end
    endgenerate

    reg [PW-1:0] x0_re_sum;
    reg [PW-1:0] x0_re_carry;
    reg [PW-1:0] x0_im_sum;
    reg [PW-1:0] x0_im_carry;
    reg [PW-1:0] x1_re_sum;
    reg [PW-1:0] x1_re_carry;
    reg [PW-1:0] x1_im_sum;
    reg [PW-1:0] x1_im_carry;
    reg [8:0]    address_1;
    reg          first_1;
    reg [4:0]    shift_1;

    always @(posedge clk) begin
        if (in_valid) begin
            x0_re_sum <= next_sums[0*PW +: PW];
            x0_re_carry <= next_carries[0*PW +: PW];
            x0_im_sum <= next_sums[1*PW +: PW];
            x0_im_carry <= next_carries[1*PW +: PW];
            x1_re_sum <= next_sums[2*PW +: PW];
            x1_re_carry <= next_carries[2*PW +: PW];
            x1_im_sum <= next_sums[3*PW +: PW];
            x1_im_carry <= next_carries[3*PW +: PW];
            address_1 <= {spectrum, j};
            first_1 <= first;
            shift_1 <= acc_shift;
        end
    end

    // re^2 + im^2, two more carry-save rows and a carry-propagate add
    wire [PW-1:0] power0_sum_a = x0_re_sum ^ x0_re_carry ^ x0_im_sum;
    wire [PW-1:0] power0_carry_a = majority(x0_re_sum, x0_re_carry, x0_im_sum) << 1;
    wire [PW-1:0] power0_sum_b = power0_sum_a ^ power0_carry_a ^ x0_im_carry;
    wire [PW-1:0] power0_carry_b = majority(power0_sum_a, power0_carry_a, x0_im_carry) << 1;
    wire [PW-1:0] power1_sum_a = x1_re_sum ^ x1_re_carry ^ x1_im_sum;
    wire [PW-1:0] power1_carry_a = majority(x1_re_sum, x1_re_carry, x1_im_sum) << 1;
    wire [PW-1:0] power1_sum_b = power1_sum_a ^ power1_carry_a ^ x1_im_carry;
    wire [PW-1:0] power1_carry_b = majority(power1_sum_a, power1_carry_a, x1_im_carry) << 1;
    wire [PW-1:0] power0 = power0_sum_b + power0_carry_b;
    wire [PW-1:0] power1 = power1_sum_b + power1_carry_b;

    reg [PW-1:0] power0_2;
    reg [PW-1:0] power1_2;
    reg [8:0]    address_2;
    reg          first_2;
    reg [4:0]    shift_2;

    always @(posedge clk) begin
        if (valid_1) begin
            power0_2 <= power0;
            power1_2 <= power1;
            address_2 <= address_1;
            first_2 <= first_1;
            shift_2 <= shift_1;
        end
    end

    // v = power >> ACC_SHIFT
    reg [PW-1:0] value0_3;
    reg [PW-1:0] value1_3;
    reg [8:0]    address_3;
    reg          first_3;

    always @(posedge clk) begin
        if (valid_2) begin
            value0_3 <= power0_2 >> shift_2;
            value1_3 <= power1_2 >> shift_2;
            address_3 <= address_2;
            first_3 <= first_2;
        end
    end

    // saturating read-modify-write, the first symbol adds to zero
    wire [31:0] lo_old = first_3 ? 32'd0 : lo_rd_data;
    wire [31:0] hi_old = first_3 ? 32'd0 : hi_rd_data;
    wire [32:0] lo_sum = {1'b0, lo_old} + {{(33-PW){1'b0}}, value0_3};
    wire [32:0] hi_sum = {1'b0, hi_old} + {{(33-PW){1'b0}}, value1_3};

    always @(posedge clk) begin
        if (valid_3) begin
            lo_wr_addr <= address_3;
            hi_wr_addr <= address_3;
            lo_wr_data <= lo_sum[32] ? 32'hFFFFFFFF : lo_sum[31:0];
            hi_wr_data <= hi_sum[32] ? 32'hFFFFFFFF : hi_sum[31:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sat_count <= 2'd0;
        else
            sat_count <= valid_3 ? {lo_sum[32] & hi_sum[32], lo_sum[32] ^ hi_sum[32]} : 2'd0;
    end

endmodule
