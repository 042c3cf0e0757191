{
  "top": "gundi_ecp",
  "files": [
    "build/eco/src/rtl/ecp_pkg.sv",
    "build/eco/src/rtl/axi_slave.sv",
    "build/eco/src/rtl/centroid.sv",
    "build/eco/src/rtl/cfg_master.sv",
    "build/eco/src/rtl/cfg_station.sv",
    "build/eco/src/rtl/clock_divider.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/ecp_stripe.sv",
    "build/eco/src/rtl/event_fifo.sv",
    "build/eco/src/rtl/event_merger.sv",
    "build/eco/src/rtl/event_out.sv",
    "build/eco/src/rtl/event_output.sv",
    "build/eco/src/rtl/gundi_ecp.sv",
    "build/eco/src/rtl/halo_link.sv",
    "build/eco/src/rtl/lane_align.sv",
    "build/eco/src/rtl/lane_station.sv",
    "build/eco/src/rtl/line_buffer.sv",
    "build/eco/src/rtl/peak_detect.sv",
    "build/eco/src/rtl/peak_queue.sv",
    "build/eco/src/rtl/peak_resolve.sv",
    "build/eco/src/rtl/pixel_correct.sv",
    "build/eco/src/rtl/reset_release.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_2p_256x32.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/status_block.sv",
    "build/eco/src/rtl/stripe_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gundi_ecp_tb",
    "files": [
      "build/eco/src/tb/gundi_ecp_tb.sv",
      "build/eco/src/tb/axi_lite_master.sv",
      "build/eco/src/tb/pixel_source.sv",
      "build/eco/src/tb/event_checker.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases"
    ],
    "plusargs": [
      "+test=basic +verilator+rand+reset+2 +verilator+seed+18",
      "+test=edges +verilator+rand+reset+2 +verilator+seed+35",
      "+test=ties +verilator+rand+reset+2 +verilator+seed+31",
      "+test=empty +verilator+rand+reset+1",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+45",
      "+test=axi_reset +verilator+rand+reset+2 +verilator+seed+6",
      "+test=map_stream",
      "+test=stall +verilator+rand+reset+2 +verilator+seed+17",
      "+test=overflow",
      "+test=backlog",
      "+test=workload",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+24"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ecp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ecp_stripe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gundi_ecp/config.mk",
    "sdc": [
      "flow/gundi_ecp/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
