{
 "top": "cte",
 "files": [
  "build/eco/src/rtl/cte_pkg.sv",
  "build/eco/src/rtl/cte.sv",
  "build/eco/src/rtl/cte_apb.sv",
  "build/eco/src/rtl/cte_clock_gate.sv",
  "build/eco/src/rtl/cte_decap_convert.sv",
  "build/eco/src/rtl/cte_decap_ingress.sv",
  "build/eco/src/rtl/cte_encap_delay.sv",
  "build/eco/src/rtl/cte_encap_frag.sv",
  "build/eco/src/rtl/cte_encap_header.sv",
  "build/eco/src/rtl/cte_encap_ingress.sv",
  "build/eco/src/rtl/cte_encap_rotate.sv",
  "build/eco/src/rtl/cte_frag_buffer.sv",
  "build/eco/src/rtl/cte_mbist.sv",
  "build/eco/src/rtl/cte_reasm.sv",
  "build/eco/src/rtl/cte_reasm_blocks.sv",
  "build/eco/src/rtl/cte_reasm_queue.sv",
  "build/eco/src/rtl/cte_reasm_readout.sv",
  "build/eco/src/rtl/cte_regs.sv",
  "build/eco/src/rtl/cte_reset_sync.sv",
  "build/eco/src/rtl/cte_sram_256x256.sv",
  "build/eco/src/rtl/cte_sram_256x64.sv",
  "build/eco/src/rtl/cte_station_lookup.sv",
  "build/eco/src/rtl/cte_sync.sv",
  "build/eco/src/rtl/cte_timeout_tick.sv",
  "build/eco/src/rtl/cte_tunnel_read.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cte_tb",
  "files": [
   "build/eco/src/tb/cte_tb_pkg.sv",
   "build/eco/src/tb/cte_tb_model.sv",
   "build/eco/src/tb/cte_tb_source.sv",
   "build/eco/src/tb/cte_tb_sink.sv",
   "build/eco/src/tb/cte_tb_dscp.sv",
   "build/eco/src/tb/cte_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle +then=latency",
   "+test=partial",
   "+test=reasm",
   "+test=errors",
   "+test=backpressure",
   "+test=resets",
   "+test=tables +then=clear_on_read",
   "+test=mbist +fault_256x64_bit=36 +fault_256x64_from_ns=32000",
   "+test=mixed",
   "+test=random +seed=1",
   "+test=dscp"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "build/eco/src/model/cte_model.py",
 "macros": [
  "fakeram7_256x256",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cte_func.sdc"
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
