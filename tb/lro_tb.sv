`timescale 1ns/1ps

module lro_tb;

  import lro_tb_pkg::*;
  import lro_scoreboard_pkg::*;

  logic port_a_clk = 0;
  logic port_b_clk = 0;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic [7:0] port_rst_n;
  logic core_rst_n;
  logic ring_rst_n;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [35:0] scan_in = 0;
  wire [35:0] scan_out;

  wire mac_clk [PORTS];
  wire mac_tvalid [PORTS];
  wire mac_tready [PORTS];
  wire [127:0] mac_tdata [PORTS];
  wire [15:0] mac_tkeep [PORTS];
  wire mac_tlast [PORTS];
  wire [46:0] mac_tuser [PORTS];

  wire [63:0] pm0_awaddr;
  wire [7:0] pm0_awlen;
  wire [2:0] pm0_awsize;
  wire [1:0] pm0_awburst;
  wire [3:0] pm0_awid;
  wire pm0_awvalid;
  wire pm0_awready;
  wire [511:0] pm0_wdata;
  wire [63:0] pm0_wstrb;
  wire pm0_wlast;
  wire pm0_wvalid;
  wire pm0_wready;
  wire [3:0] pm0_bid;
  wire [1:0] pm0_bresp;
  wire pm0_bvalid;
  wire pm0_bready;

  wire [63:0] pm1_awaddr;
  wire [7:0] pm1_awlen;
  wire [2:0] pm1_awsize;
  wire [1:0] pm1_awburst;
  wire [3:0] pm1_awid;
  wire pm1_awvalid;
  wire pm1_awready;
  wire [511:0] pm1_wdata;
  wire [63:0] pm1_wstrb;
  wire pm1_wlast;
  wire pm1_wvalid;
  wire pm1_wready;
  wire [3:0] pm1_bid;
  wire [1:0] pm1_bresp;
  wire pm1_bvalid;
  wire pm1_bready;

  wire [63:0] hm_awaddr;
  wire [7:0] hm_awlen;
  wire [2:0] hm_awsize;
  wire [1:0] hm_awburst;
  wire [3:0] hm_awid;
  wire hm_awvalid;
  wire hm_awready;
  wire [255:0] hm_wdata;
  wire [31:0] hm_wstrb;
  wire hm_wlast;
  wire hm_wvalid;
  wire hm_wready;
  wire [3:0] hm_bid;
  wire [1:0] hm_bresp;
  wire hm_bvalid;
  wire hm_bready;

  wire ring_in_valid;
  wire [15:0] ring_in_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  lro_top dut (
    .port_a_clk(port_a_clk),
    .port_b_clk(port_b_clk),
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .port_rst_n(port_rst_n),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mac0_clk(mac_clk[0]),
    .mac0_tvalid(mac_tvalid[0]),
    .mac0_tready(mac_tready[0]),
    .mac0_tdata(mac_tdata[0]),
    .mac0_tkeep(mac_tkeep[0]),
    .mac0_tlast(mac_tlast[0]),
    .mac0_tuser(mac_tuser[0]),
    .mac1_clk(mac_clk[1]),
    .mac1_tvalid(mac_tvalid[1]),
    .mac1_tready(mac_tready[1]),
    .mac1_tdata(mac_tdata[1]),
    .mac1_tkeep(mac_tkeep[1]),
    .mac1_tlast(mac_tlast[1]),
    .mac1_tuser(mac_tuser[1]),
    .mac2_clk(mac_clk[2]),
    .mac2_tvalid(mac_tvalid[2]),
    .mac2_tready(mac_tready[2]),
    .mac2_tdata(mac_tdata[2]),
    .mac2_tkeep(mac_tkeep[2]),
    .mac2_tlast(mac_tlast[2]),
    .mac2_tuser(mac_tuser[2]),
    .mac3_clk(mac_clk[3]),
    .mac3_tvalid(mac_tvalid[3]),
    .mac3_tready(mac_tready[3]),
    .mac3_tdata(mac_tdata[3]),
    .mac3_tkeep(mac_tkeep[3]),
    .mac3_tlast(mac_tlast[3]),
    .mac3_tuser(mac_tuser[3]),
    .mac4_clk(mac_clk[4]),
    .mac4_tvalid(mac_tvalid[4]),
    .mac4_tready(mac_tready[4]),
    .mac4_tdata(mac_tdata[4]),
    .mac4_tkeep(mac_tkeep[4]),
    .mac4_tlast(mac_tlast[4]),
    .mac4_tuser(mac_tuser[4]),
    .mac5_clk(mac_clk[5]),
    .mac5_tvalid(mac_tvalid[5]),
    .mac5_tready(mac_tready[5]),
    .mac5_tdata(mac_tdata[5]),
    .mac5_tkeep(mac_tkeep[5]),
    .mac5_tlast(mac_tlast[5]),
    .mac5_tuser(mac_tuser[5]),
    .mac6_clk(mac_clk[6]),
    .mac6_tvalid(mac_tvalid[6]),
    .mac6_tready(mac_tready[6]),
    .mac6_tdata(mac_tdata[6]),
    .mac6_tkeep(mac_tkeep[6]),
    .mac6_tlast(mac_tlast[6]),
    .mac6_tuser(mac_tuser[6]),
    .mac7_clk(mac_clk[7]),
    .mac7_tvalid(mac_tvalid[7]),
    .mac7_tready(mac_tready[7]),
    .mac7_tdata(mac_tdata[7]),
    .mac7_tkeep(mac_tkeep[7]),
    .mac7_tlast(mac_tlast[7]),
    .mac7_tuser(mac_tuser[7]),
    .pm0_awaddr(pm0_awaddr),
    .pm0_awlen(pm0_awlen),
    .pm0_awsize(pm0_awsize),
    .pm0_awburst(pm0_awburst),
    .pm0_awid(pm0_awid),
    .pm0_awvalid(pm0_awvalid),
    .pm0_awready(pm0_awready),
    .pm0_wdata(pm0_wdata),
    .pm0_wstrb(pm0_wstrb),
    .pm0_wlast(pm0_wlast),
    .pm0_wvalid(pm0_wvalid),
    .pm0_wready(pm0_wready),
    .pm0_bid(pm0_bid),
    .pm0_bresp(pm0_bresp),
    .pm0_bvalid(pm0_bvalid),
    .pm0_bready(pm0_bready),
    .pm1_awaddr(pm1_awaddr),
    .pm1_awlen(pm1_awlen),
    .pm1_awsize(pm1_awsize),
    .pm1_awburst(pm1_awburst),
    .pm1_awid(pm1_awid),
    .pm1_awvalid(pm1_awvalid),
    .pm1_awready(pm1_awready),
    .pm1_wdata(pm1_wdata),
    .pm1_wstrb(pm1_wstrb),
    .pm1_wlast(pm1_wlast),
    .pm1_wvalid(pm1_wvalid),
    .pm1_wready(pm1_wready),
    .pm1_bid(pm1_bid),
    .pm1_bresp(pm1_bresp),
    .pm1_bvalid(pm1_bvalid),
    .pm1_bready(pm1_bready),
    .hm_awaddr(hm_awaddr),
    .hm_awlen(hm_awlen),
    .hm_awsize(hm_awsize),
    .hm_awburst(hm_awburst),
    .hm_awid(hm_awid),
    .hm_awvalid(hm_awvalid),
    .hm_awready(hm_awready),
    .hm_wdata(hm_wdata),
    .hm_wstrb(hm_wstrb),
    .hm_wlast(hm_wlast),
    .hm_wvalid(hm_wvalid),
    .hm_wready(hm_wready),
    .hm_bid(hm_bid),
    .hm_bresp(hm_bresp),
    .hm_bvalid(hm_bvalid),
    .hm_bready(hm_bready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  for (genvar port = 0; port < PORTS; port++) begin : mac
    lro_mac #(.PORT(port)) model (
      .clk(mac_clk[port]),
      .port_a_clk(port_a_clk),
      .port_b_clk(port_b_clk),
      .tvalid(mac_tvalid[port]),
      .tready(mac_tready[port]),
      .tdata(mac_tdata[port]),
      .tkeep(mac_tkeep[port]),
      .tlast(mac_tlast[port]),
      .tuser(mac_tuser[port])
    );
  end

  lro_axi_slave #(.MASTER(0), .BYTES(64)) slave_pm0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .awaddr(pm0_awaddr),
    .awlen(pm0_awlen),
    .awsize(pm0_awsize),
    .awburst(pm0_awburst),
    .awid(pm0_awid),
    .awvalid(pm0_awvalid),
    .awready(pm0_awready),
    .wdata(pm0_wdata),
    .wstrb(pm0_wstrb),
    .wlast(pm0_wlast),
    .wvalid(pm0_wvalid),
    .wready(pm0_wready),
    .bid(pm0_bid),
    .bresp(pm0_bresp),
    .bvalid(pm0_bvalid),
    .bready(pm0_bready)
  );

  lro_axi_slave #(.MASTER(1), .BYTES(64)) slave_pm1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .awaddr(pm1_awaddr),
    .awlen(pm1_awlen),
    .awsize(pm1_awsize),
    .awburst(pm1_awburst),
    .awid(pm1_awid),
    .awvalid(pm1_awvalid),
    .awready(pm1_awready),
    .wdata(pm1_wdata),
    .wstrb(pm1_wstrb),
    .wlast(pm1_wlast),
    .wvalid(pm1_wvalid),
    .wready(pm1_wready),
    .bid(pm1_bid),
    .bresp(pm1_bresp),
    .bvalid(pm1_bvalid),
    .bready(pm1_bready)
  );

  lro_axi_slave #(.MASTER(2), .BYTES(32)) slave_hm (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .awaddr(hm_awaddr),
    .awlen(hm_awlen),
    .awsize(hm_awsize),
    .awburst(hm_awburst),
    .awid(hm_awid),
    .awvalid(hm_awvalid),
    .awready(hm_awready),
    .wdata(hm_wdata),
    .wstrb(hm_wstrb),
    .wlast(hm_wlast),
    .wvalid(hm_wvalid),
    .wready(hm_wready),
    .bid(hm_bid),
    .bresp(hm_bresp),
    .bvalid(hm_bvalid),
    .bready(hm_bready)
  );

  lro_ring_host host (
    .clk(ring_clk),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data)
  );

  // resets follow the scripts' holds
  always_comb begin
    for (int port = 0; port < PORTS; port++) port_rst_n[port] = !in_reset(port);
    core_rst_n = !in_reset(LINE_CORE);
    ring_rst_n = !in_reset(LINE_RING);
  end

  always @(negedge core_rst_n) if (started) board.core_reset();

  // clocks
  task automatic run_clock(ref logic clock, input real period_ns);
    int total;
    real high;
    real low;
    total = int'(period_ns * 1000.0);
    high = real'(total / 2) / 1000.0;
    low = real'(total - total / 2) / 1000.0;
    #(real'($urandom % total) / 1000.0);
    forever begin
      clock = 1;
      #(high);
      clock = 0;
      #(low);
    end
  endtask

  real core_ns;
  real ring_ns;
  real scan_ns;
  int seed;
  int initial_reset_ns;
  int ring_reset_ns;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("period_ns=%f", port_a_ns)) port_a_ns = 0.8889;
    if (!$value$plusargs("port_b_ns=%f", port_b_ns)) port_b_ns = 1.5515;
    if (!$value$plusargs("core_ns=%f", core_ns)) core_ns = 1.0;
    if (!$value$plusargs("ring_ns=%f", ring_ns)) ring_ns = 10.0;
    if (!$value$plusargs("scan_ns=%f", scan_ns)) scan_ns = 10.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({"tests/cases/", case_name, ".hex"}, case_memory);
    if (case_memory[0][127:96] !== 32'h4C524F31) begin
      $display("BENCH FAIL: tests/cases/%s.hex is not a case file", case_name);
      $finish;
    end
    time_limit_us = line_field(0, 1);
    figure_kind = line_field(0, 0);
    initial_reset_ns = line_field(1, 1);
    ring_reset_ns = line_field(1, 0);
    board.load();
    loaded = 1;
    fork
      run_clock(port_a_clk, port_a_ns);
      run_clock(port_b_clk, port_b_ns);
      run_clock(core_clk, core_ns);
      run_clock(ring_clk, ring_ns);
      run_clock(scan_clk, scan_ns);
    join_none
    #(real'(initial_reset_ns));
    for (int line = 0; line < LINE_RING; line++) hold_reset(line, 0);
    // a case may hold the first ring reset longer, as the ring stops need after power-up
    if (ring_reset_ns > initial_reset_ns) #(real'(ring_reset_ns - initial_reset_ns));
    hold_reset(LINE_RING, 0);
    #100;
    started = 1;
  end

  // in scan mode every port tree runs on scan_clk
  int scan_rises [PORTS] = '{default: 0};

  for (genvar port = 0; port < PORTS; port++) begin : scan_follow
    always @(posedge mac_clk[port])
      if (scan_phase) begin
        scan_rises[port]++;
        if (scan_clk !== 1'b1)
          fail($sformatf("mac%0d_clk rose without scan_clk in scan mode", port));
      end
  end

  // scan_mode is static, so it is raised only once the run is over, while scan_clk is low
  task automatic scan_check();
    @(negedge scan_clk);
    scan_phase = 1;
    scan_mode = 1;
    repeat (4) @(negedge scan_clk);
    for (int port = 0; port < PORTS; port++)
      if (scan_rises[port] != 4)
        fail($sformatf("mac%0d_clk rose %0d times in four scan_clk cycles of scan mode", port,
                       scan_rises[port]));
  endtask

  // watchdog
  initial begin
    #1;
    #(real'(time_limit_us) * 1000.0);
    fail($sformatf("watchdog: case %s still running after %0d us", case_name, time_limit_us));
  end

  // end of the run
  initial begin
    realtime finished;
    int lowest;
    string figure_name;
    wait (started);
    wait (host.main_done);
    finished = $realtime;
    while (!board.drained()) begin
      @(negedge core_clk);
      if ($realtime - finished > 20000.0) begin
        board.final_check();
        fail("records still missing 20 us after the scripts ended");
      end
    end
    #300;
    board.final_check();
    if (slave_pm0.unused_injections() + slave_pm1.unused_injections()
        + slave_hm.unused_injections() != 0)
      fail("an injected error response found no write");
    if (figure_kind != 0) begin
      lowest = 100000;
      for (int port = 0; port < PORTS; port++)
        if (line_rate[port] >= 0 && line_rate[port] < lowest) lowest = line_rate[port];
      if (figure_kind == 1) figure_name = "line_rate_pct";
      else figure_name = "line_rate_slow_pct";
      $display("FIGURE %s %0d.%01d", figure_name, lowest / 1000, (lowest % 1000) / 100);
      // every port reaches line rate at 512 bytes (Starfruit-LRO requirements, Function)
      if (lowest < 100000)
        fail($sformatf("%s %0d.%03d%% is under line rate", figure_name, lowest / 1000, lowest % 1000));
    end
    $display("case %s: %0d payload writes and records, %0d ring accesses from ports, %0.1f us",
             case_name, board.writes, host.served, $realtime / 1000.0);
    scan_check();
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
