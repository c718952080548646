// ------------------------------------------------------------------
// vrc_scan_tb.sv          Scan shift bench of the top
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vrc_scan_tb;

  logic        clk;
  logic        scan_en;
  logic        test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  logic        vox_in_ready;
  logic        depth_in_ready;
  logic        pix_out_valid;
  logic [63:0] pix_out_data;
  logic [7:0]  reg_out;

  scan_shift_checker #(
    .CHAINS (36)
  ) u_checker (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks come from the one tester clock in shift, in phase.
  // Functional inputs idle, resets released.
  vrc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .vox_in_valid   (1'b0),
    .vox_in_ready   (vox_in_ready),
    .vox_in_data    (128'd0),
    .depth_in_valid (1'b0),
    .depth_in_ready (depth_in_ready),
    .depth_in_data  (64'd0),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (1'b1),
    .pix_out_data   (pix_out_data),
    .reg_clk        (clk),
    .reg_rst_n      (1'b1),
    .reg_in         (8'h00),
    .reg_out        (reg_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
