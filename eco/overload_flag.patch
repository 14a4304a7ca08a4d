Respin change two: a sticky slicer overload in bit 0 of trailer word 2, set when a data
subcarrier's Z lies more than 65 d from zero in either part and cleared when trailer
word 2 moves.

--- a/rtl/eq_slicer.v
+++ b/rtl/eq_slicer.v
@@ -22,7 +22,8 @@
     output reg  [W-1:0]   yi_re,
     output reg  [W-1:0]   yi_im,
     output reg  [15:0]    decision,
-    output reg  [TAG-1:0] out_tag
+    output reg  [TAG-1:0] out_tag,
+    output wire           overload
 );
 
     localparam PW = W + 8;
@@ -118,12 +119,53 @@
         end
     end
 
+    // Bit W-9 of Z, set in the upper half of a decision cell, and whether any bit below
+    // it is set, for the overload flag
+    (* keep *) reg upper_half_re;
+    (* keep *) reg upper_half_im;
+    (* keep *) reg remainder_re;
+    (* keep *) reg remainder_im;
+
+    always @(posedge clk) begin
+        if (valid_1) begin
+            upper_half_re <= equalized_re[W+3];
+            upper_half_im <= equalized_im[W+3];
+            remainder_re <= |equalized_re[W+2:12];
+            remainder_im <= |equalized_im[W+2:12];
+        end
+    end
+
     // grid index i = clamp(Z >>> (W-8), -32, 31), D = 2i + 1
     wire        grid_re_inside = (grid_re[11:5] == 7'd0) | (grid_re[11:5] == 7'h7F);
     wire        grid_im_inside = (grid_im[12:5] == 8'd0) | (grid_im[12:5] == 8'hFF);
     wire [5:0]  index_re = grid_re_inside ? grid_re[5:0] : {grid_re[11], {5{~grid_re[11]}}};
     wire [5:0]  index_im = grid_im_inside ? grid_im[5:0] : {grid_im[12], {5{~grid_im[12]}}};
 
+    // Overload, abs(Z) above 65 d on a data subcarrier. With Z = 2d i + f, Z > 65 d when
+    // i > 32, or i = 32 and f > d, and Z < -65 d when i < -33, or i = -33 and f < d.
+    wire        beyond_re = ($signed(grid_re) > 12'sd32)
+                          | ((grid_re == 12'd32) & upper_half_re & remainder_re)
+                          | ($signed(grid_re) < -12'sd33)
+                          | (($signed(grid_re) == -12'sd33) & ~upper_half_re);
+    wire        beyond_im = ($signed(grid_im) > 13'sd32)
+                          | ((grid_im == 13'd32) & upper_half_im & remainder_im)
+                          | ($signed(grid_im) < -13'sd33)
+                          | (($signed(grid_im) == -13'sd33) & ~upper_half_im);
+
+    // Registered here so that in the layout the flag itself is one spare flop and its
+    // trailer bit.
+    (* keep *) reg overload_3;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            overload_3 <= 1'b0;
+        end else begin
+            overload_3 <= valid_2 & (class_2 == 2'd1) & (beyond_re | beyond_im);
+        end
+    end
+
+    assign overload = overload_3;
+
     // pilots by the sign of Z_re, excluded and reserved subcarriers at zero
     wire [7:0]  pilot = {1'b0, pilot_level_2};
     wire [7:0]  pilot_re = grid_re[11] ? -pilot : pilot;
--- a/rtl/ouray_mer.v
+++ b/rtl/ouray_mer.v
@@ -193,6 +193,7 @@
     wire [W-1:0] eqs_yi_im;
     wire [15:0]  eqs_decision;
     wire [8:0]   eqs_out_tag;
+    wire         eqs_overload;
 
     wire         sep_out_valid;
     wire [W-1:0] sep_epn_re;
@@ -733,7 +734,8 @@
         .yi_re       (eqs_yi_re),
         .yi_im       (eqs_yi_im),
         .decision    (eqs_decision),
-        .out_tag     (eqs_out_tag)
+        .out_tag     (eqs_out_tag),
+        .overload    (eqs_overload)
     );
 
     separator #(
@@ -791,6 +793,21 @@
         .busy_next  (acc_busy_next)
     );
 
+    // Slicer overload, sticky until trailer word 2 moves
+    // It stands on the busy branch, where the spare flops are, since that branch runs
+    // through every EQS pass and every readout.
+    reg slicer_overload;
+
+    always @(posedge clk_busy or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            slicer_overload <= 1'b0;
+        end else if (eqs_overload) begin
+            slicer_overload <= 1'b1;
+        end else if (m_res_tvalid & m_res_tready & m_res_tlast) begin
+            slicer_overload <= 1'b0;
+        end
+    end
+
     // report
     res_out u_res_out (
         .clk               (clk_res_out),
@@ -816,6 +833,7 @@
         .pair_drop         (pair_drop),
         .twiddle_loaded    (twiddle_loaded),
         .class_loaded      (class_loaded),
+        .slicer_overload   (slicer_overload),
         .m_res_tdata       (m_res_tdata),
         .m_res_tlast       (m_res_tlast),
         .m_res_tvalid      (m_res_tvalid),
--- a/rtl/res_out.v
+++ b/rtl/res_out.v
@@ -31,6 +31,7 @@
     input  wire        pair_drop,
     input  wire        twiddle_loaded,
     input  wire        class_loaded,
+    input  wire        slicer_overload,
 
     output reg  [31:0] m_res_tdata,
     output reg         m_res_tlast,
@@ -239,7 +240,7 @@
         case (word_index)
             TRAILER0: fixed_word = {sep_held, fft_held};
             TRAILER1: fixed_word = {drop_held, acc_held};
-            TRAILER2: fixed_word = {29'd0, class_loaded, twiddle_loaded, 1'b0};
+            TRAILER2: fixed_word = {29'd0, class_loaded, twiddle_loaded, slicer_overload};
             default:  fixed_word = sequence_number;
         endcase
     end
