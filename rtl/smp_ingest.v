// Packet router behind the sample FIFO. Each packet is routed by the tuser of its
// first beat: sample beats go to the received-symbol memory at their beat number,
// configuration beats go to cfg_regs one by one. The first beat of a packet waits
// at the FIFO head until the block can take it, and a bad sample packet is dropped
// and counted once, with its tail discarded through tlast. The clear that
// rst_demod_n brings into the core domain cuts the packet in progress.
module smp_ingest #(
    parameter W = 16
) (
    input  wire        clk,
    input  wire        free_clk,
    input  wire        rst_n,
    input  wire        fifo_clear,
    input  wire        fifo_valid,
    input  wire        fifo_valid_next,
    input  wire [37:0] fifo_data,
    input  wire [4:0]  fifo_held_lasts,
    input  wire        fifo_held_open,
    input  wire        fifo_held_any,
    output reg         fifo_ready,
    output reg         rx_wr_en,
    output reg  [8:0]  rx_wr_addr,
    output reg  [31:0] rx_wr_data,
    input  wire        rx_free,
    output reg         symbol_accepted,
    output wire [3:0]  symbol_number,
    input  wire        seq_idle,
    input  wire        tables_loaded,
    output reg         cfg_valid,
    output reg         cfg_first,
    output reg         cfg_last,
    output reg  [31:0] cfg_data,
    output reg         cfg_abort,
    output reg         cfg_busy,
    output reg  [4:0]  drop,
    output wire        clock_enable
);

    localparam SHIFT = 16 - W;

    localparam IDLE = 2'd0;
    localparam SAMPLE = 2'd1;
    localparam CONFIG = 2'd2;
    localparam DISCARD = 2'd3;

    reg  [1:0]  mode;
    reg  [1:0]  mode_next;
    reg  [1:0]  mode_after;
    reg         awake;
    reg  [8:0]  beat_count;
    reg  [4:0]  packet_user;

    wire [4:0]  head_user;
    wire        head_config;
    wire        head_last;
    wire signed [15:0] head_real;
    wire signed [15:0] head_imag;
    wire signed [15:0] real_kept;
    wire signed [15:0] imag_kept;

    wire        handover;
    wire        first_ok;
    wire        ready_next;
    wire        move;
    wire        same_user;
    wire        last_slot;
    wire        config_header;
    wire        config_beat;
    wire        config_abort;
    wire        sample_beat;
    wire        sample_done;
    wire        sample_error;

    // W-bit sample part
    // The dropped bits are rounded half to even, saturating at the top, because a
    // truncation would add a mean of -1.5 LSB of the 16-bit input to every sample at
    // W = 14, which the error e = r - s carries into subcarrier 0 alone.
    localparam [15:0] REMAINDER_MASK = (16'd1 << SHIFT) - 16'd1;
    localparam [15:0] HALF = (16'd1 << SHIFT) >> 1;
    localparam [15:0] TOP = (16'd1 << (W - 1)) - 16'd1;

    function [15:0] reduced(input [15:0] part);
        reg [15:0] truncated;
        reg [15:0] remainder;
        reg        round_up;
        begin
            truncated = $signed(part) >>> SHIFT;
            remainder = part & REMAINDER_MASK;
            round_up = (SHIFT != 0) & ((remainder > HALF) | ((remainder == HALF) & truncated[0]));
            reduced = truncated + {15'd0, round_up & (truncated != TOP)};
        end
    endfunction

    // head beat
    assign head_user = fifo_data[37:33];
    assign head_config = head_user[0];
    assign head_last = fifo_data[32];
    assign head_real = fifo_data[15:0];
    assign head_imag = fifo_data[31:16];
    assign real_kept = reduced(head_real);
    assign imag_kept = reduced(head_imag);

    // first beat admission
    // A first beat also waits one cycle behind symbol_accepted or a configuration
    // beat, because seq_idle, rx_free and tables_loaded only reflect those one
    // edge later. fifo_ready is a flop, since it opens the FIFO's read gate, so a
    // first beat is taken one cycle after first_ok, if no beat moved in between.
    // first_ok still holds then, because a head at rest can lose it only through
    // handover, which follows a move.
    assign handover = symbol_accepted | cfg_valid;
    assign first_ok = ~handover & (head_config ? seq_idle : (rx_free | ~tables_loaded));
    assign move = fifo_valid & fifo_ready;
    assign ready_next = (mode_after != IDLE) | (~move & fifo_valid & first_ok);

    always @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_ready <= 1'b1;
        end else begin
            fifo_ready <= ready_next;
        end
    end

    // beat classes
    // Every later beat must carry the tuser of the first, symbol number included.
    assign same_user = head_user == packet_user;
    assign last_slot = beat_count == 9'd511;
    assign config_header = (mode == IDLE) & head_config;
    assign config_beat = config_header | ((mode == CONFIG) & same_user);
    assign config_abort = (mode == CONFIG) & ~same_user;
    assign sample_beat = ((mode == IDLE) & ~head_config & tables_loaded) | ((mode == SAMPLE) & same_user);
    assign sample_done = sample_beat & last_slot & head_last;
    assign sample_error = ((mode == IDLE) & ~head_config & ~tables_loaded)
                        | ((mode == SAMPLE) & ~same_user)
                        | (sample_beat & (last_slot ^ head_last));

    always @(*) begin
        if (head_last) begin
            mode_next = IDLE;
        end else if (config_beat) begin
            mode_next = CONFIG;
        end else if (sample_beat & ~last_slot) begin
            mode_next = SAMPLE;
        end else begin
            mode_next = DISCARD;
        end
    end

    always @(*) begin
        if (fifo_clear) begin
            mode_after = DISCARD;
        end else if (move) begin
            mode_after = mode_next;
        end else begin
            mode_after = mode;
        end
    end

    // packet state
    // DISCARD after a reset or the clear drops the tail of a packet that the FIFO
    // may have cut.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= DISCARD;
            beat_count <= 9'd0;
        end else if (fifo_clear) begin
            mode <= DISCARD;
            beat_count <= 9'd0;
        end else if (move) begin
            mode <= mode_next;
            if (mode_next == SAMPLE) begin
                beat_count <= beat_count + 1'b1;
            end else begin
                beat_count <= 9'd0;
            end
        end
    end

    // The symbol number holds until the next packet's first beat, which cannot
    // come before the symbol has been discarded or FWD3 has read rx.
    always @(posedge clk) begin
        if (move & (mode == IDLE)) begin
            packet_user <= head_user;
        end
    end

    assign symbol_number = packet_user[4:1];

    // memory and configuration outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_wr_en <= 1'b0;
            symbol_accepted <= 1'b0;
            cfg_valid <= 1'b0;
            cfg_first <= 1'b0;
            cfg_last <= 1'b0;
        end else begin
            rx_wr_en <= move & sample_beat;
            symbol_accepted <= move & sample_done;
            cfg_valid <= move & config_beat;
            if (move & config_beat) begin
                cfg_first <= config_header;
                cfg_last <= head_last;
            end
        end
    end

    always @(posedge clk) begin
        if (move & sample_beat) begin
            rx_wr_addr <= beat_count;
            rx_wr_data <= {imag_kept, real_kept};
        end
    end

    always @(posedge clk) begin
        if (move & config_beat) begin
            cfg_data <= fifo_data[31:0];
        end
    end

    // drop counting
    // The clear removes the packet in progress and every packet with a word that the
    // FIFO still holds. The held words split into groups at their tlast flags, one
    // packet each, and the first group belongs to the packet in progress or in
    // discard unless the parser is idle. A cut configuration packet is counted by
    // cfg_regs when it sees the abort. The clear counts once, because it also moves
    // mode to DISCARD, and no beat moves while it lasts.
    wire [4:0] held_packets = fifo_held_lasts + {4'd0, fifo_held_any & fifo_held_open};
    wire [4:0] held_cut = held_packets - {4'd0, fifo_held_any & (mode != IDLE)};
    wire [4:0] clear_drops = held_cut + {4'd0, mode == SAMPLE};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop <= 5'd0;
            cfg_abort <= 1'b0;
        end else begin
            if (fifo_clear) begin
                drop <= clear_drops;
            end else begin
                drop <= {4'd0, move & sample_error};
            end
            cfg_abort <= (move & config_abort) | (fifo_clear & (mode == CONFIG));
        end
    end

    // (mode == CONFIG) | cfg_valid, registered
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_busy <= 1'b0;
        end else begin
            cfg_busy <= (mode_after == CONFIG) | (move & config_beat);
        end
    end

    // root gate enable
    // The gate stands at the clock pin, ahead of the whole tree, so its enable is
    // awake, a flop on the free clock, and the clear, which the top level adds.
    // awake is set for every cycle that can move a beat (fifo_ready with rd_valid,
    // both known a cycle ahead), for every cycle in a packet, and for the cycle
    // after a move or a clear, in which rx_wr_en, symbol_accepted, cfg_valid,
    // cfg_abort and drop fall again.
    always @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            awake <= 1'b0;
        end else begin
            awake <= move
                   | fifo_clear
                   | (mode_after == SAMPLE)
                   | (mode_after == CONFIG)
                   | (ready_next & fifo_valid_next);
        end
    end

    assign clock_enable = awake;

endmodule
