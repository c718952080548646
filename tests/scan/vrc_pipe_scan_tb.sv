// ------------------------------------------------------------------
// vrc_pipe_scan_tb.sv     Scan shift bench of the partition
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vrc_pipe_scan_tb;

  logic       clk;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  logic        tile_init_ready;
  logic        tile_busy;
  logic        pix_valid;
  logic [31:0] pix_data;
  logic [11:0] ring_prev_out;
  logic [11:0] ring_next_out;

  scan_shift_checker #(
    .CHAINS (4)
  ) u_checker (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs idle, reset released
  vrc_pipe dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .beam_valid         (1'b0),
    .beam_voxel         (32'd0),
    .beam_fx            (6'd0),
    .beam_fy            (6'd0),
    .beam_row           (7'd0),
    .beam_b             (3'd0),
    .beam_first         (1'b0),
    .beam_second        (1'b0),
    .beam_flush         (1'b0),
    .beam_tail          (1'b0),
    .beam_sample        (9'd0),
    .tile_start         (1'b0),
    .tile_drain         (1'b0),
    .tile_init          (1'b0),
    .tile_init_valid    (1'b0),
    .tile_init_clip     (9'd0),
    .tile_init_empty    (1'b0),
    .tile_init_ready    (tile_init_ready),
    .tile_busy          (tile_busy),
    .cfg_pipe_index     (3'd0),
    .cfg_light          (24'd0),
    .cfg_half           (24'd0),
    .cfg_shade          (24'd0),
    .cfg_term_threshold (13'd0),
    .cfg_table_we       (1'b0),
    .cfg_table_addr     (8'd0),
    .cfg_table_data     (32'd0),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .pix_ready          (1'b1),
    .ring_prev_in       (12'd0),
    .ring_prev_out      (ring_prev_out),
    .ring_next_in       (12'd0),
    .ring_next_out      (ring_next_out),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

endmodule
