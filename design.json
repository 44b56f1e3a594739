{
 "top": "dpd_actuator",
 "files": [
  "rtl/align_delay.sv",
  "rtl/basis.sv",
  "rtl/capture_pipe.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/complex_multiply.sv",
  "rtl/csr_bank.sv",
  "rtl/csr_port.sv",
  "rtl/dpd_actuator.sv",
  "rtl/dpd_band.sv",
  "rtl/envelope.sv",
  "rtl/gain_table.sv",
  "rtl/kernel.sv",
  "rtl/magnitude.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_2p_128x64.sv",
  "rtl/sram_2p_32x46.sv",
  "rtl/sync_2ff.sv",
  "rtl/table_index.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "dp_clk",
   "period_ns": 0.8138,
   "target_ns": 0.8138
  },
  {
   "port": "obs_clk",
   "period_ns": 2.0345,
   "target_ns": 2.0345
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "dp_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dpd_actuator_tb",
  "files": [
   "tb/dpd_actuator_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_dp",
   "+test=reset_reg",
   "+test=swap",
   "+test=align",
   "+test=corners",
   "+test=enables",
   "+test=tau_decay",
   "+test=regmap",
   "+test=capture",
   "+test=status_sat",
   "+test=reset_seen"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/dpd_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}