`timescale 1ns/1ps

package lro_tb_pkg;

  localparam int PORTS = 8;
  localparam int MAIN = 8;
  localparam int CASE_LINES = 1 << 18;
  localparam int FLOWS = 64;

  // case file layout
  localparam int HEAD_SCRIPTS = 2;
  localparam int HEAD_PORTS = 11;
  localparam int HEAD_SLAVES = 19;
  localparam int HEAD_ERRORS = 22;
  localparam int HEAD_LATENCY = 23;

  // script operations
  localparam int OP_END = 0;
  localparam int OP_SEG = 1;
  localparam int OP_WAIT = 2;
  localparam int OP_WAIT_NS = 3;
  localparam int OP_WAIT_CPL = 4;
  localparam int OP_FLAG_SET = 5;
  localparam int OP_FLAG_WAIT = 6;
  localparam int OP_WR = 7;
  localparam int OP_RD = 8;
  localparam int OP_RESET = 9;
  localparam int OP_PACE = 10;
  localparam int OP_MARK = 11;
  localparam int OP_CLK_CHECK = 12;
  localparam int OP_RING_RESET_WR = 13;
  localparam int OP_BURST_CHECK = 14;
  localparam int OP_STALL = 15;
  localparam int OP_RESET_WR = 16;
  localparam int OP_WAIT_RECORD = 17;

  // segment flags
  localparam int SEG_PACED = 1;
  localparam int SEG_GAPS = 2;
  localparam int SEG_BURST = 4;

  // ring access flags
  localparam int RING_ERROR = 1;
  localparam int RING_EITHER = 2;
  localparam int RING_RAW_HOPS = 4;
  localparam int RING_BUSY = 8;

  // reset lines
  localparam int LINE_CORE = 8;
  localparam int LINE_RING = 9;
  localparam int LINES = 10;

  logic [127:0] case_memory [CASE_LINES];
  string case_name = "";
  int figure_kind = 0;
  longint time_limit_us = 100;

  bit flags [256] = '{default: 0};
  int completions [PORTS] = '{default: 0};
  realtime mark_time [PORTS] = '{default: 0};
  int scripts_done = 0;
  bit loaded = 0;
  bit started = 0;
  bit failed = 0;
  bit scan_phase = 0;

  // reset requests from scripts, counted so that pulses may overlap
  int reset_hold [LINES] = '{default: 1};
  realtime reset_edge [LINES] = '{default: 0};

  // payload and header masters held not ready until these times
  realtime stall_until [3] = '{default: 0};

  // measured line rate in thousandths of a percent, -1 when not measured
  int line_rate [PORTS] = '{default: -1};

  // ring requests from the scripts; the ring host serves one at a time
  bit ring_request [PORTS + 1] = '{default: 0};
  bit ring_done [PORTS + 1] = '{default: 0};
  logic [127:0] ring_op [PORTS + 1] = '{default: 0};

  // for the timeout rule: when each segment's last beat was taken, and how long its port had
  // been not ready and its payload master stopped by then
  realtime segment_end [PORTS][int];
  realtime segment_waited [PORTS][int];
  realtime ready_low [PORTS] = '{default: 0};
  realtime stalled [3] = '{default: 0};

  real port_a_ns = 0.8889;
  real port_b_ns = 1.5515;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    failed = 1;
    $finish;
  endfunction

  function automatic int unsigned mix32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic byte unsigned payload_byte(int port, int flow, int unsigned seq);
    int unsigned salt;
    salt = mix32(32'h5EED0000 + port * 128 + flow);
    return mix32(seq + salt) & 8'hFF;
  endfunction

  function automatic byte unsigned header_byte(int port, int unsigned uid, int index);
    return (mix32(32'hA5000000 ^ (port << 20) ^ (uid << 8) ^ index) >> 8) & 8'hFF;
  endfunction

  function automatic int line_field(int line, int word);
    logic [127:0] value;
    value = case_memory[line];
    return value[32 * word +: 32];
  endfunction

  function automatic int script_start(int script);
    return line_field(HEAD_SCRIPTS + script, 3);
  endfunction

  function automatic bit in_reset(int line);
    return reset_hold[line] > 0;
  endfunction

  function automatic void hold_reset(int line, bit assert_it);
    if (assert_it) reset_hold[line]++;
    else reset_hold[line]--;
    reset_edge[line] = $realtime;
  endfunction

  task automatic pulse_reset(int mask, real delay_ns, real length_ns);
    fork
      begin
        #(delay_ns);
        for (int line = 0; line < LINES; line++)
          if (mask[line]) hold_reset(line, 1);
        #(length_ns);
        for (int line = 0; line < LINES; line++)
          if (mask[line]) hold_reset(line, 0);
      end
    join_none
  endtask

endpackage
