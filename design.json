{
  "top": "capers_cdr",
  "files": [
    "rtl/cdr_pkg.sv",
    "rtl/cdr_clock_gate.sv",
    "rtl/cdr_sync.sv",
    "rtl/cdr_reset_sync.sv",
    "rtl/cdr_bank.sv",
    "rtl/cdr_phasor_ram.sv",
    "rtl/cdr_bin_input.sv",
    "rtl/cdr_rotator.sv",
    "rtl/cdr_godard.sv",
    "rtl/cdr_accum.sv",
    "rtl/cdr_lane.sv",
    "rtl/cdr_search.sv",
    "rtl/cdr_tone.sv",
    "rtl/cdr_timing_loop.sv",
    "rtl/cdr_pol_loop.sv",
    "rtl/cdr_cdc.sv",
    "rtl/cdr_ahb_regs.sv",
    "rtl/capers_cdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "capers_cdr_tb",
    "files": [
      "tb/cdr_ahb_master.sv",
      "tb/capers_cdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=gaps_pol",
      "+test=phasors",
      "+test=apply",
      "+test=framing",
      "+test=wrap_sat",
      "+test=window_limits",
      "+test=resets",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_ahb +verilator+rand+reset+2",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdr_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/capers_cdr_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 0.888889
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
