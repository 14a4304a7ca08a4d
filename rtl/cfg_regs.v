// Configuration packet parser, register file and table loader. The header picks
// the packet type, table beats are written through at once, and register writes
// go to a shadow copy that is applied only when the packet ends with 1 to 16
// writes. A packet of the wrong length, of an unknown type or aborted is dropped
// and counted once, and a table's loaded flag is set only by a complete packet.
module cfg_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_valid,
    input  wire        cfg_first,
    input  wire        cfg_last,
    input  wire [31:0] cfg_data,
    input  wire        cfg_abort,
    output reg         twd_wr_en,
    output reg  [7:0]  twd_wr_addr,
    output reg  [31:0] twd_wr_data,
    output reg         cls_wr_en,
    output reg  [8:0]  cls_wr_addr,
    output reg  [7:0]  cls_wr_data,
    output reg         drop,
    output reg         twiddle_loaded,
    output reg         class_loaded,
    output reg  [8:0]  sched_fwd1,
    output reg  [8:0]  sched_inv,
    output reg  [8:0]  sched_fwd2,
    output reg  [8:0]  sched_fwd3,
    output reg  [4:0]  acc_shift,
    output reg  [7:0]  symbols_per_report,
    output reg  [3:0]  smooth_shift,
    output reg  [6:0]  pilot_level,
    output wire        clock_enable
);

    // packet codes equal the header types
    localparam IDLE = 2'd0;
    localparam TWIDDLE = 2'd1;
    localparam CLASS = 2'd2;
    localparam REGISTERS = 2'd3;

    reg  [1:0]  packet;
    reg  [9:0]  beat_count;
    reg  [9:0]  table_size;
    reg         apply;
    reg         follow_up;
    reg  [7:0]  written;

    reg  [8:0]  shadow_fwd1;
    reg  [8:0]  shadow_inv;
    reg  [8:0]  shadow_fwd2;
    reg  [8:0]  shadow_fwd3;
    reg  [4:0]  shadow_acc_shift;
    reg  [7:0]  shadow_symbols;
    reg  [3:0]  shadow_smooth_shift;
    reg  [6:0]  shadow_pilot_level;

    wire        header;
    wire [7:0]  header_type;
    wire        header_known;
    wire        body;
    wire        overrun;
    wire        complete;
    wire        ended_early;
    wire        table_write;
    wire        register_write;
    wire [7:0]  register_select;

    // beat decode
    always @(*) begin
        case (packet)
            TWIDDLE:   table_size = 10'd256;
            CLASS:     table_size = 10'd512;
            default:   table_size = 10'd16;
        endcase
    end

    assign header = cfg_valid & cfg_first;
    assign header_type = cfg_data[31:24];
    assign header_known = (header_type[7:2] == 6'd0) & (header_type[1:0] != 2'd0);
    assign body = cfg_valid & ~cfg_first & (packet != IDLE);
    assign overrun = body & (beat_count == table_size);
    assign complete = body & ~overrun & cfg_last & ((packet == REGISTERS) | (beat_count == table_size - 1'b1));
    assign ended_early = body & ~overrun & cfg_last & ~complete;
    assign table_write = body & ~overrun & (packet != REGISTERS);
    assign register_write = body & ~overrun & (packet == REGISTERS) & (cfg_data[31:27] == 5'd0);
    assign register_select = register_write ? (8'd1 << cfg_data[26:24]) : 8'd0;

    // packet state
    // A header that also carries tlast is a packet without writes, so it is
    // dropped whatever its type.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet <= IDLE;
            beat_count <= 10'd0;
            drop <= 1'b0;
            apply <= 1'b0;
            twiddle_loaded <= 1'b0;
            class_loaded <= 1'b0;
        end else begin
            drop <= 1'b0;
            apply <= 1'b0;
            if (cfg_abort) begin
                drop <= packet != IDLE;
                packet <= IDLE;
            end else if (header) begin
                beat_count <= 10'd0;
                drop <= cfg_last | ~header_known;
                if (cfg_last | ~header_known) begin
                    packet <= IDLE;
                end else begin
                    packet <= header_type[1:0];
                end
                if (header_type == 8'h01) begin
                    twiddle_loaded <= 1'b0;
                end
                if (header_type == 8'h02) begin
                    class_loaded <= 1'b0;
                end
            end else if (body) begin
                beat_count <= beat_count + 1'b1;
                if (overrun | ended_early) begin
                    drop <= 1'b1;
                    packet <= IDLE;
                end
                if (complete) begin
                    packet <= IDLE;
                    apply <= packet == REGISTERS;
                    if (packet == TWIDDLE) begin
                        twiddle_loaded <= 1'b1;
                    end
                    if (packet == CLASS) begin
                        class_loaded <= 1'b1;
                    end
                end
            end
        end
    end

    // table writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            twd_wr_en <= 1'b0;
            cls_wr_en <= 1'b0;
        end else begin
            twd_wr_en <= table_write & (packet == TWIDDLE);
            cls_wr_en <= table_write & (packet == CLASS);
        end
    end

    always @(posedge clk) begin
        if (table_write & (packet == TWIDDLE)) begin
            twd_wr_addr <= beat_count[7:0];
            twd_wr_data <= cfg_data;
        end
        if (table_write & (packet == CLASS)) begin
            cls_wr_addr <= beat_count[8:0];
            cls_wr_data <= {6'd0, cfg_data[1:0]};
        end
    end

    // register shadow
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 8'd0;
        end else if (header) begin
            written <= 8'd0;
        end else begin
            written <= written | register_select;
        end
    end

    always @(posedge clk) begin
        if (register_select[0]) begin
            shadow_fwd1 <= cfg_data[8:0];
        end
        if (register_select[1]) begin
            shadow_inv <= cfg_data[8:0];
        end
        if (register_select[2]) begin
            shadow_fwd2 <= cfg_data[8:0];
        end
        if (register_select[3]) begin
            shadow_fwd3 <= cfg_data[8:0];
        end
        if (register_select[4]) begin
            shadow_acc_shift <= cfg_data[4:0];
        end
        if (register_select[5]) begin
            shadow_symbols <= cfg_data[7:0];
        end
        if (register_select[6]) begin
            shadow_smooth_shift <= cfg_data[3:0];
        end
        if (register_select[7]) begin
            shadow_pilot_level <= cfg_data[6:0];
        end
    end

    // register apply
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_fwd1 <= 9'h155;
            sched_inv <= 9'h055;
            sched_fwd2 <= 9'h111;
            sched_fwd3 <= 9'h111;
            acc_shift <= 5'd0;
            symbols_per_report <= 8'd4;
            smooth_shift <= 4'd4;
            pilot_level <= 7'd104;
        end else if (apply) begin
            if (written[0]) begin
                sched_fwd1 <= shadow_fwd1;
            end
            if (written[1]) begin
                sched_inv <= shadow_inv;
            end
            if (written[2]) begin
                sched_fwd2 <= shadow_fwd2;
            end
            if (written[3]) begin
                sched_fwd3 <= shadow_fwd3;
            end
            if (written[4]) begin
                acc_shift <= shadow_acc_shift;
            end
            if (written[5]) begin
                symbols_per_report <= shadow_symbols;
            end
            if (written[6]) begin
                smooth_shift <= shadow_smooth_shift;
            end
            if (written[7]) begin
                pilot_level <= shadow_pilot_level;
            end
        end
    end

    // root gate enable
    // The gate stands at the clock pin, ahead of the whole tree, so its enable is an
    // OR of three flops. twd_wr_en, cls_wr_en, drop and apply are set only in the
    // cycle after a beat or an abort, which follow_up covers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            follow_up <= 1'b0;
        end else begin
            follow_up <= cfg_valid | cfg_abort;
        end
    end

    assign clock_enable = cfg_valid | cfg_abort | follow_up;

endmodule
