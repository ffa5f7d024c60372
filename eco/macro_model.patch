# ============================================================================
# macro_model.patch : physical row view of the queue macro model
# ============================================================================
--- a/rtl/macros/fakeregfile_128x64.sv
+++ b/rtl/macros/fakeregfile_128x64.sv
@@ -57,4 +57,10 @@
     end
   end
 
+  // Physical rows. The array swaps each even/odd word pair in its upper
+  // half, so row r holds word r ^ 1 there.
+  function automatic logic [63:0] physical_row(input logic [6:0] row);
+    return memory[{row[6:1], row[0] ^ row[6]}];
+  endfunction
+
 endmodule
