`timescale 1ns/1ps

module lro_mac #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         port_a_clk,
  input  logic         port_b_clk,
  output logic         tvalid,
  input  logic         tready,
  output logic [127:0] tdata,
  output logic [15:0]  tkeep,
  output logic         tlast,
  output logic [46:0]  tuser
);

  import lro_tb_pkg::*;
  import lro_scoreboard_pkg::*;

  longint cycle = 0;
  logic ready_seen = 0;
  bit accepted = 0;

  int pace_slot = 0;
  int pace_count = 0;
  longint pace_origin = 0;
  longint pace_end = 0;
  int pace_beats = 0;

  int run = 0;
  int longest_run = 0;
  bit burst_counting = 0;
  int burst_beats = 0;

  realtime last_edge = 0;
  realtime last_rise = 0;
  realtime source_a_rise = -1;
  realtime source_b_rise = -1;
  realtime period = 0;
  int port_reset_cycles = 0;
  int core_reset_cycles = 0;

  initial begin
    tvalid = 0;
    tdata = 0;
    tkeep = 0;
    tlast = 0;
    tuser = 0;
  end

  // tready depends only on the partition's state, so it is read at the falling edge
  task automatic next_cycle();
    realtime previous;
    ready_seen = tready;
    previous = $realtime;
    @(negedge clk);
    cycle++;
    if (!ready_seen) ready_low[PORT] += $realtime - previous;
    accepted = tvalid && ready_seen;
    if (burst_counting) begin
      if (accepted) burst_beats++;
      else if (tvalid) burst_counting = 0;
    end
    if (accepted) run++;
    else run = 0;
    if (run > longest_run) longest_run = run;
  endtask

  task automatic idle_cycle();
    tvalid = 0;
    tlast = $urandom;
    tkeep = $urandom;
    tdata = {$urandom, $urandom, $urandom, $urandom};
    tuser = {$urandom, $urandom};
    next_cycle();
  endtask

  function automatic byte unsigned segment_byte(int flow, int unsigned seq, int hdr_len,
                                                int unsigned uid, int index);
    if (index < hdr_len) return header_byte(PORT, uid, index);
    return payload_byte(PORT, flow, seq + index - hdr_len);
  endfunction

  task automatic send_segment(logic [127:0] op);
    int flow;
    int hdr_len;
    int length;
    int options;
    int unsigned seq;
    int unsigned uid;
    int beats;
    flow = int'(op[119:112]);
    hdr_len = int'(op[111:104]);
    length = int'(op[103:88]);
    options = int'(op[87:80]);
    seq = op[63:32];
    uid = op[31:0];
    beats = (length + 15) / 16;

    if (options & SEG_BURST) begin
      burst_counting = 1;
      burst_beats = 0;
    end
    if (options & SEG_PACED) begin
      if (pace_count == 0) pace_origin = cycle;
      while ((cycle - pace_origin) * 1000 < longint'(pace_count) * pace_slot) idle_cycle();
      pace_count++;
      pace_beats = beats;
    end

    for (int beat = 0; beat < beats; beat++) begin
      if ((options & SEG_GAPS) && beat > 0) begin
        while ($urandom % 4 == 0) idle_cycle();
      end
      tvalid = 1;
      tlast = beat == beats - 1;
      tuser = beat == 0 ? {8'(hdr_len), seq, 7'(flow)} : 47'({$urandom, $urandom});
      for (int lane = 0; lane < 16; lane++) begin
        if (16 * beat + lane < length) begin
          tkeep[lane] = 1;
          tdata[8 * lane +: 8] = segment_byte(flow, seq, hdr_len, uid, 16 * beat + lane);
        end
        else begin
          tkeep[lane] = 0;
          tdata[8 * lane +: 8] = $urandom;
        end
      end
      next_cycle();
      while (!accepted) next_cycle();
    end
    segment_end[PORT][uid] = $realtime;
    segment_waited[PORT][uid] = ready_low[PORT] + stalled[PORT % 4 < 2 ? 0 : 1];
    if (options & SEG_PACED) pace_end = cycle;
  endtask

  // the window ends one slot after the last segment's start, or later by as much as it ended late
  task automatic finish_pace();
    longint offered;
    longint scheduled;
    longint late;
    if (pace_count == 0) return;
    offered = longint'(pace_count) * pace_slot;
    scheduled = (longint'(pace_count - 1) * pace_slot + 999) / 1000;
    late = pace_end - pace_origin - scheduled - pace_beats;
    if (late < 0) late = 0;
    line_rate[PORT] = int'(offered * 100000 / (offered + late * 1000));
    pace_count = 0;
  endtask

  task automatic ring_access(logic [127:0] op);
    ring_op[PORT] = op;
    ring_request[PORT] = 1;
    while (!ring_done[PORT]) idle_cycle();
    ring_done[PORT] = 0;
  endtask

  task automatic hold_lines(int mask, bit assert_it);
    for (int line = 0; line < LINES; line++)
      if (mask[line]) hold_reset(line, assert_it);
  endtask

  task automatic reset_op(logic [127:0] op);
    int mask;
    int mode;
    real length_ns;
    real delay_ns;
    realtime asserted;
    mask = int'(op[119:108]);
    mode = int'(op[103:96]);
    length_ns = real'(op[95:64]) / 1000.0;
    delay_ns = real'(op[63:32]) / 1000.0;
    if (mode == 0) begin
      pulse_reset(mask, delay_ns, length_ns);
      return;
    end
    hold_lines(mask, 1);
    asserted = $realtime;
    while ($realtime - asserted < length_ns) idle_cycle();
    hold_lines(mask, 0);
  endtask

  // The masters in the mask take no address and no data for the given time, and the end of
  // the stall becomes the port's mark. A flag may be set a lead time before the end, for an
  // access that must meet the stall.
  task automatic stall(logic [127:0] op);
    realtime stop;
    stop = $realtime + real'(op[63:32]);
    for (int master = 0; master < 3; master++)
      if (op[112 + master] && stall_until[master] < stop) stall_until[master] = stop;
    mark_time[PORT] = stop;
    if (op[111:104] != 0)
      fork
        begin
          #(stop - real'(op[79:64]) - $realtime);
          flags[op[111:104]] = 1;
        end
      join_none
    if ($test$plusargs("trace"))
      $display("%0.3f ns port %0d stalls masters %b until %0.3f ns", $realtime, PORT, op[114:112],
               stop);
  endtask

  task automatic run_script();
    int line;
    logic [127:0] op;
    line = script_start(PORT);
    forever begin
      op = case_memory[line];
      line++;
      case (int'(op[127:120]))
        OP_END: break;
        OP_SEG: send_segment(op);
        OP_WAIT: repeat (op[31:0]) idle_cycle();
        OP_WAIT_NS: begin
          realtime start;
          start = $realtime;
          while ($realtime - start < real'(op[31:0])) idle_cycle();
        end
        OP_WAIT_CPL: begin
          int target;
          target = int'(op[119:112]);
          while (completions[target] < int'(op[95:64])) begin
            if (op[31:0] != 0 && $realtime - mark_time[PORT] > real'(op[31:0]))
              fail($sformatf("port %0d has %0d records %0d ns after the mark, expected %0d",
                             PORT, completions[target], op[31:0], op[95:64]));
            idle_cycle();
          end
          if ($test$plusargs("trace"))
            $display("%0.3f ns port %0d has %0d records, %0.1f ns after its mark", $realtime, PORT,
                     completions[target], $realtime - mark_time[PORT]);
          if (op[63:32] != 0 && $realtime - mark_time[PORT] < real'(op[63:32]))
            fail($sformatf("port %0d record %0d came %0.1f ns after the mark, before %0d ns",
                           PORT, op[95:64], $realtime - mark_time[PORT], op[63:32]));
          if (op[31:0] != 0 && $realtime - mark_time[PORT] > real'(op[31:0]))
            fail($sformatf("port %0d record %0d came %0.1f ns after the mark, after %0d ns",
                           PORT, op[95:64], $realtime - mark_time[PORT], op[31:0]));
        end
        OP_WAIT_RECORD: begin
          int target;
          target = int'(op[119:112]);
          while (!board.record_matched(target, int'(op[31:0]))) idle_cycle();
        end
        OP_FLAG_SET: flags[op[7:0]] = 1;
        OP_FLAG_WAIT: while (!flags[op[7:0]]) idle_cycle();
        OP_WR, OP_RING_RESET_WR, OP_RESET_WR: ring_access(op);
        OP_RD: ring_access(op);
        OP_RESET: reset_op(op);
        OP_PACE: begin
          if (op[31:0] == 0) finish_pace();
          pace_slot = op[31:0];
        end
        OP_BURST_CHECK: begin
          burst_counting = 0;
          $display("port %0d took %0d beats back to back before mac%0d_tready fell", PORT,
                   burst_beats, PORT);
          if (burst_beats < int'(op[31:0]))
            fail($sformatf("port %0d took %0d beats back to back, expected at least %0d", PORT,
                           burst_beats, op[31:0]));
        end
        OP_STALL: stall(op);
        OP_MARK: begin
          mark_time[PORT] = $realtime;
          if ($test$plusargs("trace")) $display("%0.3f ns port %0d mark", $realtime, PORT);
        end
        OP_CLK_CHECK: begin
          real expected;
          expected = op[0] ? port_b_ns : port_a_ns;
          if (period < expected * 0.98 || period > expected * 1.02)
            fail($sformatf("mac%0d_clk period %0.4f ns, expected %0.4f ns", PORT, period,
                           expected));
        end
        default: fail($sformatf("port %0d script: unknown operation %h", PORT, op));
      endcase
    end
    finish_pace();
    tvalid = 0;
  endtask

  initial begin
    wait (started);
    @(negedge clk);
    run_script();
    if ($test$plusargs("trace")) $display("%0.3f ns port %0d script done", $realtime, PORT);
    scripts_done++;
    forever idle_cycle();
  end

  // clock pulses and outputs that must hold during reset
  always @(clk) begin
    if (started && !scan_phase && $realtime - last_edge < 0.4435)
      fail($sformatf("mac%0d_clk pulse of %0.3f ns", PORT, $realtime - last_edge));
    if (clk) begin
      period = $realtime - last_rise;
      last_rise = $realtime;
    end
    last_edge = $realtime;
  end

  // the forwarded clock rises with one of the port clocks, since the cells have no delay here
  always @(posedge port_a_clk) source_a_rise = $realtime;
  always @(posedge port_b_clk) source_b_rise = $realtime;

  always @(negedge clk) begin
    if (started && !scan_phase && last_rise != source_a_rise && last_rise != source_b_rise)
      fail($sformatf("mac%0d_clk rose at %0.3f ns with neither port clock", PORT, last_rise));
    port_reset_cycles = in_reset(PORT) ? port_reset_cycles + 1 : 0;
    core_reset_cycles = in_reset(LINE_CORE) ? core_reset_cycles + 1 : 0;
    // idle from the eighth port cycle after either reset falls (Starfruit-LRO interface,
    // Clocks and resets)
    if (started && tready && (port_reset_cycles > 8 || core_reset_cycles > 8))
      fail($sformatf("mac%0d_tready high during reset", PORT));
  end

endmodule
