// ------------------------------------------------------------------
// vrc_slot_hold_tb.sv     Slot register hold and partition voxel trip
// ------------------------------------------------------------------

module vrc_slot_hold_tb;

  vrc_tb u_bench ();

  // ------------------------------------------------------------------
  // Slot register taps
  // ------------------------------------------------------------------

  // Every stage that carries slot data holds in a freeze, the slot
  // register included. The partitions ignore it then, so no port of the
  // top shows a slot register that loads anyway, and the taps are internal.
  logic             clk;
  logic             rst_n;
  logic             slot_issue;
  logic [7:0]       valid;
  logic [7:0][31:0] voxel;
  logic [7:0][5:0]  fx;
  logic [7:0][5:0]  fy;
  logic [7:0][6:0]  row;
  logic [7:0][2:0]  beam;
  logic [7:0][8:0]  sample;
  logic [7:0]       first;
  logic [7:0]       second;
  logic [7:0]       flush;
  logic [7:0]       tail;

  assign clk        = u_bench.dut.u_beam_sequencer.clk;
  assign rst_n      = u_bench.dut.u_beam_sequencer.rst_n;
  assign slot_issue = u_bench.dut.u_beam_sequencer.slot_issue;
  assign valid      = u_bench.dut.u_beam_sequencer.beam_valid;
  assign voxel      = u_bench.dut.u_beam_sequencer.beam_voxel;
  assign fx         = u_bench.dut.u_beam_sequencer.beam_fx;
  assign fy         = u_bench.dut.u_beam_sequencer.beam_fy;
  assign row        = u_bench.dut.u_beam_sequencer.beam_row;
  assign beam       = u_bench.dut.u_beam_sequencer.beam_b;
  assign sample     = u_bench.dut.u_beam_sequencer.beam_sample;
  assign first      = u_bench.dut.u_beam_sequencer.beam_first;
  assign second     = u_bench.dut.u_beam_sequencer.beam_second;
  assign flush      = u_bench.dut.u_beam_sequencer.beam_flush;
  assign tail       = u_bench.dut.u_beam_sequencer.beam_tail;

  // ------------------------------------------------------------------
  // Previous edge
  // ------------------------------------------------------------------

  logic             armed          = 1'b0;
  logic             armed_freeze   = 1'b0;
  logic             armed_issue    = 1'b0;
  logic [7:0][31:0] voxel_before;
  logic [7:0][5:0]  fx_before;
  logic [7:0][5:0]  fy_before;
  logic [7:0][6:0]  row_before;
  logic [7:0][2:0]  beam_before;
  logic [7:0][8:0]  sample_before;
  logic [7:0]       first_before;
  logic [7:0]       second_before;
  logic [7:0]       flush_before;
  logic [7:0]       tail_before;

  int unsigned freeze_cycles = 0;
  int unsigned slot_cycles   = 0;
  int unsigned failures      = 0;
  string       changed;

  // ------------------------------------------------------------------
  // Hold and valid checks
  // ------------------------------------------------------------------

  // Sampled at the rising edge, so every value is the one before that
  // edge's update, and one edge is compared with the next.
  always @(posedge clk) begin
    if (armed) begin
      if (armed_freeze) begin
        freeze_cycles++;
        changed = "";
        if (voxel !== voxel_before)
          changed = {changed, " beam_voxel"};
        if (fx !== fx_before)
          changed = {changed, " beam_fx"};
        if (fy !== fy_before)
          changed = {changed, " beam_fy"};
        if (row !== row_before)
          changed = {changed, " beam_row"};
        if (beam !== beam_before)
          changed = {changed, " beam_b"};
        if (sample !== sample_before)
          changed = {changed, " beam_sample"};
        if ({first, second, flush, tail} !== {first_before, second_before, flush_before, tail_before})
          changed = {changed, " pass flags"};
        if (changed != "") begin
          failures++;
          $display("BENCH FAIL: slot register changed in a freeze at %0t:%s", $time, changed);
          $error("slot register not held in a freeze");
        end
      end else begin
        slot_cycles++;
      end

      if (valid !== {8{armed_issue}}) begin
        failures++;
        $display("BENCH FAIL: beam_valid %b after slot_issue %b at %0t", valid, armed_issue, $time);
        $error("beam_valid does not follow slot_issue");
      end
    end

    armed         <= rst_n;
    armed_issue   <= slot_issue;
    armed_freeze  <= !slot_issue;
    voxel_before  <= voxel;
    fx_before     <= fx;
    fy_before     <= fy;
    row_before    <= row;
    beam_before   <= beam;
    sample_before <= sample;
    first_before  <= first;
    second_before <= second;
    flush_before  <= flush;
    tail_before   <= tail;
  end

  // ------------------------------------------------------------------
  // Partition voxel trip
  // ------------------------------------------------------------------

  // One check per partition, on the partition's own ports and registers
`define VRC_TRIP(P) \
  vrc_voxel_trip_check #(.PARTITION(P)) u_trip``P ( \
    .clk         (u_bench.dut.u_pipe``P.clk), \
    .reset_n     (u_bench.dut.u_pipe``P.reset_n), \
    .scan_en     (u_bench.dut.u_pipe``P.scan_en), \
    .slot_clk    (u_bench.dut.u_pipe``P.slot_clk), \
    .beam_valid  (u_bench.dut.u_pipe``P.beam_valid), \
    .beam_voxel  (u_bench.dut.u_pipe``P.beam_voxel), \
    .beam_fx     (u_bench.dut.u_pipe``P.beam_fx), \
    .beam_fy     (u_bench.dut.u_pipe``P.beam_fy), \
    .slot_valid  (u_bench.dut.u_pipe``P.u_beam_input.slot_valid), \
    .voxel       (u_bench.dut.u_pipe``P.u_beam_input.voxel), \
    .weight_x    (u_bench.dut.u_pipe``P.u_beam_input.weight_x), \
    .weight_y    (u_bench.dut.u_pipe``P.u_beam_input.weight_y), \
    .left_voxel1 (u_bench.dut.u_pipe``P.u_resampler.left_voxel1), \
    .voxel_step  (u_bench.dut.u_pipe``P.u_resampler.voxel_step), \
    .weight_x1   (u_bench.dut.u_pipe``P.u_resampler.weight_x1), \
    .weight_y1   (u_bench.dut.u_pipe``P.u_resampler.weight_y1), \
    .slots       (trip_slots[P]), \
    .holds       (trip_holds[P]), \
    .quiet_edges (trip_quiet[P]), \
    .failures    (trip_failures[P]) \
  );

  int unsigned trip_slots    [8];
  int unsigned trip_holds    [8];
  int unsigned trip_quiet    [8];
  int unsigned trip_failures [8];

  `VRC_TRIP(0)
  `VRC_TRIP(1)
  `VRC_TRIP(2)
  `VRC_TRIP(3)
  `VRC_TRIP(4)
  `VRC_TRIP(5)
  `VRC_TRIP(6)
  `VRC_TRIP(7)
`undef VRC_TRIP

  // ------------------------------------------------------------------
  // Coverage of the check
  // ------------------------------------------------------------------

  final begin
    $display("SLOT HOLD checked %0d freeze and %0d slot cycles", freeze_cycles, slot_cycles);
    if (failures == 0 && (freeze_cycles == 0 || slot_cycles == 0)) begin
      $display("BENCH FAIL: slot hold checked no freeze or no slot");
      $error("slot hold check did not run");
    end
    for (int p = 0; p < 8; p++) begin
      $display("VOXEL TRIP partition %0d checked %0d slot and %0d hold cycles, %0d edges without a slot clock tick",
               p, trip_slots[p], trip_holds[p], trip_quiet[p]);
      if (trip_failures[p] == 0 && (trip_slots[p] == 0 || trip_holds[p] == 0 || trip_quiet[p] == 0)) begin
        $display("BENCH FAIL: voxel trip of partition %0d checked no slot, no hold or no quiet edge", p);
        $error("voxel trip check did not run");
      end
    end
  end

endmodule
