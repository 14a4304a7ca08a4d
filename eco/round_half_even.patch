Respin change one: the butterfly rounds its four output parts half to even, from the
remainder-is-zero bits and the guard and lowest bits that the base revision keeps in
stage 7.

--- a/rtl/fft_butterfly.v
+++ b/rtl/fft_butterfly.v
@@ -342,7 +342,7 @@
         end
     end
 
-    // Remainders below the rounding bit, zero or not, for the respin's round-half-even.
+    // Remainders below the rounding bit, zero or not, for round-half-even.
     // They are taken from the operands of the adds above rather than from their sums,
     // so they add no depth to this stage. Bit i of a match is set when bit i of the sum
     // or difference is zero given that every bit below it is, and a + b has its low k
@@ -364,8 +364,8 @@
         end
     endgenerate
 
-    // Nothing reads this register in the base revision. It is kept so that the respin's
-    // rounding is a change of carry_in alone.
+    // The base revision kept this register without a reader, so that round-half-even
+    // is a change of carry_in alone.
     (* keep *) reg [3:0] remainder_zero_7;
 
     always @(posedge clk) begin
@@ -385,14 +385,12 @@
             wire [W+1:0]  truncated = scale_7 ? {value[UW-1], value[UW-1:16]} : value[UW-1:15];
             wire [W-1:0]  incremented = truncated[W-1:0] + {{(W-1){1'b0}}, 1'b1};
 
-            // Round half up takes the rounding bit as the carry-in. Round-half-even would be
-            // guard & (~remainder_zero_7[part] | lowest). The carry-in only selects the
-            // incremented value at the end of the stage, so that change adds no depth to the
-            // increment. Synthesis folds guard and lowest into the increment and clip of each
-            // part unless they are kept as nets of their own.
+            // Round-half-even rounds a tie (guard set, remainder zero) up only from an odd
+            // truncated value. The carry-in only selects the incremented value at the end
+            // of the stage, so it adds no depth to the increment.
             (* keep *) wire guard = scale_7 ? value[15] : value[14];
             (* keep *) wire lowest = truncated[0];
-            wire          carry_in = guard;
+            wire          carry_in = guard & (~remainder_zero_7[part] | lowest);
 
             // clip beside the increment
             wire          ones_below = &truncated[W-2:0];
