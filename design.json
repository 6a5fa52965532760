{
  "top": "rxl_top",
  "files": [
    "rtl/rxl_spare_group.sv",
    "rtl/rxl_clock_gate.sv",
    "rtl/rxl_rf64x64.sv",
    "rtl/rxl_sublink_aligner.sv",
    "rtl/rxl_sublink_deskew.sv",
    "rtl/rxl_sublink_fifo.sv",
    "rtl/rxl_sublink_crc.sv",
    "rtl/rxl_sublink.sv",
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
    "rtl/rxl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxl_tb",
    "files": [
      "tb/rxl_tb_pkg.sv",
      "tb/rxl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
    "rxl_sublink",
    "rxl_demux",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/settings/rxl_top.tcl",
    "sdc": [
      "constraints/rxl_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_gbps",
    "claimed": null
  }
}
