# ------------------------------------------------------------------
# early_termination.patch  Early ray termination in the compositor
# ------------------------------------------------------------------

--- a/rtl/pipe/vrc_pipe.sv
+++ b/rtl/pipe/vrc_pipe.sv
@@ -251,7 +251,6 @@
   );
 
   vrc_pipe_compositor u_compositor (
-    .clk                (clk),
     .slot_clk           (slot_clk),
     .ray_clk            (ray_clk),
     .rst_n              (reset_n),
--- a/rtl/pipe/vrc_pipe_compositor.sv
+++ b/rtl/pipe/vrc_pipe_compositor.sv
@@ -3,7 +3,6 @@
 // ------------------------------------------------------------------
 
 module vrc_pipe_compositor (
-  input  logic        clk,
   input  logic        slot_clk,
   input  logic        ray_clk,
   input  logic        rst_n,
@@ -26,17 +25,6 @@
   output logic [51:0] ray_word1
 );
 
-  // Termination threshold. It is registered here for early ray
-  // termination, which the compositor does not use yet, so synthesis
-  // may remove the register.
-  // verilator lint_off UNUSEDSIGNAL
-  logic [12:0] term_threshold;
-  // verilator lint_on UNUSEDSIGNAL
-
-  always_ff @(posedge clk) begin
-    term_threshold <= cfg_term_threshold;
-  end
-
   // Slot tags, stages 17 to 32
   logic       composite_line [17:27];
   logic [8:0] ray_line       [17:32];
@@ -132,11 +120,18 @@
 
   assign transparency = ~word27[51:39];
 
+  // A ray whose opacity has reached a non-zero threshold takes no more
+  // samples. The threshold changes only between frames, so it is used
+  // straight from the partition pins.
+  logic terminated;
+
+  assign terminated = (cfg_term_threshold != 13'd0) && (word27[51:39] >= cfg_term_threshold);
+
   always_ff @(posedge slot_clk) begin
     if (!rst_n) begin
       accept28 <= 1'b0;
     end else begin
-      accept28 <= composite_line[27] && !word27[61] && (index_line[27] <= word27[60:52]);
+      accept28 <= composite_line[27] && !word27[61] && (index_line[27] <= word27[60:52]) && !terminated;
     end
   end
 
