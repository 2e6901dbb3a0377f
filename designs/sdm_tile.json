{
 "top": "sdm_tile",
 "files": [
  "rtl/sdm_guard_crc.sv",
  "rtl/sdm_block_track.sv",
  "rtl/sdm_shifter.sv",
  "rtl/sdm_pi_engine.sv",
  "rtl/sdm_sequencer.sv",
  "rtl/sdm_reorder.sv",
  "rtl/sdm_ctx_table.sv",
  "rtl/sdm_stream_if.sv",
  "rtl/sdm_datapath.sv",
  "rtl/sdm_request_skid.sv",
  "rtl/sdm_desc_buf.sv",
  "rtl/sdm_sgl_walker.sv",
  "rtl/sdm_host_req.sv",
  "rtl/sdm_tile_ctrl.sv",
  "rtl/sdm_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.888,
   "target_ns": 0.888
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "sdm_tile_tb",
  "files": [
   "tb/sdm_tb_pkg.sv",
   "tb/sdm_test_pkg.sv",
   "tb/sdm_host_model.sv",
   "tb/sdm_noc_model.sv",
   "tb/sdm_case_reader.sv",
   "tb/sdm_tile_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=noc_to_host",
   "+test=host_reads",
   "+test=reset",
   "+test=chunks",
   "+test=errors",
   "+test=latency",
   "+test=cases",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/sdm_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram7_128x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/sdm_tile/config.mk",
  "sdc": [
   "constraints/sdm_tile_func_v2.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_block",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}