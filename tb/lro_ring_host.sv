`timescale 1ns/1ps

module lro_ring_host (
  input  logic        clk,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  import lro_tb_pkg::*;
  import lro_scoreboard_pkg::*;

  logic [15:0] frame [4];
  int flits = 0;
  bit frame_ready = 0;
  logic [15:0] answer [4];
  bit expecting = 0;
  int ring_reset_cycles = 0;
  int tag = 0;
  realtime mark_time = 0;
  bit main_done = 0;
  int served = 0;
  bit trace = 0;

  initial begin
    in_valid = 0;
    in_data = 0;
  end

  task automatic idle_cycle();
    in_valid = 0;
    in_data = $urandom;
    @(negedge clk);
  endtask

  task automatic send_flit(logic [15:0] flit);
    in_valid = 1;
    in_data = flit;
    @(negedge clk);
  endtask

  task automatic send_frame(logic [15:0] first, logic [15:0] second, logic [31:0] data);
    send_flit(first);
    send_flit(second);
    send_flit(data[31:16]);
    send_flit(data[15:0]);
    in_valid = 0;
    in_data = $urandom;
  endtask

  function automatic string describe(int node, int address);
    return $sformatf("ring access to node %0d address %h", node, address);
  endfunction

  // one request and its response
  task automatic access(logic [127:0] op);
    int kind;
    int node;
    int address;
    int options;
    bit write;
    logic [31:0] data;
    logic [15:0] first;
    logic [15:0] second;
    logic [31:0] value;
    realtime sent;
    kind = int'(op[127:120]);
    node = int'(op[119:112]);
    address = int'(op[111:104]);
    options = int'(op[103:96]);
    write = kind != OP_RD;
    data = kind == OP_WR ? op[31:0] : kind == OP_RING_RESET_WR ? op[95:64] :
           kind == OP_RESET_WR ? op[63:32] : 32'h0;
    tag = (tag + 1) & 255;
    first = {1'b1, write, 4'(node), 10'h0};
    second = {8'(tag), 8'(address)};
    if (write) board.ring_write(node, address, data);

    if (kind == OP_RING_RESET_WR) begin
      ring_reset_access(op, first, second, data);
      return;
    end
    if (kind == OP_RESET_WR) begin
      reset_access(op, node, address, first, second, data);
      return;
    end

    frame_ready = 0;
    expecting = 1;
    send_frame(first, second, data);
    sent = $realtime;
    // a write of 1 to CTRL reaches the node while it is busy with this access, and is
    // discarded without a response (Starfruit-LRO interface, Where requests meet)
    if (options & RING_BUSY) begin
      idle_cycle();
      tag = (tag + 1) & 255;
      send_frame({1'b1, 1'b1, 4'(node), 10'h0}, {8'(tag), 8'h01}, 32'h1);
    end
    while (!frame_ready) begin
      if ($realtime - sent > 20000.0) begin
        fail($sformatf("%s: no response", describe(node, address)));
        return;
      end
      idle_cycle();
    end
    frame_ready = 0;
    expecting = 0;

    if (options & RING_RAW_HOPS) begin
      if (answer[0] != {1'b1, write, 4'(node - 9), 10'h0} || answer[1] != second
          || {answer[2], answer[3]} != data)
        fail($sformatf("request with %0d hops came back as %h %h %h %h", node, answer[0],
                       answer[1], answer[2], answer[3]));
      idle_cycle();
      return;
    end
    if (answer[0] != {1'b0, write, 4'hF, 9'h0, 1'(options & RING_ERROR)} || answer[1] != second)
      fail($sformatf("%s: response %h %h, expected error bit %0d", describe(node, address),
                     answer[0], answer[1], options & RING_ERROR));
    value = {answer[2], answer[3]};
    if (write) begin
      if (value != data)
        fail($sformatf("%s: write response carries %h, not %h", describe(node, address), value,
                       data));
      if (node >= 1 && node <= 8 && address == 4) board.command_done(node - 1, data);
    end
    else if (!read_matches(value, op[95:64], op[63:32], op[31:0], options))
      fail($sformatf("%s: read %h, expected %h..%h mask %h", describe(node, address), value,
                     op[95:64], op[63:32], op[31:0]));
    idle_cycle();
  endtask

  function automatic bit read_matches(logic [31:0] value, logic [31:0] low, logic [31:0] high,
                                      logic [31:0] mask, int options);
    if (options & RING_EITHER) return (value & mask) == (low & mask) || (value & mask) == (high & mask);
    if (low == high) return (value & mask) == (low & mask);
    return value >= low && value <= high;
  endfunction

  // the ring reset starts a number of ring cycles after the first flit
  task automatic ring_reset_access(logic [127:0] op, logic [15:0] first, logic [15:0] second,
                                   logic [31:0] data);
    int delay;
    real length_ns;
    realtime asserted;
    delay = int'(op[63:32]);
    length_ns = real'(op[31:0]) / 1000.0;
    if (trace)
      $display("%0.3f ns ring reset %0d ring cycles after the first flit of %h %h", $realtime,
               delay, first, second);
    frame_ready = 0;
    expecting = 1;
    for (int count = 0; count < delay || count < 4; count++) begin
      if (count == delay) hold_reset(LINE_RING, 1);
      if (count < 4) send_flit(count == 0 ? first : count == 1 ? second :
                               count == 2 ? data[31:16] : data[15:0]);
      else idle_cycle();
    end
    if (!in_reset(LINE_RING)) hold_reset(LINE_RING, 1);
    expecting = 0;
    in_valid = 0;
    asserted = $realtime;
    while ($realtime - asserted < length_ns) idle_cycle();
    hold_reset(LINE_RING, 0);
    frame_ready = 0;
  endtask

  // The reset lines in the mask are pulsed from a time in picoseconds after the first flit,
  // so that a sweep can start them in every cycle of the access's handshake. The write may
  // or may not take effect. Unless the ring is reset before it leaves, the response must
  // come. The next access starts in the first ring cycle after the release.
  task automatic reset_access(logic [127:0] op, int node, int address, logic [15:0] first,
                              logic [15:0] second, logic [31:0] data);
    int mask;
    real length_ns;
    real delay_ns;
    realtime start;
    realtime released;
    mask = int'(op[103:94]);
    length_ns = real'(op[93:80]);
    delay_ns = real'(op[31:0]) / 1000.0;
    start = $realtime;
    released = start + delay_ns + length_ns;
    if (trace)
      $display("%0.3f ns reset %b %0.3f ns after the first flit of %h %h", $realtime, mask,
               delay_ns, first, second);
    pulse_reset(mask, delay_ns, length_ns);
    frame_ready = 0;
    expecting = 1;
    send_frame(first, second, data);
    while (!frame_ready && !(mask[LINE_RING] && $realtime > released)) begin
      if ($realtime - start > 20000.0) begin
        fail($sformatf("%s: no response after a reset %0.3f ns into it", describe(node, address),
                       delay_ns));
        return;
      end
      idle_cycle();
    end
    if (frame_ready) begin
      if (answer[0] != {1'b0, 1'b1, 4'hF, 10'h0} || answer[1] != second
          || {answer[2], answer[3]} != data)
        fail($sformatf("%s: response %h %h %h %h after a reset %0.3f ns into it",
                       describe(node, address), answer[0], answer[1], answer[2], answer[3],
                       delay_ns));
      if (node >= 1 && node <= 8 && address == 4) board.command_done(node - 1, data);
    end
    while ($realtime <= released) idle_cycle();
    expecting = 0;
    frame_ready = 0;
  endtask

  task automatic serve_ports();
    for (int port = 0; port < PORTS; port++)
      if (ring_request[port]) begin
        access(ring_op[port]);
        ring_request[port] = 0;
        ring_done[port] = 1;
        served++;
      end
  endtask

  // waits of the host script let the ports' requests through
  task automatic wait_cycle();
    bit any;
    any = 0;
    for (int port = 0; port < PORTS; port++) any |= ring_request[port];
    if (any) serve_ports();
    else idle_cycle();
  endtask

  task automatic reset_op(logic [127:0] op);
    int mask;
    real length_ns;
    realtime asserted;
    mask = int'(op[119:108]);
    length_ns = real'(op[95:64]) / 1000.0;
    if (op[103:96] == 0) begin
      pulse_reset(mask, real'(op[63:32]) / 1000.0, length_ns);
      return;
    end
    for (int line = 0; line < LINES; line++)
      if (mask[line]) hold_reset(line, 1);
    asserted = $realtime;
    while ($realtime - asserted < length_ns) idle_cycle();
    for (int line = 0; line < LINES; line++)
      if (mask[line]) hold_reset(line, 0);
  endtask

  task automatic run_script();
    int line;
    logic [127:0] op;
    line = script_start(MAIN);
    forever begin
      op = case_memory[line];
      line++;
      case (int'(op[127:120]))
        OP_END: break;
        OP_WAIT: repeat (op[31:0]) wait_cycle();
        OP_WAIT_NS: begin
          realtime start;
          start = $realtime;
          while ($realtime - start < real'(op[31:0])) wait_cycle();
        end
        OP_WAIT_CPL: begin
          int target;
          target = int'(op[119:112]);
          while (completions[target] < int'(op[95:64])) wait_cycle();
        end
        OP_FLAG_SET: flags[op[7:0]] = 1;
        OP_FLAG_WAIT: while (!flags[op[7:0]]) wait_cycle();
        OP_WR, OP_RD, OP_RING_RESET_WR, OP_RESET_WR: begin
          serve_ports();
          access(op);
        end
        OP_RESET: reset_op(op);
        OP_MARK: mark_time = $realtime;
        default: fail($sformatf("host script: unknown operation %h", op));
      endcase
    end
    while (scripts_done < PORTS) wait_cycle();
    main_done = 1;
    forever wait_cycle();
  endtask

  initial begin
    trace = $test$plusargs("trace");
    wait (started);
    @(negedge clk);
    run_script();
  end

  // responses, and a ring that must stay quiet otherwise
  always @(negedge clk) begin
    if (trace && (out_valid || in_valid || in_reset(LINE_RING)))
      $display("%0.3f ns ring in %0d %h out %0d %h reset %0d", $realtime, in_valid, in_data,
               out_valid, out_data, in_reset(LINE_RING));
    if (in_reset(LINE_RING)) begin
      ring_reset_cycles++;
      flits = 0;
      // idle from the second ring cycle after the reset falls (Starfruit-LRO interface,
      // Clocks and resets); the count starts at the first falling edge at or after the fall
      if (started && ring_reset_cycles > 2 && out_valid)
        fail($sformatf("ring_out_valid high %0d ring cycles into a ring reset", ring_reset_cycles));
    end
    else begin
      ring_reset_cycles = 0;
      if (started && out_valid) begin
        frame[flits] = out_data;
        flits++;
        if (flits == 4) begin
          flits = 0;
          if (!expecting)
            fail($sformatf("unexpected ring frame %h %h %h %h", frame[0], frame[1], frame[2],
                           out_data));
          answer = frame;
          frame_ready = 1;
        end
      end
      else if (started && flits != 0) begin
        fail($sformatf("ring frame of %0d flits: %h", flits, frame[0]));
        flits = 0;
      end
    end
  end

endmodule
