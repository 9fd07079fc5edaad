{
 "top": "rwb_tile",
 "files": [
  "rtl/rwb_pkg.sv",
  "rtl/rwb_clock_gate.sv",
  "rtl/rwb_sync.sv",
  "rtl/rwb_reset_sync.sv",
  "rtl/rwb_sram_sp256x64.sv",
  "rtl/rwb_lane_rx.sv",
  "rtl/rwb_bin_writer.sv",
  "rtl/rwb_bank.sv",
  "rtl/rwb_bin_reader.sv",
  "rtl/rwb_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.8125,
   "target_ns": 7.8125
  },
  {
   "port": "clk_hit",
   "period_ns": 12.5,
   "target_ns": 12.5
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_hit_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "linnet_rwb_tb",
  "files": [
   "rtl/rwb_sram_2p512x32.sv",
   "rtl/rwb_trigger_rx.sv",
   "rtl/rwb_event_buffer.sv",
   "rtl/rwb_link_tx.sv",
   "rtl/rwb_regs.sv",
   "rtl/rwb_overlap_tracker.sv",
   "rtl/rwb_reclaimer.sv",
   "rtl/rwb_merge.sv",
   "rtl/rwb_window_ctrl.sv",
   "rtl/linnet_rwb.sv",
   "tb/rwb_model.sv",
   "tb/linnet_rwb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_tile0",
  "plusargs": [
   "+test=bank_refusal +seed=21",
   "+test=basic +seed=2",
   "+test=workload +seed=2",
   "+test=overlap +seed=3",
   "+test=limits +seed=4",
   "+test=ring +seed=5",
   "+test=registers +seed=6",
   "+test=bcr +seed=7",
   "+test=phase +seed=8",
   "+test=reset_alone +seed=9",
   "+test=reset_sweep +seed=10",
   "+test=reset_together +seed=11"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/rwb_model.sv",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rwb_tile.func.sdc",
   "constraints/rwb_tile.shift.sdc"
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
