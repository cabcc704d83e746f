{
  "top": "dione_lp",
  "files": [
    "rtl/lp_pkg.sv",
    "rtl/lp_sync.sv",
    "rtl/lp_reset_sync.sv",
    "rtl/lp_clock_gate.sv",
    "rtl/lp_clock_fwd.sv",
    "rtl/lp_secded_enc.sv",
    "rtl/lp_secded_dec.sv",
    "rtl/lp_crc32.sv",
    "rtl/lp_retry_ram.sv",
    "rtl/lp_rx_lane.sv",
    "rtl/lp_rx_cross.sv",
    "rtl/lp_rx_link.sv",
    "rtl/lp_tx_queue.sv",
    "rtl/lp_tx_replay.sv",
    "rtl/lp_tx_link.sv",
    "rtl/lp_tx_cross.sv",
    "rtl/lp_tx_lane.sv",
    "rtl/lp_ring_node.sv",
    "rtl/lp_port_regs.sv",
    "rtl/lp_port.sv",
    "rtl/lp_vcq_ram.sv",
    "rtl/lp_vc_queue.sv",
    "rtl/lp_crossbar.sv",
    "rtl/lp_ring_head.sv",
    "rtl/lp_top_regs.sv",
    "rtl/dione_lp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "p0_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p0_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p1_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p1_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p2_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p2_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p3_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p3_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dione_lp_tb",
    "files": [
      "tb/dione_tb_pkg.sv",
      "tb/phy_channel.sv",
      "tb/link_partner.sv",
      "tb/router_model.sv",
      "tb/ring_master.sv",
      "tb/port_monitor.sv",
      "tb/dione_lp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_vc",
      "+test=hotspot",
      "+test=nack_pos",
      "+test=idle_crc",
      "+test=lane_errors",
      "+test=training",
      "+test=ecc",
      "+test=credits",
      "+test=reset_core",
      "+test=reset_phy",
      "+test=reset_ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lp_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "lp_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dione_lp/setup.tcl",
    "sdc": [
      "constraints/dione_lp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flit_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
