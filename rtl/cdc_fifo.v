// Dual-clock FIFO for the sample stream. The words sit in write-domain flops, and
// each side keeps a binary pointer for addressing and a registered Gray copy that
// crosses through sync_4ff. The read word is muxed straight out of the storage,
// since it has been stable for three read clocks by the time the synchronized write
// pointer shows it. Each side is reset by its own domain and cleared synchronously
// by the other domain's reset, and takes no beat in a cycle in which it is cleared.
module cdc_fifo #(
    parameter WIDTH = 38,
    parameter ADDR = 4,
    parameter LAST = 32
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_clear,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_clock_enable,
    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             rd_clear,
    output wire             rd_valid,
    output wire             rd_valid_next,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data,
    output reg  [ADDR:0]    rd_held_lasts,
    output reg              rd_held_open,
    output wire             rd_held_any,
    output wire             rd_clock_enable
);

    localparam DEPTH = 1 << ADDR;

    reg  [WIDTH-1:0] storage [0:DEPTH-1];

    reg  [ADDR:0]    write_binary;
    reg  [ADDR:0]    write_gray;
    reg              write_open;
    reg              write_awake;
    wire [ADDR:0]    write_binary_next;
    wire [ADDR:0]    read_gray_seen;
    wire             full;
    wire             push;

    reg  [ADDR:0]    read_binary;
    reg  [ADDR:0]    read_gray;
    reg              readable;
    reg              read_tracking;
    wire [ADDR:0]    read_binary_next;
    wire [ADDR:0]    read_gray_next;
    wire [ADDR:0]    write_gray_seen;
    wire [ADDR:0]    write_binary_seen;
    reg  [ADDR:0]    shown_binary;
    wire             shown_step;
    wire             shown_last;
    wire             full_seen_by_reader;
    wire             pop;

    // write side
    // The other side's reset clears its pointer at once, and the pointer
    // synchronizer is two stages longer than the clear's, so a pointer caught in
    // that jump shows here no earlier than the cycle in which wr_clear does.
    sync_4ff #(
        .WIDTH (ADDR + 1)
    ) read_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_gray),
        .q     (read_gray_seen)
    );

    assign full = write_gray == {~read_gray_seen[ADDR:ADDR-1], read_gray_seen[ADDR-2:0]};
    assign wr_ready = write_open & ~full & ~wr_clear;
    assign push = wr_valid & wr_ready;
    assign write_binary_next = write_binary + 1'b1;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_open <= 1'b0;
            write_binary <= {(ADDR + 1){1'b0}};
            write_gray <= {(ADDR + 1){1'b0}};
        end else if (wr_clear) begin
            write_open <= 1'b0;
            write_binary <= {(ADDR + 1){1'b0}};
            write_gray <= {(ADDR + 1){1'b0}};
        end else begin
            write_open <= 1'b1;
            if (push) begin
                write_binary <= write_binary_next;
                write_gray <= write_binary_next ^ (write_binary_next >> 1);
            end
        end
    end

    always @(posedge wr_clk) begin
        if (push) begin
            storage[write_binary[ADDR-1:0]] <= wr_data;
        end
    end

    // read side
    sync_4ff #(
        .WIDTH (ADDR + 1)
    ) write_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_gray),
        .q     (write_gray_seen)
    );

    assign pop = rd_valid & rd_ready;
    assign read_binary_next = read_binary + 1'b1;
    assign rd_data = storage[read_binary[ADDR-1:0]];

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_binary <= {(ADDR + 1){1'b0}};
            read_gray <= {(ADDR + 1){1'b0}};
        end else if (rd_clear) begin
            read_binary <= {(ADDR + 1){1'b0}};
            read_gray <= {(ADDR + 1){1'b0}};
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // words held for the reader
    // The reader keeps its own count of the words that the synchronized write pointer
    // shows and it has not read, and of the tlast flags among them, so that the
    // parser can count the packets that a clear removes. shown_binary follows the
    // synchronized pointer one word a cycle. The writer is the slower side, so the
    // pointer never moves by more than one word between two read clocks. A clear
    // holds shown_binary at zero while it lasts, because the other side's reset may
    // have zeroed the write pointer out of Gray order before the clear acts.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index <= ADDR; bit_index = bit_index + 1) begin : gray_to_binary
            assign write_binary_seen[bit_index] = ^write_gray_seen[ADDR:bit_index];
        end
    endgenerate

    assign shown_step = shown_binary != write_binary_seen;
    assign shown_last = storage[shown_binary[ADDR-1:0]][LAST];
    assign rd_held_any = shown_binary != read_binary;

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            shown_binary <= {(ADDR + 1){1'b0}};
            rd_held_lasts <= {(ADDR + 1){1'b0}};
            rd_held_open <= 1'b0;
        end else if (rd_clear) begin
            shown_binary <= {(ADDR + 1){1'b0}};
            rd_held_lasts <= {(ADDR + 1){1'b0}};
            rd_held_open <= 1'b0;
        end else begin
            if (shown_step) begin
                shown_binary <= shown_binary + 1'b1;
                rd_held_open <= ~shown_last;
            end
            rd_held_lasts <= rd_held_lasts + {{ADDR{1'b0}}, shown_step & shown_last}
                           - {{ADDR{1'b0}}, pop & rd_data[LAST]};
        end
    end

    // read valid from a flop
    // A word shows one cycle after the synchronized write pointer does, so the
    // parser can see rd_valid a cycle ahead in rd_valid_next and wake its clock
    // from a register. The word is older than the pointer, so it has settled.
    assign read_gray_next = rd_clear ? {(ADDR + 1){1'b0}}
                          : (pop ? read_binary_next ^ (read_binary_next >> 1) : read_gray);
    assign rd_valid_next = read_gray_next != write_gray_seen;
    assign rd_valid = readable & ~rd_clear;

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            readable <= 1'b0;
        end else begin
            readable <= rd_valid_next;
        end
    end

    // root gate enables
    // The write side stops only when it sees the FIFO empty, and then the reader
    // has nothing to take, so the read pointer cannot move until a push, which
    // itself opens the gate through wr_valid. The reader cannot see a push without
    // clocking its synchronizer, so its clock stops only when it sees the FIFO full,
    // and then the writer cannot push until a pop, which opens the gate through
    // rd_ready. Each side's clear opens its gate, because the other side's reset
    // can move a pointer while this side's clock is stopped; the top level adds it
    // to the enables below.
    //
    // Both gates stand at the clock pins, ahead of the whole tree, so each enable
    // is an OR of flops and of wr_valid. write_awake is set by a reset and after
    // every cycle with a push, a clear or the FIFO not empty for the writer, so it
    // covers every cycle in which the writer sees the FIFO not empty or write_open
    // is low. read_tracking does the same for the reader's view of a FIFO that is
    // not full, which changes only at a pop or a clear, since the write pointer
    // cannot pass a full FIFO. wr_valid and rd_ready are supersets of a push and a
    // pop, and the extra cycles they open move nothing but the synchronizers.
    assign full_seen_by_reader = write_gray_seen == {~read_gray[ADDR:ADDR-1], read_gray[ADDR-2:0]};

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_awake <= 1'b1;
        end else begin
            write_awake <= push | (write_gray != read_gray_seen) | wr_clear;
        end
    end

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_tracking <= 1'b1;
        end else begin
            read_tracking <= ~full_seen_by_reader | pop | rd_clear;
        end
    end

    assign wr_clock_enable = wr_valid | write_awake;
    assign rd_clock_enable = read_tracking | rd_ready;

endmodule
