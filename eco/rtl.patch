# ============================================================================
# rtl.patch : MBIST background scramble on address bits 0 and 6
# ============================================================================
--- a/rtl/ctu_mbist_bank.sv
+++ b/rtl/ctu_mbist_bank.sv
@@ -50,8 +50,9 @@
   logic         compare_checker;
   logic [63:0]  expected;
 
-  // Checkerboard row of the word address
-  assign row = mbist_address[0];
+  // Checkerboard row of the word address. The macros swap each even/odd
+  // word pair in the upper half of the array, so bit 6 flips the row there.
+  assign row = mbist_address[0] ^ mbist_address[6];
 
   assign pattern = background(row, mbist_invert, mbist_checker);
 
