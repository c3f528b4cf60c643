`timescale 1ns/1ps

module port_clock_monitor (
  input logic mux_out,
  input logic clk_port,
  input logic port_a_clk,
  input logic port_b_clk,
  input logic mac_tvalid,
  input logic mac_tready,
  input logic mac_tlast
);

  import lro_tb_pkg::*;

  localparam longint SHORTEST_PS = 444;
  localparam longint TRAFFIC_WINDOW_PS = 1000000;

  int port = -1;

  longint mux_edge = -1;
  longint mux_rise = -1;
  longint port_edge = -1;
  longint shortest_high = 0;
  longint shortest_low = 0;
  longint shortest_port_pulse = 0;
  longint longest_stop = 0;
  longint pulses = 0;

  int source = -1;
  int switches = 0;
  int with_traffic = 0;
  int within_segment = 0;
  longint stop_time = 0;
  longint restart_time = 0;
  bit waiting_for_beat = 0;
  bit beat_before = 0;
  bit segment_open = 0;
  bit segment_at_stop = 0;
  longint last_beat = -1;
  longint beats = 0;

  function automatic void shorter(inout longint shortest, input longint width);
    if (shortest == 0 || width < shortest) shortest = width;
  endfunction

  // port number from the instance path, lro_tb.dut.u_port<p>.<monitor>
  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 6 < path.len(); index++)
      if (path.substr(index, index + 5) == "u_port") port = path[index + 6] - "0";
    if (port < 0 || port >= PORTS) begin
      $display("RATE SWITCH FAIL: monitor %s is not inside a partition", path);
      failed = 1;
      $finish;
    end
  end

  // pulse widths at the port mux output
  always @(mux_out) begin
    realtime stamp;
    longint now;
    longint width;
    stamp = $realtime;
    now = longint'(stamp * 1000.0);
    if (started && mux_edge >= 0) begin
      width = now - mux_edge;
      pulses++;
      if (mux_out) shorter(shortest_low, width);
      else shorter(shortest_high, width);
      if (width < SHORTEST_PS)
        fail($sformatf("port %0d mux output %s pulse of %0d ps", port, mux_out ? "low" : "high",
                       width));
    end
    mux_edge = now;
  end

  // the scan mux output follows the port mux until scan mode is raised at the end of a run
  always @(clk_port) begin
    realtime stamp;
    longint now;
    stamp = $realtime;
    now = longint'(stamp * 1000.0);
    if (started && !scan_phase && port_edge >= 0) begin
      shorter(shortest_port_pulse, now - port_edge);
      if (now - port_edge < SHORTEST_PS)
        fail($sformatf("port %0d clk_port pulse of %0d ps", port, now - port_edge));
    end
    port_edge = now;
  end

  // source of each rising edge by its period; a switch leaves a longer gap between the two
  function automatic int source_of(longint period);
    longint period_a;
    longint period_b;
    period_a = longint'(port_a_ns * 1000.0);
    period_b = longint'(port_b_ns * 1000.0);
    if (period * 50 >= period_a * 49 && period * 50 <= period_a * 51) return 0;
    if (period * 50 >= period_b * 49 && period * 50 <= period_b * 51) return 1;
    return -1;
  endfunction

  always @(posedge mux_out) begin
    realtime stamp;
    longint now;
    int next;
    stamp = $realtime;
    now = longint'(stamp * 1000.0);
    if (started && !scan_phase && mux_rise >= 0) begin
      next = source_of(now - mux_rise);
      if (next < 0) begin
        if (now - mux_rise > longest_stop) longest_stop = now - mux_rise;
        stop_time = mux_rise;
        restart_time = now;
        beat_before = last_beat >= 0 && mux_rise - last_beat <= TRAFFIC_WINDOW_PS;
        segment_at_stop = segment_open;
      end
      else if (source >= 0 && next != source) begin
        switches++;
        if (segment_at_stop) within_segment++;
        waiting_for_beat = beat_before;
        if ($test$plusargs("trace"))
          $display("%0.3f ns port %0d switched to port_%s_clk after a %0d ps stop, beat before %0d",
                   $realtime, port, next ? "b" : "a", restart_time - stop_time, beat_before);
      end
      if (next >= 0) source = next;
    end
    mux_rise = now;
  end

  // beats taken by the partition on its port clock
  always @(posedge clk_port) begin
    realtime stamp;
    longint now;
    stamp = $realtime;
    now = longint'(stamp * 1000.0);
    if (started && !scan_phase && mac_tvalid && mac_tready) begin
      beats++;
      last_beat = now;
      segment_open = !mac_tlast;
      if (waiting_for_beat) begin
        if (now - restart_time <= TRAFFIC_WINDOW_PS) with_traffic++;
        waiting_for_beat = 0;
      end
    end
  end

  final begin
    $display("RATE SWITCH port %0d switches %0d with_traffic %0d within_segment %0d beats %0d pulses %0d shortest_high_ps %0d shortest_low_ps %0d shortest_clk_port_ps %0d longest_stop_ps %0d",
             port, switches, with_traffic, within_segment, beats, pulses, shortest_high,
             shortest_low, shortest_port_pulse, longest_stop);
  end

endmodule
