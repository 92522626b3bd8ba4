{
  "top": "trig_top",
  "files": [
    "rtl/clock_gate_ihp.sv",
    "rtl/core_control.sv",
    "rtl/event_file.sv",
    "rtl/event_gather.sv",
    "rtl/event_rank.sv",
    "rtl/event_tally.sv",
    "rtl/input_stage.sv",
    "rtl/interpolator.sv",
    "rtl/level_compare.sv",
    "rtl/mark_merge.sv",
    "rtl/output_stage.sv",
    "rtl/overrun_counter.sv",
    "rtl/pair_select.sv",
    "rtl/qualifier.sv",
    "rtl/register_port.sv",
    "rtl/sample_delay.sv",
    "rtl/sample_stage.sv",
    "rtl/settings_copy.sv",
    "rtl/slope_lane.sv",
    "rtl/sync_cell.sv",
    "rtl/trig_front.sv",
    "rtl/trig_top.sv",
    "rtl/window_carry.sv",
    "rtl/window_prefix.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 5.333,
      "target_ns": 5.333
    },
    {
      "port": "clk_reg",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trig_tb",
    "files": [
      "tb/trig_model.sv",
      "tb/trig_stim.sv",
      "tb/trig_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +reg_period_ns=20",
      "+test=modes +reg_period_ns=20",
      "+test=gaps+jumps +reg_period_ns=20",
      "+test=long +reg_period_ns=20",
      "+test=commit +reg_period_ns=20",
      "+test=core_reset +reg_period_ns=20",
      "+test=reg_reset +reg_period_ns=20",
      "+test=registers+overrun +reg_period_ns=20",
      "+test=random +seed=1 +reg_period_ns=20",
      "+test=random +seed=2 +reg_period_ns=20",
      "+test=cut_commit+cut_commit_traffic +period_ns=5.333 +reg_period_ns=19.98",
      "+test=cut_commit_traffic +period_ns=3 +reg_period_ns=1.3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/trig_model.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp/config.mk",
    "sdc": [
      "constraints/trig_ihp.flow.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
