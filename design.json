{
  "top": "latdec",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/param_est.sv",
    "rtl/rans_lane.sv",
    "rtl/bs_front.sv",
    "rtl/hp_fifo.sv",
    "rtl/ft_load.sv",
    "rtl/pass_sched.sv",
    "rtl/ctx_fetch.sv",
    "rtl/lat_store.sv",
    "rtl/lat_pack.sv",
    "rtl/reg_if.sv",
    "rtl/mbist.sv",
    "rtl/jtag_tap.sv",
    "rtl/latdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "latdec_tb",
    "files": [
      "tb/latdec_tb_pkg.sv",
      "tb/latdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=starved",
      "+test=regs",
      "+test=resets,port_resets,reset_order",
      "+test=malformed",
      "+test=skewed",
      "+test=credit",
      "+test=tap,mbist,mbist_fault,mbist_defer",
      "+test=port_resets +period_ns=2.5",
      "+test=port_resets +period_ns=5",
      "+test=port_resets +period_ns=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/latdec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/latdec_flow.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_at_4_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
