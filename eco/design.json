{
 "top": "valance_irt",
 "files": [
  "build/eco/src/rtl/irt_pkg.sv",
  "build/eco/src/rtl/async_fifo.sv",
  "build/eco/src/rtl/bank_state.sv",
  "build/eco/src/rtl/bit_sync.sv",
  "build/eco/src/rtl/buffer_manager.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/cons_arbiter.sv",
  "build/eco/src/rtl/context_entry.sv",
  "build/eco/src/rtl/context_table.sv",
  "build/eco/src/rtl/copy_engine.sv",
  "build/eco/src/rtl/cycle_window.sv",
  "build/eco/src/rtl/event_counter.sv",
  "build/eco/src/rtl/event_log.sv",
  "build/eco/src/rtl/fb_arbiter.sv",
  "build/eco/src/rtl/find_first.sv",
  "build/eco/src/rtl/host_port.sv",
  "build/eco/src/rtl/host_regs.sv",
  "build/eco/src/rtl/host_window.sv",
  "build/eco/src/rtl/mii_rx.sv",
  "build/eco/src/rtl/mii_tx.sv",
  "build/eco/src/rtl/onehot_select.sv",
  "build/eco/src/rtl/port_rx.sv",
  "build/eco/src/rtl/port_tx.sv",
  "build/eco/src/rtl/prov_arbiter.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/select_adder.sv",
  "build/eco/src/rtl/send_list.sv",
  "build/eco/src/rtl/send_pointer.sv",
  "build/eco/src/rtl/settling_adder.sv",
  "build/eco/src/rtl/sram_256x32.sv",
  "build/eco/src/rtl/sram_512x64.sv",
  "build/eco/src/rtl/time_base.sv",
  "build/eco/src/rtl/valance_irt.sv"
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
   "build/eco/src/tb/irt_model.sv",
   "build/eco/src/tb/irt_bench_if.sv",
   "build/eco/src/tb/prov_rule.sv",
   "build/eco/src/tb/valance_irt_tb.sv"
  ],
  "inc": [
   "build/eco/src/tb"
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
 "model": "build/eco/src/tb/irt_model.sv",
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
