{
 "top": "ulverston_crf",
 "files": [
  "build/eco/design/rtl/crf_arb.sv",
  "build/eco/design/rtl/crf_bank.sv",
  "build/eco/design/rtl/crf_box_store.sv",
  "build/eco/design/rtl/crf_cdc.sv",
  "build/eco/design/rtl/crf_cdc_event.sv",
  "build/eco/design/rtl/crf_cdc_request.sv",
  "build/eco/design/rtl/crf_clock_gate.sv",
  "build/eco/design/rtl/crf_fill.sv",
  "build/eco/design/rtl/crf_lane.sv",
  "build/eco/design/rtl/crf_norm.sv",
  "build/eco/design/rtl/crf_out.sv",
  "build/eco/design/rtl/crf_pt.sv",
  "build/eco/design/rtl/crf_regs.sv",
  "build/eco/design/rtl/crf_reset_sync.sv",
  "build/eco/design/rtl/crf_seq.sv",
  "build/eco/design/rtl/crf_stream.sv",
  "build/eco/design/rtl/crf_sync.sv",
  "build/eco/design/rtl/crf_xbar.sv",
  "build/eco/design/rtl/ulverston_crf.sv"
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
   "build/eco/design/tb/crf_tb_pkg.sv",
   "build/eco/design/tb/crf_tb_apb_driver.sv",
   "build/eco/design/tb/crf_tb_axi_memory.sv",
   "build/eco/design/tb/crf_tb_stream_sink.sv",
   "build/eco/design/tb/crf_tb_passthrough.sv",
   "build/eco/design/tb/crf_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/design/tests/cases"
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
 "model": "build/eco/design/model/crf_model.py",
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
