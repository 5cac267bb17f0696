{
  "top": "neq_top",
  "files": [
    "rtl/neq_csa_tree.v",
    "rtl/neq_neuron.v",
    "rtl/neq_hidden1.v",
    "rtl/neq_hidden2.v",
    "rtl/neq_outlayer.v",
    "rtl/neq_lms.v",
    "rtl/neq_clkgate.v",
    "rtl/neq_wram.v",
    "rtl/neq_wctl.v",
    "rtl/neq_lane.v",
    "rtl/neq_sync.v",
    "rtl/neq_rst_sync.v",
    "rtl/neq_window.v",
    "rtl/neq_burst.v",
    "rtl/neq_txout.v",
    "rtl/neq_regs.v",
    "rtl/neq_cdc.v",
    "rtl/neq_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "line_clk",
      "period_ns": 0.9645,
      "target_ns": 0.9645
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "line_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "neq_tb",
    "files": [
      "tb/neq_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=map",
      "+test=sync",
      "+test=ahb",
      "+test=reset_command",
      "+test=changeover",
      "+test=valid",
      "+test=power_on,line_alone,fabric_alone",
      "+test=line_first_line_last,line_first_fabric_last,fabric_first_line_last,fabric_first_fabric_last",
      "+test=fabric_in_config,line_in_config",
      "+test=read_drop,map_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/neq_model.py",
  "macros": [
    "fakeram_256x128",
    "neq_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/neq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-complexity FPGA-accelerated NN-based adaptive equalizer for 100 Gb/s IMDD PON"
    ]
  }
}
