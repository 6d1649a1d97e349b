{
  "top": "anvil_rae",
  "files": [
    "rtl/axi_regs.sv",
    "rtl/bank_array.sv",
    "rtl/box_sorter.sv",
    "rtl/clock_gate.sv",
    "rtl/fill_unit.sv",
    "rtl/lane_close.sv",
    "rtl/lane_mac.sv",
    "rtl/lane_point_gen.sv",
    "rtl/read_crossbar.sv",
    "rtl/reset_sync.sv",
    "rtl/result_unit.sv",
    "rtl/roi_geometry.sv",
    "rtl/roi_lane.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_fifo.sv",
    "rtl/work_scheduler.sv",
    "rtl/anvil_rae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "aclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anvil_rae_tb",
    "files": [
      "tb/anvil_rae_tb_pkg.sv",
      "tb/anvil_rae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hot_bank +seed=2",
      "+test=oversize +seed=3",
      "+test=degenerate +seed=4",
      "+test=sparse",
      "+test=pooled14",
      "+test=straddle +seed=7",
      "+test=axi +seed=8",
      "+test=reset_core +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_axi +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_both +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=mixed +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rae_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/anvil_rae_1600/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_point_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
