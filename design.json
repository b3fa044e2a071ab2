{
 "top": "htj2k_decoder",
 "files": [
  "rtl/htj2k_pkg.sv",
  "rtl/block_order.sv",
  "rtl/cleanup_decoder.sv",
  "rtl/clock_gate.sv",
  "rtl/coefficient_writer.sv",
  "rtl/dequantizer.sv",
  "rtl/horizontal_lifting.sv",
  "rtl/htj2k_decoder.sv",
  "rtl/inverse_wavelet.sv",
  "rtl/lifting_state.sv",
  "rtl/magsgn_decoder.sv",
  "rtl/magsgn_reader.sv",
  "rtl/mel_decoder.sv",
  "rtl/mel_reader.sv",
  "rtl/memory_test.sv",
  "rtl/output_stage.sv",
  "rtl/quad_context.sv",
  "rtl/reg_bridge.sv",
  "rtl/reg_file.sv",
  "rtl/reg_port.sv",
  "rtl/reset_sync.sv",
  "rtl/segment_buffer.sv",
  "rtl/segment_ingest.sv",
  "rtl/sram_1p_512x64.sv",
  "rtl/sram_2p_512x32.sv",
  "rtl/stripe_store.sv",
  "rtl/sync_2ff.sv",
  "rtl/vertical_lifting.sv",
  "rtl/vlc_decoder.sv",
  "rtl/vlc_reader.sv",
  "rtl/vlc_table.sv",
  "rtl/wavelet_scheduler.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.474,
   "target_ns": 8.474
  },
  {
   "port": "reg_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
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
  "top": "tb_htj2k_decoder",
  "files": [
   "tb/tb_htj2k_decoder.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/bench",
   "tests/cases/bench_1_2_1"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=lossless",
   "+test=geometry",
   "+test=stalls +seed=3",
   "+test=errors",
   "+test=registers",
   "+test=resets +seed=5",
   "+test=components",
   "+test=error_cause",
   "+test=memory_test"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/stream.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/htj2k_decoder.sdc"
  ]
 },
 "goal": {
  "figure": "bench_output_samples_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
