// ------------------------------------------------------------------
// vrc_fourstate_tb.sv     Unknown control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vrc_fourstate_tb;

  // ------------------------------------------------------------------
  // Schedule
  // ------------------------------------------------------------------

  localparam real CLK_HIGH_NS        = 0.454;
  localparam real CLK_LOW_NS         = 0.455;
  localparam real REG_HALF_NS        = 2.0;
  localparam real REG_PHASE_NS       = 1.37;

  localparam int  CORE_RESET_CYCLES  = 16;
  localparam int  RING_RESET_CYCLES  = 10;
  localparam int  CORE_SETTLE_CYCLES = 8;
  localparam int  RING_SETTLE_CYCLES = 6;
  localparam int  CORE_RUN_CYCLES    = 600;

  // ------------------------------------------------------------------
  // Clocks and idle inputs
  // ------------------------------------------------------------------

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF_NS);
      reg_clk = 1'b0;
      #(REG_HALF_NS);
    end
  end

  logic         vox_in_ready;
  logic         depth_in_ready;
  logic         pix_out_valid;
  logic [63:0]  pix_out_data;
  logic [7:0]   reg_out;
  logic [35:0]  scan_out;

  vrc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vox_in_valid   (1'b0),
    .vox_in_ready   (vox_in_ready),
    .vox_in_data    (128'd0),
    .depth_in_valid (1'b0),
    .depth_in_ready (depth_in_ready),
    .depth_in_data  (64'd0),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (1'b1),
    .pix_out_data   (pix_out_data),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_in         (8'h00),
    .reg_out        (reg_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Partition controls
  // ------------------------------------------------------------------

  logic [7:0] tile_init_ready;
  logic [7:0] tile_busy;
  logic [7:0] pix_valid;

  assign tile_init_ready = {dut.u_pipe7.tile_init_ready, dut.u_pipe6.tile_init_ready,
                            dut.u_pipe5.tile_init_ready, dut.u_pipe4.tile_init_ready,
                            dut.u_pipe3.tile_init_ready, dut.u_pipe2.tile_init_ready,
                            dut.u_pipe1.tile_init_ready, dut.u_pipe0.tile_init_ready};
  assign tile_busy       = {dut.u_pipe7.tile_busy, dut.u_pipe6.tile_busy,
                            dut.u_pipe5.tile_busy, dut.u_pipe4.tile_busy,
                            dut.u_pipe3.tile_busy, dut.u_pipe2.tile_busy,
                            dut.u_pipe1.tile_busy, dut.u_pipe0.tile_busy};
  assign pix_valid       = {dut.u_pipe7.pix_valid, dut.u_pipe6.pix_valid,
                            dut.u_pipe5.pix_valid, dut.u_pipe4.pix_valid,
                            dut.u_pipe3.pix_valid, dut.u_pipe2.pix_valid,
                            dut.u_pipe1.pix_valid, dut.u_pipe0.pix_valid};

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  localparam int WATCHED = 7;
  localparam int RAMS    = 40;

  int core_cycle  = 0;
  int ring_cycle  = 0;
  int core_checks = 0;
  int ring_checks = 0;
  int errors      = 0;
  int unknown_samples [WATCHED];

  // Filled by the RAM models
  logic ram_watch     = 1'b0;
  int   ram_instances = 0;
  int   ram_checks    = 0;
  int   ram_unknown   = 0;

  // The first bad sample of each output is shown, the rest counted.
  task automatic report(input int index, input string name, input string value);
    errors++;
    if (unknown_samples[index] == 0) begin
      $display("FOURSTATE ERROR %0s = %0s at %0.3f ns", name, value, $realtime);
    end
    unknown_samples[index]++;
  endtask

  // A RAM's chip or write enable must be known after reset too. Only
  // the first unknown sample is shown.
  task automatic ram_sample(input string name, input logic enable, input logic write);
    ram_checks++;
    if ($isunknown({enable, write})) begin
      errors++;
      if (ram_unknown == 0) begin
        $display("FOURSTATE ERROR %0s ce_in = %b, we_in = %b at %0.3f ns", name, enable, write, $realtime);
      end
      ram_unknown++;
    end
  endtask

  // Both domains are sampled mid-cycle, away from their edges.
  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle > CORE_SETTLE_CYCLES) begin
      ram_watch = 1'b1;
      core_checks++;
      if ($isunknown(vox_in_ready)) report(0, "vox_in_ready", $sformatf("%b", vox_in_ready));
      if ($isunknown(depth_in_ready)) report(1, "depth_in_ready", $sformatf("%b", depth_in_ready));
      if ($isunknown(pix_out_valid)) report(2, "pix_out_valid", $sformatf("%b", pix_out_valid));
      if ($isunknown(tile_init_ready)) report(3, "tile_init_ready[7:0]", $sformatf("%b", tile_init_ready));
      if ($isunknown(tile_busy)) report(4, "tile_busy[7:0]", $sformatf("%b", tile_busy));
      if ($isunknown(pix_valid)) report(5, "pix_valid[7:0]", $sformatf("%b", pix_valid));
    end
  end

  // An idle byte has bit 7 clear.
  always @(negedge reg_clk) begin
    ring_cycle++;
    if (ring_cycle > RING_SETTLE_CYCLES) begin
      ring_checks++;
      if ($isunknown(reg_out) || reg_out[7]) report(6, "reg_out", $sformatf("%h", reg_out));
    end
  end

  // ------------------------------------------------------------------
  // Reset and run
  // ------------------------------------------------------------------

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (CORE_RUN_CYCLES) @(negedge clk);

    $display("FOURSTATE checks %0d core cycles, %0d ring cycles, %0d RAM samples", core_checks, ring_checks, ram_checks);
    if (ram_instances != RAMS) begin
      $display("FOURSTATE ERROR %0d RAMs reported their enables, expected %0d", ram_instances, RAMS);
      errors++;
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d bad samples", errors);
    end
    $finish;
  end

endmodule
