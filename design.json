{
 "top": "komarom_bank",
 "files": [
  "rtl/komarom_pkg.sv",
  "rtl/komarom_core_pkg.sv",
  "rtl/komarom_bank.sv",
  "rtl/komarom_bist.sv",
  "rtl/komarom_bist_compare.sv",
  "rtl/komarom_clock_gate.sv",
  "rtl/komarom_clock_mux.sv",
  "rtl/komarom_core_regs.sv",
  "rtl/komarom_data_ram.sv",
  "rtl/komarom_datapath.sv",
  "rtl/komarom_dir_ram.sv",
  "rtl/komarom_egress_queue.sv",
  "rtl/komarom_ingress_queue.sv",
  "rtl/komarom_link_stage.sv",
  "rtl/komarom_mesh_port.sv",
  "rtl/komarom_pipeline.sv",
  "rtl/komarom_replication.sv",
  "rtl/komarom_reset_sync.sv",
  "rtl/komarom_ring_slave.sv",
  "rtl/komarom_sequencer.sv",
  "rtl/komarom_sync.sv",
  "rtl/komarom_tag_ram.sv",
  "rtl/komarom_transaction_table.sv",
  "rtl/komarom_victim_select.sv",
  "rtl/komarom_way_mux.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "test_clk",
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
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "komarom_tb",
  "files": [
   "tb/komarom_macro_access_pkg.sv",
   "tb/komarom_model.sv",
   "tb/komarom_tb.sv"
  ],
  "inc": [],
  "defines": [
   "KOMAROM_MACRO_ACCESS"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=random +seed=4",
   "+test=races",
   "+test=datapath",
   "+test=deadlock",
   "+test=resets",
   "+test=ring",
   "+test=bist"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/komarom_model.sv",
 "macros": [
  "fakeram7_256x256",
  "fakeram7_64x256",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/sdc/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Selective Cache Line Replication Scheme in Shared Last Level Cache"
  ]
 }
}
