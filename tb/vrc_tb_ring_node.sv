// ------------------------------------------------------------------
// vrc_tb_ring_node.sv     Register ring node model with its own registers
// ------------------------------------------------------------------

module vrc_tb_ring_node (
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic [7:0] reg_in,
  output logic [7:0] reg_out,
  output int         accesses
);

  // ------------------------------------------------------------------
  // Packet format
  // ------------------------------------------------------------------

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  localparam logic [7:0] DONE          = 8'h01;
  localparam logic [7:0] NOT_PERFORMED = 8'h02;

  localparam int PACKET_BYTES = 13;
  localparam int IDLE_RUN     = 13;

  // Every word differs from any register of the block, so an answer shows
  // which node gave it.
  function automatic logic [31:0] reset_word(input int address);
    return {8'h5A, 8'(address), 8'hA5, 8'(~address)};
  endfunction

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  logic [31:0] words [0:255];
  logic [1:0]  reset_stages;
  logic [7:0]  in_byte;
  logic        in_filled;
  logic        synced;
  int          idle_count;
  logic        in_packet;
  int          position;
  logic        addressed;
  logic [1:0]  op;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] answer;
  logic [7:0]  status;

  initial begin
    for (int i = 0; i < 256; i++)
      words[i] = reset_word(i);
    reg_out      = 8'h00;
    accesses     = 0;
    reset_stages = 2'b00;
    in_byte      = 8'h00;
    in_filled    = 1'b0;
    synced       = 1'b0;
    idle_count   = 0;
    in_packet    = 1'b0;
    position     = 0;
    addressed    = 1'b0;
    op           = 2'd0;
    address      = 8'h00;
    write_data   = 32'h0;
    answer       = 32'h0;
    status       = NOT_PERFORMED;
  end

  // ------------------------------------------------------------------
  // Node
  // ------------------------------------------------------------------

  // The reset passes two stages as in the block, so both nodes drop the
  // same bytes around a ring reset. The words keep their values.
  always @(posedge reg_clk) begin
    logic [7:0] out;
    logic       header;

    if (!reset_stages[1]) begin
      in_byte    = 8'h00;
      in_filled  = 1'b0;
      synced     = 1'b0;
      idle_count = 0;
      in_packet  = 1'b0;
      reg_out   <= 8'h00;
    end else begin
      header = synced && !in_packet && in_byte[7];
      out    = in_byte;

      // idle run after a reset
      if (!synced && in_filled) begin
        idle_count = in_byte[7] ? 0 : idle_count + 1;
        synced     = idle_count == IDLE_RUN;
      end

      // hops less one, 0 wrapping to 31
      if (header) begin
        in_packet = 1'b1;
        position  = 0;
        addressed = in_byte[4:0] == 5'd0;
        op        = in_byte[6:5];
        out       = {in_byte[7:5], in_byte[4:0] - 5'd1};
      end else if (in_packet) begin
        position++;
        if (position == 1)
          address = in_byte;
        if (position >= 2 && position <= 5)
          write_data[8 * (position - 2) +: 8] = in_byte;
        if (addressed && position == 5)
          perform();
        if (addressed && position >= 8 && position <= 11)
          out = answer[8 * (position - 8) +: 8];
        if (addressed && position == 12)
          out = status;
        if (position == PACKET_BYTES - 1)
          in_packet = 1'b0;
      end

      reg_out  <= out;
      in_byte   = reg_in;
      in_filled = 1'b1;
    end

    reset_stages = {reset_stages[0], reg_rst_n};
  end

  // Access at byte 5, reads and writes always done
  task automatic perform();
    answer = 32'h0;
    status = DONE;
    case (op)
      OP_READ:  answer = words[address];
      OP_WRITE: words[address] = write_data;
      default:  status = NOT_PERFORMED;
    endcase
    if (status == DONE)
      accesses++;
  endtask

endmodule
