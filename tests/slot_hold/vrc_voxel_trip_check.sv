// ------------------------------------------------------------------
// vrc_voxel_trip_check.sv Partition's two stages of the voxel trip
// ------------------------------------------------------------------

// The voxel trip takes five cycles from the accepted beat to the
// resampler (Theremin-VRC Budgets, section 6). The top's
// assertion covers the first three, up to the slot register. This check
// covers the partition's two: the input register loads the slot one
// cycle after the partition's beam port carries it, and the
// resampler's first stage loads it one cycle later, on the slot clock,
// and holds in every cycle without a slot. Since the input register
// holds the last slot through a freeze, a stage that loads again there
// loads equal values; the slot clock itself is therefore checked too:
// it ticks at an edge exactly when the gate's enable, a slot in the
// input register, the partition's reset or scan, stood before it.
module vrc_voxel_trip_check #(
  parameter int PARTITION = 0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              slot_clk,
  // Partition ports, driven by the top's slot register
  input  logic              beam_valid,
  input  logic [31:0]       beam_voxel,
  input  logic [5:0]        beam_fx,
  input  logic [5:0]        beam_fy,
  // Partition input register
  input  logic              slot_valid,
  input  logic [31:0]       voxel,
  input  logic [5:0]        weight_x,
  input  logic [5:0]        weight_y,
  // Resampler, stage 1
  input  logic [15:0]       left_voxel1,
  input  logic signed [16:0] voxel_step,
  input  logic [5:0]        weight_x1,
  input  logic [5:0]        weight_y1,
  output int unsigned       slots,
  output int unsigned       holds,
  output int unsigned       quiet_edges,
  output int unsigned       failures
);

  // Values before the previous edge's update
  logic               armed = 1'b0;
  logic               beam_valid_before;
  logic [31:0]        beam_voxel_before;
  logic [5:0]         beam_fx_before;
  logic [5:0]         beam_fy_before;
  logic               slot_valid_before;
  logic [31:0]        voxel_before;
  logic [5:0]         weight_x_before;
  logic [5:0]         weight_y_before;
  logic [15:0]        left_voxel1_before;
  logic signed [16:0] voxel_step_before;
  logic [5:0]         weight_x1_before;
  logic [5:0]         weight_y1_before;

  logic signed [16:0] step_expected;
  string              wrong;

  initial begin
    slots       = 0;
    holds       = 0;
    quiet_edges = 0;
    failures    = 0;
  end

  // ------------------------------------------------------------------
  // Slot clock ticks
  // ------------------------------------------------------------------

  // The gate passes the edge when its enable stood before it. A tick is
  // noted at the slot clock's edge and judged at the next falling edge
  // of the core clock, against the values sampled at the rising one.
  logic slot_ticked  = 1'b0;
  logic tick_armed   = 1'b0;
  logic tick_enable;

  always @(posedge slot_clk) begin
    slot_ticked = 1'b1;
  end

  always @(posedge clk) begin
    tick_enable = slot_valid || !reset_n || scan_en;
  end

  always @(negedge clk) begin
    if (tick_armed) begin
      if (!tick_enable)
        quiet_edges++;
      if (slot_ticked !== tick_enable) begin
        failures++;
        if (slot_ticked)
          $display("BENCH FAIL: slot clock of partition %0d ticked without its enable at the edge before %0t",
                   PARTITION, $time);
        else
          $display("BENCH FAIL: slot clock of partition %0d did not tick on its enable at the edge before %0t",
                   PARTITION, $time);
        $error("slot clock broken");
      end
    end
    tick_armed  = 1'b1;
    slot_ticked = 1'b0;
  end

  assign step_expected = signed'({1'b0, voxel_before[31:16]}) - signed'({1'b0, voxel_before[15:0]});

  // Sampled at the rising edge, so each value is the one before that
  // edge's update, and the edge before is compared with this one.
  always @(posedge clk) begin
    if (armed) begin
      wrong = "";

      // Cycle 4: the input register takes the slot from the ports.
      if (slot_valid !== beam_valid_before)
        wrong = {wrong, " slot_valid"};
      if (beam_valid_before && voxel !== beam_voxel_before)
        wrong = {wrong, " voxel"};
      if (beam_valid_before && weight_x !== beam_fx_before)
        wrong = {wrong, " weight_x"};
      if (beam_valid_before && weight_y !== beam_fy_before)
        wrong = {wrong, " weight_y"};

      // Cycle 5: the resampler's first stage loads on a slot and
      // holds without one.
      if (slot_valid_before) begin
        slots++;
        if (left_voxel1 !== voxel_before[15:0])
          wrong = {wrong, " left_voxel1"};
        if (voxel_step !== step_expected)
          wrong = {wrong, " voxel_step"};
        if (weight_x1 !== weight_x_before)
          wrong = {wrong, " weight_x1"};
        if (weight_y1 !== weight_y_before)
          wrong = {wrong, " weight_y1"};
      end else begin
        holds++;
        if ({left_voxel1, voxel_step, weight_x1, weight_y1}
            !== {left_voxel1_before, voxel_step_before, weight_x1_before, weight_y1_before})
          wrong = {wrong, " resampler loaded without a slot"};
      end

      if (wrong != "") begin
        failures++;
        $display("BENCH FAIL: voxel trip of partition %0d at %0t:%s", PARTITION, $time, wrong);
        $error("voxel trip broken");
      end
    end

    // Checked only while the partition's reset, taken with the slot
    // clock's gate open in reset, has ended and scan is off.
    armed              <= reset_n && !scan_en;
    beam_valid_before  <= beam_valid;
    beam_voxel_before  <= beam_voxel;
    beam_fx_before     <= beam_fx;
    beam_fy_before     <= beam_fy;
    slot_valid_before  <= slot_valid;
    voxel_before       <= voxel;
    weight_x_before    <= weight_x;
    weight_y_before    <= weight_y;
    left_voxel1_before <= left_voxel1;
    voxel_step_before  <= voxel_step;
    weight_x1_before   <= weight_x1;
    weight_y1_before   <= weight_y1;
  end

endmodule
