// ------------------------------------------------------------------
// vrc_ring_node.sv        Register ring node on reg_clk
// ------------------------------------------------------------------

module vrc_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  reg_in,
  output logic [7:0]  reg_out,

  // Crossing to the register file
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_alive
);

  localparam logic [1:0] OPERATION_READ       = 2'd1;
  localparam logic [1:0] OPERATION_WRITE      = 2'd2;
  localparam logic [1:0] STATUS_DONE          = 2'd1;
  localparam logic [1:0] STATUS_NOT_PERFORMED = 2'd2;
  localparam logic [1:0] STATUS_TIMED_OUT     = 2'd3;

  // ------------------------------------------------------------------
  // Crossing synchronizers
  // ------------------------------------------------------------------

  logic acknowledge_seen;
  logic alive_seen;

  vrc_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  vrc_sync u_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_alive),
    .sync_out (alive_seen)
  );

  // ------------------------------------------------------------------
  // Input register and resynchronization
  // ------------------------------------------------------------------

  // in_filled marks that in_byte holds a byte from the ring and not its
  // reset value, so the thirteen idle bytes are all real ones.
  logic [7:0] in_byte;
  logic       in_filled;
  logic       synced;
  logic [3:0] idle_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_byte   <= '0;
      in_filled <= 1'b0;
      synced    <= 1'b0;
      idle_run  <= '0;
    end else begin
      in_byte   <= reg_in;
      in_filled <= 1'b1;
      if (in_filled & ~synced) begin
        if (in_byte[7]) begin
          idle_run <= '0;
        end else if (idle_run == 4'd12) begin
          synced <= 1'b1;
        end else begin
          idle_run <= idle_run + 4'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Packet position
  // ------------------------------------------------------------------

  // position is the index of the byte now in in_byte, 1 to 12 in a body
  logic       is_header;
  logic       packet_active;
  logic [3:0] position;
  logic       addressed;
  logic [1:0] operation;

  assign is_header = synced & ~packet_active & in_byte[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      position      <= '0;
      addressed     <= 1'b0;
      operation     <= '0;
    end else if (is_header) begin
      packet_active <= 1'b1;
      position      <= 4'd1;
      addressed     <= (in_byte[4:0] == 5'd0);
      operation     <= in_byte[6:5];
    end else if (packet_active) begin
      packet_active <= (position != 4'd12);
      position      <= position + 4'd1;
    end
  end

  // ------------------------------------------------------------------
  // Access
  // ------------------------------------------------------------------

  // The request rises on the edge that registers byte 5, which is taken
  // from reg_in directly. The acknowledge must be seen by the time byte 8
  // is in in_byte, which leaves the core two reg_clk cycles.
  logic        access_byte;
  logic        performable;
  logic        acknowledged;
  logic [1:0]  status;
  logic [31:0] answer_data;

  assign access_byte  = packet_active & addressed;
  assign performable  = ((operation == OPERATION_READ) | (operation == OPERATION_WRITE)) & alive_seen & ~request & ~acknowledge_seen;
  assign acknowledged = request & acknowledge_seen;

  always_ff @(posedge clk) begin
    if (access_byte) begin
      case (position)
        4'd1: request_address          <= in_byte;
        4'd2: request_write_data[7:0]   <= in_byte;
        4'd3: request_write_data[15:8]  <= in_byte;
        4'd4: request_write_data[23:16] <= in_byte;
        default: begin
        end
      endcase
      if (position == 4'd4) begin
        request_write_data[31:24] <= reg_in;
        request_write             <= (operation == OPERATION_WRITE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request     <= 1'b0;
      status      <= STATUS_NOT_PERFORMED;
      answer_data <= '0;
    end else if (is_header) begin
      status      <= STATUS_NOT_PERFORMED;
      answer_data <= '0;
    end else if (acknowledged) begin
      request     <= 1'b0;
      status      <= STATUS_DONE;
      answer_data <= request_write ? 32'd0 : read_data;
    end else if (access_byte & (position == 4'd4) & performable) begin
      request <= 1'b1;
    end else if (access_byte & (position == 4'd8) & request) begin
      request <= 1'b0;
      status  <= STATUS_TIMED_OUT;
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  logic [31:0] answer;
  logic [7:0]  out_next;

  always_comb begin
    if (acknowledged) begin
      answer = request_write ? 32'd0 : read_data;
    end else begin
      answer = answer_data;
    end

    // Every node decrements the hop count of each header it passes on,
    // 0 wrapping to 31, so that no later node of a ring of up to 32
    // nodes sees a count of zero for a packet that one node has taken.
    out_next = in_byte;
    if (is_header) begin
      out_next = {in_byte[7:5], in_byte[4:0] - 5'd1};
    end
    if (access_byte) begin
      case (position)
        4'd8:    out_next = answer[7:0];
        4'd9:    out_next = answer[15:8];
        4'd10:   out_next = answer[23:16];
        4'd11:   out_next = answer[31:24];
        4'd12:   out_next = {6'd0, status};
        default: out_next = in_byte;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_out <= '0;
    end else begin
      reg_out <= out_next;
    end
  end

endmodule
