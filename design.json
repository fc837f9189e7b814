{
  "top": "transport_switch",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/path_table.sv",
    "rtl/packet_queue.sv",
    "rtl/port_ingress.sv",
    "rtl/port_egress.sv",
    "rtl/crossbar.sv",
    "rtl/reg_port.sv",
    "rtl/switch_config.sv",
    "rtl/transport_switch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "mgmt_clk",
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
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_transport_switch",
    "files": [
      "models/fakeram7_64x256.sv",
      "models/fakeram7_64x28.sv",
      "tb/reference_model.sv",
      "tb/tb_transport_switch.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contention",
      "+test=backtoback",
      "+test=credits",
      "+test=stalls",
      "+test=errors +long_drops",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_both +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/transport_switch/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}