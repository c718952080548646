// ------------------------------------------------------------------
// vrc_register_file.sv    Configuration registers in the core domain
// ------------------------------------------------------------------

module vrc_register_file (
  input  logic            clk,
  input  logic            rst_n,

  // Crossing from the ring node
  input  logic            request,
  input  logic            request_write,
  input  logic [7:0]      request_address,
  input  logic [31:0]     request_write_data,
  output logic            acknowledge,
  output logic [31:0]     read_data,
  output logic            core_alive,

  // Frame
  input  logic            frame_busy,
  output logic            frame_start,

  // Frame configuration
  output logic [8:0]      last_slice,
  output logic [2:0]      tiles_x_minus_one,
  output logic [2:0]      tiles_y_minus_one,
  output logic [7:0]      shear_x,
  output logic [7:0]      shear_y,
  output logic [15:0]     z0,
  output logic [15:0]     zscale,

  // Partition configuration, one copy per partition row
  output logic [1:0][23:0] cfg_light,
  output logic [1:0][23:0] cfg_half,
  output logic [1:0][23:0] cfg_shade,
  output logic [1:0][12:0] cfg_term_threshold,
  output logic [1:0]       cfg_table_we,
  output logic [1:0][7:0]  cfg_table_addr,
  output logic [1:0][31:0] cfg_table_data
);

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

  // ------------------------------------------------------------------
  // Request and acknowledge
  // ------------------------------------------------------------------

  logic       request_seen;
  logic [1:0] settle;
  logic       armed;
  logic       take;

  vrc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // A request is taken only after it was seen low with the synchronizer
  // settled, so a request that stands across the release of a core reset
  // is never performed a second time.
  assign take = armed & request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle      <= '0;
      armed       <= 1'b0;
      acknowledge <= 1'b0;
      core_alive  <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      if (!settle[1]) begin
        settle <= settle + 2'd1;
      end
      if (take) begin
        armed       <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        armed       <= settle[1] & ~acknowledge;
        acknowledge <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Access decode
  // ------------------------------------------------------------------

  logic write_access;
  logic read_access;
  logic write_allowed;
  logic start_request;
  logic held_write;
  logic table_write;

  assign write_access  = take & request_write;
  assign read_access   = take & ~request_write;
  assign write_allowed = write_access & ~frame_busy;
  assign start_request = (request_address == ADDRESS_CONTROL) & request_write_data[0];
  assign table_write   = write_allowed & (request_address == ADDRESS_TABLE_DATA);

  // Writes that a running frame does not take
  always_comb begin
    case (request_address)
      ADDRESS_CONTROL:     held_write = request_write_data[0];
      ADDRESS_VOLUME:      held_write = 1'b1;
      ADDRESS_SHEAR:       held_write = 1'b1;
      ADDRESS_DEPTH:       held_write = 1'b1;
      ADDRESS_LIGHT:       held_write = 1'b1;
      ADDRESS_HALF:        held_write = 1'b1;
      ADDRESS_SHADE:       held_write = 1'b1;
      ADDRESS_TERM:        held_write = 1'b1;
      ADDRESS_TABLE_INDEX: held_write = 1'b1;
      ADDRESS_TABLE_DATA:  held_write = 1'b1;
      default:             held_write = 1'b0;
    endcase
  end

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  logic       dropped;
  logic [7:0] table_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start       <= 1'b0;
      dropped           <= 1'b0;
      last_slice        <= 9'h1FF;
      tiles_x_minus_one <= 3'd7;
      tiles_y_minus_one <= 3'd7;
      shear_x           <= '0;
      shear_y           <= '0;
      z0                <= '0;
      zscale            <= 16'h0100;
      table_index       <= '0;
    end else begin
      frame_start <= write_allowed & start_request;

      if (write_access & frame_busy & held_write) begin
        dropped <= 1'b1;
      end else if (write_access & (request_address == ADDRESS_STATUS) & request_write_data[1]) begin
        dropped <= 1'b0;
      end

      if (write_allowed) begin
        case (request_address)
          ADDRESS_VOLUME: begin
            last_slice        <= request_write_data[8:0];
            tiles_x_minus_one <= request_write_data[18:16];
            tiles_y_minus_one <= request_write_data[22:20];
          end
          ADDRESS_SHEAR: begin
            shear_x <= request_write_data[7:0];
            shear_y <= request_write_data[15:8];
          end
          ADDRESS_DEPTH: begin
            z0     <= request_write_data[15:0];
            zscale <= request_write_data[31:16];
          end
          ADDRESS_TABLE_INDEX: begin
            table_index <= request_write_data[7:0];
          end
          ADDRESS_TABLE_DATA: begin
            table_index <= table_index + 8'd1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Partition registers, one copy per partition row, kept apart in
  // synthesis. Row 0 answers reads.
  for (genvar r = 0; r < 2; r++) begin : gen_row

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_light[r]          <= 24'h7F_0000;
        cfg_half[r]           <= 24'h7F_0000;
        cfg_shade[r]          <= 24'h40_C040;
        cfg_term_threshold[r] <= '0;
        cfg_table_we[r]       <= 1'b0;
        cfg_table_addr[r]     <= '0;
        cfg_table_data[r]     <= '0;
      end else begin
        if (write_allowed & (request_address == ADDRESS_LIGHT)) begin
          cfg_light[r] <= request_write_data[23:0];
        end
        if (write_allowed & (request_address == ADDRESS_HALF)) begin
          cfg_half[r] <= request_write_data[23:0];
        end
        if (write_allowed & (request_address == ADDRESS_SHADE)) begin
          cfg_shade[r] <= request_write_data[23:0];
        end
        if (write_allowed & (request_address == ADDRESS_TERM)) begin
          cfg_term_threshold[r] <= request_write_data[12:0];
        end
        cfg_table_we[r] <= table_write;
        if (table_write) begin
          cfg_table_addr[r] <= table_index;
          cfg_table_data[r] <= request_write_data;
        end
      end
    end

  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  // Held from the access until the next one, so it is stable while the
  // acknowledge stands. It has no reset: the ring node reads it only
  // under the acknowledge, which its synchronizer may still show for two
  // reg_clk cycles after a core reset has cleared the acknowledge, so a
  // read taken before the reset still answers with its value.
  logic [31:0] register_value;

  always_comb begin
    case (request_address)
      ADDRESS_STATUS:      register_value = {30'd0, dropped, frame_busy};
      ADDRESS_VOLUME:      register_value = {9'd0, tiles_y_minus_one, 1'b0, tiles_x_minus_one, 7'd0, last_slice};
      ADDRESS_SHEAR:       register_value = {16'd0, shear_y, shear_x};
      ADDRESS_DEPTH:       register_value = {zscale, z0};
      ADDRESS_LIGHT:       register_value = {8'd0, cfg_light[0]};
      ADDRESS_HALF:        register_value = {8'd0, cfg_half[0]};
      ADDRESS_SHADE:       register_value = {8'd0, cfg_shade[0]};
      ADDRESS_TERM:        register_value = {19'd0, cfg_term_threshold[0]};
      ADDRESS_TABLE_INDEX: register_value = {24'd0, table_index};
      default:             register_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_access) begin
      read_data <= register_value;
    end
  end

endmodule
