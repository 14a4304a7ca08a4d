// Address generator of the FFT engine. It counts nine stages of 256 butterflies,
// issues the bank and rx reads of each butterfly, selects its operands two cycles later
// for the butterfly's operand register, and writes the results back where the tag
// returning from the butterfly says. A stage issues its 256 reads back to back and the
// next starts only when the last result has been written, because it reads what this
// one wrote.
module fft_agu #(
    parameter W = 16
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,
    input  wire         inverse,
    input  wire         rx_source,
    input  wire         accumulate,
    input  wire [8:0]   schedule,
    output wire         done,
    output wire         rx_read_done,
    output wire         clock_enable,
    output reg          running,

    output reg          rx_rd_en,
    output wire [8:0]   rx_rd_addr0,
    output wire [8:0]   rx_rd_addr1,
    output wire         bank_rd_en,
    output wire [7:0]   bank0_rd_addr,
    output wire [7:0]   bank1_rd_addr,
    output wire         twiddle_rd_en,
    output wire [7:0]   twiddle_rd_addr,

    input  wire [31:0]  rx_rd_data0,
    input  wire [31:0]  rx_rd_data1,
    input  wire [31:0]  bank0_rd_data,
    input  wire [31:0]  bank1_rd_data,
    output wire         bfly_in_valid,
    output wire         bfly_scale,
    output wire [W-1:0] bfly_a_re,
    output wire [W-1:0] bfly_a_im,
    output wire [W-1:0] bfly_b_re,
    output wire [W-1:0] bfly_b_im,
    output wire [7:0]   bfly_in_tag,

    input  wire         bfly_out_valid_next,
    input  wire         bfly_out_valid,
    input  wire [W-1:0] bfly_x0_re,
    input  wire [W-1:0] bfly_x0_im,
    input  wire [W-1:0] bfly_x1_re,
    input  wire [W-1:0] bfly_x1_im,
    input  wire [7:0]   bfly_out_tag,
    output wire         bank_wr_en,
    output wire [7:0]   bank0_wr_addr,
    output wire [7:0]   bank1_wr_addr,
    output wire [31:0]  bank0_wr_data,
    output wire [31:0]  bank1_wr_data,
    output reg          acc_valid
);

    localparam IDLE = 2'd0;
    localparam ISSUE = 2'd1;
    localparam DRAIN = 2'd2;

    reg  [1:0] state;
    reg  [3:0] stage;
    reg  [7:0] butterfly;

    // stage geometry
    wire       issuing = state == ISSUE;
    wire       last_stage = stage == 4'd8;
    wire       rx_stage = rx_source & (stage == 4'd0);
    wire [3:0] position = inverse ? 4'd8 - stage : stage;
    wire [3:0] twiddle_shift = 4'd8 - position;
    wire [8:0] position_bit = 9'd1 << position;
    wire [8:0] low_mask = position_bit - 9'd1;

    // stage and butterfly counters
    wire stage_end = bfly_out_valid & (&bfly_out_tag);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            stage <= 4'd0;
            butterfly <= 8'd0;
        end else if (start) begin
            state <= ISSUE;
            stage <= 4'd0;
            butterfly <= 8'd0;
        end else begin
            case (state)
                ISSUE: begin
                    butterfly <= butterfly + 8'd1;
                    if (&butterfly) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (stage_end) begin
                        if (last_stage) begin
                            state <= IDLE;
                        end else begin
                            stage <= stage + 4'd1;
                            state <= ISSUE;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign done = (state == DRAIN) & stage_end & last_stage;
    assign rx_read_done = (state == DRAIN) & stage_end & rx_stage;

    // root gate enable
    // running is state != IDLE as a flop, and start comes from a flop in the
    // sequencer, so the gate at the clock pin is fed by an OR of two flops.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= start | issuing | ((state == DRAIN) & ~done);
        end
    end

    assign clock_enable = start | running;

    // cycle 0: reads
    // Word i0 of butterfly b is b with a zero inserted at bit p, and i1 has a one
    // there. Only their rows, bits 8 to 1, are needed.
    wire [7:0] issue_row0 = (butterfly & ~low_mask[7:0]) | ({1'b0, butterfly[7:1]} & low_mask[8:1]);
    wire [7:0] issue_row1 = issue_row0 | position_bit[8:1];
    wire       issue_swap = ^butterfly;
    wire [7:0] butterfly_reversed = {butterfly[0], butterfly[1], butterfly[2], butterfly[3],
                                     butterfly[4], butterfly[5], butterfly[6], butterfly[7]};
    wire [7:0] twiddle_index = butterfly << twiddle_shift;

    // issuing & rx_stage as a flop, for the east memories' gate
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_rd_en <= 1'b0;
        end else begin
            rx_rd_en <= rx_source & (start | (issuing & (stage == 4'd0) & ~(&butterfly)));
        end
    end

    assign rx_rd_addr0 = {1'b0, butterfly_reversed};
    assign rx_rd_addr1 = {1'b1, butterfly_reversed};
    assign bank_rd_en = issuing & ~rx_stage;
    assign bank0_rd_addr = issue_swap ? issue_row1 : issue_row0;
    assign bank1_rd_addr = issue_swap ? issue_row0 : issue_row1;

    // cycles 1 and 2: read latency
    reg       valid_1;
    reg       valid_2;
    reg [7:0] tag_1;
    reg [7:0] tag_2;
    reg       swap_1;
    reg       swap_2;
    reg [7:0] twiddle_addr_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
        end else begin
            valid_1 <= issuing;
            valid_2 <= valid_1;
        end
    end

    always @(posedge clk) begin
        if (issuing) begin
            tag_1 <= butterfly;
            swap_1 <= issue_swap;
        end
        if (issuing & inverse) begin
            twiddle_addr_1 <= twiddle_index;
        end
        if (valid_1) begin
            tag_2 <= tag_1;
            swap_2 <= swap_1;
        end
    end

    // The butterfly loads its multiplier operands a cycle before it multiplies, which a
    // DIT butterfly does in cycle 3 and a DIF butterfly in cycle 4, so the twiddle is read
    // with the operands for DIT and a cycle later for DIF.
    assign twiddle_rd_en = inverse ? valid_1 : issuing;
    assign twiddle_rd_addr = inverse ? twiddle_addr_1 : twiddle_index;

    // cycle 2: operand select
    wire [31:0] word_a = rx_stage ? rx_rd_data0 : (swap_2 ? bank1_rd_data : bank0_rd_data);
    wire [31:0] word_b = rx_stage ? rx_rd_data1 : (swap_2 ? bank0_rd_data : bank1_rd_data);

    assign bfly_in_valid = valid_2;
    assign bfly_scale = schedule[stage];
    assign bfly_a_re = word_a[W-1:0];
    assign bfly_a_im = word_a[W+15:16];
    assign bfly_b_re = word_b[W-1:0];
    assign bfly_b_im = word_b[W+15:16];
    assign bfly_in_tag = tag_2;

    // results: bank swap back and write address
    wire [7:0] result_row0 = (bfly_out_tag & ~low_mask[7:0]) | ({1'b0, bfly_out_tag[7:1]} & low_mask[8:1]);
    wire [7:0] result_row1 = result_row0 | position_bit[8:1];
    wire       result_swap = ^bfly_out_tag;

    // parts sign-extended to 16 bits
    wire [31:0] result0 = {{(17 - W){bfly_x0_im[W-1]}}, bfly_x0_im[W-2:0], {(17 - W){bfly_x0_re[W-1]}}, bfly_x0_re[W-2:0]};
    wire [31:0] result1 = {{(17 - W){bfly_x1_im[W-1]}}, bfly_x1_im[W-2:0], {(17 - W){bfly_x1_re[W-1]}}, bfly_x1_re[W-2:0]};

    assign bank_wr_en = bfly_out_valid;
    assign bank0_wr_addr = result_swap ? result_row1 : result_row0;
    assign bank1_wr_addr = result_swap ? result_row0 : result_row1;
    assign bank0_wr_data = result_swap ? result1 : result0;
    assign bank1_wr_data = result_swap ? result0 : result1;

    // the last stage of FWD2 and FWD3 also feeds the accumulator
    // acc_valid is bfly_out_valid & last_stage & accumulate, registered a cycle
    // ahead for the accumulator's root gate. Neither of the last two changes
    // between a result and the one before it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid <= 1'b0;
        end else begin
            acc_valid <= bfly_out_valid_next & last_stage & accumulate;
        end
    end

endmodule
