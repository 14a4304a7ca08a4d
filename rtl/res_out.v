// Report readout and event counters. A report is a header, the sequence number,
// 1,536 words read from spec_lo, spec_hi and decision, and three trailer words,
// sent on an AXI4-Stream master. Memory reads are issued only while the output
// register and a three-word buffer can take everything in flight, so the stream
// can stall at any word without the read address depending on m_res_tready. The
// counters are copied for the trailer and cleared as the report starts.
module res_out (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire [7:0]  symbols,
    output reg         active,

    output wire        spec_lo_rd_en,
    output wire        spec_hi_rd_en,
    output wire        decision_rd_en,
    output wire [8:0]  rd_addr,
    output reg         spectra_reading,
    output reg         decisions_reading,
    input  wire [31:0] spec_lo_rd_data,
    input  wire [31:0] spec_hi_rd_data,
    input  wire [31:0] decision_rd_data,

    input  wire        fft_sat,
    input  wire        sep_sat,
    input  wire [1:0]  acc_sat,
    input  wire [4:0]  smp_drop,
    input  wire        cfg_drop,
    input  wire        chn_drop,
    input  wire        pair_drop,
    input  wire        twiddle_loaded,
    input  wire        class_loaded,

    output reg  [31:0] m_res_tdata,
    output reg         m_res_tlast,
    output reg         m_res_tvalid,
    input  wire        m_res_tready,

    output wire        clock_enable
);

    localparam LAST_SPECTRUM_READ = 11'd1023;
    localparam LAST_READ = 11'd1535;
    localparam FIRST_BODY = 11'd2;
    localparam LAST_BODY = 11'd1537;
    localparam TRAILER0 = 11'd1538;
    localparam TRAILER1 = 11'd1539;
    localparam TRAILER2 = 11'd1540;

    localparam SOURCE_LO = 2'd0;
    localparam SOURCE_HI = 2'd1;
    localparam SOURCE_DECISION = 2'd2;

    reg  [10:0] word_index;
    reg  [10:0] read_index;
    reg         reading;
    reg  [31:0] sequence_number;

    // saturating counter step
    function [15:0] count_up;
        input [15:0] base;
        input [5:0]  increment;
        reg   [16:0] sum;
        begin
            sum = {1'b0, base} + {11'd0, increment};
            count_up = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

    // reads
    // Words 2 to 1025 are both spectra, spectrum in bit 9 and the spec_hi half in
    // bit 8 of the read count, and words 1026 to 1537 the decision words.
    reg        valid_1;
    reg        valid_2;
    reg  [1:0] source_1;
    reg  [1:0] source_2;
    reg  [1:0] buffer_count;
    wire [2:0] occupancy = {2'd0, valid_1} + {2'd0, valid_2} + {1'd0, buffer_count} + {2'd0, m_res_tvalid};
    wire       issue = reading & (occupancy < 3'd4);
    wire [1:0] issue_source = read_index[10] ? SOURCE_DECISION : (read_index[8] ? SOURCE_HI : SOURCE_LO);

    assign spec_lo_rd_en = issue & (issue_source == SOURCE_LO);
    assign spec_hi_rd_en = issue & (issue_source == SOURCE_HI);
    assign decision_rd_en = issue & (issue_source == SOURCE_DECISION);
    assign rd_addr = read_index[10] ? read_index[8:0] : {read_index[9], read_index[7:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_index <= 11'd0;
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
        end else begin
            if (start) begin
                reading <= 1'b1;
                read_index <= 11'd0;
            end else if (issue) begin
                read_index <= read_index + 11'd1;
                if (read_index == LAST_READ) begin
                    reading <= 1'b0;
                end
            end
            valid_1 <= issue;
            valid_2 <= valid_1;
        end
    end

    // reading & ~read_index[10] and reading & read_index[10] as flops, for the
    // memory groups' gates
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spectra_reading <= 1'b0;
            decisions_reading <= 1'b0;
        end else if (start) begin
            spectra_reading <= 1'b1;
            decisions_reading <= 1'b0;
        end else if (issue & (read_index == LAST_SPECTRUM_READ)) begin
            spectra_reading <= 1'b0;
            decisions_reading <= 1'b1;
        end else if (issue & (read_index == LAST_READ)) begin
            decisions_reading <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            source_1 <= issue_source;
        end
        if (valid_1) begin
            source_2 <= source_1;
        end
    end

    // read data arrives two cycles after the address
    reg [31:0] arrival;

    always @(*) begin
        case (source_2)
            SOURCE_LO:       arrival = spec_lo_rd_data;
            SOURCE_HI:       arrival = spec_hi_rd_data;
            default:         arrival = decision_rd_data;
        endcase
    end

    // output load
    wire out_free = ~m_res_tvalid | m_res_tready;
    wire in_body = (word_index >= FIRST_BODY) & (word_index <= LAST_BODY);
    wire from_buffer = active & out_free & in_body & (buffer_count != 2'd0);
    wire from_arrival = active & out_free & in_body & (buffer_count == 2'd0) & valid_2;
    wire load_fixed = active & out_free & ((word_index == 11'd1) | (word_index >= TRAILER0)) & (word_index <= TRAILER2);
    wire load = from_buffer | from_arrival | load_fixed;
    wire finish = m_res_tvalid & m_res_tready & m_res_tlast;

    // buffer of three words
    reg  [31:0] buffer [0:2];
    reg  [1:0]  write_slot;
    reg  [1:0]  read_slot;
    wire        push = valid_2 & ~from_arrival;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 2'd0;
            read_slot <= 2'd0;
            buffer_count <= 2'd0;
        end else begin
            if (push) begin
                write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
            end
            if (from_buffer) begin
                read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
            end
            if (push & ~from_buffer) begin
                buffer_count <= buffer_count + 2'd1;
            end else if (from_buffer & ~push) begin
                buffer_count <= buffer_count - 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (push) begin
            buffer[write_slot] <= arrival;
        end
    end

    // event counters
    reg  [15:0] fft_count;
    reg  [15:0] sep_count;
    reg  [15:0] acc_count;
    reg  [15:0] drop_count;
    reg  [15:0] fft_held;
    reg  [15:0] sep_held;
    reg  [15:0] acc_held;
    reg  [15:0] drop_held;
    wire [5:0]  drops = {1'd0, smp_drop} + {5'd0, cfg_drop} + {5'd0, chn_drop} + {5'd0, pair_drop};

    // An event in the cycle of start already counts toward the next report.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_count <= 16'd0;
            sep_count <= 16'd0;
            acc_count <= 16'd0;
            drop_count <= 16'd0;
        end else if (start) begin
            fft_count <= {15'd0, fft_sat};
            sep_count <= {15'd0, sep_sat};
            acc_count <= {14'd0, acc_sat};
            drop_count <= {10'd0, drops};
        end else begin
            if (fft_sat) begin
                fft_count <= count_up(fft_count, 6'd1);
            end
            if (sep_sat) begin
                sep_count <= count_up(sep_count, 6'd1);
            end
            if (|acc_sat) begin
                acc_count <= count_up(acc_count, {4'd0, acc_sat});
            end
            if (|drops) begin
                drop_count <= count_up(drop_count, drops);
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            fft_held <= fft_count;
            sep_held <= sep_count;
            acc_held <= acc_count;
            drop_held <= drop_count;
        end
    end

    // output register
    reg [31:0] fixed_word;

    always @(*) begin
        case (word_index)
            TRAILER0: fixed_word = {sep_held, fft_held};
            TRAILER1: fixed_word = {drop_held, acc_held};
            TRAILER2: fixed_word = {29'd0, class_loaded, twiddle_loaded, 1'b0};
            default:  fixed_word = sequence_number;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            word_index <= 11'd0;
            m_res_tvalid <= 1'b0;
            m_res_tlast <= 1'b0;
            sequence_number <= 32'd0;
        end else begin
            if (start) begin
                active <= 1'b1;
                word_index <= 11'd1;
            end else if (load) begin
                word_index <= word_index + 11'd1;
            end else if (finish) begin
                active <= 1'b0;
            end
            if (start | load) begin
                m_res_tvalid <= 1'b1;
            end else if (m_res_tready) begin
                m_res_tvalid <= 1'b0;
            end
            if (start | load) begin
                m_res_tlast <= load_fixed & (word_index == TRAILER2);
            end
            if (finish) begin
                sequence_number <= sequence_number + 32'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            m_res_tdata <= {16'h4D45, 8'h00, symbols};
        end else if (from_buffer) begin
            m_res_tdata <= buffer[read_slot];
        end else if (from_arrival) begin
            m_res_tdata <= arrival;
        end else if (load_fixed) begin
            m_res_tdata <= fixed_word;
        end
    end

    // root gate enable
    // The gate stands at the clock pin, ahead of the whole tree, so every input
    // here is a flop: start and pair_drop in the sequencer, fft_sat and sep_sat
    // only with their results, the drops of the other units.
    assign clock_enable = start
                        | active
                        | fft_sat
                        | sep_sat
                        | acc_sat[0]
                        | acc_sat[1]
                        | (|smp_drop)
                        | cfg_drop
                        | chn_drop
                        | pair_drop;

endmodule
