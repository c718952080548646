// ------------------------------------------------------------------
// vrc_start_state_ram.vh  RAM accesses folded into a signature
// ------------------------------------------------------------------

   // Access signature
   longint unsigned start_state_signature;
   longint unsigned start_state_accesses;

   initial begin
      start_state_signature = 64'hcbf29ce484222325;
      start_state_accesses  = 0;
   end

   // Every access after the first reset counts, with its core cycle,
   // write flag and address.
   always @(posedge clk) begin
      if (vrc_start_state_tb.watch && ce_in) begin
         start_state_signature = (start_state_signature
                                  ^ {vrc_start_state_tb.cycle[31:0], 23'd0, we_in, addr_in})
                                 * 64'h00000100000001b3;
         start_state_accesses++;
      end
   end

   final begin
      $display("START STATE RAM %m %0d accesses %016h", start_state_accesses, start_state_signature);
   end
