{
  "top": "lpm_top",
  "files": [
    "build/eco1/src/rtl/lpm_clock_gate.v",
    "build/eco1/src/rtl/lpm_ram_hdr.v",
    "build/eco1/src/rtl/lpm_ram_data.v",
    "build/eco1/src/rtl/lpm_ingress.v",
    "build/eco1/src/rtl/lpm_order.v",
    "build/eco1/src/rtl/lpm_release_queue.v",
    "build/eco1/src/rtl/lpm_release.v",
    "build/eco1/src/rtl/lpm_egress.v",
    "build/eco1/src/rtl/lpm_ltr_key.v",
    "build/eco1/src/rtl/lpm_power.v",
    "build/eco1/src/rtl/lpm_port.v",
    "build/eco1/src/rtl/lpm_sync.v",
    "build/eco1/src/rtl/lpm_reset_sync.v",
    "build/eco1/src/rtl/lpm_handshake_tx.v",
    "build/eco1/src/rtl/lpm_handshake_rx.v",
    "build/eco1/src/rtl/lpm_cfg_tx.v",
    "build/eco1/src/rtl/lpm_cfg_rx.v",
    "build/eco1/src/rtl/lpm_stat_tx.v",
    "build/eco1/src/rtl/lpm_stat_rx.v",
    "build/eco1/src/rtl/lpm_event_count.v",
    "build/eco1/src/rtl/lpm_spine_port.v",
    "build/eco1/src/rtl/lpm_upstream.v",
    "build/eco1/src/rtl/lpm_regfile.v",
    "build/eco1/src/rtl/lpm_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_tb",
    "files": [
      "build/eco1/src/tb/lpm_ref_model.sv",
      "build/eco1/src/tb/lpm_port_agent.sv",
      "build/eco1/src/tb/lpm_spine_monitor.sv",
      "build/eco1/src/tb/lpm_ahb_master.sv",
      "build/eco1/src/tb/lpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=credits",
      "+test=power",
      "+test=pair",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=link_down",
      "+test=long_idle",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/tb/lpm_ref_model.sv",
  "macros": [
    "lpm_port",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lpm_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
