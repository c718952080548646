# ------------------------------------------------------------------
# early_termination.patch  Early ray termination in the compositor
# ------------------------------------------------------------------

--- a/rtl/pipe/vrc_pipe_compositor.sv
+++ b/rtl/pipe/vrc_pipe_compositor.sv
@@ -26,12 +26,8 @@
   output logic [51:0] ray_word1
 );
 
-  // Termination threshold. It is registered here for early ray
-  // termination, which the compositor does not use yet, so synthesis
-  // may remove the register.
-  // verilator lint_off UNUSEDSIGNAL
+  // Termination threshold
   logic [12:0] term_threshold;
-  // verilator lint_on UNUSEDSIGNAL
 
   always_ff @(posedge clk) begin
     term_threshold <= cfg_term_threshold;
@@ -132,11 +128,17 @@
 
   assign transparency = ~word27[51:39];
 
+  // A ray whose opacity has reached a non-zero threshold takes no more
+  // samples.
+  logic terminated;
+
+  assign terminated = (term_threshold != 13'd0) && (word27[51:39] >= term_threshold);
+
   always_ff @(posedge slot_clk) begin
     if (!rst_n) begin
       accept28 <= 1'b0;
     end else begin
-      accept28 <= composite_line[27] && !word27[61] && (index_line[27] <= word27[60:52]);
+      accept28 <= composite_line[27] && !word27[61] && (index_line[27] <= word27[60:52]) && !terminated;
     end
   end
 
