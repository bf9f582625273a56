{
  "top": "xbar_plane",
  "files": [
    "build/eco/patched/rtl/xbar_pkg.sv",
    "build/eco/patched/rtl/xbar_part.sv",
    "build/eco/patched/rtl/xbar_inbound.sv",
    "build/eco/patched/rtl/xbar_crosspoint.sv",
    "build/eco/patched/rtl/xbar_column.sv",
    "build/eco/patched/rtl/xbar_desc_fifo.sv",
    "build/eco/patched/rtl/xbar_rr_arbiter.sv",
    "build/eco/patched/rtl/xbar_sram_64x64.sv",
    "build/eco/patched/rtl/xbar_clock_gate.sv",
    "build/eco/patched/rtl/xbar_plane.sv",
    "build/eco/patched/rtl/xbar_ingress_lane.sv",
    "build/eco/patched/rtl/xbar_crc_beat.sv",
    "build/eco/patched/rtl/xbar_group_table.sv",
    "build/eco/patched/rtl/xbar_credit_return.sv",
    "build/eco/patched/rtl/xbar_egress_lane.sv",
    "build/eco/patched/rtl/xbar_reg_port.sv",
    "build/eco/patched/rtl/xbar_reg_core.sv",
    "build/eco/patched/rtl/xbar_drop_counters.sv",
    "build/eco/patched/rtl/xbar_sram_256x32.sv",
    "build/eco/patched/rtl/xbar_sync.sv",
    "build/eco/patched/rtl/xbar_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    }
  ],
  "bench": {
    "top": "xbar_tb",
    "files": [
      "build/eco/patched/tb/xbar_tb_pkg.sv",
      "build/eco/patched/tb/xbar_tb_partner.sv",
      "build/eco/patched/tb/xbar_tb_receiver.sv",
      "build/eco/patched/tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/patched/tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rate",
      "+test=stall",
      "+test=limit",
      "+test=regreset",
      "+test=cutshort",
      "+test=errors",
      "+test=table",
      "+test=resets",
      "+test=readback",
      "+test=readwait"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/patched/model/xbar_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "xbar_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/plane.mk",
    "sdc": [
      "constraints/xbar_plane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Area-Time Optimal Carry-Lookahead Adder",
      "64-bit parallel prefix adder"
    ]
  }
}
