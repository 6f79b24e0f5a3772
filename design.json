{
  "top": "goppingen_amc",
  "files": [
    "rtl/amc_clock_gate.sv",
    "rtl/amc_hist_ram.sv",
    "rtl/amc_template_ram.sv",
    "rtl/amc_west_port.sv",
    "rtl/amc_phase.sv",
    "rtl/amc_input_stage.sv",
    "rtl/amc_lane.sv",
    "rtl/amc_cumulant.sv",
    "rtl/amc_header.sv",
    "rtl/amc_sequencer.sv",
    "rtl/amc_east_port.sv",
    "rtl/goppingen_amc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "goppingen_amc_tb",
    "files": ["tb/goppingen_amc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload",
                 "+test=gaps",
                 "+test=boundary",
                 "+test=sweeps",
                 "+test=reset",
                 "+test=saturation",
                 "+test=packets",
                 "+test=hold",
                 "+test=cancel",
                 "+test=ties",
                 "+test=header",
                 "+test=state"]
  },
  "spec": "doc/plan.rst",
  "model": "model/amc_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/goppingen_amc_func.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
