{
 "top": "wsb_slice",
 "files": [
  "rtl/wsb_pkg.sv",
  "rtl/common/wsb_clock_gate.sv",
  "rtl/common/wsb_mbist.sv",
  "rtl/common/wsb_reset_sync.sv",
  "rtl/common/wsb_sram.sv",
  "rtl/common/wsb_sync.sv",
  "rtl/slice/wsb_chi_port.sv",
  "rtl/slice/wsb_epoch_count.sv",
  "rtl/slice/wsb_ingress.sv",
  "rtl/slice/wsb_ingress_fifo.sv",
  "rtl/slice/wsb_issue.sv",
  "rtl/slice/wsb_issue_data.sv",
  "rtl/slice/wsb_merge_data.sv",
  "rtl/slice/wsb_merge_tags.sv",
  "rtl/slice/wsb_slice.sv",
  "rtl/slice/wsb_tracker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8333,
   "target_ns": 0.8333
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "wsb_tb",
  "files": [
   "rtl/top/wsb_axil_regs.sv",
   "rtl/top/wsb_cfg_div.sv",
   "rtl/top/wsb_chi_edge.sv",
   "rtl/top/wsb_crossbar.sv",
   "rtl/top/wsb_epoch_tagger.sv",
   "rtl/top/wsb_fence_unit.sv",
   "rtl/top/wsb_gpu_fifo.sv",
   "rtl/top/wsb_gpu_port.sv",
   "rtl/top/wsb_resp_queue.sv",
   "rtl/top/wsb_stream_map.sv",
   "rtl/top/wsb_tap.sv",
   "rtl/top/wsb_tap_fsm.sv",
   "rtl/top/wsb_top.sv",
   "tb/wsb_tb_pkg.sv",
   "tb/wsb_tb_ram.sv",
   "tb/wsb_tb_gpu.sv",
   "tb/wsb_tb_chi.sv",
   "tb/wsb_tb_axil.sv",
   "tb/wsb_tb_tap.sv",
   "tb/wsb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=edge",
   "+test=orders",
   "+test=retries",
   "+test=fences",
   "+test=merges",
   "+test=errors",
   "+test=core_reset",
   "+test=cfg_reset",
   "+test=mbist",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "tb/wsb_tb_pkg.sv",
 "macros": [
  "fakeram_32x46",
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeram7_256x32",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/wsb_slice/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
