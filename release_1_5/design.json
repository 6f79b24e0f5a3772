{
  "top": "goppingen_amc",
  "files": [
    "build/r15/src/rtl/amc_clock_gate.sv",
    "build/r15/src/rtl/amc_hist_ram.sv",
    "build/r15/src/rtl/amc_template_ram.sv",
    "build/r15/src/rtl/amc_west_port.sv",
    "build/r15/src/rtl/amc_phase.sv",
    "build/r15/src/rtl/amc_input_stage.sv",
    "build/r15/src/rtl/amc_lane.sv",
    "build/r15/src/rtl/amc_cumulant.sv",
    "build/r15/src/rtl/amc_header.sv",
    "build/r15/src/rtl/amc_sequencer.sv",
    "build/r15/src/rtl/amc_east_port.sv",
    "build/r15/src/rtl/goppingen_amc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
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
      "build/r15/src/tb/goppingen_amc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r15/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/r15/src/tests/cases",
      "+test=gaps +cases=build/r15/src/tests/cases",
      "+test=boundary +cases=build/r15/src/tests/cases",
      "+test=sweeps +cases=build/r15/src/tests/cases",
      "+test=reset +cases=build/r15/src/tests/cases",
      "+test=saturation +cases=build/r15/src/tests/cases",
      "+test=packets +cases=build/r15/src/tests/cases",
      "+test=hold +cases=build/r15/src/tests/cases",
      "+test=cancel +cases=build/r15/src/tests/cases",
      "+test=ties +cases=build/r15/src/tests/cases",
      "+test=header +cases=build/r15/src/tests/cases",
      "+test=state +cases=build/r15/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/r15/src/model/amc_model.py",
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
