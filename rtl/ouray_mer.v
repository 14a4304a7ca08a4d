// Ouray-MER, the MER analyzer of the field meter: units, memories, clock gates and resets
module ouray_mer #(
    parameter DATA_WIDTH = 14
) (
    input  wire        clk_core,
    input  wire        clk_demod,
    input  wire        rst_core_n,
    input  wire        rst_demod_n,
    input  wire [31:0] s_smp_tdata,
    input  wire [4:0]  s_smp_tuser,
    input  wire        s_smp_tlast,
    input  wire        s_smp_tvalid,
    output wire        s_smp_tready,
    input  wire [63:0] s_chn_tdata,
    input  wire [3:0]  s_chn_tuser,
    input  wire        s_chn_tlast,
    input  wire        s_chn_tvalid,
    output wire        s_chn_tready,
    output wire [31:0] m_res_tdata,
    output wire        m_res_tlast,
    output wire        m_res_tvalid,
    input  wire        m_res_tready,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    localparam W = DATA_WIDTH;

    // The layout flow stitches the scan chains onto scan_in and scan_out, so the
    // RTL leaves them open.
    assign scan_out = 9'd0;

    // resets
    // Each reset acts asynchronously in its own domain only. In the other domain
    // it passes clear_sync and clears the FIFO side and the parser synchronously,
    // so logic that keeps running there never sees it between two clock edges.
    wire core_rst_n;
    wire demod_rst_n;
    wire fifo_core_clear;
    wire fifo_demod_clear;
    wire core_gate_clear;
    wire demod_gate_clear;

    rst_sync u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    rst_sync u_rst_demod (
        .clk       (clk_demod),
        .rst_in_n  (rst_demod_n),
        .scan_mode (scan_mode),
        .rst_out_n (demod_rst_n)
    );

    clear_sync u_clear_core (
        .clk         (clk_core),
        .rst_in_n    (rst_core_n),
        .other_rst_n (rst_demod_n),
        .scan_mode   (scan_mode),
        .clear       (fifo_core_clear),
        .gate_clear  (core_gate_clear)
    );

    clear_sync u_clear_demod (
        .clk         (clk_demod),
        .rst_in_n    (rst_demod_n),
        .other_rst_n (rst_core_n),
        .scan_mode   (scan_mode),
        .clear       (fifo_demod_clear),
        .gate_clear  (demod_gate_clear)
    );

    // unit handshakes
    wire        fifo_wr_clock_enable;
    wire        fifo_rd_clock_enable;
    wire        fifo_valid;
    wire        fifo_valid_next;
    wire        fifo_ready;
    wire [37:0] fifo_data;
    wire [4:0]  fifo_held_lasts;
    wire        fifo_held_open;
    wire        fifo_held_any;

    wire        rx_wr_en;
    wire [8:0]  rx_wr_addr;
    wire [31:0] rx_wr_data;
    wire        rx_free;
    wire        symbol_accepted;
    wire [3:0]  symbol_number;
    wire        seq_idle;
    wire        cfg_valid;
    wire        cfg_first;
    wire        cfg_last;
    wire [31:0] cfg_data;
    wire        cfg_abort;
    wire        cfg_busy;
    wire [4:0]  smp_drop;
    wire        smp_clock_enable;

    wire        twd_wr_en;
    wire [7:0]  twd_wr_addr;
    wire [31:0] twd_wr_data;
    wire        cls_wr_en;
    wire [8:0]  cls_wr_addr;
    wire [7:0]  cls_wr_data;
    wire        cfg_drop;
    wire        twiddle_loaded;
    wire        class_loaded;
    wire [8:0]  sched_fwd1;
    wire [8:0]  sched_inv;
    wire [8:0]  sched_fwd2;
    wire [8:0]  sched_fwd3;
    wire [4:0]  acc_shift;
    wire [7:0]  symbols_per_report;
    wire [3:0]  smooth_shift;
    wire [6:0]  pilot_level;
    wire        cfg_clock_enable;

    wire        chn_wr_en;
    wire [8:0]  chn_wr_addr;
    wire [31:0] chan_wr_data;
    wire [31:0] recip_wr_data;
    wire        est_ready;
    wire [3:0]  est_number;
    wire        est_release;
    wire        pair_drop;
    wire        chn_drop;
    wire        chn_clock_enable;

    wire        fft_start;
    wire        fft_inverse;
    wire        fft_rx_source;
    wire        fft_accumulate;
    wire [8:0]  fft_schedule;
    wire        fft_done;
    wire        fft_rx_read_done;
    wire        fft_clock_enable;
    wire        fft_running;

    wire        eqs_active;
    wire        sep_active;
    wire        stream_rd_en;
    wire [8:0]  stream_index;
    wire        eqs_in_valid;
    wire        sep_in_valid;
    wire        sep_in_first;
    wire        sep_in_warm;
    wire [8:0]  stream_tag;

    wire        acc_first;
    wire        acc_spectrum;
    wire [4:0]  acc_shift_held;
    wire        report_start;
    wire [7:0]  report_symbols;
    wire        report_active;
    wire        seq_running;

    wire        agu_rx_rd_en;
    wire [8:0]  agu_rx_rd_addr0;
    wire [8:0]  agu_rx_rd_addr1;
    wire        agu_bank_rd_en;
    wire [7:0]  agu_bank0_rd_addr;
    wire [7:0]  agu_bank1_rd_addr;
    wire        agu_twiddle_rd_en;
    wire [7:0]  agu_twiddle_rd_addr;
    wire        agu_bank_wr_en;
    wire [7:0]  agu_bank0_wr_addr;
    wire [7:0]  agu_bank1_wr_addr;
    wire [31:0] agu_bank0_wr_data;
    wire [31:0] agu_bank1_wr_data;
    wire        acc_valid;

    wire         bfly_in_valid;
    wire         bfly_scale;
    wire [W-1:0] bfly_a_re;
    wire [W-1:0] bfly_a_im;
    wire [W-1:0] bfly_b_re;
    wire [W-1:0] bfly_b_im;
    wire [7:0]   bfly_in_tag;
    wire         bfly_out_valid_next;
    wire         bfly_out_valid;
    wire [W-1:0] bfly_x0_re;
    wire [W-1:0] bfly_x0_im;
    wire [W-1:0] bfly_x1_re;
    wire [W-1:0] bfly_x1_im;
    wire [7:0]   bfly_out_tag;
    wire         bfly_out_sat;

    wire         eqs_out_valid;
    wire [W-1:0] eqs_yi_re;
    wire [W-1:0] eqs_yi_im;
    wire [15:0]  eqs_decision;
    wire [8:0]   eqs_out_tag;

    wire         sep_out_valid;
    wire [W-1:0] sep_epn_re;
    wire [W-1:0] sep_epn_im;
    wire [W-1:0] sep_eadd_re;
    wire [W-1:0] sep_eadd_im;
    wire [8:0]   sep_out_tag;
    wire         sep_out_sat;

    wire         acc_lo_rd_en;
    wire [8:0]   acc_lo_rd_addr;
    wire         acc_lo_wr_en;
    wire [8:0]   acc_lo_wr_addr;
    wire [31:0]  acc_lo_wr_data;
    wire         acc_hi_rd_en;
    wire [8:0]   acc_hi_rd_addr;
    wire         acc_hi_wr_en;
    wire [8:0]   acc_hi_wr_addr;
    wire [31:0]  acc_hi_wr_data;
    wire [1:0]   acc_sat_count;
    wire         acc_busy;
    wire         acc_busy_next;

    wire         res_spec_lo_rd_en;
    wire         res_spec_hi_rd_en;
    wire         res_decision_rd_en;
    wire [8:0]   res_rd_addr;
    wire         res_spectra_reading;
    wire         res_decisions_reading;
    wire         res_clock_enable;

    // memory read data
    wire [31:0] rx_rd_data0;
    wire [31:0] rx_rd_data1;
    wire [31:0] bank0_rd_data;
    wire [31:0] bank1_rd_data;
    wire [31:0] twiddle_rd_data;
    wire [31:0] chan_rd_data;
    wire [31:0] recip_rd_data;
    wire [31:0] decision_rd_data;
    wire [31:0] spec_lo_rd_data;
    wire [31:0] spec_hi_rd_data;

    // memory group accesses
    // A group's gate stays open in the cycle after an access, for the capture
    // register in the wrapper. The gates stand at the clock pins, ahead of the
    // tree, so each opens on flops that cover its accesses (a pass, a busy unit, a
    // report reading the group) and on the registered access for the cycle after.
    // The extra cycles enable no port, and the wrappers' read flags stay low.
    wire eqs_read = stream_rd_en & eqs_active;
    wire sep_read = stream_rd_en & sep_active;
    wire stream_wr_en = eqs_out_valid | sep_out_valid;

    wire west_access = chn_wr_en
                     | cls_wr_en
                     | eqs_read
                     | eqs_out_valid
                     | res_decision_rd_en;

    wire centre_access = agu_bank_rd_en
                       | agu_bank_wr_en
                       | agu_twiddle_rd_en
                       | twd_wr_en
                       | stream_rd_en
                       | stream_wr_en;

    wire east_access = rx_wr_en
                     | agu_rx_rd_en
                     | sep_read
                     | sep_out_valid
                     | acc_lo_rd_en
                     | acc_lo_wr_en
                     | acc_hi_rd_en
                     | acc_hi_wr_en
                     | res_spec_lo_rd_en
                     | res_spec_hi_rd_en;

    reg west_access_last;
    reg centre_access_last;
    reg east_access_last;

    wire west_clock_enable = chn_wr_en
                           | cls_wr_en
                           | eqs_active
                           | res_decisions_reading
                           | west_access_last;

    wire centre_clock_enable = fft_running
                             | twd_wr_en
                             | eqs_active
                             | sep_active
                             | centre_access_last;

    wire east_clock_enable = rx_wr_en
                           | agu_rx_rd_en
                           | sep_active
                           | acc_busy
                           | res_spectra_reading
                           | east_access_last;

    // root clock gates
    wire clk_fifo_demod;
    wire clk_fifo_core;
    wire clk_smp_ingest;
    wire clk_cfg_regs;
    wire clk_chn_ingest;
    wire clk_busy;
    wire clk_fft;
    wire clk_eq_slicer;
    wire clk_separator;
    wire clk_power_acc;
    wire clk_res_out;
    wire clk_west;
    wire clk_centre;
    wire clk_east;

    // Each clear opens the gates of its FIFO side and of the parser.
    clock_gate u_cg_fifo_demod (
        .clk         (clk_demod),
        .enable      (fifo_wr_clock_enable | demod_gate_clear),
        .test_enable (scan_en),
        .gated_clk   (clk_fifo_demod)
    );

    clock_gate u_cg_fifo_core (
        .clk         (clk_core),
        .enable      (fifo_rd_clock_enable | core_gate_clear),
        .test_enable (scan_en),
        .gated_clk   (clk_fifo_core)
    );

    clock_gate u_cg_smp_ingest (
        .clk         (clk_core),
        .enable      (smp_clock_enable | core_gate_clear),
        .test_enable (scan_en),
        .gated_clk   (clk_smp_ingest)
    );

    clock_gate u_cg_cfg_regs (
        .clk         (clk_core),
        .enable      (cfg_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_cfg_regs)
    );

    clock_gate u_cg_chn_ingest (
        .clk         (clk_core),
        .enable      (chn_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_chn_ingest)
    );

    // The busy branch also wakes on symbol_accepted, the only event that starts
    // the sequencer from idle. seq_running covers the sequencer's part of ~seq_idle.
    clock_gate u_cg_busy (
        .clk         (clk_core),
        .enable      (seq_running | report_active | symbol_accepted | cfg_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_busy)
    );

    clock_gate u_cg_fft (
        .clk         (clk_core),
        .enable      (fft_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_fft)
    );

    clock_gate u_cg_eq_slicer (
        .clk         (clk_core),
        .enable      (eqs_active),
        .test_enable (scan_en),
        .gated_clk   (clk_eq_slicer)
    );

    clock_gate u_cg_separator (
        .clk         (clk_core),
        .enable      (sep_active),
        .test_enable (scan_en),
        .gated_clk   (clk_separator)
    );

    clock_gate u_cg_power_acc (
        .clk         (clk_core),
        .enable      (acc_valid | acc_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_power_acc)
    );

    clock_gate u_cg_res_out (
        .clk         (clk_core),
        .enable      (res_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_res_out)
    );

    clock_gate u_cg_west (
        .clk         (clk_core),
        .enable      (west_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_west)
    );

    clock_gate u_cg_centre (
        .clk         (clk_core),
        .enable      (centre_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_centre)
    );

    clock_gate u_cg_east (
        .clk         (clk_core),
        .enable      (east_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_east)
    );

    always @(posedge clk_west or negedge core_rst_n) begin
        if (!core_rst_n) begin
            west_access_last <= 1'b0;
        end else begin
            west_access_last <= west_access;
        end
    end

    always @(posedge clk_centre or negedge core_rst_n) begin
        if (!core_rst_n) begin
            centre_access_last <= 1'b0;
        end else begin
            centre_access_last <= centre_access;
        end
    end

    always @(posedge clk_east or negedge core_rst_n) begin
        if (!core_rst_n) begin
            east_access_last <= 1'b0;
        end else begin
            east_access_last <= east_access;
        end
    end

    // sample ingest
    cdc_fifo #(
        .WIDTH (38),
        .ADDR  (4),
        .LAST  (32)
    ) u_cdc_fifo (
        .wr_clk          (clk_fifo_demod),
        .wr_rst_n        (demod_rst_n),
        .wr_clear        (fifo_demod_clear),
        .wr_valid        (s_smp_tvalid),
        .wr_ready        (s_smp_tready),
        .wr_data         ({s_smp_tuser, s_smp_tlast, s_smp_tdata}),
        .wr_clock_enable (fifo_wr_clock_enable),
        .rd_clk          (clk_fifo_core),
        .rd_rst_n        (core_rst_n),
        .rd_clear        (fifo_core_clear),
        .rd_valid        (fifo_valid),
        .rd_valid_next   (fifo_valid_next),
        .rd_ready        (fifo_ready),
        .rd_data         (fifo_data),
        .rd_held_lasts   (fifo_held_lasts),
        .rd_held_open    (fifo_held_open),
        .rd_held_any     (fifo_held_any),
        .rd_clock_enable (fifo_rd_clock_enable)
    );

    smp_ingest #(
        .W (W)
    ) u_smp_ingest (
        .clk             (clk_smp_ingest),
        .free_clk        (clk_core),
        .rst_n           (core_rst_n),
        .fifo_clear      (fifo_core_clear),
        .fifo_valid      (fifo_valid),
        .fifo_valid_next (fifo_valid_next),
        .fifo_data       (fifo_data),
        .fifo_held_lasts (fifo_held_lasts),
        .fifo_held_open  (fifo_held_open),
        .fifo_held_any   (fifo_held_any),
        .fifo_ready      (fifo_ready),
        .rx_wr_en        (rx_wr_en),
        .rx_wr_addr      (rx_wr_addr),
        .rx_wr_data      (rx_wr_data),
        .rx_free         (rx_free),
        .symbol_accepted (symbol_accepted),
        .symbol_number   (symbol_number),
        .seq_idle        (seq_idle),
        .tables_loaded   (twiddle_loaded & class_loaded),
        .cfg_valid       (cfg_valid),
        .cfg_first       (cfg_first),
        .cfg_last        (cfg_last),
        .cfg_data        (cfg_data),
        .cfg_abort       (cfg_abort),
        .cfg_busy        (cfg_busy),
        .drop            (smp_drop),
        .clock_enable    (smp_clock_enable)
    );

    cfg_regs u_cfg_regs (
        .clk                (clk_cfg_regs),
        .rst_n              (core_rst_n),
        .cfg_valid          (cfg_valid),
        .cfg_first          (cfg_first),
        .cfg_last           (cfg_last),
        .cfg_data           (cfg_data),
        .cfg_abort          (cfg_abort),
        .twd_wr_en          (twd_wr_en),
        .twd_wr_addr        (twd_wr_addr),
        .twd_wr_data        (twd_wr_data),
        .cls_wr_en          (cls_wr_en),
        .cls_wr_addr        (cls_wr_addr),
        .cls_wr_data        (cls_wr_data),
        .drop               (cfg_drop),
        .twiddle_loaded     (twiddle_loaded),
        .class_loaded       (class_loaded),
        .sched_fwd1         (sched_fwd1),
        .sched_inv          (sched_inv),
        .sched_fwd2         (sched_fwd2),
        .sched_fwd3         (sched_fwd3),
        .acc_shift          (acc_shift),
        .symbols_per_report (symbols_per_report),
        .smooth_shift       (smooth_shift),
        .pilot_level        (pilot_level),
        .clock_enable       (cfg_clock_enable)
    );

    chn_ingest u_chn_ingest (
        .clk           (clk_chn_ingest),
        .rst_n         (core_rst_n),
        .s_chn_tdata   (s_chn_tdata),
        .s_chn_tuser   (s_chn_tuser),
        .s_chn_tlast   (s_chn_tlast),
        .s_chn_tvalid  (s_chn_tvalid),
        .s_chn_tready  (s_chn_tready),
        .chn_wr_en     (chn_wr_en),
        .chn_wr_addr   (chn_wr_addr),
        .chan_wr_data  (chan_wr_data),
        .recip_wr_data (recip_wr_data),
        .est_ready     (est_ready),
        .est_number    (est_number),
        .est_release   (est_release),
        .drop          (chn_drop),
        .clock_enable  (chn_clock_enable)
    );

    // control
    sequencer u_sequencer (
        .clk                (clk_busy),
        .rst_n              (core_rst_n),
        .symbol_accepted    (symbol_accepted),
        .symbol_number      (symbol_number),
        .rx_free            (rx_free),
        .seq_idle           (seq_idle),
        .cfg_busy           (cfg_busy),
        .sched_fwd1         (sched_fwd1),
        .sched_inv          (sched_inv),
        .sched_fwd2         (sched_fwd2),
        .sched_fwd3         (sched_fwd3),
        .acc_shift          (acc_shift),
        .symbols_per_report (symbols_per_report),
        .est_ready          (est_ready),
        .est_number         (est_number),
        .est_release        (est_release),
        .pair_drop          (pair_drop),
        .fft_start          (fft_start),
        .fft_inverse        (fft_inverse),
        .fft_rx_source      (fft_rx_source),
        .fft_accumulate     (fft_accumulate),
        .fft_schedule       (fft_schedule),
        .fft_done           (fft_done),
        .fft_rx_read_done   (fft_rx_read_done),
        .eqs_active         (eqs_active),
        .sep_active         (sep_active),
        .stream_rd_en       (stream_rd_en),
        .stream_index       (stream_index),
        .eqs_in_valid       (eqs_in_valid),
        .sep_in_valid       (sep_in_valid),
        .sep_in_first       (sep_in_first),
        .sep_in_warm        (sep_in_warm),
        .stream_tag         (stream_tag),
        .eqs_out_valid      (eqs_out_valid),
        .eqs_out_tag        (eqs_out_tag),
        .sep_out_valid      (sep_out_valid),
        .sep_out_tag        (sep_out_tag),
        .acc_first          (acc_first),
        .acc_spectrum       (acc_spectrum),
        .acc_shift_held     (acc_shift_held),
        .acc_busy           (acc_busy),
        .acc_busy_next      (acc_busy_next),
        .report_start       (report_start),
        .report_symbols     (report_symbols),
        .report_active      (report_active),
        .running            (seq_running)
    );

    fft_agu #(
        .W (W)
    ) u_fft_agu (
        .clk                 (clk_fft),
        .rst_n               (core_rst_n),
        .start               (fft_start),
        .inverse             (fft_inverse),
        .rx_source           (fft_rx_source),
        .accumulate          (fft_accumulate),
        .schedule            (fft_schedule),
        .done                (fft_done),
        .rx_read_done        (fft_rx_read_done),
        .clock_enable        (fft_clock_enable),
        .running             (fft_running),
        .rx_rd_en            (agu_rx_rd_en),
        .rx_rd_addr0         (agu_rx_rd_addr0),
        .rx_rd_addr1         (agu_rx_rd_addr1),
        .bank_rd_en          (agu_bank_rd_en),
        .bank0_rd_addr       (agu_bank0_rd_addr),
        .bank1_rd_addr       (agu_bank1_rd_addr),
        .twiddle_rd_en       (agu_twiddle_rd_en),
        .twiddle_rd_addr     (agu_twiddle_rd_addr),
        .rx_rd_data0         (rx_rd_data0),
        .rx_rd_data1         (rx_rd_data1),
        .bank0_rd_data       (bank0_rd_data),
        .bank1_rd_data       (bank1_rd_data),
        .bfly_in_valid       (bfly_in_valid),
        .bfly_scale          (bfly_scale),
        .bfly_a_re           (bfly_a_re),
        .bfly_a_im           (bfly_a_im),
        .bfly_b_re           (bfly_b_re),
        .bfly_b_im           (bfly_b_im),
        .bfly_in_tag         (bfly_in_tag),
        .bfly_out_valid_next (bfly_out_valid_next),
        .bfly_out_valid      (bfly_out_valid),
        .bfly_x0_re          (bfly_x0_re),
        .bfly_x0_im          (bfly_x0_im),
        .bfly_x1_re          (bfly_x1_re),
        .bfly_x1_im          (bfly_x1_im),
        .bfly_out_tag        (bfly_out_tag),
        .bank_wr_en          (agu_bank_wr_en),
        .bank0_wr_addr       (agu_bank0_wr_addr),
        .bank1_wr_addr       (agu_bank1_wr_addr),
        .bank0_wr_data       (agu_bank0_wr_data),
        .bank1_wr_data       (agu_bank1_wr_data),
        .acc_valid           (acc_valid)
    );

    // arithmetic
    fft_butterfly #(
        .W   (W),
        .TAG (8)
    ) u_fft_butterfly (
        .clk            (clk_fft),
        .rst_n          (core_rst_n),
        .in_valid       (bfly_in_valid),
        .inverse        (fft_inverse),
        .scale          (bfly_scale),
        .a_re           (bfly_a_re),
        .a_im           (bfly_a_im),
        .b_re           (bfly_b_re),
        .b_im           (bfly_b_im),
        .w_re           (twiddle_rd_data[15:0]),
        .w_im           (twiddle_rd_data[31:16]),
        .in_tag         (bfly_in_tag),
        .out_valid_next (bfly_out_valid_next),
        .out_valid      (bfly_out_valid),
        .x0_re          (bfly_x0_re),
        .x0_im          (bfly_x0_im),
        .x1_re          (bfly_x1_re),
        .x1_im          (bfly_x1_im),
        .out_tag        (bfly_out_tag),
        .out_sat        (bfly_out_sat)
    );

    // EQS and SEP operand of the working store, in bank parity(word)
    wire [31:0] stream_word = (^stream_tag) ? bank1_rd_data : bank0_rd_data;

    // EQS operands, registered at cycle 2
    // The bank select and the first multiplies would otherwise share one cycle.
    reg        eqs_operand_valid;
    reg [31:0] eqs_y_word;
    reg [31:0] eqs_recip_word;
    reg [31:0] eqs_chan_word;
    reg [1:0]  eqs_class;
    reg [8:0]  eqs_operand_tag;

    always @(posedge clk_eq_slicer or negedge core_rst_n) begin
        if (!core_rst_n) begin
            eqs_operand_valid <= 1'b0;
        end else begin
            eqs_operand_valid <= eqs_in_valid;
        end
    end

    always @(posedge clk_eq_slicer) begin
        if (eqs_in_valid) begin
            eqs_y_word <= stream_word;
            eqs_recip_word <= recip_rd_data;
            eqs_chan_word <= chan_rd_data;
            eqs_class <= decision_rd_data[25:24];
            eqs_operand_tag <= stream_tag;
        end
    end

    // SEP operands, registered at cycle 2
    reg        sep_operand_valid;
    reg        sep_operand_first;
    reg        sep_operand_warm;
    reg [31:0] sep_r_word;
    reg [31:0] sep_s_word;
    reg [8:0]  sep_operand_tag;

    always @(posedge clk_separator or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sep_operand_valid <= 1'b0;
        end else begin
            sep_operand_valid <= sep_in_valid;
        end
    end

    always @(posedge clk_separator) begin
        if (sep_in_valid) begin
            sep_operand_first <= sep_in_first;
            sep_operand_warm <= sep_in_warm;
            sep_r_word <= rx_rd_data1;
            sep_s_word <= stream_word;
            sep_operand_tag <= stream_tag;
        end
    end

    eq_slicer #(
        .W   (W),
        .TAG (9)
    ) u_eq_slicer (
        .clk         (clk_eq_slicer),
        .rst_n       (core_rst_n),
        .in_valid    (eqs_operand_valid),
        .y_re        (eqs_y_word[W-1:0]),
        .y_im        (eqs_y_word[W+15:16]),
        .r_re        (eqs_recip_word[15:0]),
        .r_im        (eqs_recip_word[31:16]),
        .h_re        (eqs_chan_word[15:0]),
        .h_im        (eqs_chan_word[31:16]),
        .cls         (eqs_class),
        .pilot_level (pilot_level),
        .in_tag      (eqs_operand_tag),
        .out_valid   (eqs_out_valid),
        .yi_re       (eqs_yi_re),
        .yi_im       (eqs_yi_im),
        .decision    (eqs_decision),
        .out_tag     (eqs_out_tag)
    );

    separator #(
        .W   (W),
        .TAG (9)
    ) u_separator (
        .clk          (clk_separator),
        .rst_n        (core_rst_n),
        .in_valid     (sep_operand_valid),
        .in_first     (sep_operand_first),
        .in_warm      (sep_operand_warm),
        .r_re         (sep_r_word[W-1:0]),
        .r_im         (sep_r_word[W+15:16]),
        .s_re         (sep_s_word[W-1:0]),
        .s_im         (sep_s_word[W+15:16]),
        .smooth_shift (smooth_shift),
        .in_tag       (sep_operand_tag),
        .out_valid    (sep_out_valid),
        .epn_re       (sep_epn_re),
        .epn_im       (sep_epn_im),
        .eadd_re      (sep_eadd_re),
        .eadd_im      (sep_eadd_im),
        .out_tag      (sep_out_tag),
        .out_sat      (sep_out_sat)
    );

    power_acc #(
        .W (W)
    ) u_power_acc (
        .clk        (clk_power_acc),
        .rst_n      (core_rst_n),
        .in_valid   (acc_valid),
        .x0_re      (bfly_x0_re),
        .x0_im      (bfly_x0_im),
        .x1_re      (bfly_x1_re),
        .x1_im      (bfly_x1_im),
        .j          (bfly_out_tag),
        .spectrum   (acc_spectrum),
        .first      (acc_first),
        .acc_shift  (acc_shift_held),
        .lo_rd_en   (acc_lo_rd_en),
        .lo_rd_addr (acc_lo_rd_addr),
        .lo_rd_data (spec_lo_rd_data),
        .lo_wr_en   (acc_lo_wr_en),
        .lo_wr_addr (acc_lo_wr_addr),
        .lo_wr_data (acc_lo_wr_data),
        .hi_rd_en   (acc_hi_rd_en),
        .hi_rd_addr (acc_hi_rd_addr),
        .hi_rd_data (spec_hi_rd_data),
        .hi_wr_en   (acc_hi_wr_en),
        .hi_wr_addr (acc_hi_wr_addr),
        .hi_wr_data (acc_hi_wr_data),
        .sat_count  (acc_sat_count),
        .busy       (acc_busy),
        .busy_next  (acc_busy_next)
    );

    // report
    res_out u_res_out (
        .clk               (clk_res_out),
        .rst_n             (core_rst_n),
        .start             (report_start),
        .symbols           (report_symbols),
        .active            (report_active),
        .spec_lo_rd_en     (res_spec_lo_rd_en),
        .spec_hi_rd_en     (res_spec_hi_rd_en),
        .decision_rd_en    (res_decision_rd_en),
        .rd_addr           (res_rd_addr),
        .spectra_reading   (res_spectra_reading),
        .decisions_reading (res_decisions_reading),
        .spec_lo_rd_data   (spec_lo_rd_data),
        .spec_hi_rd_data   (spec_hi_rd_data),
        .decision_rd_data  (decision_rd_data),
        .fft_sat           (bfly_out_sat),
        .sep_sat           (sep_out_sat),
        .acc_sat           (acc_sat_count),
        .smp_drop          (smp_drop),
        .cfg_drop          (cfg_drop),
        .chn_drop          (chn_drop),
        .pair_drop         (pair_drop),
        .twiddle_loaded    (twiddle_loaded),
        .class_loaded      (class_loaded),
        .m_res_tdata       (m_res_tdata),
        .m_res_tlast       (m_res_tlast),
        .m_res_tvalid      (m_res_tvalid),
        .m_res_tready      (m_res_tready),
        .clock_enable      (res_clock_enable)
    );

    // result words of EQS and SEP, parts sign-extended to 16 bits
    wire [31:0] yi_word = {{(17 - W){eqs_yi_im[W-1]}}, eqs_yi_im[W-2:0], {(17 - W){eqs_yi_re[W-1]}}, eqs_yi_re[W-2:0]};
    wire [31:0] epn_word = {{(17 - W){sep_epn_im[W-1]}}, sep_epn_im[W-2:0], {(17 - W){sep_epn_re[W-1]}}, sep_epn_re[W-2:0]};
    wire [31:0] eadd_word = {{(17 - W){sep_eadd_im[W-1]}}, sep_eadd_im[W-2:0], {(17 - W){sep_eadd_re[W-1]}}, sep_eadd_re[W-2:0]};

    // received symbol: samples, stage-1 reads, SEP reads and e_add
    wire rx_p0_en = rx_wr_en | agu_rx_rd_en | sep_out_valid;
    wire rx_p0_we = rx_wr_en | sep_out_valid;
    wire [8:0] rx_p0_addr = rx_wr_en ? rx_wr_addr : (sep_out_valid ? sep_out_tag : agu_rx_rd_addr0);
    wire [31:0] rx_p0_wdata = rx_wr_en ? rx_wr_data : eadd_word;
    wire rx_p1_en = agu_rx_rd_en | sep_read;
    wire [8:0] rx_p1_addr = sep_active ? stream_index : agu_rx_rd_addr1;

    sram_512x32 u_rx (
        .clk      (clk_east),
        .p0_en    (rx_p0_en),
        .p0_we    (rx_p0_we),
        .p0_wmask (4'b1111),
        .p0_addr  (rx_p0_addr),
        .p0_wdata (rx_p0_wdata),
        .p0_rdata (rx_rd_data0),
        .p1_en    (rx_p1_en),
        .p1_addr  (rx_p1_addr),
        .p1_rdata (rx_rd_data1)
    );

    // working store: word a in bank parity(a) at row a[8:1]
    // SEP takes word bitrev(n), whose parity is that of n and whose row is rev8(n).
    wire       stream_rd_bank = ^stream_index;
    wire [7:0] stream_rd_row = sep_active ? {stream_index[0], stream_index[1], stream_index[2], stream_index[3],
                                             stream_index[4], stream_index[5], stream_index[6], stream_index[7]}
                                          : stream_index[8:1];
    wire [8:0] stream_wr_index = eqs_out_valid ? eqs_out_tag : sep_out_tag;
    wire       stream_wr_bank = ^stream_wr_index;
    wire [7:0] stream_wr_row = eqs_out_valid ? stream_wr_index[8:1]
                                             : {stream_wr_index[0], stream_wr_index[1], stream_wr_index[2], stream_wr_index[3],
                                                stream_wr_index[4], stream_wr_index[5], stream_wr_index[6], stream_wr_index[7]};
    wire [31:0] stream_wr_data = eqs_out_valid ? yi_word : epn_word;

    wire        bank0_p0_en = agu_bank_wr_en | (stream_wr_en & ~stream_wr_bank);
    wire [7:0]  bank0_p0_addr = agu_bank_wr_en ? agu_bank0_wr_addr : stream_wr_row;
    wire [31:0] bank0_p0_wdata = agu_bank_wr_en ? agu_bank0_wr_data : stream_wr_data;
    wire        bank0_p1_en = agu_bank_rd_en | (stream_rd_en & ~stream_rd_bank);
    wire [7:0]  bank0_p1_addr = agu_bank_rd_en ? agu_bank0_rd_addr : stream_rd_row;

    wire        bank1_p0_en = agu_bank_wr_en | (stream_wr_en & stream_wr_bank);
    wire [7:0]  bank1_p0_addr = agu_bank_wr_en ? agu_bank1_wr_addr : stream_wr_row;
    wire [31:0] bank1_p0_wdata = agu_bank_wr_en ? agu_bank1_wr_data : stream_wr_data;
    wire        bank1_p1_en = agu_bank_rd_en | (stream_rd_en & stream_rd_bank);
    wire [7:0]  bank1_p1_addr = agu_bank_rd_en ? agu_bank1_rd_addr : stream_rd_row;

    sram_256x32 u_bank0 (
        .clk      (clk_centre),
        .p0_en    (bank0_p0_en),
        .p0_we    (1'b1),
        .p0_wmask (4'b1111),
        .p0_addr  (bank0_p0_addr),
        .p0_wdata (bank0_p0_wdata),
        .p0_rdata (),
        .p1_en    (bank0_p1_en),
        .p1_addr  (bank0_p1_addr),
        .p1_rdata (bank0_rd_data)
    );

    sram_256x32 u_bank1 (
        .clk      (clk_centre),
        .p0_en    (bank1_p0_en),
        .p0_we    (1'b1),
        .p0_wmask (4'b1111),
        .p0_addr  (bank1_p0_addr),
        .p0_wdata (bank1_p0_wdata),
        .p0_rdata (),
        .p1_en    (bank1_p1_en),
        .p1_addr  (bank1_p1_addr),
        .p1_rdata (bank1_rd_data)
    );

    // twiddle table: configuration writes, butterfly reads
    sram_256x32 u_twiddle (
        .clk      (clk_centre),
        .p0_en    (twd_wr_en),
        .p0_we    (1'b1),
        .p0_wmask (4'b1111),
        .p0_addr  (twd_wr_addr),
        .p0_wdata (twd_wr_data),
        .p0_rdata (),
        .p1_en    (agu_twiddle_rd_en),
        .p1_addr  (agu_twiddle_rd_addr),
        .p1_rdata (twiddle_rd_data)
    );

    // channel estimate and reciprocal: stream writes, EQS reads
    sram_512x32 u_chan (
        .clk      (clk_west),
        .p0_en    (chn_wr_en),
        .p0_we    (1'b1),
        .p0_wmask (4'b1111),
        .p0_addr  (chn_wr_addr),
        .p0_wdata (chan_wr_data),
        .p0_rdata (),
        .p1_en    (eqs_read),
        .p1_addr  (stream_index),
        .p1_rdata (chan_rd_data)
    );

    sram_512x32 u_recip (
        .clk      (clk_west),
        .p0_en    (chn_wr_en),
        .p0_we    (1'b1),
        .p0_wmask (4'b1111),
        .p0_addr  (chn_wr_addr),
        .p0_wdata (recip_wr_data),
        .p0_rdata (),
        .p1_en    (eqs_read),
        .p1_addr  (stream_index),
        .p1_rdata (recip_rd_data)
    );

    // decisions and classes: the class byte is written by configuration, the
    // other three by EQS
    wire        decision_p0_en = cls_wr_en | eqs_out_valid;
    wire [3:0]  decision_p0_wmask = cls_wr_en ? 4'b1000 : 4'b0111;
    wire [8:0]  decision_p0_addr = cls_wr_en ? cls_wr_addr : eqs_out_tag;
    wire [31:0] decision_p0_wdata = cls_wr_en ? {cls_wr_data, 24'd0} : {16'd0, eqs_decision};
    wire        decision_p1_en = eqs_read | res_decision_rd_en;
    wire [8:0]  decision_p1_addr = eqs_active ? stream_index : res_rd_addr;

    sram_512x32 u_decision (
        .clk      (clk_west),
        .p0_en    (decision_p0_en),
        .p0_we    (1'b1),
        .p0_wmask (decision_p0_wmask),
        .p0_addr  (decision_p0_addr),
        .p0_wdata (decision_p0_wdata),
        .p0_rdata (),
        .p1_en    (decision_p1_en),
        .p1_addr  (decision_p1_addr),
        .p1_rdata (decision_rd_data)
    );

    // spectra: accumulator read-modify-write, report reads
    sram_512x32 u_spec_lo (
        .clk      (clk_east),
        .p0_en    (acc_lo_wr_en),
        .p0_we    (1'b1),
        .p0_wmask (4'b1111),
        .p0_addr  (acc_lo_wr_addr),
        .p0_wdata (acc_lo_wr_data),
        .p0_rdata (),
        .p1_en    (acc_lo_rd_en | res_spec_lo_rd_en),
        .p1_addr  (acc_lo_rd_en ? acc_lo_rd_addr : res_rd_addr),
        .p1_rdata (spec_lo_rd_data)
    );

    sram_512x32 u_spec_hi (
        .clk      (clk_east),
        .p0_en    (acc_hi_wr_en),
        .p0_we    (1'b1),
        .p0_wmask (4'b1111),
        .p0_addr  (acc_hi_wr_addr),
        .p0_wdata (acc_hi_wr_data),
        .p0_rdata (),
        .p1_en    (acc_hi_rd_en | res_spec_hi_rd_en),
        .p1_addr  (acc_hi_rd_en ? acc_hi_rd_addr : res_rd_addr),
        .p1_rdata (spec_hi_rd_data)
    );

endmodule
