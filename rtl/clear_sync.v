// Synchronous clear from the other domain's reset, both edges through sync_2ff
module clear_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire other_rst_n,
    input  wire scan_mode,
    output wire clear,
    output wire gate_clear
);

    wire other_reset = ~other_rst_n;
    wire other_reset_seen;

    // The stages take this domain's raw reset, as rst_sync does, and start from
    // the other reset released. When this domain leaves its reset while the other
    // is still in reset, the clear therefore rises on the same two edges as the
    // local release.
    sync_2ff #(
        .WIDTH (1)
    ) other_reset_sync (
        .clk   (clk),
        .rst_n (rst_in_n),
        .d     (other_reset),
        .q     (other_reset_seen)
    );

    // test mode hands the raw reset to the clear, so scan controls it directly
    assign clear = scan_mode ? other_reset : other_reset_seen;

    // The root clock gates take an OR in place of the multiplexer, which
    // synthesis maps to two cells, so that their enables stay two levels deep.
    // In test mode it opens them for two cycles more after the raw reset.
    assign gate_clear = other_reset_seen | (scan_mode & other_reset);

endmodule
