// Activity of the bench's workload run in one window, written as SAIF
`timescale 1ns/1ps

module power_window;

    ouray_mer_tb bench ();

    real            from_ns;
    real            to_ns;
    reg [8*256-1:0] saif_file;
    integer         given;

    // Without a window the bench runs alone.
    initial begin
        given = 0;
        if ($value$plusargs("window_from_ns=%f", from_ns)) begin
            given = given + 1;
        end
        if ($value$plusargs("window_to_ns=%f", to_ns)) begin
            given = given + 1;
        end
        if ($value$plusargs("saif=%s", saif_file)) begin
            given = given + 1;
        end
        if (given == 3) begin
            #(from_ns);
            $dumpfile(saif_file);
            $dumpvars(0, bench.dut);
            #(to_ns - from_ns);
            $display("WINDOW %0.0f %0.0f ns written to %0s", from_ns, to_ns, saif_file);
            $finish;
        end else if (given != 0) begin
            $display("BENCH FAIL power_window needs +window_from_ns, +window_to_ns and +saif together");
            $finish;
        end
    end

endmodule
