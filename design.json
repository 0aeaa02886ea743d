{
 "top": "valance_irt",
 "files": [
  "rtl/irt_pkg.sv",
  "rtl/async_fifo.sv",
  "rtl/bank_state.sv",
  "rtl/bit_sync.sv",
  "rtl/buffer_manager.sv",
  "rtl/clock_gate.sv",
  "rtl/cons_arbiter.sv",
  "rtl/context_entry.sv",
  "rtl/context_table.sv",
  "rtl/copy_engine.sv",
  "rtl/cycle_window.sv",
  "rtl/event_counter.sv",
  "rtl/event_log.sv",
  "rtl/fb_arbiter.sv",
  "rtl/find_first.sv",
  "rtl/host_port.sv",
  "rtl/host_regs.sv",
  "rtl/host_window.sv",
  "rtl/mii_rx.sv",
  "rtl/mii_tx.sv",
  "rtl/onehot_select.sv",
  "rtl/port_rx.sv",
  "rtl/port_tx.sv",
  "rtl/prov_arbiter.sv",
  "rtl/reset_sync.sv",
  "rtl/select_adder.sv",
  "rtl/send_list.sv",
  "rtl/send_pointer.sv",
  "rtl/settling_adder.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_512x64.sv",
  "rtl/time_base.sv",
  "rtl/valance_irt.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8,
   "target_ns": 8
  },
  {
   "port": "reg_clk",
   "period_ns": 20,
   "target_ns": 20
  },
  {
   "port": "rx_clk0",
   "period_ns": 40,
   "target_ns": 40
  },
  {
   "port": "rx_clk1",
   "period_ns": 40,
   "target_ns": 40
  },
  {
   "port": "tx_clk0",
   "period_ns": 40,
   "target_ns": 40
  },
  {
   "port": "tx_clk1",
   "period_ns": 40,
   "target_ns": 40
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx_rst0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx_rst1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "valance_irt_tb",
  "files": [
   "tb/irt_model.sv",
   "tb/irt_bench_if.sv",
   "tb/prov_rule.sv",
   "tb/valance_irt_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 35,
  "plusargs": [
   "+test=workload",
   "+test=forward",
   "+test=sync",
   "+test=search",
   "+test=host",
   "+test=watchdog",
   "+test=sendlist",
   "+test=resets",
   "+test=allresets",
   "+test=clockstop",
   "+test=nonrt",
   "+test=rxrelease"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/irt_model.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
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
