// Four-state start of ouray_mer after the minimum reset, for the RTL or a netlist
`timescale 1ns/1ps

module x_reset_tb;

    localparam real CORE_HALF_NS = 6.6665;
    localparam real DEMOD_HALF_NS = 9.7655;
    localparam real RESET_NS = 78.1;
    localparam real SETTLE_NS = 5.0;
    localparam real DRIVE_NS = 1.0;
    localparam integer BEAT_TIMEOUT = 200;
    localparam integer CORE_CYCLES_AFTER = 300;

    reg         clk_core = 1'b0;
    reg         clk_demod = 1'b0;
    reg         rst_core_n = 1'b1;
    reg         rst_demod_n = 1'b1;
    reg  [31:0] s_smp_tdata = 32'd0;
    reg         s_smp_tuser = 1'b0;
    reg         s_smp_tlast = 1'b0;
    reg         s_smp_tvalid = 1'b0;
    wire        s_smp_tready;
    reg  [63:0] s_chn_tdata = 64'd0;
    reg         s_chn_tlast = 1'b0;
    reg         s_chn_tvalid = 1'b0;
    wire        s_chn_tready;
    wire [31:0] m_res_tdata;
    wire        m_res_tlast;
    wire        m_res_tvalid;
    reg         m_res_tready = 1'b0;
    reg         scan_en = 1'b0;
    reg         scan_mode = 1'b0;
    reg  [8:0]  scan_in = 9'd0;
    wire [8:0]  scan_out;

    ouray_mer dut (
        .clk_core     (clk_core),
        .clk_demod    (clk_demod),
        .rst_core_n   (rst_core_n),
        .rst_demod_n  (rst_demod_n),
        .s_smp_tdata  (s_smp_tdata),
        .s_smp_tuser  (s_smp_tuser),
        .s_smp_tlast  (s_smp_tlast),
        .s_smp_tvalid (s_smp_tvalid),
        .s_smp_tready (s_smp_tready),
        .s_chn_tdata  (s_chn_tdata),
        .s_chn_tlast  (s_chn_tlast),
        .s_chn_tvalid (s_chn_tvalid),
        .s_chn_tready (s_chn_tready),
        .m_res_tdata  (m_res_tdata),
        .m_res_tlast  (m_res_tlast),
        .m_res_tvalid (m_res_tvalid),
        .m_res_tready (m_res_tready),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // clocks, clk_demod offset so that the edges never meet
    always #(CORE_HALF_NS) clk_core = ~clk_core;

    initial begin
        #(3.1);
        forever #(DEMOD_HALF_NS) clk_demod = ~clk_demod;
    end

    // control outputs sampled just before every rising edge
    reg     checking = 1'b0;
    integer samples = 0;
    integer x_samples = 0;
    integer beats_moved = 0;
    integer unknown_at_start = 0;

    task check_outputs;
        input [8*16-1:0] clock_name;
        begin
            if (checking) begin
                samples = samples + 1;
                if (^{s_smp_tready, s_chn_tready, m_res_tvalid, m_res_tlast} === 1'bx) begin
                    x_samples = x_samples + 1;
                    if (x_samples <= 10) begin
                        $display("X at %0.3f ns (%0s): s_smp_tready %b s_chn_tready %b m_res_tvalid %b m_res_tlast %b",
                                 $realtime, clock_name, s_smp_tready, s_chn_tready, m_res_tvalid, m_res_tlast);
                    end
                end
            end
        end
    endtask

    always @(posedge clk_core) check_outputs("clk_core");
    always @(posedge clk_demod) check_outputs("clk_demod");

    // one beat on s_smp_, held until it moves
    task send_sample_beat;
        input        tuser;
        input        tlast;
        input [31:0] data;
        integer      waited;
        begin
            @(posedge clk_demod);
            #(DRIVE_NS);
            s_smp_tvalid = 1'b1;
            s_smp_tuser = tuser;
            s_smp_tlast = tlast;
            s_smp_tdata = data;
            waited = 0;
            @(posedge clk_demod);
            while (s_smp_tready !== 1'b1) begin
                waited = waited + 1;
                if (waited > BEAT_TIMEOUT) begin
                    $display("X_RESET FAIL s_smp_ beat %08h not taken in %0d clk_demod cycles", data, BEAT_TIMEOUT);
                    $finish;
                end
                @(posedge clk_demod);
            end
            beats_moved = beats_moved + 1;
            #(DRIVE_NS);
            s_smp_tvalid = 1'b0;
            s_smp_tlast = 1'b0;
        end
    endtask

    task send_estimate_beat;
        input        tlast;
        input [63:0] data;
        integer      waited;
        begin
            @(posedge clk_core);
            #(DRIVE_NS);
            s_chn_tvalid = 1'b1;
            s_chn_tlast = tlast;
            s_chn_tdata = data;
            waited = 0;
            @(posedge clk_core);
            while (s_chn_tready !== 1'b1) begin
                waited = waited + 1;
                if (waited > BEAT_TIMEOUT) begin
                    $display("X_RESET FAIL s_chn_ beat not taken in %0d clk_core cycles", BEAT_TIMEOUT);
                    $finish;
                end
                @(posedge clk_core);
            end
            beats_moved = beats_moved + 1;
            #(DRIVE_NS);
            s_chn_tvalid = 1'b0;
            s_chn_tlast = 1'b0;
        end
    endtask

    initial begin
        // unknown state with clocks running, then both resets at the minimum length
        #(64.9);
        unknown_at_start = (s_smp_tready === 1'bx) + (s_chn_tready === 1'bx) + (m_res_tvalid === 1'bx) + (m_res_tlast === 1'bx);
        rst_core_n = 1'b0;
        rst_demod_n = 1'b0;
        #(SETTLE_NS);
        checking = 1'b1;
        #(RESET_NS - SETTLE_NS);
        rst_core_n = 1'b1;
        rst_demod_n = 1'b1;
        repeat (8) @(posedge clk_core);

        // flush beats for the discard after reset, a register packet and an estimate beat
        fork
            begin
                send_sample_beat(1'b0, 1'b1, 32'h0000_0000);
                send_sample_beat(1'b1, 1'b0, 32'h0300_0000);
                send_sample_beat(1'b1, 1'b0, 32'h0500_0002);
                send_sample_beat(1'b1, 1'b1, 32'h0600_0003);
            end
            begin
                send_estimate_beat(1'b1, 64'd0);
                send_estimate_beat(1'b0, {32'h0000_1000, 32'h0000_4000});
            end
        join
        repeat (CORE_CYCLES_AFTER) @(posedge clk_core);

        // A start without X would make the check empty.
        $display("x_reset: %0d of 4 control outputs X before reset, %0d X samples in %0d after it (limit 0), %0d beats moved",
                 unknown_at_start, x_samples, samples, beats_moved);
        if (x_samples == 0 && samples > 0 && unknown_at_start > 0) begin
            $display("X_RESET PASS");
        end else begin
            $display("X_RESET FAIL");
        end
        $finish;
    end

endmodule
