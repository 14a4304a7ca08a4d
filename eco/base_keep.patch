Proposed change to the base revision ahead of its tape-out, not applied: nets and flops
that the respin reads and that synthesis or the dead-logic sweep would otherwise remove.
The butterfly keeps each output part's carry-in and truncated bit 0 as nets, and the
slicer keeps four bits of Z below the grid index and a stage-3 overload flop.

--- a/rtl/eq_slicer.v
+++ b/rtl/eq_slicer.v
@@ -118,12 +118,51 @@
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
+    // Nothing reads this register in the base revision. It is kept so that the respin's
+    // overload flag is a spare flop and its trailer bit alone.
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
     // pilots by the sign of Z_re, excluded and reserved subcarriers at zero
     wire [7:0]  pilot = {1'b0, pilot_level_2};
     wire [7:0]  pilot_re = grid_re[11] ? -pilot : pilot;
--- a/rtl/fft_butterfly.v
+++ b/rtl/fft_butterfly.v
@@ -386,8 +386,10 @@
             // Round half up takes the rounding bit as the carry-in. Round-half-even would be
             // guard & (~remainder_zero_7[part] | truncated[0]). The carry-in only selects the
             // incremented value at the end of the stage, so that change adds no depth to the
-            // increment.
-            wire          guard = scale_7 ? value[15] : value[14];
+            // increment. Synthesis folds guard and truncated[0] into the increment and clip
+            // of each part unless they are kept as nets of their own.
+            (* keep *) wire guard = scale_7 ? value[15] : value[14];
+            (* keep *) wire lowest = truncated[0];
             wire          carry_in = guard;
 
             // clip beside the increment
--- a/flow/scripts/floorplan_start.tcl
+++ b/flow/scripts/floorplan_start.tcl
@@ -1,17 +1,26 @@
 # Before the floorplan step removes dead logic
 
-# Round-half-even flops
-# The butterfly's stage-7 remainder-is-zero flops have no reader in the base revision.
-# The respin rewires the rounding carries to them, so the dead-logic sweep must keep them.
+# Respin flops
+# The butterfly's stage-7 remainder-is-zero flops and the slicer's stage-3 overload flop
+# have no reader in the base revision. The respin rewires the rounding carries and the
+# overload flag to them, so the dead-logic sweep must keep them.
 set kept 0
+set overload_kept 0
 foreach inst [[ord::get_db_block] getInsts] {
     if {[string match {u_fft_butterfly/remainder_zero_7*} [$inst getName]]} {
         $inst setDoNotTouch 1
         incr kept
     }
+    if {[string match {u_eq_slicer/overload_3*} [$inst getName]]} {
+        $inst setDoNotTouch 1
+        incr overload_kept
+    }
 }
 if {$kept != 4} {
     utl::error FLW 903 "expected 4 remainder-is-zero flops in the butterfly, found $kept"
 }
+if {$overload_kept != 1} {
+    utl::error FLW 904 "expected 1 overload flop in the slicer, found $overload_kept"
+}
 
 source [file join [file dirname [info script]] core_size.tcl]
--- a/flow/scripts/scan_replace.tcl
+++ b/flow/scripts/scan_replace.tcl
@@ -1,9 +1,10 @@
 # Scan flops, and scan_en on the test enable of every clock gate from synthesis
 
-# The dead-logic sweep is over, so the remainder-is-zero flops that floorplan_start.tcl
-# kept are released: scan replacement and the clock tree refuse dont_touch cells.
+# The dead-logic sweep is over, so the respin flops that floorplan_start.tcl kept are
+# released: scan replacement and the clock tree refuse dont_touch cells.
 foreach inst [[ord::get_db_block] getInsts] {
-    if {[string match {u_fft_butterfly/remainder_zero_7*} [$inst getName]]} {
+    if {[string match {u_fft_butterfly/remainder_zero_7*} [$inst getName]] ||
+        [string match {u_eq_slicer/overload_3*} [$inst getName]]} {
         $inst setDoNotTouch 0
     }
 }
