{
 "top": "bushlark",
 "files": [
  "rtl/sync_cell.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/async_fifo.sv",
  "rtl/sram_64x64.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_256x48.sv",
  "rtl/pixel_port.sv",
  "rtl/result_port.sv",
  "rtl/packet_parser.sv",
  "rtl/window_loader.sv",
  "rtl/current_loader.sv",
  "rtl/window_align.sv",
  "rtl/candidate_row.sv",
  "rtl/best_select.sv",
  "rtl/halfpel_refine.sv",
  "rtl/search_control.sv",
  "rtl/search_path.sv",
  "rtl/obmc_decide.sv",
  "rtl/intra_unit.sv",
  "rtl/neighbor_store.sv",
  "rtl/mode_decide.sv",
  "rtl/record_builder.sv",
  "rtl/decision_path.sv",
  "rtl/bushlark_core.sv",
  "rtl/bushlark.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.407,
   "target_ns": 7.407
  },
  {
   "port": "ifc_clk",
   "period_ns": 37.037,
   "target_ns": 37.037
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ifc_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bushlark_tb",
  "files": [
   "tb/bushlark_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 6,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=edges",
   "+test=annex",
   "+test=plain",
   "+test=tiny",
   "+test=cfg_change",
   "+test=bad_header",
   "+test=reset_core",
   "+test=reset_ifc",
   "+test=backpressure",
   "+test=pause",
   "+test=margins"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/bushlark_model.py",
 "macros": [
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/bushlark_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mb_cycles",
  "claimed": 2561
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
