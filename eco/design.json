{
  "top": "goppingen_amc",
  "files": [
    "build/eco/src/rtl/amc_clock_gate.sv",
    "build/eco/src/rtl/amc_hist_ram.sv",
    "build/eco/src/rtl/amc_template_ram.sv",
    "build/eco/src/rtl/amc_west_port.sv",
    "build/eco/src/rtl/amc_phase.sv",
    "build/eco/src/rtl/amc_input_stage.sv",
    "build/eco/src/rtl/amc_lane.sv",
    "build/eco/src/rtl/amc_cumulant.sv",
    "build/eco/src/rtl/amc_header.sv",
    "build/eco/src/rtl/amc_sequencer.sv",
    "build/eco/src/rtl/amc_east_port.sv",
    "build/eco/src/rtl/goppingen_amc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "goppingen_amc_tb",
    "files": [
      "build/eco/src/tb/goppingen_amc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=gaps +cases=build/eco/src/tests/cases",
      "+test=boundary +cases=build/eco/src/tests/cases",
      "+test=sweeps +cases=build/eco/src/tests/cases",
      "+test=reset +cases=build/eco/src/tests/cases",
      "+test=saturation +cases=build/eco/src/tests/cases",
      "+test=packets +cases=build/eco/src/tests/cases",
      "+test=hold +cases=build/eco/src/tests/cases",
      "+test=cancel +cases=build/eco/src/tests/cases",
      "+test=ties +cases=build/eco/src/tests/cases",
      "+test=header +cases=build/eco/src/tests/cases",
      "+test=state +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/amc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/goppingen_amc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
