{
  "top": "lane",
  "files": [
    "rtl/paddlefish_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_config.sv",
    "rtl/lane_egress.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_parser.sv",
    "rtl/lane_realign.sv",
    "rtl/lane_request.sv",
    "rtl/lane_rules.sv",
    "rtl/lane_session.sv",
    "rtl/lane.sv"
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
      "rtl/sram_64x28.sv",
      "rtl/sync_2ff.sv",
      "rtl/route_config.sv",
      "rtl/route_delay.sv",
      "rtl/route_level.sv",
      "rtl/route_vrf.sv",
      "rtl/route.sv",
      "rtl/top_ahb.sv",
      "rtl/top_arbiter.sv",
      "rtl/top_bridge.sv",
      "rtl/top_bridge_core.sv",
      "rtl/top_bridge_fabric.sv",
      "rtl/top_control.sv",
      "rtl/top_egress_port.sv",
      "rtl/top_ingress_port.sv",
      "rtl/top_request_queue.sv",
      "rtl/top_reset.sv",
      "rtl/top_steering.sv",
      "rtl/top_event_counter.sv",
      "rtl/paddlefish.sv",
      "tb/paddlefish_model.sv",
      "tb/paddlefish_stimulus.sv",
      "tb/paddlefish_tb.sv"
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
  "model": "tb/paddlefish_model.sv",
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