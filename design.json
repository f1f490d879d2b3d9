{
 "top": "bpm",
 "files": [
  "rtl/bpm_pkg.sv",
  "rtl/bpm.sv",
  "rtl/bpm_clock_gate.sv",
  "rtl/bpm_clock_mux.sv",
  "rtl/bpm_clocks.sv",
  "rtl/bpm_combiner.sv",
  "rtl/bpm_egress.sv",
  "rtl/bpm_grid_bank.sv",
  "rtl/bpm_grid_capture.sv",
  "rtl/bpm_ingress.sv",
  "rtl/bpm_parser.sv",
  "rtl/bpm_passthrough.sv",
  "rtl/bpm_regs.sv",
  "rtl/bpm_resets.sv",
  "rtl/bpm_scatter.sv",
  "rtl/bpm_section_table.sv",
  "rtl/bpm_sram_grid.sv",
  "rtl/bpm_sram_weight.sv",
  "rtl/bpm_status.sv",
  "rtl/bpm_sweep.sv",
  "rtl/bpm_sync.sv",
  "rtl/bpm_weight_cache.sv",
  "rtl/bpm_weight_store.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.90422,
   "target_ns": 0.90422
  },
  {
   "port": "ul_clk",
   "period_ns": 1.80845,
   "target_ns": 1.80845
  },
  {
   "port": "scan_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ul_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bpm_tb",
  "files": [
   "model/bpm_model_pkg.sv",
   "tb/bpm_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=merge",
   "+test=holdoff",
   "+test=backpressure",
   "+test=beams",
   "+test=sections",
   "+test=config",
   "+test=overrun",
   "+test=passthrough",
   "+test=resets",
   "+test=reset_min",
   "+test=sequence"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/bpm_model_pkg.sv",
 "macros": [
  "fakeram7_256x256",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/bpm_flow.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}