// ------------------------------------------------------------------
// vrc_tb_ring_master.sv   Register ring master and byte checker
// ------------------------------------------------------------------

module vrc_tb_ring_master (
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  real        drive_delay_ns,
  input  int         nodes,
  output logic [7:0] reg_in,
  input  logic [7:0] reg_out,
  output int         accesses,
  output int         errors
);

  // ------------------------------------------------------------------
  // Byte expectations
  // ------------------------------------------------------------------

  localparam int UNCHECKED = 0;
  localparam int SAME      = 1;
  localparam int FEWER     = 2;
  localparam int ANSWER    = 3;
  localparam int RESYNC    = 4;

  localparam int SHOWN = 8;

  // Each node registers its input and drives its output from a register,
  // so a byte driven in cycle c is back in cycle c + 2 per node.
  localparam int NODE_LATENCY = 2;

  // The node's reset synchronizer holds it in reset for two cycles after
  // reg_rst_n rises, so those bytes are lost. The next two may meet one
  // more register stage, so each is taken as forwarded or lost (zero).
  localparam int LOST_CYCLES    = 2;
  localparam int RELEASE_CYCLES = 4;

  logic [7:0] queued_value [$];
  int         queued_kind  [$];
  int         pushed;
  int         popped;
  int         cycle;
  int         received_cycle;
  int         release_cycle;
  logic       reset_seen;

  logic [7:0] sent_value [int];
  int         sent_kind  [int];
  int         sent_cycle [int];
  logic [7:0] returned   [int];

  initial begin
    reg_in         = 8'h00;
    accesses       = 0;
    errors         = 0;
    pushed         = 0;
    popped         = 0;
    cycle          = 0;
    received_cycle = 0;
    release_cycle  = -100;
    reset_seen     = 1'b1;
  end

  function automatic logic [7:0] idle_byte(input int at);
    return 8'((at * 37 + 11) % 128);
  endfunction

  function automatic int latency();
    return NODE_LATENCY * nodes;
  endfunction

  // ------------------------------------------------------------------
  // Sending
  // ------------------------------------------------------------------

  task automatic push(input logic [7:0] value, input int kind);
    queued_value.push_back(value);
    queued_kind.push_back(kind);
    pushed++;
  endtask

  always begin
    logic [7:0] value;
    int         kind;

    @(posedge reg_clk);
    #(drive_delay_ns);
    cycle++;
    if (queued_value.size() > 0) begin
      value = queued_value.pop_front();
      kind  = queued_kind.pop_front();
      sent_cycle[popped] = cycle;
      popped++;
    end else begin
      value = idle_byte(cycle);
      kind  = SAME;
    end

    if (!reg_rst_n) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      reset_seen    = 1'b0;
      release_cycle = cycle;
    end
    if (!reg_rst_n || cycle - release_cycle < LOST_CYCLES)
      kind = UNCHECKED;
    else if (cycle - release_cycle < RELEASE_CYCLES)
      kind = RESYNC;

    reg_in            = value;
    sent_value[cycle] = value;
    sent_kind[cycle]  = kind;
  end

  // ------------------------------------------------------------------
  // Receiving
  // ------------------------------------------------------------------

  always @(negedge reg_clk) begin
    logic [7:0] sent;
    logic [7:0] wanted;
    int         kind;
    logic       wrong;
    int         lag;

    lag             = latency();
    returned[cycle] = reg_out;
    received_cycle  = cycle;
    if (sent_kind.exists(cycle - lag)) begin
      sent   = sent_value[cycle - lag];
      kind   = sent_kind[cycle - lag];
      wanted = kind == FEWER ? {sent[7:5], sent[4:0] - 5'(nodes)} : sent;
      wrong  = 1'b0;
      if (kind == SAME || kind == FEWER)
        wrong = reg_out != wanted;
      if (kind == RESYNC)
        wrong = reg_out != wanted && reg_out != 8'h00;
      if (wrong) begin
        if (errors < SHOWN)
          $display("error: reg_out in ring cycle %0d is %02h, expected %02h (bytes sent %0d, %0d and %0d cycles before: %02h %02h %02h)",
                   cycle, reg_out, wanted, lag - 1, lag, lag + 1,
                   sent_value.exists(cycle - lag + 1) ? sent_value[cycle - lag + 1] : 8'h00, sent,
                   sent_value.exists(cycle - lag - 1) ? sent_value[cycle - lag - 1] : 8'h00);
        errors++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Accesses
  // ------------------------------------------------------------------

  // Answer to a pushed byte
  task automatic wait_returned(input int number);
    forever begin
      @(negedge reg_clk);
      #(drive_delay_ns / 4.0);
      if (popped > number && received_cycle >= sent_cycle[number] + latency())
        break;
    end
  endtask

  function automatic logic [7:0] answer(input int number);
    return returned[sent_cycle[number] + latency()];
  endfunction

  // One packet and the idle byte behind it. Every node decrements the hop
  // count, the addressed one included, so the header comes back with hops
  // less the number of nodes, wrapping. A packet for a node of the ring
  // comes back with bytes 8 to 12 answered, any other unchanged.
  task automatic send_access(input logic [1:0] op, input logic [4:0] hops, input logic [7:0] address,
                             input logic [31:0] write_data, output int first);
    logic [7:0] packet [13];
    logic       taken;

    packet = '{{1'b1, op, hops}, address, write_data[7:0], write_data[15:8], write_data[23:16],
               write_data[31:24], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    taken  = int'(hops) < nodes;
    first  = pushed;
    for (int i = 0; i < 13; i++) begin
      if (i == 0)
        push(packet[i], FEWER);
      else
        push(packet[i], taken && i >= 8 ? ANSWER : SAME);
    end
    push(8'h00, SAME);
  endtask

  task automatic collect(input int first, output logic [31:0] read_data, output logic [7:0] status);
    wait_returned(first + 12);
    read_data = {answer(first + 11), answer(first + 10), answer(first + 9), answer(first + 8)};
    status    = answer(first + 12);
    accesses++;
  endtask

  task automatic access(input logic [1:0] op, input logic [4:0] hops, input logic [7:0] address,
                        input logic [31:0] write_data, output logic [31:0] read_data,
                        output logic [7:0] status);
    int first;
    send_access(op, hops, address, write_data, first);
    collect(first, read_data, status);
  endtask

  // Packet for a node beyond the ring's last
  task automatic forward(input logic [7:0] packet [13]);
    int first;
    first = pushed;
    for (int i = 0; i < 13; i++)
      push(packet[i], i == 0 ? FEWER : SAME);
    push(8'h00, SAME);
    wait_returned(first + 12);
    accesses++;
  endtask

  // Raw bytes, forwarded unchanged
  task automatic send_unchanged(input logic [7:0] bytes []);
    foreach (bytes[i])
      push(bytes[i], SAME);
  endtask

  // Pushed byte on reg_in
  task automatic wait_sent(input int number);
    while (popped <= number) begin
      @(posedge reg_clk);
      #(drive_delay_ns * 1.25);
    end
  endtask

  function automatic logic queue_empty();
    return queued_value.size() == 0;
  endfunction

endmodule
