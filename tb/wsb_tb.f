rtl/wsb_pkg.sv
rtl/common/wsb_clock_gate.sv
rtl/common/wsb_mbist.sv
rtl/common/wsb_reset_sync.sv
rtl/common/wsb_sram.sv
rtl/common/wsb_sync.sv
rtl/slice/wsb_chi_port.sv
rtl/slice/wsb_epoch_count.sv
rtl/slice/wsb_ingress.sv
rtl/slice/wsb_ingress_fifo.sv
rtl/slice/wsb_issue.sv
rtl/slice/wsb_issue_data.sv
rtl/slice/wsb_merge_data.sv
rtl/slice/wsb_merge_tags.sv
rtl/slice/wsb_slice.sv
rtl/slice/wsb_tracker.sv
rtl/top/wsb_axil_regs.sv
rtl/top/wsb_cfg_div.sv
rtl/top/wsb_chi_edge.sv
rtl/top/wsb_crossbar.sv
rtl/top/wsb_epoch_tagger.sv
rtl/top/wsb_fence_unit.sv
rtl/top/wsb_gpu_fifo.sv
rtl/top/wsb_gpu_port.sv
rtl/top/wsb_resp_queue.sv
rtl/top/wsb_stream_map.sv
rtl/top/wsb_tap.sv
rtl/top/wsb_tap_fsm.sv
rtl/top/wsb_top.sv
tb/wsb_tb_pkg.sv
tb/wsb_tb_ram.sv
tb/wsb_tb_gpu.sv
tb/wsb_tb_chi.sv
tb/wsb_tb_axil.sv
tb/wsb_tb_tap.sv
tb/wsb_tb.sv
