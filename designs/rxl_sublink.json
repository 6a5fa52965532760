{
  "top": "rxl_sublink",
  "files": [
    "rtl/rxl_spare_group.sv",
    "rtl/rxl_clock_gate.sv",
    "rtl/rxl_rf64x64.sv",
    "rtl/rxl_sublink_aligner.sv",
    "rtl/rxl_sublink_deskew.sv",
    "rtl/rxl_sublink_fifo.sv",
    "rtl/rxl_sublink_crc.sv",
    "rtl/rxl_sublink.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxl_tb",
    "files": [
      "rtl/rxl_rf128x64.sv",
      "rtl/rxl_demux_bank.sv",
      "rtl/rxl_demux_slots.sv",
      "rtl/rxl_demux_parse.sv",
      "rtl/rxl_demux_queue.sv",
      "rtl/rxl_demux_commit.sv",
      "rtl/rxl_demux_links.sv",
      "rtl/rxl_demux_sched.sv",
      "rtl/rxl_demux_read.sv",
      "rtl/rxl_demux.sv",
      "rtl/rxl_reset_sync.sv",
      "rtl/rxl_sync.sv",
      "rtl/rxl_release.sv",
      "rtl/rxl_link_train.sv",
      "rtl/rxl_crc_combine.sv",
      "rtl/rxl_flit_check.sv",
      "rtl/rxl_credit_return.sv",
      "rtl/rxl_error_counters.sv",
      "rtl/rxl_ring.sv",
      "rtl/rxl_top.sv",
      "tb/rxl_tb_pkg.sv",
      "tb/rxl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_sublink0",
    "plusargs": [
      "+test=workload",
      "+test=replay_latency",
      "+test=skew",
      "+test=short_packets",
      "+test=replay",
      "+test=credits",
      "+test=realign",
      "+test=core_reset",
      "+test=ring",
      "+test=vectors",
      "+test=light_load",
      "+test=idle_link"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "flow/settings/rxl_sublink.tcl",
    "sdc": [
      "constraints/rxl_sublink.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  }
}
