// Pass sequencer. An accepted symbol runs FWD1, EQS, INV, SEP, FWD2 and FWD3 in turn;
// the FFT passes are handed to fft_agu, while EQS and SEP are walked here, one word
// a cycle, with the index travelling through eq_slicer or the separator as the tag.
// Around the passes it keeps the ordering rules with the sample stream, the channel
// estimate and the report readout, and counts symbols into report intervals.
module sequencer (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       symbol_accepted,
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
    output wire       est_release,

    output wire       fft_start,
    output wire       fft_inverse,
    output wire       fft_rx_source,
    output wire       fft_accumulate,
    output wire       fft_hold_last,
    output reg  [8:0] fft_schedule,
    input  wire       fft_done,
    input  wire       fft_rx_read_done,

    output wire       eqs_active,
    output wire       sep_active,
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

    output wire       report_start,
    output reg  [7:0] report_symbols,
    input  wire       report_active,
    input  wire       spectra_read,
    input  wire       decisions_read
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
    reg        report_pending;
    reg        spectra_busy;
    reg        decisions_busy;

    // pass hand-over
    wire symbol_go = (state == IDLE) & symbol_pending & ~cfg_busy;
    wire eqs_go = est_ready & ~decisions_busy;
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
                    if (fft_done) begin
                        state <= eqs_go ? EQS : EQS_WAIT;
                    end
                end
                EQS_WAIT: begin
                    if (eqs_go) begin
                        state <= EQS;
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
    // They follow the state, so they change at the edge that starts the next pass
    // and fft_agu must not latch them with start.
    assign fft_start = symbol_go
                     | ((state == EQS) & eqs_last)
                     | ((state == SEP) & sep_last)
                     | ((state == FWD2) & fft_done);
    assign fft_inverse = state == INV;
    assign fft_rx_source = (state == FWD1) | (state == FWD3);
    assign fft_accumulate = (state == FWD2) | (state == FWD3);
    assign fft_hold_last = (state == FWD2) & spectra_busy;

    always @(*) begin
        case (state)
            INV:     fft_schedule = sched_inv;
            FWD2:    fft_schedule = sched_fwd2;
            FWD3:    fft_schedule = sched_fwd3;
            default: fft_schedule = sched_fwd1;
        endcase
    end

    // symbol intake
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
            end else if ((state == FWD3) & fft_rx_read_done) begin
                rx_free <= 1'b1;
            end
        end
    end

    assign est_release = (state == EQS) & eqs_last;

    // EQS and SEP walk
    // EQS reads word k = 0 to 511. SEP warms the smoothers on n = 448 to 511 and
    // then takes n = 0 to 511, so the index simply wraps once at the end of warm-up.
    wire eqs_begin = (((state == FWD1) & fft_done) | (state == EQS_WAIT)) & eqs_go;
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

    assign eqs_active = state == EQS;
    assign sep_active = state == SEP;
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
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval_count <= 8'd0;
            interval_length <= 8'd1;
            acc_shift_held <= 5'd0;
            report_symbols <= 8'd0;
            report_pending <= 1'b0;
            spectra_busy <= 1'b0;
            decisions_busy <= 1'b0;
        end else begin
            if (symbol_go & (interval_count == 8'd0)) begin
                interval_length <= (symbols_per_report == 8'd0) ? 8'd1 : symbols_per_report;
                acc_shift_held <= acc_shift;
            end
            if (symbol_end) begin
                if (interval_end) begin
                    interval_count <= 8'd0;
                    report_symbols <= interval_length;
                end else begin
                    interval_count <= interval_count + 8'd1;
                end
            end
            if (symbol_end & interval_end) begin
                report_pending <= 1'b1;
            end else if (report_start) begin
                report_pending <= 1'b0;
            end
            if (symbol_end & interval_end) begin
                spectra_busy <= 1'b1;
            end else if (spectra_read) begin
                spectra_busy <= 1'b0;
            end
            if (symbol_end & interval_end) begin
                decisions_busy <= 1'b1;
            end else if (decisions_read) begin
                decisions_busy <= 1'b0;
            end
        end
    end

    assign acc_first = interval_count == 8'd0;
    assign acc_spectrum = state == FWD3;
    assign report_start = report_pending & ~report_active;

    assign seq_idle = (state == IDLE) & ~symbol_pending & ~report_pending & ~report_active;

endmodule
