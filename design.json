{
  "top": "llrc_top",
  "files": [
    "rtl/common/llrc_sync.sv",
    "rtl/common/llrc_clock_gate.sv",
    "rtl/common/llrc_sram.sv",
    "rtl/tile/llrc_demap.sv",
    "rtl/tile/llrc_stream.sv",
    "rtl/tile/llrc_fifo.sv",
    "rtl/tile/llrc_bank.sv",
    "rtl/tile/llrc_tile_ctrl.sv",
    "rtl/tile/llrc_tile.sv",
    "rtl/hub/llrc_reset_sync.sv",
    "rtl/hub/llrc_regs.sv",
    "rtl/hub/llrc_block_ctrl.sv",
    "rtl/hub/llrc_segment.sv",
    "rtl/hub/llrc_scrambler.sv",
    "rtl/hub/llrc_sym_in.sv",
    "rtl/hub/llrc_corner.sv",
    "rtl/hub/llrc_arbiter.sv",
    "rtl/hub/llrc_xbar.sv",
    "rtl/hub/llrc_feeder.sv",
    "rtl/llrc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "llrc_tb",
    "files": [
      "tb/llrc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modulations",
      "+test=edges",
      "+test=backpressure",
      "+test=ahb",
      "+test=core_reset",
      "+test=readout_phases",
      "+test=requests",
      "+test=random +seed=1",
      "+test=random +seed=2 +blocks=10",
      "+test=pipeline",
      "+test=hub_defects"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/llrc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "llrc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/llrc_top.func.sdc",
      "flow/sdc/llrc_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llrs_per_100_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Introduction to FFT Processors (storage blocks, rotated bank allocation)",
      "3GPP TS 38.212, 5.4.2 and 6.2.5 (rate matching, TBoMS)",
      "3GPP TS 38.211, 5.2.1 and 5.1 (scrambling sequence, modulation mapping)"
    ]
  }
}
