{
 "top": "dsb",
 "files": [
  "rtl/dsb_sync.sv",
  "rtl/dsb_reset_sync.sv",
  "rtl/dsb_clock_gate.sv",
  "rtl/dsb_clock_mux.sv",
  "rtl/dsb_sram_256x256.sv",
  "rtl/dsb_sram_64x28.sv",
  "rtl/dsb_sram_256x34.sv",
  "rtl/dsb_sram_256x32.sv",
  "rtl/dsb_crg.sv",
  "rtl/dsb_cmd_in.sv",
  "rtl/dsb_split_decode.sv",
  "rtl/dsb_split.sv",
  "rtl/dsb_bal_load.sv",
  "rtl/dsb_bal_choice.sv",
  "rtl/dsb_bal.sv",
  "rtl/dsb_wstage.sv",
  "rtl/dsb_link.sv",
  "rtl/dsb_wr_in.sv",
  "rtl/dsb_xbar.sv",
  "rtl/dsb_rob_arbiter.sv",
  "rtl/dsb_rob_picker.sv",
  "rtl/dsb_rob.sv",
  "rtl/dsb_rd_out.sv",
  "rtl/dsb_ring.sv",
  "rtl/dsb.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "clk_ring",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dsb_tb",
  "files": [
   "model/dsb_ref_pkg.sv",
   "tb/dsb_bench_pkg.sv",
   "tb/dsb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=order",
   "+test=balance",
   "+test=backpressure",
   "+test=errors",
   "+test=ring",
   "+test=reset_alone",
   "+test=reset_min",
   "+test=clocks",
   "+test=counters"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/dsb_ref_pkg.sv",
 "macros": [
  "fakeram7_256x256",
  "fakeram7_64x28",
  "fakeram7_256x34",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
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
