{
  "top": "srp_top",
  "files": [
    "rtl/srp_reset_sync.sv",
    "rtl/srp_clock_gate.sv",
    "rtl/srp_clock_div.sv",
    "rtl/srp_sram_sp.sv",
    "rtl/srp_sram_tp.sv",
    "rtl/srp_collar_sp.sv",
    "rtl/srp_collar_tp.sv",
    "rtl/srp_ingress.sv",
    "rtl/srp_lane_dot.sv",
    "rtl/srp_lane_lead.sv",
    "rtl/srp_lane_align.sv",
    "rtl/srp_lane_norm.sv",
    "rtl/srp_lane_add.sv",
    "rtl/srp_lane_booth.sv",
    "rtl/srp_lane_mac.sv",
    "rtl/srp_lane_energy.sv",
    "rtl/srp_lane.sv",
    "rtl/srp_recip_divide.sv",
    "rtl/srp_recip_align.sv",
    "rtl/srp_recip_multiply.sv",
    "rtl/srp_recip_square.sv",
    "rtl/srp_recip_sinr.sv",
    "rtl/srp_recip.sv",
    "rtl/srp_rate.sv",
    "rtl/srp_seq_rank.sv",
    "rtl/srp_seq.sv",
    "rtl/srp_regs.sv",
    "rtl/srp_bist.sv",
    "rtl/srp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "srp_tb",
    "files": [
      "tb/srp_tb_pkg.sv",
      "tb/srp_tb_case.sv",
      "tb/srp_tb_gram.sv",
      "tb/srp_tb_sched.sv",
      "tb/srp_tb_axi.sv",
      "tb/srp_tb_monitor.sv",
      "tb/srp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=numeric",
      "+test=corners",
      "+test=numeric +cases=den_saturated",
      "+test=axi",
      "+test=ordering",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_short",
      "+test=reset_ports",
      "+test=held_next"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/srp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "move_cycles_at_four_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
