{
 "top": "cjt_reconstructor",
 "files": [
  "rtl/cjt_amplitude_table.sv",
  "rtl/cjt_apb_regs.sv",
  "rtl/cjt_basis_builder.sv",
  "rtl/cjt_carry_save_tree.sv",
  "rtl/cjt_clock_gate.sv",
  "rtl/cjt_config_crossing.sv",
  "rtl/cjt_datapath.sv",
  "rtl/cjt_event_crossing.sv",
  "rtl/cjt_handshake_crossing.sv",
  "rtl/cjt_lane_loader.sv",
  "rtl/cjt_multiplier.sv",
  "rtl/cjt_normalizer.sv",
  "rtl/cjt_octant_table.sv",
  "rtl/cjt_phase_broadcast.sv",
  "rtl/cjt_power_accumulator.sv",
  "rtl/cjt_reduction_tree.sv",
  "rtl/cjt_regfile_128x64.sv",
  "rtl/cjt_report_parser.sv",
  "rtl/cjt_report_queue.sv",
  "rtl/cjt_reset_sync.sv",
  "rtl/cjt_rsqrt.sv",
  "rtl/cjt_sequencer.sv",
  "rtl/cjt_subband_ram.sv",
  "rtl/cjt_sync.sv",
  "rtl/cjt_term_lane.sv",
  "rtl/cjt_unpacker.sv",
  "rtl/cjt_reconstructor.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "apb_pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cjt_reconstructor_tb",
  "files": [
   "tb/cjt_stream_checker.sv",
   "tb/cjt_reconstructor_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=long_stall",
   "+test=small",
   "+test=malformed",
   "+test=apb",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=both_resets",
   "+test=config_change",
   "+test=zero_power"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/cjt_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/cjt_reconstructor_func.sdc"
  ]
 },
 "goal": {
  "figure": "report_cycle_margin",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}