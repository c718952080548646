// ------------------------------------------------------------------
// vrc_start_state_tb.sv   Bench wrapper for the start state check
// ------------------------------------------------------------------

module vrc_start_state_tb;

  vrc_tb u_bench ();

  // ------------------------------------------------------------------
  // Core cycles after the first reset
  // ------------------------------------------------------------------

  logic            clk;
  logic            rst_n;
  logic            watch = 1'b0;
  longint unsigned cycle = 0;

  assign clk   = u_bench.clk;
  assign rst_n = u_bench.rst_n;

  // The count moves mid-cycle, away from the RAMs' clock edges.
  always @(negedge clk) begin
    if (rst_n) begin
      watch <= 1'b1;
    end
    if (watch) begin
      cycle <= cycle + 1;
    end
  end

  // ------------------------------------------------------------------
  // Control outputs
  // ------------------------------------------------------------------

  logic [7:0] tile_init_ready;
  logic [7:0] tile_busy;
  logic [7:0] pix_valid;
  logic [3:0] ports;

  assign tile_init_ready = {u_bench.dut.u_pipe7.tile_init_ready, u_bench.dut.u_pipe6.tile_init_ready,
                            u_bench.dut.u_pipe5.tile_init_ready, u_bench.dut.u_pipe4.tile_init_ready,
                            u_bench.dut.u_pipe3.tile_init_ready, u_bench.dut.u_pipe2.tile_init_ready,
                            u_bench.dut.u_pipe1.tile_init_ready, u_bench.dut.u_pipe0.tile_init_ready};
  assign tile_busy       = {u_bench.dut.u_pipe7.tile_busy, u_bench.dut.u_pipe6.tile_busy,
                            u_bench.dut.u_pipe5.tile_busy, u_bench.dut.u_pipe4.tile_busy,
                            u_bench.dut.u_pipe3.tile_busy, u_bench.dut.u_pipe2.tile_busy,
                            u_bench.dut.u_pipe1.tile_busy, u_bench.dut.u_pipe0.tile_busy};
  assign pix_valid       = {u_bench.dut.u_pipe7.pix_valid, u_bench.dut.u_pipe6.pix_valid,
                            u_bench.dut.u_pipe5.pix_valid, u_bench.dut.u_pipe4.pix_valid,
                            u_bench.dut.u_pipe3.pix_valid, u_bench.dut.u_pipe2.pix_valid,
                            u_bench.dut.u_pipe1.pix_valid, u_bench.dut.u_pipe0.pix_valid};
  assign ports           = {u_bench.dut.vox_in_ready, u_bench.dut.depth_in_ready,
                            u_bench.dut.pix_out_valid, u_bench.dut.reg_out[7]};

  longint unsigned control_signature = 64'hcbf29ce484222325;

  always @(negedge clk) begin
    if (watch) begin
      control_signature = (control_signature ^ {cycle[35:0], tile_init_ready, tile_busy, pix_valid, ports})
                          * 64'h00000100000001b3;
    end
  end

  final begin
    $display("START STATE CONTROL %0d cycles %016h", cycle, control_signature);
  end

endmodule
