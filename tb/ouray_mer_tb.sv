// Ouray-MER top-level testbench
`timescale 1ns/1ps

module ouray_mer_tb;

  localparam int SYMBOL_BEATS = 512;
  localparam int REPORT_WORDS = 1541;
  localparam int SMP_DEPTH = 32768;
  localparam int CHN_DEPTH = 32768;
  localparam int REPORT_DEPTH = 32768;

  localparam real DEMOD_PERIOD_NS = 19.531;
  localparam real RESET_NS = 78.125;
  localparam real DRIVE_NS = 1.0;
  localparam real GUARD_NS = 0.1;
  localparam real EDGE_MARGIN_NS = 0.3;
  localparam real RUN_LIMIT_NS = 8.0e6;
  localparam int READY_CYCLES = 4;
  localparam longint SYMBOL_CYCLES_LIMIT = 12000;
  localparam longint QUIET_LIMIT = 40000;
  localparam int HOLD_CYCLES = 4000;
  localparam int STORM_PACKETS = 600;
  localparam int COUNTER_STOP_PACKETS = 65540;
  localparam longint PASS_CYCLES = 3000;

  // A packet whose beats all moved in the last four clk_demod cycles before rst_demod_n
  // may still sit in the pointer synchronizer when the clear acts, and then it is lost
  // without a count. The bench keeps its packets out of that window with a cycle to
  // spare and fails a run that puts a packet end there.
  localparam real END_WINDOW_NS = 5 * DEMOD_PERIOD_NS;

  // Two synchronizer stages and the synchronous clear behind them. A first stage
  // that resolves late adds an edge in silicon, never in a zero-delay simulation.
  localparam int CROSSING_EDGES = 3;

  // FWD1 and EQS lengths, the earliest an estimate can be released
  localparam longint FWD1_CYCLES = 2385;
  localparam longint EQS_CYCLES = 512;

  // Ports
  logic clk_core = 1'b0;
  logic clk_demod = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_demod_n = 1'b1;
  logic [31:0] s_smp_tdata = '0;
  logic [4:0] s_smp_tuser = '0;
  logic s_smp_tlast = 1'b0;
  logic s_smp_tvalid = 1'b0;
  wire s_smp_tready;
  logic [63:0] s_chn_tdata = '0;
  logic [3:0] s_chn_tuser = '0;
  logic s_chn_tlast = 1'b0;
  logic s_chn_tvalid = 1'b0;
  wire s_chn_tready;
  wire [31:0] m_res_tdata;
  wire m_res_tlast;
  wire m_res_tvalid;
  logic m_res_tready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  ouray_mer dut (
    .clk_core(clk_core),
    .clk_demod(clk_demod),
    .rst_core_n(rst_core_n),
    .rst_demod_n(rst_demod_n),
    .s_smp_tdata(s_smp_tdata),
    .s_smp_tuser(s_smp_tuser),
    .s_smp_tlast(s_smp_tlast),
    .s_smp_tvalid(s_smp_tvalid),
    .s_smp_tready(s_smp_tready),
    .s_chn_tdata(s_chn_tdata),
    .s_chn_tuser(s_chn_tuser),
    .s_chn_tlast(s_chn_tlast),
    .s_chn_tvalid(s_chn_tvalid),
    .s_chn_tready(s_chn_tready),
    .m_res_tdata(m_res_tdata),
    .m_res_tlast(m_res_tlast),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "clean";
  string case_root = "tests/cases";
  real core_period_ns = 13.333;
  real core_high_ns = 6.666;
  real core_low_ns = 6.667;
  real demod_period_ns = 19.531;
  real demod_high_ns = 9.765;
  real demod_low_ns = 9.766;
  real demod_phase_ns = 0.0;
  int unsigned seed_value = 0;
  int unsigned random_state = 32'h1234_5678;
  bit setup_done = 1'b0;
  bit checking = 1'b0;
  bit failed = 1'b0;

  // Case files
  logic [35:0] smp_file [0:SMP_DEPTH-1];
  logic [67:0] chn_file [0:CHN_DEPTH-1];
  logic [35:0] report_file [0:REPORT_DEPTH-1];
  logic [31:0] length_file [0:2];
  int smp_words = 0;
  int chn_words = 0;
  int report_words = 0;
  int report_count = 0;
  int packet_start [$];
  int packet_length [$];
  int sample_packets [$];
  int estimate_start [$];
  int estimate_length [$];
  int config_prefix [$];
  int twiddle_packet = -1;
  int class_packet = -1;

  // Clock edges, kept for placing resets away from them
  realtime core_rise = 0.0;
  realtime core_next_rise = 0.0;
  realtime demod_rise = 0.0;
  realtime core_reset_fall = -1.0;
  realtime demod_reset_fall = -1.0;
  realtime demod_next_rise = 0.0;
  longint core_cycle = 0;
  longint quiet_since = 0;

  // Sample stream source and monitor
  typedef struct packed {
    logic measured;
    logic held;
    logic [4:0] tuser;
    logic tlast;
    logic [31:0] data;
  } smp_beat_t;

  smp_beat_t smp_queue [$];
  int smp_gap_fixed = 0;
  int smp_gap_max = 0;
  int smp_gap_left = 0;
  int smp_budget = -1;
  bit smp_presented = 1'b0;
  bit smp_moved = 1'b0;
  int smp_position = 0;
  realtime smp_move_time = 0.0;
  realtime symbol_time [$];
  longint symbol_cycle [$];
  bit demod_waking = 1'b1;
  int demod_edges = 0;
  int core_reset_demod_edges = 0;
  bit smp_frozen = 1'b0;
  realtime smp_end_time = -1.0e9;

  // The ports do not show a beat leaving the FIFO. A run marks the packets that it
  // sends while it knows the block keeps the FIFO head waiting (a configuration packet
  // behind a symbol's passes, a sample packet while rx is in use), and rst_demod_n
  // counts each of them whose tlast has moved. Every other packet that has ended
  // before the window has left the FIFO.
  bit smp_holding = 1'b0;
  int smp_held_packets = 0;
  int held_symbols = 0;
  bit smp_restart = 1'b0;

  // Estimate stream source and monitor
  typedef struct packed {
    logic used;
    logic [3:0] tuser;
    logic tlast;
    logic [63:0] data;
  } chn_beat_t;

  chn_beat_t chn_queue [$];
  int chn_gap_max = 0;
  bit chn_tuser_varied = 1'b0;
  int chn_gap_left = 0;
  bit chn_presented = 1'b0;
  bit chn_moved = 1'b0;
  int chn_position = 0;
  bit chn_discarding = 1'b0;
  int estimates_kept = 0;
  bit chn_locked = 1'b0;
  bit chn_locked_used = 1'b0;
  int chn_number = 0;
  int chn_locked_number = 0;
  int chn_locked_index = 0;
  longint chn_locked_cycle = 0;
  bit chn_expect_ready = 1'b0;
  bit core_waking = 1'b1;
  int core_edges = 0;

  // Result stream sink and checker
  int ready_mode = 0;
  int ready_force = -1;
  int stall_left = 0;
  bit stall_low = 1'b0;
  int expected_reports [$];
  int report_word = 0;
  int report_sequence = 0;
  int reports_done = 0;
  int reports_cut = 0;
  int drops_pending = 0;
  int drops_sampled = 0;
  bit report_open = 1'b0;
  realtime report_end_time = 0.0;
  longint report_end_cycle = 0;
  int reports_begun = 0;
  int hold_words [$];
  int hold_left = 0;
  int case_symbol_base = 0;
  int case_report_base = 0;
  bit result_waiting = 1'b0;
  logic [32:0] result_held = '0;
  logic [31:0] report_seen [0:REPORT_WORDS-1];
  int centre_bound = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
      $finish;
    end
  endfunction

  // xorshift32, so runs repeat from their seed alone
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_between(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  // Clocks
  initial begin : core_clock
    wait (setup_done);
    forever begin
      core_next_rise = $realtime + core_low_ns;
      #(core_low_ns);
      core_rise = $realtime;
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
    end
  end

  initial begin : demod_clock
    wait (setup_done);
    demod_next_rise = $realtime + demod_phase_ns + demod_low_ns;
    #(demod_phase_ns);
    forever begin
      demod_next_rise = $realtime + demod_low_ns;
      #(demod_low_ns);
      demod_rise = $realtime;
      clk_demod = 1'b1;
      #(demod_high_ns);
      clk_demod = 1'b0;
    end
  end

  initial begin : watchdog
    wait (setup_done);
    #(RUN_LIMIT_NS);
    fail("watchdog, the run did not end in time");
  end

  // Sample stream, clk_demod domain
  function automatic void drive_demod();
    if (smp_moved) begin
      smp_moved = 1'b0;
      smp_presented = 1'b0;
      smp_gap_left = smp_gap_fixed;
      if (smp_gap_max > 0) begin
        smp_gap_left = smp_gap_left + random_between(0, smp_gap_max);
      end
    end
    if (!smp_presented) begin
      if (smp_gap_left > 0) begin
        smp_gap_left = smp_gap_left - 1;
        s_smp_tvalid = 1'b0;
      end else if (smp_queue.size() == 0 || smp_budget == 0 || smp_frozen) begin
        s_smp_tvalid = 1'b0;
      end else begin
        s_smp_tvalid = 1'b1;
        s_smp_tuser = smp_queue[0].tuser;
        s_smp_tlast = smp_queue[0].tlast;
        s_smp_tdata = smp_queue[0].data;
        smp_presented = 1'b1;
        if (smp_budget > 0) begin
          smp_budget = smp_budget - 1;
        end
      end
    end
  endfunction

  function automatic void sample_demod();
    smp_beat_t beat;
    if (failed || !checking) begin
      return;
    end

    // No transfer in reset. rst_core_n reaches this side through a synchronizer,
    // so beats can still move in the first clk_demod cycles after it falls.
    if (!rst_demod_n && s_smp_tready) begin
      fail("s_smp_tready is high while rst_demod_n is asserted");
    end
    if (!rst_core_n && s_smp_tready && core_reset_demod_edges >= CROSSING_EDGES) begin
      fail($sformatf("s_smp_tready is still high %0d clk_demod edges after rst_core_n fell", core_reset_demod_edges));
    end
    if (!rst_core_n || !rst_demod_n) begin
      demod_waking = 1'b1;
      demod_edges = 0;
    end else if (demod_waking) begin
      if (s_smp_tready) begin
        demod_waking = 1'b0;
      end else if (demod_edges >= READY_CYCLES) begin
        fail($sformatf("s_smp_tready still low %0d clk_demod cycles after reset release", demod_edges));
      end
    end

    if (s_smp_tvalid && s_smp_tready) begin
      beat = smp_queue.pop_front();
      smp_moved = 1'b1;
      smp_move_time = $realtime + GUARD_NS;
      quiet_since = core_cycle;
      if (beat.tlast) begin
        smp_position = 0;
        smp_end_time = smp_move_time;
        if (beat.held) begin
          smp_held_packets = smp_held_packets + 1;
        end

        // a packet that ends while rst_core_n crosses over is lost with the FIFO
        if (beat.measured && rst_core_n) begin
          symbol_time.push_back(smp_move_time);
          symbol_cycle.push_back(core_cycle);
        end
      end else begin
        smp_position = smp_position + 1;
      end
    end
  endfunction

  // Inputs change a little after the edge and outputs are read just before the next one.
  initial begin : demod_domain
    wait (setup_done);
    forever begin
      @(posedge clk_demod);
      if (rst_core_n && rst_demod_n) begin
        demod_edges = demod_edges + 1;
      end
      if (!rst_core_n) begin
        core_reset_demod_edges = core_reset_demod_edges + 1;
      end else begin
        core_reset_demod_edges = 0;
      end
      #(DRIVE_NS);
      drive_demod();
      #(demod_period_ns - DRIVE_NS - GUARD_NS);
      sample_demod();
    end
  end

  // Estimate and result streams, clk_core domain
  function automatic void drive_core();
    if (chn_moved) begin
      chn_moved = 1'b0;
      chn_presented = 1'b0;
      chn_gap_left = 0;
      if (chn_gap_max > 0) begin
        chn_gap_left = random_between(0, chn_gap_max);
      end
    end
    if (!chn_presented) begin
      if (chn_gap_left > 0) begin
        chn_gap_left = chn_gap_left - 1;
        s_chn_tvalid = 1'b0;
      end else if (chn_queue.size() == 0) begin
        s_chn_tvalid = 1'b0;
      end else begin
        s_chn_tvalid = 1'b1;
        s_chn_tuser = chn_queue[0].tuser;
        s_chn_tlast = chn_queue[0].tlast;
        s_chn_tdata = chn_queue[0].data;
        chn_presented = 1'b1;
      end
    end

    // host readiness
    if (hold_left == 0 && hold_words.size() > 0 && report_open && report_word == hold_words[0]) begin
      void'(hold_words.pop_front());
      hold_left = HOLD_CYCLES;
      if (symbol_cycle.size() - case_symbol_base < reports_done - case_report_base + 2) begin
        fail($sformatf("scenario, the next symbol had not arrived when the host held word %0d", report_word));
      end
    end
    if (hold_left > 0) begin
      hold_left = hold_left - 1;
      m_res_tready = 1'b0;
    end else if (ready_force >= 0) begin
      m_res_tready = ready_force[0];
    end else if (ready_mode == 1) begin
      m_res_tready = (random_word() % 4) != 0;
    end else if (ready_mode == 2) begin
      if (stall_left == 0) begin
        stall_low = !stall_low;
        if (stall_low) begin
          stall_left = random_between(1000, 4000);
        end else begin
          stall_left = random_between(100, 1000);
        end
      end
      stall_left = stall_left - 1;
      m_res_tready = !stall_low;
    end else begin
      m_res_tready = 1'b1;
    end
  endfunction

  // The error power at subcarrier 0, phase-noise and additive word together, against
  // the mean of the other data subcarriers, from the words as they arrived. A mean that
  // the input reduction adds to r, or the butterfly's rounding to the error, shows at
  // subcarrier 0 alone.
  function automatic void check_centre();
    real centre;
    real others;
    real ratio;
    int count;
    if (report_seen[1026][31:24] != 8'd1) begin
      fail("scenario, subcarrier 0 is not a data subcarrier");
      return;
    end
    centre = real'(longint'(report_seen[2])) + real'(longint'(report_seen[2 + SYMBOL_BEATS]));
    others = 0.0;
    count = 0;
    for (int k = 1; k < SYMBOL_BEATS; k++) begin
      if (report_seen[1026 + k][31:24] == 8'd1) begin
        others = others + real'(longint'(report_seen[2 + k])) + real'(longint'(report_seen[2 + SYMBOL_BEATS + k]));
        count = count + 1;
      end
    end
    ratio = (others > 0.0) ? centre * count / others : 1.0e9;
    $display("report %0d: error power at subcarrier 0 is %0.2f times the mean of %0d other data subcarriers, bound %0d",
             reports_done, ratio, count, centre_bound);
    if (ratio > centre_bound) begin
      fail($sformatf("report %0d: error power at subcarrier 0 is %0.2f times the mean of the other data subcarriers, above %0d",
                     reports_done, ratio, centre_bound));
    end
  endfunction

  function automatic void check_word();
    int index;
    logic [31:0] expected;
    logic expected_last;
    if (expected_reports.size() == 0) begin
      fail($sformatf("report word %08h tlast %0d arrived with no report expected", m_res_tdata, m_res_tlast));
      return;
    end
    index = expected_reports[0] * REPORT_WORDS + report_word;
    expected = report_file[index][31:0];
    expected_last = report_file[index][32];

    // what the run changes against the model
    if (report_word == 1) begin
      expected = report_sequence;
    end
    if (report_word == 1539) begin
      expected[31:16] = (drops_sampled > 65535) ? 16'hFFFF : drops_sampled[15:0];
    end

    if (m_res_tdata != expected || m_res_tlast != expected_last) begin
      fail($sformatf("report %0d (model report %0d, sequence %0d) word %0d: expected %08h tlast %0d, got %08h tlast %0d",
                     reports_done, expected_reports[0], report_sequence, report_word,
                     expected, expected_last, m_res_tdata, m_res_tlast));
      return;
    end
    report_seen[report_word] = m_res_tdata;
    report_word = report_word + 1;
    if (report_word == REPORT_WORDS) begin
      $display("%0.3f ns: report %0d matches model report %0d, sequence %0d, %0d dropped",
               $realtime, reports_done, expected_reports[0], report_sequence, drops_sampled);
      if (centre_bound > 0) begin
        check_centre();
      end
      void'(expected_reports.pop_front());
      report_word = 0;
      report_open = 1'b0;
      report_sequence = report_sequence + 1;
      reports_done = reports_done + 1;
      report_end_time = $realtime + GUARD_NS;
      report_end_cycle = core_cycle;
    end
  endfunction

  function automatic void sample_core();
    chn_beat_t beat;
    longint since_symbol;
    if (failed || !checking) begin
      return;
    end

    // no transfer in reset
    if (!rst_core_n) begin
      if (s_chn_tready) begin
        fail("s_chn_tready is high while rst_core_n is asserted");
      end
      if (m_res_tvalid) begin
        fail("m_res_tvalid is high while rst_core_n is asserted");
      end
      core_waking = 1'b1;
      core_edges = 0;
      result_waiting = 1'b0;
      chn_expect_ready = 1'b0;
      return;
    end
    if (core_waking) begin
      if (s_chn_tready) begin
        core_waking = 1'b0;
      end else if (core_edges >= READY_CYCLES) begin
        fail($sformatf("s_chn_tready still low %0d clk_core cycles after rst_core_n release", core_edges));
      end
    end
    if (core_cycle - quiet_since > QUIET_LIMIT) begin
      fail($sformatf("no transfer on any port for %0d clk_core cycles (%0d sample and %0d estimate beats queued, %0d symbols and %0d estimates taken, %0d reports done, word %0d)",
                     QUIET_LIMIT, smp_queue.size(), chn_queue.size(), symbol_cycle.size(), estimates_kept,
                     reports_done, report_word));
    end

    // result stream
    if (result_waiting) begin
      if (!m_res_tvalid) begin
        fail($sformatf("m_res_tvalid fell before report word %0d moved", report_word));
      end else if ({m_res_tlast, m_res_tdata} != result_held) begin
        fail($sformatf("report word %0d changed from %09h to %09h while waiting for m_res_tready",
                       report_word, result_held, {m_res_tlast, m_res_tdata}));
      end
    end
    result_waiting = m_res_tvalid && !m_res_tready;
    result_held = {m_res_tlast, m_res_tdata};

    // counters are copied when the report begins
    if (m_res_tvalid && report_word == 0 && !report_open) begin
      drops_sampled = drops_pending;
      drops_pending = 0;
      report_open = 1'b1;
      reports_begun = reports_begun + 1;
    end
    if (m_res_tvalid && m_res_tready) begin
      quiet_since = core_cycle;
      check_word();
    end

    // estimate stream
    if (chn_expect_ready) begin
      chn_expect_ready = 1'b0;
      if (!s_chn_tready) begin
        fail("s_chn_tready fell after an estimate with an early tlast");
      end
    end
    if (chn_locked && s_chn_tready) begin
      if (symbol_cycle.size() <= chn_locked_index) begin
        fail($sformatf("s_chn_tready rose after estimate %0d before its symbol arrived", chn_locked_number));
      end else begin
        since_symbol = core_cycle - symbol_cycle[chn_locked_index];
        if (!chn_locked_used && since_symbol < FWD1_CYCLES) begin
          fail($sformatf("s_chn_tready rose %0d cycles after the symbol that discards estimate %0d, before its FWD1 could end",
                         since_symbol, chn_locked_number));
        end
        if (chn_locked_used && (since_symbol < FWD1_CYCLES + EQS_CYCLES || core_cycle - chn_locked_cycle < EQS_CYCLES)) begin
          fail($sformatf("s_chn_tready rose %0d cycles after symbol %0d arrived, before its EQS could end",
                         since_symbol, chn_locked_number));
        end

        // EQS of the symbol starts only after the previous report's tlast has moved
        if (chn_locked_used && report_open) begin
          fail($sformatf("s_chn_tready rose after the EQS of symbol %0d while report %0d waited at word %0d",
                         chn_locked_number, reports_done, report_word));
        end
        if (chn_locked_used && report_end_cycle > symbol_cycle[chn_locked_index]
            && core_cycle - report_end_cycle < EQS_CYCLES) begin
          fail($sformatf("s_chn_tready rose %0d cycles after report %0d ended, too soon for the EQS of symbol %0d",
                         core_cycle - report_end_cycle, reports_done - 1, chn_locked_number));
        end
      end
      chn_locked = 1'b0;
    end
    if (s_chn_tvalid && s_chn_tready) begin
      beat = chn_queue.pop_front();
      chn_moved = 1'b1;
      quiet_since = core_cycle;
      if (chn_position == 0) begin
        chn_number = beat.tuser;
      end
      chn_position = chn_position + 1;
      if (beat.tlast) begin
        if (!chn_discarding && chn_position == SYMBOL_BEATS) begin
          chn_locked = 1'b1;
          chn_locked_used = beat.used;
          chn_locked_number = chn_number;
          chn_locked_index = estimates_kept;
          chn_locked_cycle = core_cycle;
          if (beat.used) begin
            estimates_kept = estimates_kept + 1;
          end
        end else if (!chn_discarding) begin
          chn_expect_ready = 1'b1;
        end
        chn_position = 0;
        chn_discarding = 1'b0;
      end else if (chn_position == SYMBOL_BEATS) begin
        chn_discarding = 1'b1;
      end
    end
  endfunction

  initial begin : core_domain
    wait (setup_done);
    forever begin
      @(posedge clk_core);
      core_cycle = core_cycle + 1;
      if (rst_core_n) begin
        core_edges = core_edges + 1;
      end
      #(DRIVE_NS);
      drive_core();
      #(core_period_ns - DRIVE_NS - GUARD_NS);
      sample_core();
    end
  end

  // Output timing. Every output is driven from its own clock domain and changes only
  // at a rising edge of that clock, apart from the asynchronous assertion of the
  // domain's own reset. The other domain's reset arrives through a synchronizer, so
  // a change at the moment it falls shows the hazard that a zero-delay simulation
  // cannot show as metastability.
  function automatic void check_output_edge(string name, realtime rise, realtime own_reset_fall, string clock);
    string cause;
    if (!checking || failed || $realtime == rise || $realtime == own_reset_fall) begin
      return;
    end

    cause = "";
    if ($realtime == core_reset_fall) begin
      cause = ", as rst_core_n fell";
    end
    if ($realtime == demod_reset_fall) begin
      cause = ", as rst_demod_n fell";
    end
    fail($sformatf("%s changed %0.3f ns after the last rising edge of %s%s", name, $realtime - rise, clock, cause));
  endfunction

  always @(s_smp_tready) begin
    check_output_edge("s_smp_tready", demod_rise, demod_reset_fall, "clk_demod");
  end

  always @(s_chn_tready) begin
    check_output_edge("s_chn_tready", core_rise, core_reset_fall, "clk_core");
  end

  always @(m_res_tvalid or m_res_tlast or m_res_tdata) begin
    check_output_edge("m_res_tvalid, m_res_tlast or m_res_tdata", core_rise, core_reset_fall, "clk_core");
  end

  // Stream contents
  function automatic void push_smp(logic [4:0] tuser, bit tlast, logic [31:0] data, bit measured);
    smp_beat_t beat;
    beat.measured = measured;
    beat.held = smp_holding;
    beat.tuser = tuser;
    beat.tlast = tlast;
    beat.data = data;
    smp_queue.push_back(beat);
  endfunction

  function automatic void push_chn(logic [3:0] tuser, bit tlast, logic [63:0] data, bit used);
    chn_beat_t beat;
    beat.used = used;
    beat.tuser = tuser;
    beat.tlast = tlast;
    beat.data = data;
    chn_queue.push_back(beat);
  endfunction

  // A packet from the case cut or stretched to a length, tlast on its last beat
  function automatic void push_packet_sized(int packet, int beats);
    logic [35:0] word;
    int offset;
    for (int i = 0; i < beats; i++) begin
      offset = (i < packet_length[packet]) ? i : packet_length[packet] - 1;
      word = smp_file[packet_start[packet] + offset];
      push_smp(word[33], i == beats - 1, word[31:0], 1'b0);
    end
  endfunction

  // tuser[4:1] is the symbol number of a sample packet and is ignored on a configuration packet
  function automatic void push_packet_numbered(int packet, int number, bit measured);
    logic [35:0] word;
    for (int i = 0; i < packet_length[packet]; i++) begin
      word = smp_file[packet_start[packet] + i];
      push_smp({number[3:0], word[33]}, word[32], word[31:0], measured && word[32]);
    end
  endfunction

  function automatic void push_packet(int packet, bit measured);
    push_packet_numbered(packet, 0, measured);
  endfunction

  function automatic void push_symbol(int symbol, int number, bit measured);
    push_packet_numbered(sample_packets[symbol], number, measured);
  endfunction

  function automatic void push_config();
    foreach (config_prefix[i]) begin
      push_packet(config_prefix[i], 1'b0);
    end
  endfunction

  function automatic void push_config_numbered(int number);
    foreach (config_prefix[i]) begin
      push_packet_numbered(config_prefix[i], number, 1'b0);
    end
  endfunction

  // Symbol data with tuser raised from one beat on, tlast on the last beat
  function automatic void push_symbol_variant(int symbol, int number, int beats, int tuser_from);
    logic [35:0] word;
    int first;
    first = packet_start[sample_packets[symbol]];
    for (int i = 0; i < beats; i++) begin
      word = smp_file[first + (i % SYMBOL_BEATS)];
      push_smp({number[3:0], i >= tuser_from}, i == beats - 1, word[31:0], 1'b0);
    end
  endfunction

  function automatic void push_symbol_renumbered(int symbol, int number, int from);
    logic [35:0] word;
    int first;
    int beat_number;
    first = packet_start[sample_packets[symbol]];
    for (int i = 0; i < SYMBOL_BEATS; i++) begin
      word = smp_file[first + i];
      beat_number = (i < from) ? number : number + 1;
      push_smp({beat_number[3:0], 1'b0}, word[32], word[31:0], 1'b0);
    end
  endfunction

  // An estimate that is not used is one that the block discards for an older
  // number. Only the first beat's tuser counts, so some runs vary it on the others.
  function automatic void push_estimate_sized(int estimate, int number, int beats, bit used);
    logic [67:0] word;
    logic [3:0] tuser;
    for (int i = 0; i < beats; i++) begin
      word = chn_file[estimate_start[estimate] + (i % estimate_length[estimate])];
      tuser = number[3:0];
      if (i > 0 && chn_tuser_varied) begin
        tuser = tuser + 4'(i);
      end
      push_chn(tuser, i == beats - 1, word[63:0], used);
    end
  endfunction

  function automatic void push_estimate(int estimate, int number);
    push_estimate_sized(estimate, number, estimate_length[estimate], 1'b1);
  endfunction

  // Twiddle table conjugated, a valid packet with other content
  function automatic void push_twiddle_conjugate();
    logic [35:0] word;
    logic [15:0] imaginary;
    for (int i = 0; i < packet_length[twiddle_packet]; i++) begin
      word = smp_file[packet_start[twiddle_packet] + i];
      imaginary = word[31:16];
      if (i > 0) begin
        word[31:16] = -imaginary;
      end
      push_smp(word[33], word[32], word[31:0], 1'b0);
    end
  endfunction

  // Class table with every class changed
  function automatic void push_class_swapped();
    logic [35:0] word;
    for (int i = 0; i < packet_length[class_packet]; i++) begin
      word = smp_file[packet_start[class_packet] + i];
      if (i > 0) begin
        word[1:0] = word[1:0] ^ 2'b11;
      end
      push_smp(word[33], word[32], word[31:0], 1'b0);
    end
  endfunction

  function automatic void push_registers(int count, int tuser_until);
    logic [31:0] value;
    push_smp(1'b1, count == 0, 32'h0300_0000, 1'b0);
    for (int i = 0; i < count; i++) begin
      case (i % 8)
        0: value = 32'h0000_01FF;
        1: value = 32'h0100_0000;
        2: value = 32'h0200_01FF;
        3: value = 32'h0300_01FF;
        4: value = 32'h0400_0009;
        5: value = 32'h0500_0002;
        6: value = 32'h0600_0001;
        default: value = 32'h0700_000A;
      endcase
      push_smp(i < tuser_until, i == count - 1, value, 1'b0);
    end
  endfunction

  function automatic void play_case(int first_number);
    logic [35:0] word;
    int number;
    number = first_number;
    for (int p = 0; p < packet_start.size(); p++) begin
      word = smp_file[packet_start[p]];
      push_packet_numbered(p, word[33] ? 0 : number, !word[33]);
      if (!word[33]) begin
        number = number + 1;
      end
    end
    for (int k = 0; k < sample_packets.size(); k++) begin
      push_estimate(k, first_number + k);
    end
    for (int r = 0; r < report_count; r++) begin
      expected_reports.push_back(r);
    end
  endfunction

  task automatic load_case(string name);
    string folder;
    logic [35:0] word;
    int start;
    folder = {case_root, "/", name};
    length_file[0] = '0;
    length_file[1] = '0;
    length_file[2] = '0;
    $readmemh({folder, "/lengths.hex"}, length_file);
    smp_words = length_file[0];
    chn_words = length_file[1];
    report_words = length_file[2];
    if (smp_words <= 0 || smp_words > SMP_DEPTH || chn_words <= 0 || chn_words > CHN_DEPTH
        || report_words <= 0 || report_words > REPORT_DEPTH) begin
      fail($sformatf("case %s: lengths %0d %0d %0d out of range", folder, smp_words, chn_words, report_words));
    end
    if (report_words % REPORT_WORDS != 0) begin
      fail($sformatf("case %s: %0d report words are not whole reports", folder, report_words));
    end
    $readmemh({folder, "/smp.hex"}, smp_file, 0, smp_words - 1);
    $readmemh({folder, "/chn.hex"}, chn_file, 0, chn_words - 1);
    $readmemh({folder, "/report.hex"}, report_file, 0, report_words - 1);
    report_count = report_words / REPORT_WORDS;
    packet_start.delete();
    packet_length.delete();
    sample_packets.delete();
    estimate_start.delete();
    estimate_length.delete();
    config_prefix.delete();
    twiddle_packet = -1;
    class_packet = -1;

    // packets of both streams
    start = 0;
    for (int i = 0; i < chn_words; i++) begin
      if (chn_file[i][64]) begin
        estimate_start.push_back(start);
        estimate_length.push_back(i - start + 1);
        start = i + 1;
      end
    end
    if (start != chn_words) begin
      fail($sformatf("case %s: chn.hex ends inside an estimate", folder));
    end
    start = 0;
    for (int i = 0; i < smp_words; i++) begin
      if (smp_file[i][32]) begin
        packet_start.push_back(start);
        packet_length.push_back(i - start + 1);
        start = i + 1;
      end
    end
    if (start != smp_words) begin
      fail($sformatf("case %s: smp.hex ends inside a packet", folder));
    end
    for (int p = 0; p < packet_start.size(); p++) begin
      word = smp_file[packet_start[p]];
      if (!word[33]) begin
        sample_packets.push_back(p);
      end else begin
        if (sample_packets.size() == 0) begin
          config_prefix.push_back(p);
        end
        if (word[31:24] == 8'h01 && twiddle_packet < 0) begin
          twiddle_packet = p;
        end
        if (word[31:24] == 8'h02 && class_packet < 0) begin
          class_packet = p;
        end
      end
    end
    if (sample_packets.size() != estimate_start.size() || twiddle_packet < 0 || class_packet < 0) begin
      fail($sformatf("case %s: %0d sample packets against %0d estimates, or a table is missing",
                     folder, sample_packets.size(), estimate_start.size()));
    end
    $display("case %s: %0d packets, %0d symbols, %0d reports", folder, packet_start.size(),
             sample_packets.size(), report_count);
  endtask

  // Resets
  function automatic real distance(realtime a, realtime b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic bit near_edge();
    realtime now;
    now = $realtime;
    return distance(now, core_rise) < EDGE_MARGIN_NS || distance(now, core_next_rise) < EDGE_MARGIN_NS
        || distance(now, demod_rise) < EDGE_MARGIN_NS || distance(now, demod_next_rise) < EDGE_MARGIN_NS;
  endfunction

  // Keep a reset's assertion out of the instant at which the bench reads the ports.
  task automatic wait_safe_point();
    while (near_edge()) begin
      #(0.37);
    end
  endtask

  function automatic void forget_core();
    if (report_word > 0) begin
      reports_cut = reports_cut + 1;
    end
    expected_reports.delete();
    report_word = 0;
    report_open = 1'b0;
    report_sequence = 0;
    drops_pending = 0;
    drops_sampled = 0;
    estimates_kept = 0;
    chn_locked = 1'b0;
    chn_expect_ready = 1'b0;
    chn_discarding = 1'b1;
    symbol_time.delete();
    symbol_cycle.delete();
  endfunction

  // The block discards beats through the next tlast after a reset, so only the
  // packet in progress stays queued, or a single flush beat when none is. A source
  // that restarts gives up the packet in progress and sends the flush beat alone.
  // This runs at the release, since beats can still move while rst_core_n crosses over.
  function automatic void trim_smp();
    int keep;
    smp_beat_t beat;
    keep = 0;
    smp_held_packets = 0;
    if (smp_restart) begin
      smp_position = 0;
    end else begin
      while (keep < smp_queue.size() && !smp_queue[keep].tlast) begin
        keep = keep + 1;
      end
      if (keep < smp_queue.size()) begin
        keep = keep + 1;
      end
    end
    while (smp_queue.size() > keep) begin
      void'(smp_queue.pop_back());
    end
    if (keep > 0) begin
      beat = smp_queue[keep - 1];
      beat.measured = 1'b0;
      smp_queue[keep - 1] = beat;
    end else begin
      push_smp(1'b0, 1'b1, 32'h0, 1'b0);
    end
  endfunction

  function automatic void trim_chn();
    int keep;
    keep = 0;
    while (keep < chn_queue.size() && !chn_queue[keep].tlast) begin
      keep = keep + 1;
    end
    if (keep < chn_queue.size()) begin
      keep = keep + 1;
    end
    while (chn_queue.size() > keep) begin
      void'(chn_queue.pop_back());
    end
    if (keep == 0) begin
      push_chn(4'h0, 1'b1, 64'h0, 1'b0);
    end
  endfunction

  function automatic void assert_core_reset();
    core_reset_fall = $realtime;
    rst_core_n = 1'b0;
  endfunction

  function automatic void assert_demod_reset();
    demod_reset_fall = $realtime;
    rst_demod_n = 1'b0;
  endfunction

  task automatic reset_pulse(bit core, bit demod);
    string which;
    wait_safe_point();

    // rst_demod_n alone counts the packet in progress and each one held whole in the
    // FIFO once. With rst_core_n the counters clear, so the count does not show.
    if (demod && !core) begin
      if ($realtime - smp_end_time < END_WINDOW_NS) begin
        fail($sformatf("scenario, a packet ended %0.3f ns before rst_demod_n", $realtime - smp_end_time));
      end
      drops_pending = drops_pending + (smp_position > 0) + smp_held_packets;
    end

    which = core ? "rst_core_n" : "rst_demod_n";
    if (core && demod) begin
      which = "both resets";
    end
    $display("%0.3f ns: %s asserted, report word %0d, sample beat %0d, estimate beat %0d", $realtime,
             which, report_word, smp_position, chn_position);
    if (core) begin
      assert_core_reset();
    end
    if (demod) begin
      assert_demod_reset();
    end
    smp_frozen = 1'b1;
    if (smp_restart) begin
      s_smp_tvalid = 1'b0;
      smp_presented = 1'b0;
    end
    if (core) begin
      forget_core();
      trim_chn();
    end
    #(RESET_NS);
    if (core) begin
      rst_core_n = 1'b1;
    end
    if (demod) begin
      rst_demod_n = 1'b1;
    end
    trim_smp();
    smp_frozen = 1'b0;
  endtask

  // rst_demod_n first, rst_core_n inside it and released last
  task automatic reset_overlapping(real lead_ns);
    realtime demod_start;
    realtime core_start;
    wait_safe_point();
    $display("%0.3f ns: reset rst_demod_n, then rst_core_n %0.1f ns later", $realtime, lead_ns);
    assert_demod_reset();
    demod_start = $realtime;
    smp_frozen = 1'b1;
    #(lead_ns);
    wait_safe_point();
    assert_core_reset();
    core_start = $realtime;
    forget_core();
    trim_chn();
    #(demod_start + RESET_NS - $realtime);
    rst_demod_n = 1'b1;
    #(core_start + RESET_NS - $realtime);
    rst_core_n = 1'b1;
    trim_smp();
    smp_frozen = 1'b0;
  endtask

  // Waits
  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_expected();
    while (expected_reports.size() > 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_readout();
    while (report_word == 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_smp_left(int beats);
    while (smp_queue.size() > beats) begin
      @(posedge clk_demod);
    end
  endtask

  task automatic wait_chn_left(int beats);
    while (chn_queue.size() > beats) begin
      @(posedge clk_core);
    end
  endtask

  // Runs
  task automatic run_workload();
    longint worst;
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    realtime idle_end;
    load_case("workload");
    smp_gap_fixed = 1;
    play_case(0);
    wait_expected();
    if (symbol_cycle.size() != sample_packets.size() || symbol_cycle.size() < 3) begin
      fail($sformatf("%0d of %0d symbols seen", symbol_cycle.size(), sample_packets.size()));
    end

    // symbol period, from the second interval on
    worst = 0;
    for (int k = 2; k < symbol_cycle.size(); k++) begin
      $display("symbol %0d: %0d cycles after symbol %0d", k, symbol_cycle[k] - symbol_cycle[k - 1], k - 1);
      if (symbol_cycle[k] - symbol_cycle[k - 1] > worst) begin
        worst = symbol_cycle[k] - symbol_cycle[k - 1];
      end
    end

    // idle stretch for the power measurement
    busy_start = symbol_time[0];
    busy_end = report_end_time;
    idle_start = busy_end + 1000.0;
    idle_end = idle_start + 100000.0;
    while ($realtime < idle_end + 100.0) begin
      @(posedge clk_core);
    end
    $display("FIGURE symbol_cycles %0d", worst);
    $display("FIGURE busy_start_ns %0d", longint'(busy_start));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    if (worst > SYMBOL_CYCLES_LIMIT) begin
      fail($sformatf("symbol period %0d cycles, above %0d", worst, SYMBOL_CYCLES_LIMIT));
    end
  endtask

  task automatic run_case(string name);
    load_case(name);
    play_case(0);
    wait_expected();
  endtask

  // The bound comes with the vectors, since the base's rounding leaves a floor of its
  // own at subcarrier 0. A missing bound stops the run.
  task automatic load_centre_bound();
    logic [31:0] bound [0:0];
    bound[0] = '0;
    $readmemh({case_root, "/centre/centre.hex"}, bound);
    if (bound[0] == 0 || bound[0] > 1000) begin
      fail($sformatf("case %s/centre: no bound for subcarrier 0 in centre.hex", case_root));
    end
    centre_bound = bound[0];
  endtask

  // The centre case after the register case. It writes every register, so nothing of
  // regs carries over, and each of its reports must keep subcarrier 0 near the others.
  task automatic run_regs();
    int symbols;
    smp_gap_max = 1;
    ready_mode = 1;
    run_case("regs");
    symbols = sample_packets.size();
    load_case("centre");
    load_centre_bound();
    play_case(symbols);
    wait_expected();
    centre_bound = 0;
  endtask

  // Respin runs, on the vectors of tests/cases/respin. The slicer overload bit that a
  // case's reports expect is checked first, so that a case without the event fails.
  function automatic void expect_overload(int report, bit value);
    if (report >= report_count || report_file[report * REPORT_WORDS + REPORT_WORDS - 1][0] != value) begin
      fail($sformatf("scenario, model report %0d does not have the slicer overload bit at %0d", report, value));
    end
  endfunction

  // An overload in symbol 1 shows in the first trailer and is gone in the second. The
  // host holds trailer word 2 of the first report while symbol 4 waits for its EQS.
  task automatic run_overload();
    load_case("overload");
    expect_overload(0, 1'b1);
    expect_overload(1, 1'b0);
    hold_words.push_back(REPORT_WORDS - 1);
    play_case(0);
    wait_expected();
    if (hold_words.size() != 0) begin
      fail("scenario, the trailer hold did not happen");
    end
  endtask

  task automatic run_no_overload();
    load_case("no_overload");
    expect_overload(0, 1'b0);
    play_case(0);
    wait_expected();
  endtask

  // one probe beyond 65 d in each report
  task automatic run_boundary();
    load_case("boundary");
    for (int r = 0; r < report_count; r++) begin
      expect_overload(r, 1'b1);
    end
    play_case(0);
    wait_expected();
  endtask

  task automatic run_reset_core();
    load_case("clean");
    push_config();
    push_estimate(0, 0);
    push_symbol(0, 0, 1'b1);
    expected_reports.push_back(0);

    // reset in the middle of a readout, a sample packet and an estimate
    wait_readout();
    push_estimate(1, 1);
    push_symbol(1, 1, 1'b1);
    wait_chn_left(SYMBOL_BEATS - random_between(150, 350));
    #(random_between(0, 13000) / 1000.0);
    if (report_word == 0 || smp_position == 0 || chn_queue.size() == 0) begin
      fail("scenario, the reset did not meet a readout, a sample packet and an estimate in progress");
    end
    reset_pulse(1'b1, 1'b0);

    // reconfigure, reports numbered from 0, symbol numbers go on
    push_config();
    push_estimate(0, 2);
    push_symbol(0, 2, 1'b1);
    push_estimate(1, 3);
    push_symbol(1, 3, 1'b1);
    expected_reports.push_back(0);
    expected_reports.push_back(1);
    wait_expected();
    if (reports_cut != 1) begin
      fail($sformatf("%0d reports cut, expected 1", reports_cut));
    end
  endtask

  // Clean symbol 0 as symbol number, and what the run pushes next is held in the FIFO
  // while the block runs its passes
  task automatic hold_behind_symbol(int number);
    held_symbols = symbol_cycle.size();
    push_estimate(0, number);
    push_symbol(0, number, 1'b1);
    expected_reports.push_back(0);
    smp_holding = 1'b1;
  endtask

  // rst_demod_n about 3,000 cycles into the passes, before the symbol's report begins,
  // then a source that restarts with a flush beat and clean symbol 1 as symbol number.
  // At the cut, held packets have ended whole and the packet in progress has moved
  // between first and last of its beats.
  task automatic cut_held(int number, int first, int last, int held);
    smp_holding = 1'b0;
    while (symbol_cycle.size() <= held_symbols) begin
      @(posedge clk_core);
    end
    wait_core_cycles(PASS_CYCLES);
    if (report_open || expected_reports.size() != 1 || smp_held_packets != held
        || smp_position < first || smp_position > last || (smp_queue.size() > 0 && s_smp_tready)) begin
      fail($sformatf("scenario, %0d packets held and beat %0d in progress at the cut, expected %0d and %0d to %0d",
                     smp_held_packets, smp_position, held, first, last));
    end
    smp_restart = 1'b1;
    reset_pulse(1'b0, 1'b1);
    smp_restart = 1'b0;
    push_estimate(1, number);
    push_symbol(1, number, 1'b1);
    expected_reports.push_back(1);
    wait_expected();
  endtask

  task automatic run_reset_demod();
    load_case("clean");
    push_config();
    push_estimate(0, 0);
    push_symbol(0, 0, 1'b1);
    push_estimate(1, 1);
    expected_reports.push_back(0);

    // cut a sample packet while symbol 0 runs, and send it again with its number
    push_symbol(1, 1, 1'b1);
    wait_smp_left(SYMBOL_BEATS - 300);
    #(random_between(0, 19000) / 1000.0);
    if (reports_done != 0 || report_word != 0) begin
      $display("note: symbol 0 had ended before the first reset");
    end
    reset_pulse(1'b0, 1'b1);

    // cut it again while report 0 is read out
    wait_readout();
    push_symbol(1, 1, 1'b1);
    wait_smp_left(SYMBOL_BEATS - 300);
    #(random_between(0, 19000) / 1000.0);
    if (report_word == 0) begin
      fail("scenario, report 0 was not in flight at the second reset");
    end
    reset_pulse(1'b0, 1'b1);
    wait_expected();

    push_symbol(1, 1, 1'b1);
    expected_reports.push_back(1);
    wait_expected();

    // cut a class table, so samples are dropped until it is sent again
    push_packet(class_packet, 1'b0);
    wait_smp_left(packet_length[class_packet] - 300);
    #(random_between(0, 19000) / 1000.0);
    reset_pulse(1'b0, 1'b1);
    push_symbol(1, 2, 1'b0);
    drops_pending = drops_pending + 1;
    push_packet(class_packet, 1'b0);
    push_estimate(1, 3);
    push_symbol(1, 3, 1'b1);
    expected_reports.push_back(1);
    wait_expected();

    // a sample packet whose first beat waits at the FIFO head while rx is in use
    hold_behind_symbol(4);
    push_symbol(1, 5, 1'b0);
    cut_held(5, 16, 17, 0);

    // a register packet held whole, whose writes must not be applied
    hold_behind_symbol(6);
    push_smp(1'b1, 1'b0, 32'h0300_0000, 1'b0);
    push_smp(1'b1, 1'b0, 32'h0700_000B, 1'b0);
    push_smp(1'b1, 1'b1, 32'h0600_0009, 1'b0);
    cut_held(7, 0, 0, 1);

    // Four short configuration packets held whole, two of them bad, and a class table
    // whose first beat has not left the FIFO. Each counts once, and the class table
    // stays loaded, so symbol 9 is measured.
    hold_behind_symbol(8);
    push_smp(1'b1, 1'b0, 32'h0300_0000, 1'b0);
    push_smp(1'b1, 1'b1, 32'h0700_000B, 1'b0);
    push_smp(1'b1, 1'b1, 32'h0300_0000, 1'b0);
    push_smp(1'b1, 1'b1, 32'h0900_0000, 1'b0);
    push_smp(1'b1, 1'b0, 32'h0300_0000, 1'b0);
    push_smp(1'b1, 1'b1, 32'h0600_0009, 1'b0);
    push_packet(class_packet, 1'b0);
    cut_held(9, 1, packet_length[class_packet] - 1, 4);

    // With no packet in progress the flush beat after the reset is discarded
    // without a count, also in test mode, where the reset reaches the core side
    // without its synchronizer. The symbol after it runs in test mode as well,
    // because leaving test mode without a reset afterwards is outside functional use.
    wait_core_cycles(random_between(50, 200));
    reset_pulse(1'b0, 1'b1);
    wait_smp_left(0);
    scan_mode = 1'b1;
    wait_core_cycles(random_between(50, 200));
    reset_pulse(1'b0, 1'b1);
    push_estimate(1, 10);
    push_symbol(1, 10, 1'b1);
    expected_reports.push_back(1);
    wait_expected();
    scan_mode = 1'b0;
  endtask

  task automatic run_reset_both();
    realtime target;
    load_case("clean");

    // both resets in each cycle of one beat's passage through the FIFO
    for (int step = 0; step < 8; step++) begin
      while (smp_queue.size() > 0) begin
        @(posedge clk_demod);
      end
      wait_core_cycles(8);
      smp_budget = 1;
      push_smp(1'b1, 1'b0, 32'h0300_0000, 1'b0);
      push_smp(1'b1, 1'b0, 32'h0500_0002, 1'b0);
      push_smp(1'b1, 1'b0, 32'h0400_0003, 1'b0);
      push_smp(1'b1, 1'b0, 32'h0600_0002, 1'b0);
      push_smp(1'b1, 1'b1, 32'h0700_0030, 1'b0);
      wait_smp_left(4);
      target = smp_move_time + (step + 0.5) * core_period_ns;
      if (target > $realtime) begin
        #(target - $realtime);
      end
      reset_pulse(1'b1, 1'b1);
      smp_budget = -1;
    end

    // together, at a random point in traffic
    push_config();
    push_estimate(0, 0);
    push_symbol(0, 0, 1'b1);
    push_estimate(1, 1);
    push_symbol(1, 1, 1'b1);
    expected_reports.push_back(0);
    expected_reports.push_back(1);
    #(random_between(0, 15000) * core_period_ns + random_between(0, 19000) / 1000.0);
    reset_pulse(1'b1, 1'b1);

    // overlapping, at a random point in traffic
    push_config();
    push_estimate(0, 2);
    push_symbol(0, 2, 1'b1);
    expected_reports.push_back(0);
    #(random_between(0, 12000) * core_period_ns + random_between(0, 19000) / 1000.0);
    reset_overlapping(random_between(10, 60));

    // a full symbol afterwards
    push_config();
    push_estimate(0, 3);
    push_symbol(0, 3, 1'b1);
    expected_reports.push_back(0);
    wait_expected();
  endtask

  task automatic run_order();
    load_case("clean");

    // samples before the tables are dropped and counted
    push_symbol(0, 0, 1'b0);
    drops_pending = drops_pending + 1;
    push_config();
    push_estimate(0, 1);
    push_symbol(0, 1, 1'b1);
    expected_reports.push_back(0);

    // a class packet during a readout waits for its end
    wait_readout();
    ready_force = 0;
    push_class_swapped();
    push_packet(class_packet, 1'b0);
    wait_core_cycles(2500);
    ready_force = -1;

    // a twiddle packet behind a symbol waits for that symbol
    push_estimate(1, 2);
    push_symbol(1, 2, 1'b1);
    push_twiddle_conjugate();
    push_packet(twiddle_packet, 1'b0);
    expected_reports.push_back(1);

    push_estimate(0, 3);
    push_symbol(0, 3, 1'b1);
    expected_reports.push_back(0);
    wait_expected();

    // a twiddle table that holds -1.0 at w(128)
    load_case("twiddle");
    if (smp_file[packet_start[twiddle_packet] + 129][31:0] != 32'h8000_0000) begin
      fail("scenario, w(128) of the twiddle case is not (0, -32768)");
    end
    play_case(4);
    wait_expected();
  endtask

  task automatic run_badpkt();
    load_case("clean");
    push_config();
    push_estimate(0, 0);
    push_symbol(0, 0, 1'b1);
    expected_reports.push_back(0);
    wait_expected();

    // One-beat bad packets on both streams at once, so that drops from several
    // sources fall into the same clk_core cycles and each must still count
    for (int i = 0; i < STORM_PACKETS; i++) begin
      case (i % 3)
        0: push_smp(5'b00000, 1'b1, 32'h0000_0000, 1'b0);
        1: push_smp(5'b00001, 1'b1, 32'h0300_0000, 1'b0);
        default: push_smp(5'b00001, 1'b1, 32'h0900_0000, 1'b0);
      endcase
      push_chn(4'(i), 1'b1, 64'h0, 1'b0);
    end
    drops_pending = drops_pending + 2 * STORM_PACKETS;
    wait_smp_left(0);
    wait_chn_left(0);
    push_estimate(1, 8);

    // short, long and tuser-changing sample packets
    push_symbol_variant(1, 1, 100, SYMBOL_BEATS + 16);
    push_symbol_variant(1, 2, SYMBOL_BEATS + 16, SYMBOL_BEATS + 16);
    push_symbol_variant(1, 3, SYMBOL_BEATS, 50);

    // register packet whose tuser falls
    push_registers(4, 2);

    // class table one entry short, twiddle table one entry long
    push_packet_sized(class_packet, packet_length[class_packet] - 1);
    push_packet_sized(twiddle_packet, packet_length[twiddle_packet] + 1);

    // samples are dropped until both tables are back
    push_symbol(1, 4, 1'b0);
    push_packet(twiddle_packet, 1'b0);
    push_symbol(1, 5, 1'b0);
    push_packet(class_packet, 1'b0);

    // unknown type, register packets of 0 and 17 writes
    push_smp(1'b1, 1'b0, 32'h0400_0000, 1'b0);
    push_smp(1'b1, 1'b0, 32'h0500_0001, 1'b0);
    push_smp(1'b1, 1'b1, 32'h0400_0007, 1'b0);
    push_registers(0, 0);
    push_registers(17, 17);
    drops_pending = drops_pending + 11;

    // symbol number changing inside a sample packet and a register packet
    push_symbol_renumbered(1, 6, 200);
    push_smp(5'b10011, 1'b0, 32'h0300_0000, 1'b0);
    push_smp(5'b10011, 1'b0, 32'h0400_0009, 1'b0);
    push_smp(5'b00101, 1'b1, 32'h0500_0002, 1'b0);
    drops_pending = drops_pending + 2;

    push_symbol(1, 8, 1'b1);
    expected_reports.push_back(1);
    wait_expected();
  endtask

  task automatic run_chn();
    load_case("clean");
    push_config();

    // early tlast, then 512 beats without tlast and 8 more
    push_estimate_sized(0, 0, 100, 1'b0);
    push_estimate_sized(1, 0, SYMBOL_BEATS + 8, 1'b0);
    drops_pending = drops_pending + 2;

    // enough one-beat estimates to stop the dropped-packet count at 0xFFFF
    for (int i = 0; i < COUNTER_STOP_PACKETS; i++) begin
      push_chn(4'(i), 1'b1, 64'h0, 1'b0);
    end
    drops_pending = drops_pending + COUNTER_STOP_PACKETS;

    // back to back, the second held until EQS of symbol 0 has ended
    push_estimate(0, 0);
    push_estimate(1, 1);
    push_symbol(0, 0, 1'b1);
    push_symbol(1, 1, 1'b1);
    expected_reports.push_back(0);
    expected_reports.push_back(1);
    wait_expected();

    // an estimate held ahead of its symbol discards the symbol before it
    push_estimate(0, 5);
    push_symbol(1, 4, 1'b0);
    push_symbol(0, 5, 1'b1);
    drops_pending = drops_pending + 1;
    expected_reports.push_back(0);
    wait_expected();
    if (estimates_kept != 3) begin
      fail($sformatf("%0d estimates kept, expected 3", estimates_kept));
    end
  endtask

  task automatic wait_reports_begun(int count);
    while (reports_begun < count) begin
      @(posedge clk_core);
    end
  endtask

  // Symbols are paired with estimates by number. Two symbols make an interval, and
  // each interval loses one symbol or estimate in its middle, so that both drops
  // fall inside it.
  task automatic run_numbers();
    load_case("numbers");
    chn_tuser_varied = 1'b1;
    push_config_numbered(9);

    // packet 1 has 511 beats, so symbol 2 meets estimate 1 and discards it
    push_estimate(0, 0);
    push_symbol(0, 0, 1'b1);
    push_estimate_sized(1, 1, SYMBOL_BEATS, 1'b0);
    push_symbol(1, 1, 1'b0);
    push_estimate(2, 2);
    push_symbol(2, 2, 1'b1);
    drops_pending = drops_pending + 2;
    expected_reports.push_back(0);
    wait_reports_begun(1);

    // Estimate 4 ends early, and estimate 5 comes only once FWD1 of symbol 4 has
    // ended. Symbol 4 waits for it, meets it and is discarded.
    push_estimate(3, 3);
    push_symbol(3, 3, 1'b1);
    push_estimate(4, 4);
    push_symbol(4, 4, 1'b0);
    push_symbol(5, 5, 1'b1);
    wait_smp_left(SYMBOL_BEATS);
    wait_core_cycles(6000);
    push_estimate(5, 5);
    drops_pending = drops_pending + 2;
    expected_reports.push_back(1);
    wait_reports_begun(2);

    // rst_demod_n cuts packet 7, so symbol 8 meets estimate 7 and discards it
    push_estimate(6, 6);
    push_symbol(6, 6, 1'b1);
    push_estimate_sized(7, 7, SYMBOL_BEATS, 1'b0);
    push_symbol(7, 7, 1'b0);
    wait_smp_left(SYMBOL_BEATS - random_between(150, 350));
    #(random_between(0, 19000) / 1000.0);
    if (smp_position == 0 || smp_queue.size() >= SYMBOL_BEATS || reports_begun != 2) begin
      fail("scenario, the reset did not cut packet 7 inside the third interval");
    end
    reset_pulse(1'b0, 1'b1);
    push_estimate(8, 8);
    push_symbol(8, 8, 1'b1);
    drops_pending = drops_pending + 1;
    expected_reports.push_back(2);
    wait_expected();
    if (estimates_kept != 6) begin
      fail($sformatf("%0d estimates used, expected 6", estimates_kept));
    end
  endtask

  task automatic run_stall();
    load_case("clean");
    ready_mode = 2;
    smp_gap_max = 1;
    chn_gap_max = 1;
    push_config();
    push_estimate(0, 0);
    push_symbol(0, 0, 1'b1);
    push_estimate(1, 1);
    push_symbol(1, 1, 1'b1);
    push_estimate(0, 2);
    push_symbol(0, 2, 1'b1);
    expected_reports.push_back(0);
    expected_reports.push_back(1);
    expected_reports.push_back(0);
    wait_expected();

    // The host holds the last decision word, trailer word 0 and the last word while
    // the next symbol clips in FWD1. Each trailer must still count its own symbol,
    // and that symbol's EQS must wait for the tlast.
    load_case("counters");
    ready_mode = 0;
    smp_gap_max = 0;
    chn_gap_max = 0;
    case_symbol_base = symbol_cycle.size();
    case_report_base = reports_done;
    hold_words.push_back(1537);
    hold_words.push_back(1538);
    hold_words.push_back(1540);
    play_case(3);
    wait_expected();
    if (hold_words.size() != 0) begin
      fail($sformatf("scenario, %0d trailer holds did not happen", hold_words.size()));
    end
  endtask

  // Setup, initial reset and the end of a run
  task automatic configure();
    int unsigned hash;
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = int'(core_period_ns * 1000.0);
    core_period_ns = period_ps / 1000.0;
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    demod_period_ns = DEMOD_PERIOD_NS;
    demod_high_ns = 9.765;
    demod_low_ns = demod_period_ns - demod_high_ns;

    // seed from the test name and +seed, so the clk_demod phase differs between runs
    hash = 32'h811C_9DC5;
    for (int i = 0; i < test_name.len(); i++) begin
      hash = (hash ^ {24'h0, test_name[i]}) * 32'h0100_0193;
    end
    if ($value$plusargs("seed=%d", seed_value)) begin
      hash = hash ^ (seed_value * 32'h9E37_79B9);
    end
    if (hash == 0) begin
      hash = 1;
    end
    random_state = hash;
    repeat (8) begin
      void'(random_word());
    end
    demod_phase_ns = random_between(0, 19530) / 1000.0;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_demod %0.3f ns at phase %0.3f ns",
             test_name, seed_value, core_period_ns, demod_period_ns, demod_phase_ns);
  endtask

  // The synchronizers first load ones, so that the power-on reset gives every reset
  // net a falling edge. A two-state simulator starts them at zero, and flops behind a
  // closed clock gate would then never see the reset.
  task automatic start_run();
    #(6 * DEMOD_PERIOD_NS);
    wait_safe_point();
    assert_core_reset();
    assert_demod_reset();
    checking = 1'b1;
    forget_core();

    // flush beats for the discard after reset
    push_smp(1'b0, 1'b1, 32'h0, 1'b0);
    push_chn(4'h0, 1'b1, 64'h0, 1'b0);
    #(200.0);
    rst_core_n = 1'b1;
    rst_demod_n = 1'b1;
  endtask

  task automatic finish_run();
    while (smp_queue.size() > 0 || chn_queue.size() > 0 || expected_reports.size() > 0) begin
      @(posedge clk_core);
    end
    wait_core_cycles(400);
    if (m_res_tvalid) begin
      fail("m_res_tvalid is high with no report expected");
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin : scenario
    configure();
    setup_done = 1'b1;
    start_run();
    case (test_name)
      "workload": run_workload();
      "clean": begin
        smp_gap_max = 2;
        chn_gap_max = 2;
        ready_mode = 1;
        run_case("clean");
      end
      "fullscale": run_case("fullscale");
      "regs": run_regs();
      "reset_core": run_reset_core();
      "reset_demod": run_reset_demod();
      "reset_both": run_reset_both();
      "order": run_order();
      "badpkt": run_badpkt();
      "chn": run_chn();
      "stall": run_stall();
      "numbers": run_numbers();
      "overload": run_overload();
      "no_overload": run_no_overload();
      "boundary": run_boundary();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
