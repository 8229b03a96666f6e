{
  "top": "lpm_port",
  "files": [
    "rtl/lpm_clock_gate.v",
    "rtl/lpm_ram_hdr.v",
    "rtl/lpm_ram_data.v",
    "rtl/lpm_ingress.v",
    "rtl/lpm_order.v",
    "rtl/lpm_release_queue.v",
    "rtl/lpm_release.v",
    "rtl/lpm_egress.v",
    "rtl/lpm_ltr_key.v",
    "rtl/lpm_power.v",
    "rtl/lpm_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lpm_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/lpm_sync.v",
      "rtl/lpm_reset_sync.v",
      "rtl/lpm_handshake_tx.v",
      "rtl/lpm_handshake_rx.v",
      "rtl/lpm_cfg_tx.v",
      "rtl/lpm_cfg_rx.v",
      "rtl/lpm_stat_tx.v",
      "rtl/lpm_stat_rx.v",
      "rtl/lpm_event_count.v",
      "rtl/lpm_spine_port.v",
      "rtl/lpm_upstream.v",
      "rtl/lpm_regfile.v",
      "rtl/lpm_top.v",
      "tb/lpm_ref_model.sv",
      "tb/lpm_port_agent.sv",
      "tb/lpm_spine_monitor.sv",
      "tb/lpm_ahb_master.sv",
      "tb/lpm_tb.sv"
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
  "model": "tb/lpm_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lpm_port.sdc"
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
