Respin change two: a sticky slicer overload in bit 0 of trailer word 2, set when a data
subcarrier's Z lies more than 65 d from zero in either part (the base revision's
overload_3) and cleared when trailer word 2 moves.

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
@@ -151,8 +152,8 @@
                           | ($signed(grid_im) < -13'sd33)
                           | (($signed(grid_im) == -13'sd33) & ~upper_half_im);
 
-    // Nothing reads this register in the base revision. It is kept so that the respin's
-    // overload flag is a spare flop and its trailer bit alone.
+    // Registered here so that in the layout the flag itself is one spare flop and its
+    // trailer bit.
     (* keep *) reg overload_3;
 
     always @(posedge clk or negedge rst_n) begin
@@ -163,6 +164,8 @@
         end
     end
 
+    assign overload = overload_3;
+
     // pilots by the sign of Z_re, excluded and reserved subcarriers at zero
     wire [7:0]  pilot = {1'b0, pilot_level_2};
     wire [7:0]  pilot_re = grid_re[11] ? -pilot : pilot;
--- a/rtl/ouray_mer.v
+++ b/rtl/ouray_mer.v
@@ -196,6 +196,7 @@
     wire [W-1:0] eqs_yi_im;
     wire [15:0]  eqs_decision;
     wire [8:0]   eqs_out_tag;
+    wire         eqs_overload;
 
     wire         sep_out_valid;
     wire [W-1:0] sep_epn_re;
@@ -743,7 +744,8 @@
         .yi_re       (eqs_yi_re),
         .yi_im       (eqs_yi_im),
         .decision    (eqs_decision),
-        .out_tag     (eqs_out_tag)
+        .out_tag     (eqs_out_tag),
+        .overload    (eqs_overload)
     );
 
     separator #(
@@ -801,6 +803,21 @@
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
@@ -826,6 +843,7 @@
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
