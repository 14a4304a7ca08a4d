// Pass sequencer. An accepted symbol runs FWD1, EQS, INV, SEP, FWD2 and FWD3 in turn;
// the FFT passes are handed to fft_agu, while EQS and SEP are walked here, one word
// a cycle, with the index travelling through eq_slicer or the separator as the tag.
// Around the passes it keeps the ordering rules with the sample stream, the channel
// estimate and the report readout, pairs each symbol with the estimate of its
// number, and counts symbols into report intervals.
module sequencer (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       symbol_accepted,
    input  wire [3:0] symbol_number,
    output reg        rx_free,
    output wire       seq_idle,
    input  wire       cfg_busy,
    input  wire [8:0] sched_fwd1,
    input  wire [8:0] sched_inv,
    input  wire [8:0] sched_fwd2,
    input  wire [8:0] sched_fwd3,
    input  wire [4:0] acc_shift,
    input  wire [7:0] symbols_per_report,

    input  wire       est_ready,
    input  wire [3:0] est_number,
    output reg        est_release,
    output reg        pair_drop,

    output reg        fft_start,
    output wire       fft_inverse,
    output wire       fft_rx_source,
    output wire       fft_accumulate,
    output reg  [8:0] fft_schedule,
    input  wire       fft_done,
    input  wire       fft_rx_read_done,

    output reg        eqs_active,
    output reg        sep_active,
    output wire       stream_rd_en,
    output reg  [8:0] stream_index,
    output wire       eqs_in_valid,
    output wire       sep_in_valid,
    output wire       sep_in_first,
    output wire       sep_in_warm,
    output wire [8:0] stream_tag,
    input  wire       eqs_out_valid,
    input  wire [8:0] eqs_out_tag,
    input  wire       sep_out_valid,
    input  wire [8:0] sep_out_tag,

    output wire       acc_first,
    output wire       acc_spectrum,
    output reg  [4:0] acc_shift_held,
    input  wire       acc_busy,
    input  wire       acc_busy_next,

    output reg        report_start,
    output wire [7:0] report_symbols,
    input  wire       report_active,
    output reg        running
);

    localparam IDLE = 4'd0;
    localparam FWD1 = 4'd1;
    localparam EQS_WAIT = 4'd2;
    localparam EQS = 4'd3;
    localparam INV = 4'd4;
    localparam SEP = 4'd5;
    localparam FWD2 = 4'd6;
    localparam FWD3 = 4'd7;
    localparam DRAIN = 4'd8;

    reg  [3:0] state;
    reg        symbol_pending;
    reg        streaming;
    reg        warm;
    reg  [7:0] interval_count;
    reg  [7:0] interval_length;

    // symbol and estimate pairing
    // Once FWD1 has ended and an estimate is held, the number gap decides: 0 runs
    // EQS when the previous report has been sent, 1 to 7 discards the estimate and
    // waits for the next, 8 to 15 discards the symbol and keeps the estimate.
    // est_release is registered, so est_ready falls a cycle after the release and
    // the pairing must not see it in that cycle.
    wire [3:0] number_gap = symbol_number - est_number;
    wire pair_check = (((state == FWD1) & fft_done) | (state == EQS_WAIT)) & est_ready & ~est_release;
    wire eqs_begin = pair_check & (number_gap == 4'd0) & ~report_active;
    wire estimate_discard = pair_check & (number_gap != 4'd0) & ~number_gap[3];
    wire symbol_discard = pair_check & number_gap[3];

    // pass hand-over
    wire symbol_go = (state == IDLE) & symbol_pending & ~cfg_busy;
    wire eqs_last = eqs_out_valid & (&eqs_out_tag);
    wire sep_last = sep_out_valid & (&sep_out_tag);
    wire symbol_end = (state == DRAIN) & ~acc_busy;
    wire interval_end = interval_count == interval_length - 8'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (symbol_go) begin
                        state <= FWD1;
                    end
                end
                FWD1: begin
                    if (eqs_begin) begin
                        state <= EQS;
                    end else if (symbol_discard) begin
                        state <= IDLE;
                    end else if (fft_done) begin
                        state <= EQS_WAIT;
                    end
                end
                EQS_WAIT: begin
                    if (eqs_begin) begin
                        state <= EQS;
                    end else if (symbol_discard) begin
                        state <= IDLE;
                    end
                end
                EQS: begin
                    if (eqs_last) begin
                        state <= INV;
                    end
                end
                INV: begin
                    if (fft_done) begin
                        state <= SEP;
                    end
                end
                SEP: begin
                    if (sep_last) begin
                        state <= FWD2;
                    end
                end
                FWD2: begin
                    if (fft_done) begin
                        state <= FWD3;
                    end
                end
                FWD3: begin
                    if (fft_done) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!acc_busy) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // FFT pass settings
    // They follow the state, which has moved to the next pass by the time the
    // registered start reaches fft_agu, and they hold until the pass has ended.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_start <= 1'b0;
        end else begin
            fft_start <= symbol_go
                       | ((state == EQS) & eqs_last)
                       | ((state == SEP) & sep_last)
                       | ((state == FWD2) & fft_done);
        end
    end

    assign fft_inverse = state == INV;
    assign fft_rx_source = (state == FWD1) | (state == FWD3);
    assign fft_accumulate = (state == FWD2) | (state == FWD3);

    always @(*) begin
        case (state)
            INV:     fft_schedule = sched_inv;
            FWD2:    fft_schedule = sched_fwd2;
            FWD3:    fft_schedule = sched_fwd3;
            default: fft_schedule = sched_fwd1;
        endcase
    end

    // symbol intake
    // A discarded symbol frees rx at once.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_pending <= 1'b0;
            rx_free <= 1'b1;
        end else begin
            if (symbol_accepted) begin
                symbol_pending <= 1'b1;
            end else if (symbol_go) begin
                symbol_pending <= 1'b0;
            end
            if (symbol_accepted) begin
                rx_free <= 1'b0;
            end else if (((state == FWD3) & fft_rx_read_done) | symbol_discard) begin
                rx_free <= 1'b1;
            end
        end
    end

    // Both are registered for the root gates of chn_ingest and res_out, so they act
    // a cycle late. A drop still counts in its own report interval, because a
    // pairing and a report start are a whole FFT pass apart.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_release <= 1'b0;
            pair_drop <= 1'b0;
        end else begin
            est_release <= ((state == EQS) & eqs_last) | estimate_discard;
            pair_drop <= estimate_discard | symbol_discard;
        end
    end

    // EQS and SEP walk
    // EQS reads word k = 0 to 511. SEP warms the smoothers on n = 448 to 511 and
    // then takes n = 0 to 511, so the index simply wraps once at the end of warm-up.
    wire sep_begin = (state == INV) & fft_done;
    wire index_last = &stream_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            streaming <= 1'b0;
            warm <= 1'b0;
            stream_index <= 9'd0;
        end else if (eqs_begin) begin
            streaming <= 1'b1;
            warm <= 1'b0;
            stream_index <= 9'd0;
        end else if (sep_begin) begin
            streaming <= 1'b1;
            warm <= 1'b1;
            stream_index <= 9'd448;
        end else if (streaming) begin
            stream_index <= stream_index + 9'd1;
            if (index_last) begin
                if (warm) begin
                    warm <= 1'b0;
                end else begin
                    streaming <= 1'b0;
                end
            end
        end
    end

    // state == EQS and state == SEP as flops, for the root gates
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eqs_active <= 1'b0;
            sep_active <= 1'b0;
        end else begin
            if (eqs_begin) begin
                eqs_active <= 1'b1;
            end else if (eqs_last) begin
                eqs_active <= 1'b0;
            end
            if (sep_begin) begin
                sep_active <= 1'b1;
            end else if (sep_last) begin
                sep_active <= 1'b0;
            end
        end
    end

    assign stream_rd_en = streaming;

    // read latency of two cycles
    reg       stream_valid_1;
    reg       stream_valid_2;
    reg [8:0] stream_index_1;
    reg [8:0] stream_index_2;
    reg       warm_1;
    reg       warm_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_valid_1 <= 1'b0;
            stream_valid_2 <= 1'b0;
        end else begin
            stream_valid_1 <= streaming;
            stream_valid_2 <= stream_valid_1;
        end
    end

    always @(posedge clk) begin
        if (streaming) begin
            stream_index_1 <= stream_index;
            warm_1 <= warm;
        end
        if (stream_valid_1) begin
            stream_index_2 <= stream_index_1;
            warm_2 <= warm_1;
        end
    end

    assign eqs_in_valid = stream_valid_2 & eqs_active;
    assign sep_in_valid = stream_valid_2 & sep_active;
    assign sep_in_warm = warm_2;
    assign sep_in_first = warm_2 & (stream_index_2 == 9'd448);
    assign stream_tag = stream_index_2;

    // report interval
    // SYMBOLS_PER_REPORT and ACC_SHIFT are taken when an interval's first symbol
    // starts, so a register packet between two symbols acts at the next interval.
    // A discarded symbol takes them too, and the next symbol takes them again.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval_count <= 8'd0;
            interval_length <= 8'd1;
            acc_shift_held <= 5'd0;
        end else begin
            if (symbol_go & (interval_count == 8'd0)) begin
                interval_length <= (symbols_per_report == 8'd0) ? 8'd1 : symbols_per_report;
                acc_shift_held <= acc_shift;
            end
            if (symbol_end) begin
                if (interval_end) begin
                    interval_count <= 8'd0;
                end else begin
                    interval_count <= interval_count + 8'd1;
                end
            end
        end
    end

    // The report starts in the cycle in which the interval's last symbol ends.
    // The previous report has always ended by then, because that symbol's EQS
    // waited for its tlast, and for the same reason the next FWD2 never meets a
    // report still reading the spectra.
    // report_start opens the report's root gate, so it is a flop set a cycle
    // ahead. DRAIN begins with acc_busy high and ends in the first cycle with it
    // low, which acc_busy_next shows a cycle early, and interval_end holds until
    // then.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_start <= 1'b0;
        end else begin
            report_start <= (state == DRAIN) & acc_busy & ~acc_busy_next & interval_end;
        end
    end

    assign report_symbols = interval_length;
    assign acc_first = interval_count == 8'd0;
    assign acc_spectrum = state == FWD3;

    assign seq_idle = (state == IDLE) & ~symbol_pending & ~report_active;

    // busy gate
    // running covers state != IDLE and symbol_pending, which rise only after
    // symbol_accepted, and it stays up for one cycle more, which moves nothing.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= (state != IDLE) | symbol_pending | symbol_accepted;
        end
    end

endmodule
