{
  "top": "xbar_part",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_part.sv",
    "rtl/xbar_inbound.sv",
    "rtl/xbar_crosspoint.sv",
    "rtl/xbar_column.sv",
    "rtl/xbar_desc_fifo.sv",
    "rtl/xbar_rr_arbiter.sv",
    "rtl/xbar_sram_64x64.sv",
    "rtl/xbar_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xbar_tb",
    "files": [
      "rtl/xbar_plane.sv",
      "rtl/xbar_ingress_lane.sv",
      "rtl/xbar_crc_beat.sv",
      "rtl/xbar_group_table.sv",
      "rtl/xbar_credit_return.sv",
      "rtl/xbar_egress_lane.sv",
      "rtl/xbar_reg_port.sv",
      "rtl/xbar_reg_core.sv",
      "rtl/xbar_drop_counters.sv",
      "rtl/xbar_sram_256x32.sv",
      "rtl/xbar_sync.sv",
      "rtl/xbar_reset_sync.sv",
      "tb/xbar_tb_pkg.sv",
      "tb/xbar_tb_partner.sv",
      "tb/xbar_tb_receiver.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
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
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/spec.rst",
  "model": "model/xbar_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/part.mk",
    "sdc": [
      "constraints/xbar_part.sdc"
    ]
  },
  "goal": {
    "figure": null,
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
