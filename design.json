{
  "top": "wfp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/deconv.sv",
    "rtl/depth_cordic.sv",
    "rtl/depth_sqrt.sv",
    "rtl/depth_unit.sv",
    "rtl/echo_fitter.sv",
    "rtl/fit_datapath.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_exp2.sv",
    "rtl/fit_log2.sv",
    "rtl/fit_multiplier.sv",
    "rtl/fit_solver.sv",
    "rtl/lane_deskew.sv",
    "rtl/lane_fifo.sv",
    "rtl/mac_column.sv",
    "rtl/record_out.sv",
    "rtl/reg_bank.sv",
    "rtl/ring_station.sv",
    "rtl/shot_sequencer.sv",
    "rtl/shot_writer.sv",
    "rtl/surface_edge.sv",
    "rtl/surface_finder.sv",
    "rtl/wfp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "lane_clk0",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "lane_clk1",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "lane_clk2",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "lane_clk3",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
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
    "top": "wfp_tb",
    "files": [
      "tb/wfp_lane_driver.sv",
      "tb/wfp_ring_agent.sv",
      "tb/wfp_record_monitor.sv",
      "tb/wfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=limits",
      "+test=skew",
      "+test=lanefault",
      "+test=lanereset",
      "+test=corereset",
      "+test=ringreset",
      "+test=xfer",
      "+test=backpressure",
      "+test=shapes",
      "+test=random +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wfpmodel/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/grade115_func.sdc",
      "constraints/wfp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
