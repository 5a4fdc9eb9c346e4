{
  "top": "scu",
  "files": [
    "build/rtl21/scu_clock_gate.sv",
    "build/rtl21/scu_spectrum_ram.sv",
    "build/rtl21/scu_noise_map_ram.sv",
    "build/rtl21/scu_raw_pipe.sv",
    "build/rtl21/scu_adc_in.sv",
    "build/rtl21/scu_bank_pair.sv",
    "build/rtl21/scu_run_ctrl.sv",
    "build/rtl21/scu_baseline.sv",
    "build/rtl21/scu_smooth.sv",
    "build/rtl21/scu_peak_detect.sv",
    "build/rtl21/scu_centroid_div.sv",
    "build/rtl21/scu_peak_out.sv",
    "build/rtl21/scu_axi_regs.sv",
    "build/rtl21/scu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "axi_clk", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "scu_tb",
    "files": ["tb/scu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forward2000",
      "+test=mixed",
      "+test=stalls",
      "+test=tworuns",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=maprace",
      "+test=stop",
      "+test=registers",
      "+test=shortrec",
      "+test=tailstall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scu_model.py",
  "macros": ["fakeram7_2048x39", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/scu_900_func.sdc"]},
  "goal": {"figure": "bench_readout_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
