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
    output wire         busy
);

    localparam PW = 2 * W;
    localparam LW = W + 8;
    localparam HW = 2 * W - 8;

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

    assign busy = valid_1 | valid_2 | valid_3 | lo_wr_en;

    // The read data for a word comes back two cycles after its address, when the same
    // entry reaches the adders. Each word is read and written once a pass (j never repeats
    // and spectrum is fixed), so no read overtakes a pending write and nothing is forwarded.
    always @(posedge clk) begin
        if (in_valid) begin
            lo_rd_addr <= {spectrum, j};
            hi_rd_addr <= {spectrum, j};
        end
    end

    // squares, split on the low byte
    wire signed [LW-1:0] next_x0_re_low = $signed(x0_re) * $signed({1'b0, x0_re[7:0]});
    wire signed [HW-1:0] next_x0_re_high = $signed(x0_re) * $signed(x0_re[W-1:8]);
    wire signed [LW-1:0] next_x0_im_low = $signed(x0_im) * $signed({1'b0, x0_im[7:0]});
    wire signed [HW-1:0] next_x0_im_high = $signed(x0_im) * $signed(x0_im[W-1:8]);
    wire signed [LW-1:0] next_x1_re_low = $signed(x1_re) * $signed({1'b0, x1_re[7:0]});
    wire signed [HW-1:0] next_x1_re_high = $signed(x1_re) * $signed(x1_re[W-1:8]);
    wire signed [LW-1:0] next_x1_im_low = $signed(x1_im) * $signed({1'b0, x1_im[7:0]});
    wire signed [HW-1:0] next_x1_im_high = $signed(x1_im) * $signed(x1_im[W-1:8]);

    reg [LW-1:0] x0_re_low;
    reg [HW-1:0] x0_re_high;
    reg [LW-1:0] x0_im_low;
    reg [HW-1:0] x0_im_high;
    reg [LW-1:0] x1_re_low;
    reg [HW-1:0] x1_re_high;
    reg [LW-1:0] x1_im_low;
    reg [HW-1:0] x1_im_high;
    reg [8:0]    address_1;
    reg          first_1;
    reg [4:0]    shift_1;

    always @(posedge clk) begin
        if (in_valid) begin
            x0_re_low <= next_x0_re_low;
            x0_re_high <= next_x0_re_high;
            x0_im_low <= next_x0_im_low;
            x0_im_high <= next_x0_im_high;
            x1_re_low <= next_x1_re_low;
            x1_re_high <= next_x1_re_high;
            x1_im_low <= next_x1_im_low;
            x1_im_high <= next_x1_im_high;
            address_1 <= {spectrum, j};
            first_1 <= first;
            shift_1 <= acc_shift;
        end
    end

    // re^2 + im^2
    wire [PW-1:0] power0 = {x0_re_high, 8'd0} + {{(W-8){x0_re_low[LW-1]}}, x0_re_low} + {x0_im_high, 8'd0} + {{(W-8){x0_im_low[LW-1]}}, x0_im_low};
    wire [PW-1:0] power1 = {x1_re_high, 8'd0} + {{(W-8){x1_re_low[LW-1]}}, x1_re_low} + {x1_im_high, 8'd0} + {{(W-8){x1_im_low[LW-1]}}, x1_im_low};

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
