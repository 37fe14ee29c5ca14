{
  "top": "helvellyn_isu",
  "files": [
    "build/lp/src/rtl/isu_pkg.sv",
    "build/lp/src/rtl/isu_sync.sv",
    "build/lp/src/rtl/isu_reset_sync.sv",
    "build/lp/src/rtl/isu_clock_gate.sv",
    "build/lp/src/rtl/isu_sram_64x64.sv",
    "build/lp/src/rtl/isu_flush.sv",
    "build/lp/src/rtl/isu_axil.sv",
    "build/lp/src/rtl/isu_dispatch.sv",
    "build/lp/src/rtl/isu_inflight.sv",
    "build/lp/src/rtl/isu_steer_table.sv",
    "build/lp/src/rtl/isu_steer.sv",
    "build/lp/src/rtl/isu_lane_tag_match.sv",
    "build/lp/src/rtl/isu_lane_oldest.sv",
    "build/lp/src/rtl/isu_lane_lookup.sv",
    "build/lp/src/rtl/isu_lane_strand.sv",
    "build/lp/src/rtl/isu_lane_pass_bound.sv",
    "build/lp/src/rtl/isu_lane.sv",
    "build/lp/src/rtl/isu_cluster_scoreboard.sv",
    "build/lp/src/rtl/isu_cluster.sv",
    "build/lp/src/rtl/isu_xq.sv",
    "build/lp/src/rtl/helvellyn_isu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "helvellyn_isu_tb",
    "files": [
      "build/lp/src/tb/isu_tb_pkg.sv",
      "build/lp/src/tb/isu_tb_axil_master.sv",
      "build/lp/src/tb/isu_tb_model.sv",
      "build/lp/src/tb/helvellyn_isu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=review +bound",
      "+test=flush +seed=1",
      "+test=flush +seed=2",
      "+test=reset",
      "+test=lanes +seed=3",
      "+test=axi +seed=4",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=random +seed=13",
      "+test=random +seed=14"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/lp/src/tb/isu_tb_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "WiDGET: Wisconsin Decoupled Grid Execution Tiles (ISCA 2010 talk)"
    ]
  }
}
