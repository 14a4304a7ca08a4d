// Channel estimate slave. Beat k writes H to chan[k] and 1/H to recip[k], and a
// complete estimate of 512 beats is held, with tready low, until the equalization
// that uses it, or the sequencer's pairing, releases it. The symbol number of the
// estimate comes with its first beat. An estimate of the wrong length is dropped
// and counted, and after reset or a 512th beat without tlast the stream is
// discarded through the next tlast.
module chn_ingest (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] s_chn_tdata,
    input  wire [3:0]  s_chn_tuser,
    input  wire        s_chn_tlast,
    input  wire        s_chn_tvalid,
    output wire        s_chn_tready,
    output reg         chn_wr_en,
    output reg  [8:0]  chn_wr_addr,
    output reg  [31:0] chan_wr_data,
    output reg  [31:0] recip_wr_data,
    output reg         est_ready,
    output reg  [3:0]  est_number,
    input  wire        est_release,
    output reg         drop,
    output wire        clock_enable
);

    reg         accept;
    reg         discarding;
    reg  [8:0]  beat_count;

    wire        waking;
    wire        move;
    wire        last_slot;
    wire        fill;

    assign s_chn_tready = accept;
    assign waking = ~accept & ~est_ready;
    assign move = s_chn_tvalid & accept;
    assign last_slot = beat_count == 9'd511;
    assign fill = move & ~discarding;

    // estimate state
    // accept stays low for one cycle after reset, so tready is low while the reset
    // is held and rises from a flop.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept <= 1'b0;
            est_ready <= 1'b0;
            discarding <= 1'b1;
            beat_count <= 9'd0;
            drop <= 1'b0;
        end else begin
            drop <= fill & (s_chn_tlast ^ last_slot);
            if (waking) begin
                accept <= 1'b1;
            end
            if (est_release & est_ready) begin
                est_ready <= 1'b0;
                accept <= 1'b1;
            end
            if (move & discarding) begin
                discarding <= ~s_chn_tlast;
            end
            if (fill) begin
                if (s_chn_tlast) begin
                    beat_count <= 9'd0;
                end else begin
                    beat_count <= beat_count + 1'b1;
                end
                if (last_slot & s_chn_tlast) begin
                    accept <= 1'b0;
                    est_ready <= 1'b1;
                end
                if (last_slot & ~s_chn_tlast) begin
                    discarding <= 1'b1;
                end
            end
        end
    end

    // memory writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chn_wr_en <= 1'b0;
        end else begin
            chn_wr_en <= fill;
        end
    end

    always @(posedge clk) begin
        if (fill) begin
            chn_wr_addr <= beat_count;
            chan_wr_data <= s_chn_tdata[31:0];
            recip_wr_data <= s_chn_tdata[63:32];
        end
        if (fill & (beat_count == 9'd0)) begin
            est_number <= s_chn_tuser;
        end
    end

    // root gate enable
    // The gate stands at the clock pin, ahead of the whole tree, so its inputs are
    // flops only. It stays open while tready is high rather than waking on
    // s_chn_tvalid, whose 6 ns budget left too little time to reach the gate's early
    // clock. est_release comes from a flop in the sequencer, and drop is set only
    // together with chn_wr_en.
    assign clock_enable = accept
                        | waking
                        | est_release
                        | chn_wr_en;

endmodule
