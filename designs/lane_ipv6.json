{
  "top": "lane",
  "files": [
    "build/eco/src/rtl/paddlefish_pkg.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_64x256.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/lane_buffer.sv",
    "build/eco/src/rtl/lane_config.sv",
    "build/eco/src/rtl/lane_egress.sv",
    "build/eco/src/rtl/lane_ingress.sv",
    "build/eco/src/rtl/lane_parser.sv",
    "build/eco/src/rtl/lane_realign.sv",
    "build/eco/src/rtl/lane_request.sv",
    "build/eco/src/rtl/lane_rules.sv",
    "build/eco/src/rtl/lane_session.sv",
    "build/eco/src/rtl/lane.sv"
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
    "top": "paddlefish_tb",
    "files": [
      "build/eco/src/rtl/sram_64x28.sv",
      "build/eco/src/rtl/sync_2ff.sv",
      "build/eco/src/rtl/route_config.sv",
      "build/eco/src/rtl/route_delay.sv",
      "build/eco/src/rtl/route_level.sv",
      "build/eco/src/rtl/route_vrf.sv",
      "build/eco/src/rtl/route.sv",
      "build/eco/src/rtl/top_ahb.sv",
      "build/eco/src/rtl/top_arbiter.sv",
      "build/eco/src/rtl/top_bridge.sv",
      "build/eco/src/rtl/top_bridge_core.sv",
      "build/eco/src/rtl/top_bridge_fabric.sv",
      "build/eco/src/rtl/top_control.sv",
      "build/eco/src/rtl/top_egress_port.sv",
      "build/eco/src/rtl/top_ingress_port.sv",
      "build/eco/src/rtl/top_request_queue.sv",
      "build/eco/src/rtl/top_reset.sv",
      "build/eco/src/rtl/top_steering.sv",
      "build/eco/src/rtl/top_event_counter.sv",
      "build/eco/src/rtl/paddlefish.sv",
      "build/eco/src/tb/paddlefish_model.sv",
      "build/eco/src/tb/paddlefish_stimulus.sv",
      "build/eco/src/tb/paddlefish_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=tables",
      "+test=exceptions",
      "+test=backtoback",
      "+test=routeslots",
      "+test=corereset",
      "+test=bridgereset",
      "+test=resetrandom +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/paddlefish_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}