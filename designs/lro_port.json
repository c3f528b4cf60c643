{
  "top": "lro_port",
  "files": [
    "rtl/common/clk_gate.v",
    "rtl/common/clk_inv.v",
    "rtl/common/clk_inv_pair.v",
    "rtl/common/clk_nand2.v",
    "rtl/common/clk_scan_mux.v",
    "rtl/common/ring_stop.v",
    "rtl/common/sync_bit.v",
    "rtl/common/sync_gray.v",
    "rtl/mem/rf_64x64.v",
    "rtl/port/clk_sel.v",
    "rtl/port/ctx_pipe.v",
    "rtl/port/ctx_store.v",
    "rtl/port/ctx_timer.v",
    "rtl/port/lro_port.v",
    "rtl/port/port_ingress.v",
    "rtl/port/port_split.v",
    "rtl/port/port_stats.v",
    "rtl/port/ring_node.v",
    "rtl/port/up_pack.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "port_a_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "port_b_clk",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lro_tb",
    "files": [
      "rtl/mem/sram_256x256.v",
      "rtl/mem/sram_256x128.v",
      "rtl/top/axi_wr.v",
      "rtl/top/beat_strobe.v",
      "rtl/top/chunk_flags.v",
      "rtl/top/chunk_increment.v",
      "rtl/top/config_field.v",
      "rtl/top/drain_buf.v",
      "rtl/top/drain_lane.v",
      "rtl/top/hold_reg.v",
      "rtl/top/lane_stage.v",
      "rtl/top/lro_top.v",
      "rtl/top/ring_wr.v",
      "rtl/top/round_robin.v",
      "rtl/top/stage_wr.v",
      "rtl/top/top_regs.v",
      "tb/lro_tb_pkg.sv",
      "tb/lro_scoreboard.sv",
      "tb/lro_mac.sv",
      "tb/lro_axi_slave.sv",
      "tb/lro_ring_host.sv",
      "tb/lro_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=slow",
      "+case=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+case=reset_sweep",
      "+case=reset_cycles +verilator+rand+reset+2 +verilator+seed+7",
      "+case=rate_switch",
      "+case=review_a",
      "+case=review_b",
      "+case=random",
      "+case=flows",
      "+case=credits",
      "+case=records"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "model/lro_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lro_port/config.mk",
    "sdc": [
      "constraints/lro_port.sdc",
      "constraints/lro_port_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}