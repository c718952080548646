// ------------------------------------------------------------------
// vrc_tb.sv               Top-level testbench of the ray caster
// ------------------------------------------------------------------

// A frame of more than 32,767 voxel beats needs a larger voxel store,
// which the build sets with -GVOXEL_CAPACITY.
module vrc_tb #(
  parameter int VOXEL_CAPACITY = 32768
);

  // ------------------------------------------------------------------
  // Register map and ring protocol
  // ------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_CONTROL     = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h01;
  localparam logic [7:0] ADDRESS_VOLUME      = 8'h02;
  localparam logic [7:0] ADDRESS_SHEAR       = 8'h03;
  localparam logic [7:0] ADDRESS_DEPTH       = 8'h04;
  localparam logic [7:0] ADDRESS_LIGHT       = 8'h05;
  localparam logic [7:0] ADDRESS_HALF        = 8'h06;
  localparam logic [7:0] ADDRESS_SHADE       = 8'h07;
  localparam logic [7:0] ADDRESS_TERM        = 8'h08;
  localparam logic [7:0] ADDRESS_TABLE_INDEX = 8'h09;
  localparam logic [7:0] ADDRESS_TABLE_DATA  = 8'h0A;

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  localparam logic [7:0] DONE          = 8'h01;
  localparam logic [7:0] NOT_PERFORMED = 8'h02;
  localparam logic [7:0] TIMED_OUT     = 8'h03;

  localparam logic [31:0] DROPPED = 32'h2;

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      ADDRESS_VOLUME: return 32'h0077_01FF;
      ADDRESS_DEPTH:  return 32'h0100_0000;
      ADDRESS_LIGHT:  return 32'h007F_0000;
      ADDRESS_HALF:   return 32'h007F_0000;
      ADDRESS_SHADE:  return 32'h0040_C040;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case (address)
      ADDRESS_VOLUME:      return 32'h0077_01FF;
      ADDRESS_SHEAR:       return 32'h0000_FFFF;
      ADDRESS_DEPTH:       return 32'hFFFF_FFFF;
      ADDRESS_LIGHT:       return 32'h00FF_FFFF;
      ADDRESS_HALF:        return 32'h00FF_FFFF;
      ADDRESS_SHADE:       return 32'h00FF_FFFF;
      ADDRESS_TERM:        return 32'h0000_1FFF;
      ADDRESS_TABLE_INDEX: return 32'h0000_00FF;
      default:             return 32'h0;
    endcase
  endfunction

  function automatic logic held_in_frame(input logic [7:0] address);
    return address >= ADDRESS_VOLUME && address <= ADDRESS_TABLE_DATA;
  endfunction

  // ------------------------------------------------------------------
  // Stream geometry
  // ------------------------------------------------------------------

  localparam int BEATS_PER_SLICE      = 529;
  localparam int DEPTH_BEATS_PER_TILE = 1024;
  localparam int PIXEL_BEATS_PER_TILE = 2048;

  // Stream patterns, numbered as in the sources and the sink
  localparam int STEADY  = 0;
  localparam int BUBBLES = 1;
  localparam int STALLS  = 2;
  localparam int SLOW    = 3;

  // Sink pause near the end of the frame
  localparam int PAUSE_BEATS  = 8;
  localparam int PAUSE_CYCLES = 1500;

  // Sink pause near the end of a tile's drain. The last 21 beats are the
  // beat offered on pix_out and the last five pixels of every partition.
  localparam int OVERLAP_BEATS  = 21;
  localparam int OVERLAP_CYCLES = 600;

  localparam int SHOWN          = 8;
  localparam int ERROR_LIMIT    = 30;
  localparam int PROGRESS_LIMIT = 20000;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS  = 1.37;
  localparam real REG_DRIVE_NS  = 0.8;
  localparam real REG_ACTION_NS = 0.4;

  // Core reset in mid-read, at 25 points 0.5 ns apart from the edge that
  // raises the request
  localparam int          MID_READ_POINTS  = 25;
  localparam real         MID_READ_STEP_NS = 0.5;
  localparam int          MID_READ_CYCLES  = 12;
  localparam logic [31:0] MID_READ_VALUE   = 32'h1234_5678;

  real period_ns = 0.0;
  real high_ns;
  real drive_ns;
  real action_ns;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    wait (period_ns > 0.0);
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Design and bench units
  // ------------------------------------------------------------------

  logic         vox_in_valid;
  logic         vox_in_ready;
  logic [127:0] vox_in_data;
  logic         depth_in_valid;
  logic         depth_in_ready;
  logic [63:0]  depth_in_data;
  logic         pix_out_valid;
  logic         pix_out_ready;
  logic [63:0]  pix_out_data;
  logic [7:0]   reg_in;
  logic [7:0]   reg_out;
  logic [7:0]   master_out;
  logic [7:0]   node_out;
  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  int voxel_index;
  int voxel_errors;
  int depth_index;
  int depth_errors;
  int pixels_received;
  int pixel_errors;
  int ring_accesses;
  int ring_errors;
  int ring_nodes;
  int node_accesses;

  // model node ahead of the block in ring_chain
  assign reg_in = ring_nodes > 1 ? node_out : master_out;

  vrc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vox_in_valid   (vox_in_valid),
    .vox_in_ready   (vox_in_ready),
    .vox_in_data    (vox_in_data),
    .depth_in_valid (depth_in_valid),
    .depth_in_ready (depth_in_ready),
    .depth_in_data  (depth_in_data),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .pix_out_data   (pix_out_data),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_in         (reg_in),
    .reg_out        (reg_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  vrc_tb_source #(
    .WIDTH    (128),
    .CAPACITY (VOXEL_CAPACITY)
  ) u_voxel_source (
    .clk            (clk),
    .drive_delay_ns (drive_ns),
    .valid          (vox_in_valid),
    .data           (vox_in_data),
    .ready          (vox_in_ready),
    .index          (voxel_index),
    .errors         (voxel_errors)
  );

  vrc_tb_source #(
    .WIDTH    (64),
    .CAPACITY (4096)
  ) u_depth_source (
    .clk            (clk),
    .drive_delay_ns (drive_ns),
    .valid          (depth_in_valid),
    .data           (depth_in_data),
    .ready          (depth_in_ready),
    .index          (depth_index),
    .errors         (depth_errors)
  );

  vrc_tb_sink #(
    .CAPACITY (8192)
  ) u_pixel_sink (
    .clk            (clk),
    .rst_n          (rst_n),
    .drive_delay_ns (drive_ns),
    .valid          (pix_out_valid),
    .data           (pix_out_data),
    .ready          (pix_out_ready),
    .received       (pixels_received),
    .errors         (pixel_errors)
  );

  vrc_tb_ring_master u_ring (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .drive_delay_ns (REG_DRIVE_NS),
    .nodes          (ring_nodes),
    .reg_in         (master_out),
    .reg_out        (reg_out),
    .accesses       (ring_accesses),
    .errors         (ring_errors)
  );

  vrc_tb_ring_node u_ring_node (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_in         (master_out),
    .reg_out        (node_out),
    .accesses       (node_accesses)
  );

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  string       test;
  string       case_name;
  string       case_folder;
  string       step;
  int          errors;
  int          cycle;
  int          cycle_limit;
  int          last_progress;
  int          core_reset_cycles;
  logic        frame_running;
  logic        idle_check;
  logic        dropped_expected;
  logic [31:0] shadow [0:255];
  logic [4:0]  block_hops;
  logic [31:0] node_shadow [0:255];
  int          node_accesses_sent;

  int          register_count;
  int          voxel_beats;
  int          depth_beats;
  int          pixel_beats;
  int          slices;
  int          tiles;
  logic [39:0] register_writes [0:1023];

  int          bubble_count [0:8][0:2];
  int          gap_cycles;
  int          early_depth_beats;

  int          slice_span_cycles;
  int          slice_span_count;
  int          second_slice_cycle;
  real         frame_start_ns;
  real         frame_end_ns;

  function automatic int total_errors();
    return errors + voxel_errors + depth_errors + pixel_errors + ring_errors;
  endfunction

  task automatic fail(input string message);
    if (total_errors() < SHOWN)
      $display("error: %s (%s, cycle %0d)", message, step, cycle);
    errors++;
  endtask

  // ------------------------------------------------------------------
  // Timing helpers
  // ------------------------------------------------------------------

  // Core-side actions come before the units drive, so a source started in
  // an action offers its beat in the same cycle.
  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge clk);
    #(action_ns);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count)
      @(posedge reg_clk);
    #(REG_ACTION_NS);
  endtask

  // ------------------------------------------------------------------
  // Port monitors
  // ------------------------------------------------------------------

  always @(posedge clk)
    cycle++;

  // The core reset passes a two-stage synchronizer before the logic sees
  // it, so outputs are judged from the fourth cycle of a reset on.
  always @(negedge clk) begin
    if (!rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (core_reset_cycles >= 4) begin
      if (vox_in_ready)
        fail($sformatf("vox_in_ready high in cycle %0d of a core reset", core_reset_cycles));
      if (depth_in_ready)
        fail($sformatf("depth_in_ready high in cycle %0d of a core reset", core_reset_cycles));
      if (pix_out_valid)
        fail($sformatf("pix_out_valid high in cycle %0d of a core reset", core_reset_cycles));
    end

    if (rst_n && idle_check && vox_in_valid && vox_in_ready)
      fail($sformatf("voxel beat %0d accepted while no frame runs", voxel_index));
    if (rst_n && idle_check && pix_out_valid)
      fail("pix_out_valid high while no frame runs");

    if (vox_in_valid && vox_in_ready || depth_in_valid && depth_in_ready || pix_out_valid && pix_out_ready)
      last_progress = cycle;

    if (rst_n && vox_in_valid && vox_in_ready && frame_running)
      time_slice(voxel_index);

    if (rst_n && frame_running)
      count_bubble();

    // depth beats of a tile taken while the tile before it still drains
    if (rst_n && depth_in_valid && depth_in_ready && depth_index >= DEPTH_BEATS_PER_TILE &&
        pixels_received < depth_index / DEPTH_BEATS_PER_TILE * PIXEL_BEATS_PER_TILE)
      early_depth_beats++;
  end

  always @(ring_accesses)
    last_progress = cycle;

  // Slice cadence at the voxel port, from the first beat of the second
  // slice of each tile to the first beat of its last slice.
  task automatic time_slice(input int beat);
    int tile_beats;
    int offset;
    tile_beats = slices * BEATS_PER_SLICE;
    offset     = beat % tile_beats;
    if (slices < 3)
      return;
    if (offset == BEATS_PER_SLICE)
      second_slice_cycle = cycle;
    if (offset == (slices - 1) * BEATS_PER_SLICE) begin
      slice_span_cycles += cycle - second_slice_cycle;
      slice_span_count  += slices - 2;
    end
  endtask

  // Voxel bubbles inside a tile, by the footprint column at which the next
  // beat starts (beam position, 8 for column 64) and by length 1, 2, more.
  task automatic count_bubble();
    int offset;
    int column;
    if (vox_in_valid) begin
      offset = voxel_index % (slices * BEATS_PER_SLICE);
      column = 8 * (offset % BEATS_PER_SLICE) % 65;
      if (gap_cycles > 0 && offset != 0)
        bubble_count[column / 8][gap_cycles > 2 ? 2 : gap_cycles - 1]++;
      gap_cycles = 0;
    end else if (voxel_index > 0 && voxel_index < voxel_beats) begin
      gap_cycles++;
    end
  endtask

  // ------------------------------------------------------------------
  // Watchdogs
  // ------------------------------------------------------------------

  function automatic string progress();
    return $sformatf("%s; voxel beat %0d of %0d, depth beat %0d of %0d, pixel beat %0d of %0d, %0d ring accesses",
                     step, voxel_index, voxel_beats, depth_index, depth_beats, pixels_received, pixel_beats,
                     ring_accesses);
  endfunction

  always @(posedge clk) begin
    if (cycle >= cycle_limit) begin
      $display("BENCH FAIL: watchdog after %0d cycles in %s", cycle, progress());
      $finish;
    end
    if (frame_running && cycle - last_progress > PROGRESS_LIMIT) begin
      $display("BENCH FAIL: no transfer on any port for %0d cycles in %s", PROGRESS_LIMIT, progress());
      $finish;
    end
    if (total_errors() >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors in %s", total_errors(), progress());
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  function automatic string case_of(input string name);
    case (name)
      "workload":     return "workload";
      "backpressure": return "workload";
      "edges":        return "edges";
      "stress":       return "workload";
      default:        return "small";
    endcase
  endfunction

  task automatic load_case();
    logic [31:0] info [0:4];
    logic [31:0] volume;
    string       root;

    if (!$value$plusargs("cases=%s", root))
      root = "tests/cases";
    case_folder = {root, "/", case_name};
    for (int i = 0; i < 5; i++)
      info[i] = 32'hdead_beef;
    $readmemh({case_folder, "/info.hex"}, info);
    if (info[3] == 32'hdead_beef || info[4] != 32'hdead_beef) begin
      fail($sformatf("%s/info.hex does not hold four counts", case_folder));
      return;
    end
    register_count = info[0];
    voxel_beats    = info[1];
    depth_beats    = info[2];
    pixel_beats    = info[3];

    for (int i = 0; i < 1024; i++)
      register_writes[i] = 40'hdead_beef_00;
    if (register_count < 1 || register_count > 1023) begin
      fail($sformatf("%0d register writes, outside 1 to 1023", register_count));
      return;
    end
    $readmemh({case_folder, "/regs.hex"}, register_writes);
    if (register_writes[register_count - 1] == 40'hdead_beef_00 || register_writes[register_count] != 40'hdead_beef_00)
      fail($sformatf("%s/regs.hex does not hold %0d writes", case_folder, register_count));

    u_voxel_source.load({case_folder, "/vox.hex"}, voxel_beats);
    u_depth_source.load({case_folder, "/depth.hex"}, depth_beats);
    u_pixel_sink.load({case_folder, "/pix.hex"}, pixel_beats);

    volume = reset_value(ADDRESS_VOLUME);
    for (int i = 0; i < register_count; i++)
      if (register_writes[i][39:32] == ADDRESS_VOLUME)
        volume = register_writes[i][31:0];
    slices = volume[8:0] == 9'd0 ? 2 : int'(volume[8:0]) + 1;
    tiles  = (int'(volume[18:16]) + 1) * (int'(volume[22:20]) + 1);
    if (voxel_beats != tiles * slices * BEATS_PER_SLICE || depth_beats != tiles * DEPTH_BEATS_PER_TILE ||
        pixel_beats != tiles * PIXEL_BEATS_PER_TILE)
      fail($sformatf("case %s: %0d voxel, %0d depth and %0d pixel beats do not fit %0d tiles of %0d slices",
                     case_name, voxel_beats, depth_beats, pixel_beats, tiles, slices));
  endtask

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  function automatic logic [31:0] status_expected(input logic busy);
    return {30'b0, dropped_expected, busy};
  endfunction

  function automatic logic [31:0] read_expected(input logic [7:0] address);
    if (address == ADDRESS_STATUS)
      return status_expected(frame_running);
    if (address >= ADDRESS_VOLUME && address <= ADDRESS_TABLE_INDEX)
      return shadow[address];
    return 32'h0;
  endfunction

  // Expected registers after a write answered done
  task automatic note_write(input logic [7:0] address, input logic [31:0] value);
    if (frame_running && (held_in_frame(address) || address == ADDRESS_CONTROL && value[0])) begin
      dropped_expected = 1'b1;
      return;
    end
    if (address >= ADDRESS_VOLUME && address <= ADDRESS_TABLE_INDEX)
      shadow[address] = value & field_mask(address);
    if (address == ADDRESS_TABLE_DATA)
      shadow[ADDRESS_TABLE_INDEX] = (shadow[ADDRESS_TABLE_INDEX] + 32'h1) & 32'hFF;
    if (address == ADDRESS_STATUS && value[1])
      dropped_expected = 1'b0;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    logic [7:0]  status;
    u_ring.access(OP_WRITE, block_hops, address, value, read_data, status);
    if (status != DONE || read_data != 32'h0)
      fail($sformatf("write of %08h to register %02h answered status %02h, data %08h; expected %02h, 0",
                     value, address, status, read_data, DONE));
    else
      note_write(address, value);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    u_ring.access(OP_READ, block_hops, address, 32'h0, value, status);
    if (status != DONE)
      fail($sformatf("read of register %02h answered status %02h, expected %02h", address, status, DONE));
  endtask

  task automatic expect_value(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if (value != expected)
      fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic expect_register(input logic [7:0] address);
    expect_value(address, read_expected(address));
  endtask

  task automatic expect_registers();
    for (int address = 0; address <= ADDRESS_TABLE_DATA; address++)
      expect_register(8'(address));
  endtask

  task automatic configure();
    step = "configuration";
    for (int i = 0; i < register_count; i++)
      ring_write(register_writes[i][39:32], register_writes[i][31:0]);
  endtask

  // ------------------------------------------------------------------
  // Frames
  // ------------------------------------------------------------------

  // Sources start once the start write has been answered, so no depth
  // beat is offered before its frame.
  task automatic start_frame(input int voxel_pattern, input int depth_pattern, input int pixel_pattern,
                             input logic restart_voxels);
    step = "frame start";
    u_pixel_sink.restart();
    u_pixel_sink.set_pattern(pixel_pattern);
    idle_check = 1'b0;
    ring_write(ADDRESS_CONTROL, 32'h1);
    frame_running  = 1'b1;
    last_progress  = cycle;
    frame_start_ns = $realtime;
    if (restart_voxels)
      u_voxel_source.start(voxel_pattern);
    u_depth_source.start(depth_pattern);
    step = "frame";
  endtask

  task automatic finish_frame();
    logic [31:0] value;
    logic [7:0]  status;
    int          reads;

    while (pixels_received < pixel_beats)
      core_cycles(1);
    frame_end_ns = $realtime;
    step = "frame end";
    if (voxel_index != voxel_beats)
      fail($sformatf("frame ended after %0d of %0d voxel beats", voxel_index, voxel_beats));
    if (depth_index != depth_beats)
      fail($sformatf("frame ended after %0d of %0d depth beats", depth_index, depth_beats));

    reads = 0;
    do begin
      u_ring.access(OP_READ, block_hops, ADDRESS_STATUS, 32'h0, value, status);
      reads++;
    end while ((status != DONE || value[0]) && reads < 40);
    if (value[0])
      fail("STATUS busy still set long after the last pixel");
    frame_running = 1'b0;
    expect_register(ADDRESS_STATUS);
    core_cycles(100);
  endtask

  // STATUS is read without a break from the last voxel beat, through the
  // last tile's drain, until a read sent after the last pixel beat. The
  // sink pauses with a few beats left, long after the partitions have read
  // their last rays, and a start is written in the pause.
  task automatic watch_last_tile();
    logic [31:0] value;
    logic [7:0]  status;
    logic        sent_after_end;
    logic        beats_left;
    logic        start_written;
    int          reads;

    wait_voxel_beat(voxel_beats);
    step = "status while the last tile drains";
    u_pixel_sink.pause_at(pixel_beats - PAUSE_BEATS, PAUSE_CYCLES);
    start_written = 1'b0;
    reads         = 0;
    do begin
      sent_after_end = pixels_received >= pixel_beats;
      u_ring.access(OP_READ, block_hops, ADDRESS_STATUS, 32'h0, value, status);
      beats_left = pixels_received < pixel_beats;
      reads++;
      if (status != DONE)
        fail($sformatf("STATUS read answered status %02h, expected %02h", status, DONE));
      else if (value != {30'b0, dropped_expected, value[0]})
        fail($sformatf("STATUS reads %08h, dropped expected %0d", value, dropped_expected));
      else if (beats_left && !value[0])
        fail($sformatf("STATUS busy clear with %0d pixel beats of the frame still to come",
                       pixel_beats - pixels_received));
      else if (sent_after_end && value[0])
        fail("STATUS busy set in a read sent after the last pixel beat");

      if (!start_written && u_pixel_sink.pause_cycles_left() > PAUSE_CYCLES / 2) begin
        ring_write(ADDRESS_CONTROL, 32'h1);
        start_written = 1'b1;
        if (pixels_received >= pixel_beats)
          fail("the start meant for the drain was written after the last pixel beat");
      end
    end while (!sent_after_end && reads < 1000);

    if (!sent_after_end)
      fail("no STATUS read after the last pixel beat");
    if (!start_written)
      fail("no start written while the last pixel beats waited");
    $display("note: %0d STATUS reads while the last tile drained", reads);
  endtask

  // The sink stops with the last beats of the first tile untaken. Each
  // partition's pix_ stream holds five pixels, so every turnaround still
  // ends and the second tile's voxels go in during the stop.
  task automatic overlap_drain();
    int tile_beats;
    tile_beats = slices * BEATS_PER_SLICE;
    u_pixel_sink.pause_at(PIXEL_BEATS_PER_TILE - OVERLAP_BEATS, OVERLAP_CYCLES);
    wait_pixel_beat(PIXEL_BEATS_PER_TILE - OVERLAP_BEATS);
    step = "second tile while the first tile's last pixels wait";
    while (voxel_index <= tile_beats && u_pixel_sink.pause_cycles_left() > 0)
      core_cycles(1);
    if (voxel_index <= tile_beats)
      fail($sformatf("no voxel beat of the second tile taken in %0d cycles while the last %0d pixel beats of the first waited",
                     OVERLAP_CYCLES, OVERLAP_BEATS));
    else
      $display("note: second tile under way with %0d pixel beats of the first waiting", OVERLAP_BEATS);
    if (pixels_received != PIXEL_BEATS_PER_TILE - OVERLAP_BEATS)
      fail("pixel beats taken during the sink's pause");
    while (u_pixel_sink.pause_cycles_left() > 0)
      core_cycles(1);
  endtask

  task automatic run_frame(input int voxel_pattern, input int depth_pattern, input int pixel_pattern);
    configure();
    start_frame(voxel_pattern, depth_pattern, pixel_pattern, 1'b1);
    finish_frame();
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic power_up();
    step = "power-up";
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    ring_cycles(5);
    reg_rst_n = 1'b1;
    core_cycles(16);
    rst_n = 1'b1;

    // at least 13 idle bytes before the first packet
    ring_cycles(20);
  endtask

  task automatic wait_voxel_beat(input int beat);
    while (voxel_index < beat)
      core_cycles(1);
  endtask

  task automatic wait_depth_beat(input int beat);
    while (depth_index < beat)
      core_cycles(1);
  endtask

  task automatic wait_pixel_beat(input int beat);
    while (pixels_received < beat)
      core_cycles(1);
  endtask

  // Core reset with a read during it
  task automatic core_reset_with_read();
    logic [31:0] value;
    logic [7:0]  status;

    core_cycles(1);
    rst_n         = 1'b0;
    frame_running = 1'b0;
    ring_cycles(3);
    u_ring.access(OP_READ, 5'd0, ADDRESS_VOLUME, 32'h0, value, status);
    if (status != NOT_PERFORMED || value != 32'h0)
      fail($sformatf("read during a core reset answered status %02h, data %08h; expected %02h, 0",
                     status, value, NOT_PERFORMED));
    core_cycles(8);
  endtask

  // Registers return to reset values and the streams empty, so the bench
  // starts its copies and its pixel count again.
  task automatic forget_frame();
    for (int i = 0; i < 256; i++)
      shadow[i] = reset_value(8'(i));
    dropped_expected = 1'b0;
    u_pixel_sink.restart();
    u_depth_source.stop();
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic run_workload();
    run_frame(STEADY, STEADY, STEADY);
    if (slice_span_count == 0) begin
      fail("no slice cadence measured");
    end else begin
      $display("FIGURE slice_cycles %0.2f", real'(slice_span_cycles) / real'(slice_span_count));
      $display("FIGURE frame_start_ns %0.1f", frame_start_ns);
      $display("FIGURE frame_end_ns %0.1f", frame_end_ns);
    end
  endtask

  task automatic run_bubbles();
    int fewest;
    run_frame(BUBBLES, STALLS, STALLS);
    fewest = bubble_count[0][0];
    for (int b = 0; b <= 8; b++)
      for (int length = 0; length < 3; length++)
        if (bubble_count[b][length] < fewest)
          fewest = bubble_count[b][length];
    if (fewest == 0)
      fail("the voxel bubbles missed a beam position or a length");
    $display("note: voxel bubbles of 1, 2 and 3 or more cycles at all 9 column phases, at least %0d each", fewest);
  endtask

  task automatic run_stress();
    run_frame(BUBBLES, STALLS, SLOW);
  endtask

  task automatic run_backpressure();
    configure();
    start_frame(STEADY, STEADY, SLOW, 1'b1);
    overlap_drain();
    watch_last_tile();
    finish_frame();
    if (u_pixel_sink.zero_pixels != 0)
      fail($sformatf("%0d pixel beats came out zero where the model has a pixel", u_pixel_sink.zero_pixels));
    $display("note: %0d depth beats of the second tile went in while the first drained", early_depth_beats);
  endtask

  task automatic run_edges();
    run_frame(STEADY, STEADY, STEADY);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [7:0]  status;
    int          first;
    int          timed_out_count;
    int          done_count;
    real         offset_ns;

    configure();
    start_frame(STEADY, STEADY, STEADY, 1'b1);

    // Reset while the first tile takes its depths.
    wait_depth_beat(300);
    step = "core reset during the first turnaround";
    core_reset_with_read();
    rst_n = 1'b1;
    u_voxel_source.stop();
    forget_frame();
    idle_check = 1'b1;
    step = "registers after a core reset";
    expect_registers();

    // Reset in the second slice, then offer the first beat of the next
    // frame and make an access in the first cycle after the release.
    configure();
    start_frame(STEADY, STEADY, STEADY, 1'b1);
    wait_voxel_beat(BEATS_PER_SLICE + 171);
    step = "core reset during a slice";
    core_reset_with_read();
    rst_n = 1'b1;
    u_voxel_source.start(STEADY);
    forget_frame();
    idle_check = 1'b1;
    step = "first access after a core reset";
    u_ring.access(OP_READ, 5'd0, ADDRESS_VOLUME, 32'h0, value, status);
    if (!(status == DONE && value == reset_value(ADDRESS_VOLUME) || status == NOT_PERFORMED && value == 32'h0))
      fail($sformatf("first read after a core reset answered status %02h, data %08h", status, value));
    $display("note: the read in the first ring cycle after a core reset answered status %02h", status);
    step = "registers after a core reset";
    expect_registers();
    core_cycles(200);
    if (voxel_index != 0)
      fail("a voxel beat was taken while no frame runs");

    // Reset again while the finished tile drains.
    step = "frame after a core reset";
    configure();
    start_frame(STEADY, STEADY, STEADY, 1'b0);
    wait_pixel_beat(PIXEL_BEATS_PER_TILE / 2);
    step = "core reset during the last turnaround";
    core_reset_with_read();
    rst_n = 1'b1;
    u_voxel_source.stop();
    forget_frame();
    idle_check = 1'b1;
    step = "registers after a core reset";
    expect_registers();

    // A write whose request stands across a short core reset must not be
    // taken after the release, so the register keeps its reset value. The
    // reset is placed at three bytes of the packet, so that in at least
    // one the request has risen and times out.
    step = "core reset across a ring request";
    timed_out_count = 0;
    for (int byte_number = 3; byte_number <= 5; byte_number++) begin
      u_ring.send_access(OP_WRITE, 5'd0, ADDRESS_SHEAR, {16'h0, {2{8'(byte_number + 8'h28)}}}, first);
      u_ring.wait_sent(first + byte_number);
      core_cycles(1);
      rst_n = 1'b0;
      u_ring.wait_sent(first + byte_number + 2);
      core_cycles(1);
      rst_n = 1'b1;
      u_ring.collect(first, value, status);
      if (status != NOT_PERFORMED && status != TIMED_OUT || value != 32'h0)
        fail($sformatf("write with a core reset at byte %0d answered status %02h, data %08h; expected %02h or %02h, 0",
                       byte_number, status, value, NOT_PERFORMED, TIMED_OUT));
      if (status == TIMED_OUT)
        timed_out_count++;
      $display("note: the write with a core reset at byte %0d answered status %02h", byte_number, status);
      expect_registers();
    end
    if (timed_out_count == 0)
      fail("no ring request stood across the release of a core reset");

    // A reset that clears the acknowledge while the node's synchronizer
    // still shows it must leave the read's data in place, so every read
    // answers done with its value or times out with zero data.
    step = "core reset in mid-read";
    done_count      = 0;
    timed_out_count = 0;
    for (int point = 0; point < MID_READ_POINTS; point++) begin
      offset_ns = MID_READ_STEP_NS * point;
      ring_write(ADDRESS_DEPTH, MID_READ_VALUE);
      u_ring.send_access(OP_READ, 5'd0, ADDRESS_DEPTH, 32'h0, first);
      u_ring.wait_sent(first + 5);
      @(posedge reg_clk);
      #(offset_ns);
      rst_n = 1'b0;
      core_cycles(MID_READ_CYCLES);
      rst_n = 1'b1;
      u_ring.collect(first, value, status);
      forget_frame();
      if (status == DONE && value == MID_READ_VALUE)
        done_count++;
      else if (status == TIMED_OUT && value == 32'h0)
        timed_out_count++;
      else
        fail($sformatf("read with a core reset %0.1f ns after its request answered status %02h, data %08h; expected %02h, %08h or %02h, 0",
                       offset_ns, status, value, DONE, MID_READ_VALUE, TIMED_OUT));
    end
    $display("note: reads with a core reset in mid-access answered %0d done, %0d timed out", done_count,
             timed_out_count);
    if (done_count == 0 || timed_out_count == 0)
      fail("the core resets in mid-read did not give both done and timed out");
    expect_registers();

    step = "frame after the resets";
    configure();
    start_frame(STEADY, STEADY, STEADY, 1'b1);
    finish_frame();
    expect_registers();
  endtask

  task automatic run_ring_reset();
    logic [31:0] value;
    logic [7:0]  status;
    logic [7:0]  written [13];
    logic [7:0]  addressed [13];
    logic [7:0]  filler [];
    int          first;

    configure();
    start_frame(STEADY, STEADY, STEADY, 1'b1);

    // Reset the node late in a read, after its request has risen.
    wait_voxel_beat(600);
    step = "ring reset in a read";
    u_ring.send_access(OP_READ, 5'd0, ADDRESS_SHEAR, 32'h0, first);
    u_ring.wait_sent(first + 6);
    ring_cycles(1);
    reg_rst_n = 1'b0;
    ring_cycles(16);
    reg_rst_n = 1'b1;

    // After the release the node forwards a packet unchanged, and again
    // after only 12 idle bytes. The first header after 13 is taken. Four
    // bytes with bit 7 set cover the synchronizer, so the count of idle
    // bytes starts at a known byte.
    step = "ring resynchronisation";
    written   = '{{1'b1, OP_WRITE, 5'd0}, ADDRESS_SHEAR, 8'h80, 8'h81, 8'h82, 8'h83,
                  8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h80};
    addressed = '{{1'b1, OP_READ, 5'd0}, ADDRESS_SHEAR, 8'h00, 8'h00, 8'h00, 8'h00,
                  8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h80};
    filler = new[4];
    foreach (filler[i])
      filler[i] = 8'hFF;
    u_ring.send_unchanged(filler);
    u_ring.send_unchanged(written);
    filler = new[12];
    foreach (filler[i])
      filler[i] = 8'(i * 9 + 1);
    u_ring.send_unchanged(filler);
    u_ring.send_unchanged(addressed);
    filler = new[13];
    foreach (filler[i])
      filler[i] = 8'(i * 5 + 2);
    u_ring.send_unchanged(filler);
    u_ring.access(OP_READ, 5'd0, ADDRESS_SHEAR, 32'h0, value, status);
    if (status != DONE || value != shadow[ADDRESS_SHEAR])
      fail($sformatf("first read after resynchronisation answered status %02h, data %08h; expected %02h, %08h",
                     status, value, DONE, shadow[ADDRESS_SHEAR]));
    expect_registers();
    if (!frame_running)
      fail("the frame ended before the ring reset was checked");
    finish_frame();

    // The node's reset synchronizer lets two more bytes in, so a reset
    // asserted at byte 2 of a write still comes before its request.
    step = "ring reset in a write";
    u_ring.send_access(OP_WRITE, 5'd0, ADDRESS_SHEAR, shadow[ADDRESS_SHEAR] ^ 32'h3C3C, first);
    u_ring.wait_sent(first + 1);
    ring_cycles(1);
    reg_rst_n = 1'b0;
    ring_cycles(6);
    reg_rst_n = 1'b1;
    ring_cycles(30);
    step = "registers after a ring reset";
    expect_registers();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [7:0]  status;
    logic [31:0] patterns [4];
    logic [7:0]  unlisted [5];
    logic [7:0]  packet [13];

    step = "reset values";
    expect_registers();
    unlisted = '{8'h0B, 8'h0F, 8'h3C, 8'h80, 8'hFF};
    foreach (unlisted[i])
      expect_value(unlisted[i], 32'h0);

    // last_slice 0 is taken as 1, so either reads back.
    step = "write and read back";
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C, 32'h5A3C_A5C3};
    for (int address = ADDRESS_VOLUME; address <= ADDRESS_TABLE_INDEX; address++) begin
      foreach (patterns[i]) begin
        ring_write(8'(address), patterns[i]);
        ring_read(8'(address), value);
        if (value != shadow[address] && !(address == ADDRESS_VOLUME && value == (shadow[address] | 32'h1)
                                          && shadow[address][8:0] == 9'd0))
          fail($sformatf("register %02h reads %08h after a write of %08h, expected %08h",
                         address, value, patterns[i], shadow[address]));
      end
      ring_write(8'(address), reset_value(8'(address)));
    end
    expect_registers();

    step = "control, status and table data";
    ring_write(ADDRESS_CONTROL, 32'h0);
    ring_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_registers();
    ring_write(ADDRESS_TABLE_INDEX, 32'hFE);
    ring_write(ADDRESS_TABLE_DATA, 32'h1234_5678);
    ring_write(ADDRESS_TABLE_DATA, 32'h8765_4321);
    expect_registers();
    foreach (unlisted[i])
      ring_write(unlisted[i], 32'hFFFF_FFFF);
    foreach (unlisted[i])
      expect_value(unlisted[i], 32'h0);

    step = "ops 0 and 3";
    u_ring.access(2'd0, 5'd0, ADDRESS_SHEAR, 32'h0000_4321, value, status);
    if (status != NOT_PERFORMED || value != 32'h0)
      fail($sformatf("op 0 answered status %02h, data %08h; expected %02h, 0", status, value, NOT_PERFORMED));
    u_ring.access(2'd3, 5'd0, ADDRESS_SHEAR, 32'h0000_4321, value, status);
    if (status != NOT_PERFORMED || value != 32'h0)
      fail($sformatf("op 3 answered status %02h, data %08h; expected %02h, 0", status, value, NOT_PERFORMED));
    expect_registers();

    step = "forwarding";
    packet = '{{1'b1, OP_WRITE, 5'd1}, ADDRESS_SHEAR, 8'h21, 8'h43, 8'h00, 8'h00,
               8'h9C, 8'h81, 8'h7F, 8'h00, 8'hFF, 8'h5A, 8'hA5};
    u_ring.forward(packet);
    packet[0] = {1'b1, OP_READ, 5'd31};
    u_ring.forward(packet);
    packet[0] = {1'b1, 2'd0, 5'd2};
    u_ring.forward(packet);
    packet[0] = {1'b1, 2'd3, 5'd17};
    u_ring.forward(packet);
    expect_registers();

    step = "frame configuration";
    configure();
    start_frame(STEADY, STEADY, STEADY, 1'b1);
    step = "writes during a frame";
    expect_register(ADDRESS_STATUS);
    ring_write(ADDRESS_SHEAR, shadow[ADDRESS_SHEAR] ^ 32'h0101);
    expect_register(ADDRESS_SHEAR);
    expect_register(ADDRESS_STATUS);
    // Only bit 1 of a STATUS write clears the dropped flag.
    ring_write(ADDRESS_STATUS, ~DROPPED);
    expect_register(ADDRESS_STATUS);
    ring_write(ADDRESS_STATUS, DROPPED);
    expect_register(ADDRESS_STATUS);
    // Each register that a frame holds sets the dropped flag on its own:
    // STATUS is read after each write and cleared before the next.
    for (int address = ADDRESS_VOLUME; address <= ADDRESS_TABLE_DATA; address++) begin
      ring_write(8'(address), ~shadow[address]);
      expect_register(ADDRESS_STATUS);
      expect_register(8'(address));
      ring_write(ADDRESS_STATUS, DROPPED);
      expect_register(ADDRESS_STATUS);
    end
    for (int address = ADDRESS_VOLUME; address <= ADDRESS_TABLE_DATA; address++)
      ring_write(8'(address), ~shadow[address]);
    expect_registers();
    ring_write(ADDRESS_STATUS, DROPPED);
    ring_write(ADDRESS_CONTROL, 32'h0);
    ring_write(8'h0B, 32'hFFFF_FFFF);
    expect_register(ADDRESS_STATUS);
    ring_write(ADDRESS_CONTROL, 32'h1);
    expect_register(ADDRESS_STATUS);
    if (!frame_running || pixels_received >= pixel_beats)
      fail("the frame ended before the writes during it were checked");
    finish_frame();

    step = "after the frame";
    core_cycles(1000);
    idle_check = 1'b1;
    expect_registers();
    ring_write(ADDRESS_STATUS, DROPPED);
    expect_registers();
    ring_write(ADDRESS_SHEAR, 32'h0000_1234);
    expect_registers();
  endtask

  // Access addressed to the model node, at hops 0
  task automatic node_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    logic [7:0]  status;
    u_ring.access(OP_WRITE, 5'd0, address, value, read_data, status);
    node_accesses_sent++;
    if (status != DONE || read_data != 32'h0)
      fail($sformatf("write of %08h to word %02h of the model node answered status %02h, data %08h; expected %02h, 0",
                     value, address, status, read_data, DONE));
    node_shadow[address] = value;
  endtask

  task automatic node_expect(input logic [7:0] address);
    logic [31:0] value;
    logic [7:0]  status;
    u_ring.access(OP_READ, 5'd0, address, 32'h0, value, status);
    node_accesses_sent++;
    if (status != DONE || value != node_shadow[address])
      fail($sformatf("word %02h of the model node reads %08h with status %02h; expected %08h, %02h",
                     address, value, status, node_shadow[address], DONE));
  endtask

  // Ring of the master, the model node and the block. Every header comes
  // back with hops less two, and the registers of each node see only the
  // packets addressed to it.
  task automatic run_ring_chain();
    logic [31:0] value;
    logic [7:0]  status;
    logic [4:0]  beyond [3];
    logic [7:0]  packet [13];

    for (int i = 0; i < 256; i++)
      node_shadow[i] = u_ring_node.reset_word(i);
    node_accesses_sent = 0;

    step = "block at hops 1";
    expect_registers();

    step = "reads addressed to the model node";
    for (int address = ADDRESS_CONTROL; address <= ADDRESS_TABLE_DATA; address++)
      node_expect(8'(address));

    // a start and the complement of every register
    step = "writes addressed to the model node";
    node_write(ADDRESS_SHEAR, shadow[ADDRESS_SHEAR] ^ 32'h0000_7E81);
    expect_register(ADDRESS_SHEAR);
    for (int address = ADDRESS_CONTROL; address <= ADDRESS_TABLE_DATA; address++)
      node_write(8'(address), ~read_expected(8'(address)));
    expect_registers();
    for (int address = ADDRESS_CONTROL; address <= ADDRESS_TABLE_DATA; address++)
      node_expect(8'(address));

    step = "accesses addressed to the block";
    ring_write(ADDRESS_SHEAR, 32'h0000_2468);
    expect_register(ADDRESS_SHEAR);
    for (int address = ADDRESS_VOLUME; address <= ADDRESS_TABLE_INDEX; address++)
      ring_write(8'(address), 32'hA5C3_5A3C ^ 32'(address));
    expect_registers();
    for (int address = ADDRESS_CONTROL; address <= ADDRESS_TABLE_DATA; address++)
      node_expect(8'(address));

    step = "packets for nodes behind the block";
    beyond = '{5'd2, 5'd5, 5'd31};
    foreach (beyond[i]) begin
      u_ring.access(OP_WRITE, beyond[i], ADDRESS_SHEAR, 32'h0000_FFFF, value, status);
      if (status != 8'h00 || value != 32'h0)
        fail($sformatf("write at hops %0d answered status %02h, data %08h; expected 00, 0", beyond[i], status, value));
      u_ring.access(OP_READ, beyond[i], ADDRESS_SHEAR, 32'h0, value, status);
      if (status != 8'h00 || value != 32'h0)
        fail($sformatf("read at hops %0d answered status %02h, data %08h; expected 00, 0", beyond[i], status, value));
    end
    packet = '{{1'b1, OP_WRITE, 5'd2}, ADDRESS_SHEAR, 8'h21, 8'h43, 8'h00, 8'h00,
               8'h9C, 8'h81, 8'h7F, 8'h00, 8'hFF, 8'h5A, 8'hA5};
    u_ring.forward(packet);
    packet[0] = {1'b1, OP_READ, 5'd3};
    u_ring.forward(packet);
    expect_registers();
    node_expect(ADDRESS_SHEAR);

    step = "ops 0 and 3 at both nodes";
    for (int hops = 0; hops < 2; hops++) begin
      u_ring.access(2'd0, 5'(hops), ADDRESS_SHEAR, 32'h0000_4321, value, status);
      if (status != NOT_PERFORMED || value != 32'h0)
        fail($sformatf("op 0 at hops %0d answered status %02h, data %08h; expected %02h, 0", hops, status, value,
                       NOT_PERFORMED));
      u_ring.access(2'd3, 5'(hops), ADDRESS_SHEAR, 32'h0000_4321, value, status);
      if (status != NOT_PERFORMED || value != 32'h0)
        fail($sformatf("op 3 at hops %0d answered status %02h, data %08h; expected %02h, 0", hops, status, value,
                       NOT_PERFORMED));
    end
    expect_registers();
    node_expect(ADDRESS_SHEAR);

    if (node_accesses != node_accesses_sent)
      fail($sformatf("the model node performed %0d accesses, %0d were addressed to it", node_accesses,
                     node_accesses_sent));
    $display("note: %0d accesses performed by the model node", node_accesses);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns   = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    drive_ns  = period_ns * 0.2;
    action_ns = period_ns * 0.1;

    // bench state
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    errors             = 0;
    cycle              = 0;
    cycle_limit        = 200000;
    last_progress      = 0;
    core_reset_cycles  = 0;
    frame_running      = 1'b0;
    idle_check         = 1'b0;
    dropped_expected   = 1'b0;
    ring_nodes         = 1;
    block_hops         = 5'd0;
    node_accesses_sent = 0;
    register_count     = 0;
    voxel_beats        = 0;
    depth_beats        = 0;
    pixel_beats        = 0;
    slices             = 0;
    tiles              = 0;
    slice_span_cycles  = 0;
    slice_span_count   = 0;
    second_slice_cycle = 0;
    frame_start_ns     = 0.0;
    frame_end_ns       = 0.0;
    gap_cycles         = 0;
    early_depth_beats  = 0;
    step               = "power-up";
    for (int i = 0; i < 256; i++)
      shadow[i] = reset_value(8'(i));
    for (int b = 0; b <= 8; b++)
      for (int length = 0; length < 3; length++)
        bubble_count[b][length] = 0;

    // The bench units set up their own state at time zero, so the case is
    // loaded into them a little later.
    #(action_ns);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case_name = case_of(test);
    case (test)
      "workload":     cycle_limit = 120000;
      "bubbles":      cycle_limit = 60000;
      "backpressure": cycle_limit = 150000;
      "core_reset":   cycle_limit = 100000;
      "ring_reset":   cycle_limit = 60000;
      "registers":    cycle_limit = 80000;
      "ring_chain":   cycle_limit = 12000;
      "edges":        cycle_limit = 60000;
      "stress":       cycle_limit = 200000;
      default: begin
        $display("BENCH FAIL: unknown test '%s'", test);
        $finish;
      end
    endcase

    if (test == "ring_chain") begin
      ring_nodes = 2;
      block_hops = 5'd1;
    end

    // limit for a longer case
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    $display("test %s on case %s", test, case_name);

    load_case();
    power_up();
    case (test)
      "workload":     run_workload();
      "bubbles":      run_bubbles();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "registers":    run_registers();
      "ring_chain":   run_ring_chain();
      "edges":        run_edges();
      "stress":       run_stress();
      default:        ;
    endcase

    step = "end";
    ring_cycles(4);
    if (!u_ring.queue_empty())
      fail("ring bytes still queued at the end");
    if (total_errors() == 0) begin
      $display("%0d cycles, %0d ring accesses", cycle, ring_accesses);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  end

endmodule
