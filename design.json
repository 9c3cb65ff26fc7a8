{
 "top": "ulverston_crf",
 "files": [
  "rtl/crf_arb.sv",
  "rtl/crf_bank.sv",
  "rtl/crf_box_store.sv",
  "rtl/crf_cdc.sv",
  "rtl/crf_cdc_event.sv",
  "rtl/crf_cdc_request.sv",
  "rtl/crf_clock_gate.sv",
  "rtl/crf_fill.sv",
  "rtl/crf_lane.sv",
  "rtl/crf_norm.sv",
  "rtl/crf_out.sv",
  "rtl/crf_pt.sv",
  "rtl/crf_regs.sv",
  "rtl/crf_reset_sync.sv",
  "rtl/crf_seq.sv",
  "rtl/crf_sram_clock_gate.sv",
  "rtl/crf_stream.sv",
  "rtl/crf_sync.sv",
  "rtl/crf_xbar.sv",
  "rtl/ulverston_crf.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "crf_tb",
  "files": [
   "tb/crf_tb_pkg.sv",
   "tb/crf_tb_apb_driver.sv",
   "tb/crf_tb_axi_memory.sv",
   "tb/crf_tb_stream_sink.sv",
   "tb/crf_tb_passthrough.sv",
   "tb/crf_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +case=workload",
   "+test=random +case=random1 +seed=1",
   "+test=random +case=random2 +seed=2",
   "+test=edges +case=edges +case2=last_column",
   "+test=scattered +case=scattered",
   "+test=random +case=wide +seed=4",
   "+test=core_reset +case=small",
   "+test=commit_reset +case=small",
   "+test=apb_reset +case=small",
   "+test=backpressure +case=random3 +seed=3 +case2=slow_row",
   "+test=axi_error +case=small",
   "+test=registers +case=small +seed=5"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/crf_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc",
   "constraints/shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pixels_per_lane_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
