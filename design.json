{
 "top": "dmap_top",
 "files": [
  "rtl/dmap_top.v",
  "rtl/dmap_ingress.v",
  "rtl/dmap_ptrs.v",
  "rtl/dmap_rc8_table.v",
  "rtl/dmap_variance_writer.v",
  "rtl/dmap_work_arbiter.v",
  "rtl/dmap_spine.v",
  "rtl/dmap_fb_ingress.v",
  "rtl/dmap_block_tracker.v",
  "rtl/dmap_reorder.v",
  "rtl/dmap_clock_mux.v",
  "rtl/dmap_reset_sync.v",
  "rtl/dmap_sram_128x64.v",
  "rtl/dmap_slice.v",
  "rtl/dmap_symbol_buffer.v",
  "rtl/dmap_variance_map.v",
  "rtl/dmap_feedback_unit.v",
  "rtl/dmap_soft_axis.v",
  "rtl/dmap_demap_datapath.v",
  "rtl/dmap_slicer.v",
  "rtl/dmap_distance.v",
  "rtl/dmap_metric_unit.v",
  "rtl/dmap_min_tree.v",
  "rtl/dmap_bit_labels.v",
  "rtl/dmap_bit_minima.v",
  "rtl/dmap_llr_scale.v",
  "rtl/dmap_mult2.v",
  "rtl/dmap_clock_gate.v",
  "rtl/dmap_sram_256x64.v",
  "rtl/dmap_sram_256x32.v"
 ],
 "inc": [],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "spec": "doc/spec.rst",
 "model": "model/dmap_model.py",
 "platform": "asap7",
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "scan_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "bench": {
  "top": "dmap_tb",
  "files": [
   "tb/dmap_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +case=workload",
   "+test=latency +case=latency",
   "+test=reset +case=reset_a,backpressure,workload +case2=reset_b",
   "+case=backpressure,stalling_decoder +stall=300 +ready=90 +fb_stall=200 +seed=2",
   "+case=ptrs_variants,reciprocal_table +valid=80 +ptrs_valid=25 +seed=3",
   "+case=illegal,replay_gap +valid=90 +ready=80 +seed=4",
   "+case=release,end_switch_only +fb_delay=40 +valid=85 +pause=2000 +replay_stall=300 +seed=5",
   "+case=boundaries,review4,ring_room,ring_exactly_full +fb_delay=250 +stall=400 +seed=6",
   "+case=boundaries,review2,feedback_spacing,forward_over_clear,interleaved_groups,window_edges +fb_delay=0 +seed=7",
   "+case=review1,review5,kept_from_next_header +valid=95 +ready=95 +ptrs_valid=50 +seed=8",
   "+case=review2,review4,review5,header_at_once,small_decoder_buffer +fb_delay=800 +decoder_buffer=3 +seed=9",
   "+case=workload,illegal,replay_gap +valid=60 +ready=55 +ptrs_valid=40 +fb_delay=9 +seed=10"
  ],
  "timescale": "1ns/1ps"
 },
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_128x64",
  "dmap_slice"
 ],
 "flow": {
  "config": "flow/dmap_top/level.mk",
  "sdc": [
   "constraints/dmap_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "throughput_gelements_per_s",
  "claimed": null
 }
}
