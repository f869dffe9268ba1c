{
  "top": "dpac",
  "files": [
    "rtl/dpac_clock_gate.sv",
    "rtl/dpac_sram_1r1w_128x64.sv",
    "rtl/dpac_sram_1rw_128x64.sv",
    "rtl/dpac_ingress.sv",
    "rtl/dpac_fft_butterfly.sv",
    "rtl/dpac_twiddle_coarse.sv",
    "rtl/dpac_twiddle_fine.sv",
    "rtl/dpac_fft32.sv",
    "rtl/dpac_transpose.sv",
    "rtl/dpac_band_limit.sv",
    "rtl/dpac_acos_table.sv",
    "rtl/dpac_acos.sv",
    "rtl/dpac_encode.sv",
    "rtl/dpac_egress.sv",
    "rtl/dpac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpac_tb",
    "files": [
      "tb/dpac_tb.sv",
      "tb/dpac_protocol_checker.sv",
      "tb/dpac_output_checker.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=packet_gaps",
      "+test=config_changes",
      "+test=mask_host_rule",
      "+test=reset_traffic",
      "+test=reset_edges",
      "+test=reset_packet_tail",
      "+test=protocol_errors",
      "+test=reset_sweep",
      "+test=amplitude_edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpac_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpac_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
