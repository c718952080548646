// ------------------------------------------------------------------
// vrc_fourstate_ram.vh    RAM enables reported to the bench
// ------------------------------------------------------------------

   // Enables sampled mid-cycle
   reg fourstate_counted = 1'b0;

   always @(negedge vrc_fourstate_tb.clk) begin
      if (vrc_fourstate_tb.ram_watch) begin
         if (!fourstate_counted) begin
            fourstate_counted = 1'b1;
            vrc_fourstate_tb.ram_instances++;
         end
         vrc_fourstate_tb.ram_sample($sformatf("%m"), ce_in, we_in);
      end
   end
