{
  "top": "goethite_eye",
  "files": [
    "build/eco32/src/rtl/goethite_pkg.sv",
    "build/eco32/src/rtl/clock_gate.sv",
    "build/eco32/src/rtl/bit_sync.sv",
    "build/eco32/src/rtl/reset_sync.sv",
    "build/eco32/src/rtl/eye_bank_ram.sv",
    "build/eco32/src/rtl/mean_ram.sv",
    "build/eco32/src/rtl/sample_binner.sv",
    "build/eco32/src/rtl/eye_bank.sv",
    "build/eco32/src/rtl/mean_unit.sv",
    "build/eco32/src/rtl/record_input.sv",
    "build/eco32/src/rtl/clock_regions.sv",
    "build/eco32/src/rtl/csr.sv",
    "build/eco32/src/rtl/stream_fifo.sv",
    "build/eco32/src/rtl/stream_out.sv",
    "build/eco32/src/rtl/readout.sv",
    "build/eco32/src/rtl/goethite_eye.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    },
    {
      "port": "rd_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "goethite_eye_tb",
    "files": [
      "build/eco32/src/tb/goethite_eye_tb.sv",
      "build/eco32/src/tb/macros/fakeregfile_128x64.sv",
      "build/eco32/src/tb/macros/fakeregfile_64x64.sv"
    ],
    "inc": [],
    "data": [
      "build/eco32/src/tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=stops",
      "+test=commands",
      "+test=saturate",
      "+test=resets +seed=1",
      "+test=resets +seed=3",
      "+test=reset_commands",
      "+test=reset_timing",
      "+test=stream",
      "+test=random +seed=1 +reseed=2",
      "+test=release32"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/goethite_eye.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ui_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
