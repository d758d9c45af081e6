{
 "top": "cte",
 "files": [
  "rtl/cte_pkg.sv",
  "rtl/cte.sv",
  "rtl/cte_apb.sv",
  "rtl/cte_clock_gate.sv",
  "rtl/cte_decap_convert.sv",
  "rtl/cte_decap_ingress.sv",
  "rtl/cte_encap_delay.sv",
  "rtl/cte_encap_frag.sv",
  "rtl/cte_encap_header.sv",
  "rtl/cte_encap_ingress.sv",
  "rtl/cte_encap_rotate.sv",
  "rtl/cte_frag_buffer.sv",
  "rtl/cte_mbist.sv",
  "rtl/cte_reasm.sv",
  "rtl/cte_reasm_blocks.sv",
  "rtl/cte_reasm_queue.sv",
  "rtl/cte_reasm_readout.sv",
  "rtl/cte_regs.sv",
  "rtl/cte_reset_sync.sv",
  "rtl/cte_sram_256x256.sv",
  "rtl/cte_sram_256x64.sv",
  "rtl/cte_station_lookup.sv",
  "rtl/cte_sync.sv",
  "rtl/cte_timeout_tick.sv",
  "rtl/cte_tunnel_read.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8,
   "target_ns": 0.8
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
   "tb/cte_tb_pkg.sv",
   "tb/cte_tb_model.sv",
   "tb/cte_tb_source.sv",
   "tb/cte_tb_sink.sv",
   "tb/cte_tb_dscp.sv",
   "tb/cte_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle +then=latency",
   "+test=partial +then=backpressure",
   "+test=reasm",
   "+test=errors",
   "+test=resets",
   "+test=tables +then=clear_on_read",
   "+test=mbist +fault_256x64_bit=36 +fault_256x64_from_ns=32000",
   "+test=mixed",
   "+test=random +seed=1",
   "+test=dscp",
   "+test=timeouts +then=encap_short"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/cte_model.py",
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
