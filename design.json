{
 "top": "sdm_engine",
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
  "rtl/sdm_tile.sv",
  "rtl/sdm_sync_cell.sv",
  "rtl/sdm_reset_sync.sv",
  "rtl/sdm_cmd_decode.sv",
  "rtl/sdm_dispatch.sv",
  "rtl/sdm_fetch_arb.sv",
  "rtl/sdm_cpl_merge.sv",
  "rtl/sdm_station.sv",
  "rtl/sdm_engine.sv"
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
  "sync": false
 },
 "bench": {
  "top": "sdm_engine_tb",
  "files": [
   "tb/sdm_tb_pkg.sv",
   "tb/sdm_test_pkg.sv",
   "tb/sdm_host_model.sv",
   "tb/sdm_noc_model.sv",
   "tb/sdm_case_reader.sv",
   "tb/sdm_engine_tb.sv"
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
   "+test=random +seed=3",
   "+test=config"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/sdm_model.py",
 "macros": [
  "sdm_tile",
  "fakeram7_64x256",
  "fakeram7_128x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/sdm_engine/config.mk",
  "sdc": [
   "constraints/sdm_engine_func.sdc"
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