{
 "top": "cjt_reconstructor",
 "files": [
  "build/rel13/src/rtl/cjt_amplitude_table.sv",
  "build/rel13/src/rtl/cjt_apb_regs.sv",
  "build/rel13/src/rtl/cjt_basis_builder.sv",
  "build/rel13/src/rtl/cjt_carry_save_tree.sv",
  "build/rel13/src/rtl/cjt_clock_gate.sv",
  "build/rel13/src/rtl/cjt_config_crossing.sv",
  "build/rel13/src/rtl/cjt_datapath.sv",
  "build/rel13/src/rtl/cjt_event_crossing.sv",
  "build/rel13/src/rtl/cjt_handshake_crossing.sv",
  "build/rel13/src/rtl/cjt_lane_loader.sv",
  "build/rel13/src/rtl/cjt_multiplier.sv",
  "build/rel13/src/rtl/cjt_normalizer.sv",
  "build/rel13/src/rtl/cjt_octant_table.sv",
  "build/rel13/src/rtl/cjt_phase_broadcast.sv",
  "build/rel13/src/rtl/cjt_power_accumulator.sv",
  "build/rel13/src/rtl/cjt_reduction_tree.sv",
  "build/rel13/src/rtl/cjt_regfile_128x64.sv",
  "build/rel13/src/rtl/cjt_report_parser.sv",
  "build/rel13/src/rtl/cjt_report_queue.sv",
  "build/rel13/src/rtl/cjt_reset_sync.sv",
  "build/rel13/src/rtl/cjt_rsqrt.sv",
  "build/rel13/src/rtl/cjt_sequencer.sv",
  "build/rel13/src/rtl/cjt_subband_ram.sv",
  "build/rel13/src/rtl/cjt_sync.sv",
  "build/rel13/src/rtl/cjt_term_lane.sv",
  "build/rel13/src/rtl/cjt_unpacker.sv",
  "build/rel13/src/rtl/cjt_reconstructor.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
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
   "build/rel13/src/tb/cjt_stream_checker.sv",
   "build/rel13/src/tb/cjt_reconstructor_tb.sv"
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
   "+test=zero_power",
   "+test=privilege"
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
