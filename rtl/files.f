rtl/fpn_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/regfile_64x64.sv
rtl/stream_fifo.sv
rtl/weight_queue.sv
rtl/requant_lane.sv
rtl/feat_ingress.sv
rtl/skip_ingress.sv
rtl/wgt_ingress.sv
rtl/wgt_regs.sv
rtl/lat_array.sv
rtl/merge_unit.sv
rtl/smooth_array.sv
rtl/out_requant.sv
rtl/out_egress.sv
rtl/sequencer.sv
rtl/cfg_regs.sv
rtl/fpn_merge.sv
