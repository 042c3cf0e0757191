{
  "top": "ecp_stripe",
  "files": [
    "rtl/ecp_pkg.sv",
    "rtl/centroid.sv",
    "rtl/cfg_station.sv",
    "rtl/clock_gate.sv",
    "rtl/control_vote.sv",
    "rtl/ecp_stripe.sv",
    "rtl/event_out.sv",
    "rtl/halo_link.sv",
    "rtl/lane_station.sv",
    "rtl/line_buffer.sv",
    "rtl/peak_detect.sv",
    "rtl/peak_queue.sv",
    "rtl/peak_resolve.sv",
    "rtl/pixel_correct.sv",
    "rtl/reset_release.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/stripe_input.sv"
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
  "bench": {
    "top": "gundi_ecp_tb",
    "files": [
      "rtl/axi_slave.sv",
      "rtl/cfg_master.sv",
      "rtl/clock_divider.sv",
      "rtl/event_fifo.sv",
      "rtl/event_merger.sv",
      "rtl/event_output.sv",
      "rtl/gundi_ecp.sv",
      "rtl/lane_align.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_2p_256x32.sv",
      "rtl/status_block.sv",
      "tb/gundi_ecp_tb.sv",
      "tb/axi_lite_master.sv",
      "tb/pixel_source.sv",
      "tb/event_checker.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_stripe0",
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
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ecp_stripe/config.mk",
    "sdc": [
      "flow/ecp_stripe/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
