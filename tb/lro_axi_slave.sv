`timescale 1ns/1ps

module lro_axi_slave #(
  parameter int MASTER = 0,
  parameter int BYTES = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [63:0]          awaddr,
  input  logic [7:0]           awlen,
  input  logic [2:0]           awsize,
  input  logic [1:0]           awburst,
  input  logic [3:0]           awid,
  input  logic                 awvalid,
  output logic                 awready,
  input  logic [8*BYTES-1:0]   wdata,
  input  logic [BYTES-1:0]     wstrb,
  input  logic                 wlast,
  input  logic                 wvalid,
  output logic                 wready,
  output logic [3:0]           bid,
  output logic [1:0]           bresp,
  output logic                 bvalid,
  input  logic                 bready
);

  import lro_tb_pkg::*;
  import lro_scoreboard_pkg::*;

  int aw_stall = 0;
  int w_stall = 0;
  int latency_min = 0;
  int latency_max = 0;
  // a fixed answer time for the writes of one ID, in cycles after the last beat (0: none)
  int latency_of [8] = '{default: 0};
  longint cycle;
  int reset_cycles;

  write_burst addresses [$];
  write_burst data [$];
  write_burst building;
  write_burst answers [16][$];
  longint answer_at [16][$];
  write_burst answering;

  // values seen just before the coming edge
  logic seen_awvalid;
  logic [63:0] seen_awaddr;
  logic [7:0] seen_awlen;
  logic [2:0] seen_awsize;
  logic [1:0] seen_awburst;
  logic [3:0] seen_awid;
  logic seen_wvalid;
  logic [8*BYTES-1:0] seen_wdata;
  logic [BYTES-1:0] seen_wstrb;
  logic seen_wlast;
  logic seen_bready;

  bit injected [$];
  bit trace = 0;

  // a burst starts when its awvalid or first wvalid is shown, not when it is taken
  realtime aw_shown = -1;
  realtime w_shown = -1;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    cycle = 0;
    reset_cycles = 0;
    building = null;
    answering = null;
    seen_awvalid = 0;
    seen_wvalid = 0;
    seen_bready = 0;
    trace = $test$plusargs("trace");
    wait (loaded);
    aw_stall = line_field(HEAD_SLAVES + MASTER, 3);
    w_stall = line_field(HEAD_SLAVES + MASTER, 2);
    latency_min = line_field(HEAD_SLAVES + MASTER, 1);
    latency_max = line_field(HEAD_SLAVES + MASTER, 0);
    if (MASTER == 2)
      for (int id = 0; id < 8; id++)
        latency_of[id] = (line_field(HEAD_LATENCY, 3 - id / 4) >> (8 * (id % 4))) & 8'hFF;
    for (int index = 0; index < line_field(HEAD_ERRORS, 2); index++) injected.push_back(0);
  end

  function automatic string name();
    return MASTER == 2 ? "hm" : $sformatf("pm%0d", MASTER);
  endfunction

  function automatic void flush();
    addresses.delete();
    data.delete();
    building = null;
    answering = null;
    aw_shown = -1;
    w_shown = -1;
    for (int id = 0; id < 16; id++) begin
      answers[id].delete();
      answer_at[id].delete();
    end
  endfunction

  function automatic int injection(write_burst burst);
    int first;
    int count;
    first = line_field(HEAD_ERRORS, 3);
    count = line_field(HEAD_ERRORS, 2);
    for (int index = 0; index < count; index++) begin
      logic [127:0] entry;
      entry = case_memory[first + index];
      if (injected[index] || int'(entry[127:120]) != MASTER || int'(entry[119:112]) != burst.id)
        continue;
      if (entry[63:0] >= burst.address && entry[63:0] < burst.address + BYTES * burst.beats) begin
        injected[index] = 1;
        return int'(entry[111:96]);
      end
    end
    return 0;
  endfunction

  function automatic bit data_complete();
    if (data.size() == 0) return 0;
    return building != data[0];
  endfunction

  function automatic void pair();
    while (addresses.size() > 0 && data_complete()) begin
      write_burst address;
      write_burst beats;
      int latency;
      address = addresses.pop_front();
      beats = data.pop_front();
      address.data = beats.data;
      address.strobe = beats.strobe;
      if (beats.started < address.started) address.started = beats.started;
      if (address.data.size() != address.beats)
        fail($sformatf("%s burst at %h: awlen %0d but wlast after %0d beats", name(),
                       address.address, address.beats - 1, address.data.size()));
      if (trace)
        for (int beat = 0; beat < address.data.size(); beat++)
          $display("%0.3f ns %s write id %0d address %h beat %0d strobe %h data %h", $realtime,
                   name(), address.id, address.address, beat, address.strobe[beat],
                   address.data[beat][8 * BYTES - 1:0]);
      board.write(address);
      address.response = injection(address);
      latency = latency_min + (latency_max > latency_min ?
                               int'($urandom % (latency_max - latency_min + 1)) : 0);
      if (address.id < 8) if (latency_of[address.id] != 0) latency = latency_of[address.id];
      answers[address.id].push_back(address);
      answer_at[address.id].push_back(cycle + latency);
    end
  endfunction

  // the master's outputs read at a falling edge are those of the coming rising edge
  realtime last_edge = 0;

  always @(negedge clk) begin
    cycle++;
    if (last_edge < stall_until[MASTER]) stalled[MASTER] += $realtime - last_edge;
    last_edge = $realtime;
    if (!rst_n) begin
      reset_cycles++;
      flush();
      awready = 0;
      wready = 0;
      bvalid = 0;
      seen_awvalid = 0;
      seen_wvalid = 0;
      // the handshakes fall with the pin itself; the first sample may share the pin's edge
      if (started && reset_cycles > 1 && (awvalid || wvalid || bready))
        fail($sformatf("%s valid or bready high in core cycle %0d of a core reset", name(),
                       reset_cycles));
    end
    else begin
      reset_cycles = 0;

      // transfers of the edge just past
      if (seen_awvalid && aw_shown < 0) aw_shown = $realtime;
      if (seen_wvalid && w_shown < 0) w_shown = $realtime;
      if (seen_awvalid && awready) begin
        write_burst burst;
        burst = new();
        burst.master = MASTER;
        burst.id = seen_awid;
        burst.address = seen_awaddr;
        burst.beats = int'(seen_awlen) + 1;
        burst.size = seen_awsize;
        burst.burst = seen_awburst;
        burst.started = aw_shown;
        aw_shown = -1;
        addresses.push_back(burst);
      end
      if (seen_wvalid && wready) begin
        if (building == null) begin
          building = new();
          building.started = w_shown;
          data.push_back(building);
        end
        w_shown = -1;
        building.data.push_back(seen_wdata);
        building.strobe.push_back(seen_wstrb);
        if (seen_wlast) building = null;
      end
      if (bvalid && seen_bready) begin
        if (trace)
          $display("%0.3f ns %s b id %0d response %0d", $realtime, name(), answering.id,
                   answering.response);
        answering.answered = $realtime;
        board.response(answering, $realtime, answering.response);
        answering = null;
      end
      pair();

      // a transfer that waited must hold its values
      if (started && seen_awvalid && !awready && !(awvalid && awaddr == seen_awaddr
          && awlen == seen_awlen && awid == seen_awid && awsize == seen_awsize))
        fail($sformatf("%s address changed while it waited for awready", name()));
      if (started && seen_wvalid && !wready && !(wvalid && wdata == seen_wdata
          && wstrb == seen_wstrb && wlast == seen_wlast))
        fail($sformatf("%s write data changed while it waited for wready", name()));
      seen_awvalid = awvalid;
      seen_awaddr = awaddr;
      seen_awlen = awlen;
      seen_awsize = awsize;
      seen_awburst = awburst;
      seen_awid = awid;
      seen_wvalid = wvalid;
      seen_wdata = wdata;
      seen_wstrb = wstrb;
      seen_wlast = wlast;

      // next handshake values
      awready = int'($urandom % 100) >= aw_stall;
      wready = int'($urandom % 100) >= w_stall;
      if ($realtime < stall_until[MASTER]) begin
        awready = 0;
        wready = 0;
      end
      if (answering == null) begin
        int choices [$];
        choices.delete();
        for (int id = 0; id < 16; id++)
          if (answers[id].size() > 0)
            if (answer_at[id][0] <= cycle) choices.push_back(id);
        if (choices.size() > 0 && int'($urandom % 100) >= w_stall) begin
          int id;
          id = choices[$urandom % choices.size()];
          answering = answers[id].pop_front();
          void'(answer_at[id].pop_front());
        end
      end
      if (answering != null) begin
        bvalid = 1;
        bid = 4'(answering.id);
        bresp = 2'(answering.response);
      end
      else begin
        bvalid = 0;
        bid = 4'($urandom);
        bresp = 2'($urandom);
      end
    end

    // bready may follow bvalid within the cycle
    if (bvalid) #0.001;
    seen_bready = bready;
  end

  function automatic int unused_injections();
    int count;
    count = 0;
    foreach (injected[index]) begin
      logic [127:0] entry;
      entry = case_memory[line_field(HEAD_ERRORS, 3) + index];
      if (int'(entry[127:120]) == MASTER && !injected[index]) count++;
    end
    return count;
  endfunction

endmodule
