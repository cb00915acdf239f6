{
  "top": "bettong_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x64_2p.sv",
    "rtl/rx_fifo.sv",
    "rtl/delim_search.sv",
    "rtl/burst_align.sv",
    "rtl/descrambler.sv",
    "rtl/hdr_check.sv",
    "rtl/burst_ctrl.sv",
    "rtl/rs_syndrome.sv",
    "rtl/slot_buffer.sv",
    "rtl/chien_forney.sv",
    "rtl/lane_out.sv",
    "rtl/fec_lane.sv",
    "rtl/kes_pe.sv",
    "rtl/kes_solver.sv",
    "rtl/desc_queue.sv",
    "rtl/cfg_unit.sv",
    "rtl/bus_stage.sv",
    "rtl/bettong_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx0_clk",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "rx1_clk",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "rx2_clk",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "rx3_clk",
      "period_ns": 3.215,
      "target_ns": 3.215
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bettong_fec_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "tb/bettong_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_codewords",
      "+test=uncorrectable",
      "+test=windows",
      "+test=delimiters",
      "+test=bypass",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=overload",
      "+test=config",
      "+test=solver_queue",
      "+test=drop_markers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/__init__.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bettong_fec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Error Correcting Codes in Optical Communication Systems"
    ]
  }
}
