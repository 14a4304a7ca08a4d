// Synchronous clear from the other domain's reset, both edges through sync_2ff
module clear_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire other_rst_n,
    input  wire scan_mode,
    output wire clear
);

    wire other_seen_n;

    // The stages take this domain's raw reset, as rst_sync does, so the clear
    // drops in the same cycle as this domain's own reset and adds no latency.
    sync_2ff #(
        .WIDTH (1)
    ) other_reset_sync (
        .clk   (clk),
        .rst_n (rst_in_n),
        .d     (other_rst_n),
        .q     (other_seen_n)
    );

    // test mode hands the raw reset to the clear, so scan controls it directly
    assign clear = scan_mode ? ~other_rst_n : ~other_seen_n;

endmodule
