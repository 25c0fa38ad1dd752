{
  "top": "tical",
  "files": [
    "rtl/common/tical_sync.sv",
    "rtl/common/tical_reset_sync.sv",
    "rtl/sky130/tical_clock_gate.sv",
    "rtl/sky130/tical_ram_sp.sv",
    "rtl/sky130/tical_ram_dp.sv",
    "rtl/tical_mult.sv",
    "rtl/tical_corr.sv",
    "rtl/tical_sel.sv",
    "rtl/tical_adder_tree.sv",
    "rtl/tical_lane.sv",
    "rtl/tical_window.sv",
    "rtl/tical_staging.sv",
    "rtl/tical_interp.sv",
    "rtl/tical_lms.sv",
    "rtl/tical_async_fifo.sv",
    "rtl/tical_reffe.sv",
    "rtl/tical_regs_port.sv",
    "rtl/tical_regs.sv",
    "rtl/tical.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.523,
      "target_ns": 9.523
    },
    {
      "port": "clk_ref",
      "period_ns": 13.25,
      "target_ns": 13.25
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tical_tb",
    "files": [
      "tb/tical_tb_pkg.sv",
      "tb/tical_adc_model.sv",
      "tb/tical_ref_model.sv",
      "tb/tical_reg_host.sv",
      "tb/tical_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=taps",
      "+test=open",
      "+test=registers",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=refstop",
      "+test=rerun",
      "+test=overload",
      "+test=curvature",
      "+test=frames",
      "+test=realign"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tical_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
