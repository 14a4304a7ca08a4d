// Scan shift through every chain of a netlist, against the chain order of its database
`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS = 9;
    localparam real PERIOD_NS = 50.0;
    localparam integer EXTRA_CYCLES = 16;

    reg         shift_clk = 1'b0;
    reg  [8:0]  scan_in = 9'd0;
    wire [8:0]  scan_out;
    wire        s_smp_tready;
    wire        s_chn_tready;
    wire [31:0] m_res_tdata;
    wire        m_res_tlast;
    wire        m_res_tvalid;

    // Shift mode, resets released; both clocks run at 20 MHz
    ouray_mer dut (
        .clk_core     (shift_clk),
        .clk_demod    (shift_clk),
        .rst_core_n   (1'b1),
        .rst_demod_n  (1'b1),
        .s_smp_tdata  (32'd0),
        .s_smp_tuser  (1'b0),
        .s_smp_tlast  (1'b0),
        .s_smp_tvalid (1'b0),
        .s_smp_tready (s_smp_tready),
        .s_chn_tdata  (64'd0),
        .s_chn_tlast  (1'b0),
        .s_chn_tvalid (1'b0),
        .s_chn_tready (s_chn_tready),
        .m_res_tdata  (m_res_tdata),
        .m_res_tlast  (m_res_tlast),
        .m_res_tvalid (m_res_tvalid),
        .m_res_tready (1'b0),
        .scan_en      (1'b1),
        .scan_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    integer chain_length [0:CHAINS-1];
    integer chain_offset [0:CHAINS-1];

    `include "scan_chains.vh"

    localparam integer CYCLES = 2 * MAX_LENGTH + EXTRA_CYCLES;

    reg [CHAINS-1:0] pattern [0:CYCLES-1];
    reg [CHAINS-1:0] observed [0:CYCLES-1];
    reg [31:0]       random_state;
    integer          cycle;
    integer          chain;
    integer          position;
    integer          delay;
    integer          measured;
    integer          mismatches;
    integer          content_misses;
    integer          stream_misses;
    integer          failed_chains;
    reg              expected_bit;

    always #(PERIOD_NS / 2) shift_clk = ~shift_clk;

    initial begin
        // xorshift32 bits, different in every chain
        random_state = 32'h2545_F491;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                random_state = random_state ^ (random_state << 13);
                random_state = random_state ^ (random_state >> 17);
                random_state = random_state ^ (random_state << 5);
                pattern[cycle][chain] = random_state[7];
            end
        end

        // scan_in changes at the falling edge, scan_out is read before the rising one
        failed_chains = 0;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge shift_clk);
            scan_in = pattern[cycle];
            @(posedge shift_clk);
            observed[cycle] = scan_out;

            // After MAX_LENGTH edges, flop k of a chain holds the bit shifted in k+1 edges ago.
            if (cycle == MAX_LENGTH) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    content_misses = 0;
                    for (position = 0; position < chain_length[chain]; position = position + 1) begin
                        if (chain_bits[chain_offset[chain] + position] !== pattern[cycle - 1 - position][chain]) begin
                            content_misses = content_misses + 1;
                        end
                    end
                    if (content_misses != 0) begin
                        $display("chain %0d: %0d of %0d flops do not hold the bit of their position", chain,
                                 content_misses, chain_length[chain]);
                        failed_chains = failed_chains + 1;
                    end
                end
            end
        end

        // Length: the shortest delay at which scan_out repeats scan_in
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            measured = -1;
            for (delay = 0; delay <= MAX_LENGTH + EXTRA_CYCLES && measured < 0; delay = delay + 1) begin
                mismatches = 0;
                for (cycle = delay; cycle < CYCLES; cycle = cycle + 1) begin
                    if (observed[cycle][chain] !== pattern[cycle - delay][chain]) begin
                        mismatches = mismatches + 1;
                    end
                end
                if (mismatches == 0) begin
                    measured = delay;
                end
            end
            stream_misses = 0;
            for (cycle = chain_length[chain]; cycle < CYCLES; cycle = cycle + 1) begin
                if (observed[cycle][chain] !== pattern[cycle - chain_length[chain]][chain]) begin
                    stream_misses = stream_misses + 1;
                end
            end
            $display("chain %0d: %0d flops in the database, %0d measured, %0d of %0d bits out wrong", chain,
                     chain_length[chain], measured, stream_misses, CYCLES - chain_length[chain]);
            if (measured != chain_length[chain] || stream_misses != 0) begin
                failed_chains = failed_chains + 1;
            end
        end

        if (failed_chains == 0) begin
            $display("SCAN_SHIFT PASS");
        end else begin
            $display("SCAN_SHIFT FAIL %0d chain checks", failed_chains);
        end
        $finish;
    end

endmodule
