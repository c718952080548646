// ------------------------------------------------------------------
// vrc.sv                  Theremin-VRC top level
// ------------------------------------------------------------------

module vrc (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vox_in_valid,
  output logic         vox_in_ready,
  input  logic [127:0] vox_in_data,

  input  logic         depth_in_valid,
  output logic         depth_in_ready,
  input  logic [63:0]  depth_in_data,

  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [63:0]  pix_out_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [7:0]   reg_in,
  output logic [7:0]   reg_out,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 32 to 35 are read only once scan is inserted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic       core_rst_n;
  logic       ring_rst_n;
  logic [7:0] pipe_rst_n;

  vrc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  vrc_reset_sync u_ring_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_rst_n)
  );

  // One reset register per partition, placed at its clock pin and kept
  // apart in synthesis
  for (genvar p = 0; p < 8; p++) begin : gen_pipe_reset
    (* keep *)
    always_ff @(posedge clk) begin
      pipe_rst_n[p] <= core_rst_n;
    end
  end

  // ------------------------------------------------------------------
  // Partition signals
  // ------------------------------------------------------------------

  logic [7:0]       beam_valid;
  logic [7:0][31:0] beam_voxel;
  logic [7:0][5:0]  beam_fx;
  logic [7:0][5:0]  beam_fy;
  logic [7:0][6:0]  beam_row;
  logic [7:0][2:0]  beam_b;
  logic [7:0]       beam_first;
  logic [7:0]       beam_second;
  logic [7:0]       beam_flush;
  logic [7:0]       beam_tail;
  logic [7:0][8:0]  beam_sample;
  logic [7:0]       tile_start;
  logic [7:0]       tile_drain;
  logic [7:0]       tile_init;
  logic [7:0]       tile_init_valid;
  logic [7:0][8:0]  tile_init_clip;
  logic [7:0]       tile_init_empty;
  logic [7:0]       tile_init_ready;
  logic [7:0]       tile_busy;
  logic [1:0][23:0] cfg_light;
  logic [1:0][23:0] cfg_half;
  logic [1:0][23:0] cfg_shade;
  logic [1:0][12:0] cfg_term_threshold;
  logic [1:0]       cfg_table_we;
  logic [1:0][7:0]  cfg_table_addr;
  logic [1:0][31:0] cfg_table_data;
  logic [7:0]       pix_valid;
  logic [7:0][31:0] pix_data;
  logic [7:0]       pix_ready;
  logic [7:0][11:0] ring_prev_out;
  logic [7:0][11:0] ring_next_out;

  // ------------------------------------------------------------------
  // Register ring and register file
  // ------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        core_alive;
  logic        frame_start;
  logic        frame_busy;
  logic [8:0]  last_slice;
  logic [2:0]  tiles_x_minus_one;
  logic [2:0]  tiles_y_minus_one;
  logic [7:0]  shear_x;
  logic [7:0]  shear_y;
  logic [15:0] z0;
  logic [15:0] zscale;

  vrc_ring_node u_ring_node (
    .clk                (reg_clk),
    .rst_n              (ring_rst_n),
    .reg_in             (reg_in),
    .reg_out            (reg_out),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .core_alive         (core_alive)
  );

  vrc_register_file u_register_file (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .core_alive         (core_alive),
    .frame_busy         (frame_busy),
    .frame_start        (frame_start),
    .last_slice         (last_slice),
    .tiles_x_minus_one  (tiles_x_minus_one),
    .tiles_y_minus_one  (tiles_y_minus_one),
    .shear_x            (shear_x),
    .shear_y            (shear_y),
    .z0                 (z0),
    .zscale             (zscale),
    .cfg_light          (cfg_light),
    .cfg_half           (cfg_half),
    .cfg_shade          (cfg_shade),
    .cfg_term_threshold (cfg_term_threshold),
    .cfg_table_we       (cfg_table_we),
    .cfg_table_addr     (cfg_table_addr),
    .cfg_table_data     (cfg_table_data)
  );

  // ------------------------------------------------------------------
  // Voxel input and beam sequencer
  // ------------------------------------------------------------------

  logic         tile_load;
  logic [18:0]  tile_beats;
  logic [6:0]   tile_total;
  logic [2:0]   rotation;
  logic [2:0]   window_offset;
  logic         beat_valid;
  logic         beat_completes;
  logic [143:0] beam_voxels;
  logic         init_active;
  logic         drain_begin;
  logic         pixels_idle;

  vrc_voxel_input u_voxel_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .vox_in_valid  (vox_in_valid),
    .vox_in_ready  (vox_in_ready),
    .vox_in_data   (vox_in_data),
    .tile_load     (tile_load),
    .tile_beats    (tile_beats),
    .rotation      (rotation),
    .window_offset (window_offset),
    .beat_valid    (beat_valid),
    .beam_voxels   (beam_voxels)
  );

  vrc_beam_sequencer u_beam_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .frame_start       (frame_start),
    .frame_busy        (frame_busy),
    .last_slice        (last_slice),
    .tiles_x_minus_one (tiles_x_minus_one),
    .tiles_y_minus_one (tiles_y_minus_one),
    .shear_x           (shear_x),
    .shear_y           (shear_y),
    .pixels_idle       (pixels_idle),
    .beat_valid        (beat_valid),
    .beam_voxels       (beam_voxels),
    .tile_load         (tile_load),
    .tile_beats        (tile_beats),
    .tile_total        (tile_total),
    .rotation          (rotation),
    .window_offset     (window_offset),
    .beat_completes    (beat_completes),
    .init_active       (init_active),
    .drain_begin       (drain_begin),
    .beam_valid        (beam_valid),
    .beam_voxel        (beam_voxel),
    .beam_fx           (beam_fx),
    .beam_fy           (beam_fy),
    .beam_row          (beam_row),
    .beam_b            (beam_b),
    .beam_first        (beam_first),
    .beam_second       (beam_second),
    .beam_flush        (beam_flush),
    .beam_tail         (beam_tail),
    .beam_sample       (beam_sample),
    .tile_start        (tile_start),
    .tile_drain        (tile_drain),
    .tile_init         (tile_init),
    .tile_busy         (tile_busy)
  );

  // Beat-to-slot check, removed by synthesis with the assertion
  logic       port_accepted;
  logic [1:0] slot_due;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_accepted <= 1'b0;
      slot_due      <= '0;
    end else begin
      port_accepted <= vox_in_valid & vox_in_ready;
      slot_due      <= {slot_due[0], port_accepted & beat_completes};
    end
  end

  // An accepted beat that completes a beam leaves the slot register three cycles later.
  // The raw reset pin guards the first cycles too, before the synchronizer has acted.
  always @(posedge clk) begin
    if (rst_n && core_rst_n && slot_due[1]) begin
      assert (beam_valid[0] && !beam_flush[0] && !beam_tail[0]);
    end
  end

  // The constraints give the configuration's paths into the partitions
  // four cycles. That holds because it changes only while no frame runs,
  // and a frame starts at least four cycles after the last change.
  logic [169:0] configuration;
  logic [169:0] configuration_seen;
  logic [2:0]   configuration_age;
  logic         frame_was_busy;

  assign configuration = {cfg_light, cfg_half, cfg_shade, cfg_term_threshold};

  always_ff @(posedge clk) begin
    configuration_seen <= configuration;
    frame_was_busy     <= frame_busy;
    if (configuration != configuration_seen)
      configuration_age <= '0;
    else if (configuration_age != 3'd7)
      configuration_age <= configuration_age + 3'd1;
  end

  always @(posedge clk) begin
    if (rst_n && core_rst_n && configuration != configuration_seen) begin
      assert (!frame_busy);
    end
    if (rst_n && core_rst_n && frame_busy && !frame_was_busy) begin
      assert (configuration_age >= 3'd4);
    end
  end

  // ------------------------------------------------------------------
  // Depth converter and pixel gather
  // ------------------------------------------------------------------

  vrc_depth_converter u_depth_converter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .depth_in_valid  (depth_in_valid),
    .depth_in_ready  (depth_in_ready),
    .depth_in_data   (depth_in_data),
    .frame_start     (frame_start),
    .tile_total      (tile_total),
    .z0              (z0),
    .zscale          (zscale),
    .init_active     (init_active),
    .tile_init_valid (tile_init_valid),
    .tile_init_clip  (tile_init_clip),
    .tile_init_empty (tile_init_empty),
    .tile_init_ready (tile_init_ready)
  );

  vrc_pixel_gather u_pixel_gather (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .drain_begin   (drain_begin),
    .pixels_idle   (pixels_idle)
  );

  // ------------------------------------------------------------------
  // Pipeline partitions
  // ------------------------------------------------------------------

  // Ring: next_out of partition p feeds prev_in of p + 1, prev_out feeds
  // next_in of p - 1, and u_pipe7 closes the ring to u_pipe0.

  vrc_pipe u_pipe0 (
    .clk                (clk),
    .rst_n              (pipe_rst_n[0]),
    .beam_valid         (beam_valid[0]),
    .beam_voxel         (beam_voxel[0]),
    .beam_fx            (beam_fx[0]),
    .beam_fy            (beam_fy[0]),
    .beam_row           (beam_row[0]),
    .beam_b             (beam_b[0]),
    .beam_first         (beam_first[0]),
    .beam_second        (beam_second[0]),
    .beam_flush         (beam_flush[0]),
    .beam_tail          (beam_tail[0]),
    .beam_sample        (beam_sample[0]),
    .tile_start         (tile_start[0]),
    .tile_drain         (tile_drain[0]),
    .tile_init          (tile_init[0]),
    .tile_init_valid    (tile_init_valid[0]),
    .tile_init_clip     (tile_init_clip[0]),
    .tile_init_empty    (tile_init_empty[0]),
    .tile_init_ready    (tile_init_ready[0]),
    .tile_busy          (tile_busy[0]),
    .cfg_pipe_index     (3'd0),
    .cfg_light          (cfg_light[0]),
    .cfg_half           (cfg_half[0]),
    .cfg_shade          (cfg_shade[0]),
    .cfg_term_threshold (cfg_term_threshold[0]),
    .cfg_table_we       (cfg_table_we[0]),
    .cfg_table_addr     (cfg_table_addr[0]),
    .cfg_table_data     (cfg_table_data[0]),
    .pix_valid          (pix_valid[0]),
    .pix_data           (pix_data[0]),
    .pix_ready          (pix_ready[0]),
    .ring_prev_in       (ring_next_out[7]),
    .ring_prev_out      (ring_prev_out[0]),
    .ring_next_in       (ring_prev_out[1]),
    .ring_next_out      (ring_next_out[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  vrc_pipe u_pipe1 (
    .clk                (clk),
    .rst_n              (pipe_rst_n[1]),
    .beam_valid         (beam_valid[1]),
    .beam_voxel         (beam_voxel[1]),
    .beam_fx            (beam_fx[1]),
    .beam_fy            (beam_fy[1]),
    .beam_row           (beam_row[1]),
    .beam_b             (beam_b[1]),
    .beam_first         (beam_first[1]),
    .beam_second        (beam_second[1]),
    .beam_flush         (beam_flush[1]),
    .beam_tail          (beam_tail[1]),
    .beam_sample        (beam_sample[1]),
    .tile_start         (tile_start[1]),
    .tile_drain         (tile_drain[1]),
    .tile_init          (tile_init[1]),
    .tile_init_valid    (tile_init_valid[1]),
    .tile_init_clip     (tile_init_clip[1]),
    .tile_init_empty    (tile_init_empty[1]),
    .tile_init_ready    (tile_init_ready[1]),
    .tile_busy          (tile_busy[1]),
    .cfg_pipe_index     (3'd1),
    .cfg_light          (cfg_light[0]),
    .cfg_half           (cfg_half[0]),
    .cfg_shade          (cfg_shade[0]),
    .cfg_term_threshold (cfg_term_threshold[0]),
    .cfg_table_we       (cfg_table_we[0]),
    .cfg_table_addr     (cfg_table_addr[0]),
    .cfg_table_data     (cfg_table_data[0]),
    .pix_valid          (pix_valid[1]),
    .pix_data           (pix_data[1]),
    .pix_ready          (pix_ready[1]),
    .ring_prev_in       (ring_next_out[0]),
    .ring_prev_out      (ring_prev_out[1]),
    .ring_next_in       (ring_prev_out[2]),
    .ring_next_out      (ring_next_out[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  vrc_pipe u_pipe2 (
    .clk                (clk),
    .rst_n              (pipe_rst_n[2]),
    .beam_valid         (beam_valid[2]),
    .beam_voxel         (beam_voxel[2]),
    .beam_fx            (beam_fx[2]),
    .beam_fy            (beam_fy[2]),
    .beam_row           (beam_row[2]),
    .beam_b             (beam_b[2]),
    .beam_first         (beam_first[2]),
    .beam_second        (beam_second[2]),
    .beam_flush         (beam_flush[2]),
    .beam_tail          (beam_tail[2]),
    .beam_sample        (beam_sample[2]),
    .tile_start         (tile_start[2]),
    .tile_drain         (tile_drain[2]),
    .tile_init          (tile_init[2]),
    .tile_init_valid    (tile_init_valid[2]),
    .tile_init_clip     (tile_init_clip[2]),
    .tile_init_empty    (tile_init_empty[2]),
    .tile_init_ready    (tile_init_ready[2]),
    .tile_busy          (tile_busy[2]),
    .cfg_pipe_index     (3'd2),
    .cfg_light          (cfg_light[0]),
    .cfg_half           (cfg_half[0]),
    .cfg_shade          (cfg_shade[0]),
    .cfg_term_threshold (cfg_term_threshold[0]),
    .cfg_table_we       (cfg_table_we[0]),
    .cfg_table_addr     (cfg_table_addr[0]),
    .cfg_table_data     (cfg_table_data[0]),
    .pix_valid          (pix_valid[2]),
    .pix_data           (pix_data[2]),
    .pix_ready          (pix_ready[2]),
    .ring_prev_in       (ring_next_out[1]),
    .ring_prev_out      (ring_prev_out[2]),
    .ring_next_in       (ring_prev_out[3]),
    .ring_next_out      (ring_next_out[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  vrc_pipe u_pipe3 (
    .clk                (clk),
    .rst_n              (pipe_rst_n[3]),
    .beam_valid         (beam_valid[3]),
    .beam_voxel         (beam_voxel[3]),
    .beam_fx            (beam_fx[3]),
    .beam_fy            (beam_fy[3]),
    .beam_row           (beam_row[3]),
    .beam_b             (beam_b[3]),
    .beam_first         (beam_first[3]),
    .beam_second        (beam_second[3]),
    .beam_flush         (beam_flush[3]),
    .beam_tail          (beam_tail[3]),
    .beam_sample        (beam_sample[3]),
    .tile_start         (tile_start[3]),
    .tile_drain         (tile_drain[3]),
    .tile_init          (tile_init[3]),
    .tile_init_valid    (tile_init_valid[3]),
    .tile_init_clip     (tile_init_clip[3]),
    .tile_init_empty    (tile_init_empty[3]),
    .tile_init_ready    (tile_init_ready[3]),
    .tile_busy          (tile_busy[3]),
    .cfg_pipe_index     (3'd3),
    .cfg_light          (cfg_light[0]),
    .cfg_half           (cfg_half[0]),
    .cfg_shade          (cfg_shade[0]),
    .cfg_term_threshold (cfg_term_threshold[0]),
    .cfg_table_we       (cfg_table_we[0]),
    .cfg_table_addr     (cfg_table_addr[0]),
    .cfg_table_data     (cfg_table_data[0]),
    .pix_valid          (pix_valid[3]),
    .pix_data           (pix_data[3]),
    .pix_ready          (pix_ready[3]),
    .ring_prev_in       (ring_next_out[2]),
    .ring_prev_out      (ring_prev_out[3]),
    .ring_next_in       (ring_prev_out[4]),
    .ring_next_out      (ring_next_out[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  vrc_pipe u_pipe4 (
    .clk                (clk),
    .rst_n              (pipe_rst_n[4]),
    .beam_valid         (beam_valid[4]),
    .beam_voxel         (beam_voxel[4]),
    .beam_fx            (beam_fx[4]),
    .beam_fy            (beam_fy[4]),
    .beam_row           (beam_row[4]),
    .beam_b             (beam_b[4]),
    .beam_first         (beam_first[4]),
    .beam_second        (beam_second[4]),
    .beam_flush         (beam_flush[4]),
    .beam_tail          (beam_tail[4]),
    .beam_sample        (beam_sample[4]),
    .tile_start         (tile_start[4]),
    .tile_drain         (tile_drain[4]),
    .tile_init          (tile_init[4]),
    .tile_init_valid    (tile_init_valid[4]),
    .tile_init_clip     (tile_init_clip[4]),
    .tile_init_empty    (tile_init_empty[4]),
    .tile_init_ready    (tile_init_ready[4]),
    .tile_busy          (tile_busy[4]),
    .cfg_pipe_index     (3'd4),
    .cfg_light          (cfg_light[1]),
    .cfg_half           (cfg_half[1]),
    .cfg_shade          (cfg_shade[1]),
    .cfg_term_threshold (cfg_term_threshold[1]),
    .cfg_table_we       (cfg_table_we[1]),
    .cfg_table_addr     (cfg_table_addr[1]),
    .cfg_table_data     (cfg_table_data[1]),
    .pix_valid          (pix_valid[4]),
    .pix_data           (pix_data[4]),
    .pix_ready          (pix_ready[4]),
    .ring_prev_in       (ring_next_out[3]),
    .ring_prev_out      (ring_prev_out[4]),
    .ring_next_in       (ring_prev_out[5]),
    .ring_next_out      (ring_next_out[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16])
  );

  vrc_pipe u_pipe5 (
    .clk                (clk),
    .rst_n              (pipe_rst_n[5]),
    .beam_valid         (beam_valid[5]),
    .beam_voxel         (beam_voxel[5]),
    .beam_fx            (beam_fx[5]),
    .beam_fy            (beam_fy[5]),
    .beam_row           (beam_row[5]),
    .beam_b             (beam_b[5]),
    .beam_first         (beam_first[5]),
    .beam_second        (beam_second[5]),
    .beam_flush         (beam_flush[5]),
    .beam_tail          (beam_tail[5]),
    .beam_sample        (beam_sample[5]),
    .tile_start         (tile_start[5]),
    .tile_drain         (tile_drain[5]),
    .tile_init          (tile_init[5]),
    .tile_init_valid    (tile_init_valid[5]),
    .tile_init_clip     (tile_init_clip[5]),
    .tile_init_empty    (tile_init_empty[5]),
    .tile_init_ready    (tile_init_ready[5]),
    .tile_busy          (tile_busy[5]),
    .cfg_pipe_index     (3'd5),
    .cfg_light          (cfg_light[1]),
    .cfg_half           (cfg_half[1]),
    .cfg_shade          (cfg_shade[1]),
    .cfg_term_threshold (cfg_term_threshold[1]),
    .cfg_table_we       (cfg_table_we[1]),
    .cfg_table_addr     (cfg_table_addr[1]),
    .cfg_table_data     (cfg_table_data[1]),
    .pix_valid          (pix_valid[5]),
    .pix_data           (pix_data[5]),
    .pix_ready          (pix_ready[5]),
    .ring_prev_in       (ring_next_out[4]),
    .ring_prev_out      (ring_prev_out[5]),
    .ring_next_in       (ring_prev_out[6]),
    .ring_next_out      (ring_next_out[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20])
  );

  vrc_pipe u_pipe6 (
    .clk                (clk),
    .rst_n              (pipe_rst_n[6]),
    .beam_valid         (beam_valid[6]),
    .beam_voxel         (beam_voxel[6]),
    .beam_fx            (beam_fx[6]),
    .beam_fy            (beam_fy[6]),
    .beam_row           (beam_row[6]),
    .beam_b             (beam_b[6]),
    .beam_first         (beam_first[6]),
    .beam_second        (beam_second[6]),
    .beam_flush         (beam_flush[6]),
    .beam_tail          (beam_tail[6]),
    .beam_sample        (beam_sample[6]),
    .tile_start         (tile_start[6]),
    .tile_drain         (tile_drain[6]),
    .tile_init          (tile_init[6]),
    .tile_init_valid    (tile_init_valid[6]),
    .tile_init_clip     (tile_init_clip[6]),
    .tile_init_empty    (tile_init_empty[6]),
    .tile_init_ready    (tile_init_ready[6]),
    .tile_busy          (tile_busy[6]),
    .cfg_pipe_index     (3'd6),
    .cfg_light          (cfg_light[1]),
    .cfg_half           (cfg_half[1]),
    .cfg_shade          (cfg_shade[1]),
    .cfg_term_threshold (cfg_term_threshold[1]),
    .cfg_table_we       (cfg_table_we[1]),
    .cfg_table_addr     (cfg_table_addr[1]),
    .cfg_table_data     (cfg_table_data[1]),
    .pix_valid          (pix_valid[6]),
    .pix_data           (pix_data[6]),
    .pix_ready          (pix_ready[6]),
    .ring_prev_in       (ring_next_out[5]),
    .ring_prev_out      (ring_prev_out[6]),
    .ring_next_in       (ring_prev_out[7]),
    .ring_next_out      (ring_next_out[6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24])
  );

  vrc_pipe u_pipe7 (
    .clk                (clk),
    .rst_n              (pipe_rst_n[7]),
    .beam_valid         (beam_valid[7]),
    .beam_voxel         (beam_voxel[7]),
    .beam_fx            (beam_fx[7]),
    .beam_fy            (beam_fy[7]),
    .beam_row           (beam_row[7]),
    .beam_b             (beam_b[7]),
    .beam_first         (beam_first[7]),
    .beam_second        (beam_second[7]),
    .beam_flush         (beam_flush[7]),
    .beam_tail          (beam_tail[7]),
    .beam_sample        (beam_sample[7]),
    .tile_start         (tile_start[7]),
    .tile_drain         (tile_drain[7]),
    .tile_init          (tile_init[7]),
    .tile_init_valid    (tile_init_valid[7]),
    .tile_init_clip     (tile_init_clip[7]),
    .tile_init_empty    (tile_init_empty[7]),
    .tile_init_ready    (tile_init_ready[7]),
    .tile_busy          (tile_busy[7]),
    .cfg_pipe_index     (3'd7),
    .cfg_light          (cfg_light[1]),
    .cfg_half           (cfg_half[1]),
    .cfg_shade          (cfg_shade[1]),
    .cfg_term_threshold (cfg_term_threshold[1]),
    .cfg_table_we       (cfg_table_we[1]),
    .cfg_table_addr     (cfg_table_addr[1]),
    .cfg_table_data     (cfg_table_data[1]),
    .pix_valid          (pix_valid[7]),
    .pix_data           (pix_data[7]),
    .pix_ready          (pix_ready[7]),
    .ring_prev_in       (ring_next_out[6]),
    .ring_prev_out      (ring_prev_out[7]),
    .ring_next_in       (ring_prev_out[0]),
    .ring_next_out      (ring_next_out[7]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28])
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // Chains 32 to 35 belong to the top and are stitched at scan insertion
  assign scan_out[35:32] = 4'd0;

endmodule
