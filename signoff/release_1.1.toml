# release 1.1's design as the sign-off reads it: memories, inserted scan, allowed cells and
# crossings, shared by ECO 1 and the speed grades built from its patched copy

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan enable of the inferred clock gates are added after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from cfg_clk to clk"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest register field ends at bit 12 (COARSE.CSHIFT), so the upper write data bits are ignored as the register map states"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.running", "u_feat_in.framing_error", "u_skip_in.framing_error", "u_wgt_in.framing_error"]
reason = "the busy level and the sticky framing flags are single bits, each taken into cfg_clk by its own two-stage synchronizer in u_cfg"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset pins past the reset synchronizers during scan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request"]
reason = "start request of the run handshake, taken into clk by u_cfg.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.launch_channels", "u_cfg.launch_height", "u_cfg.launch_width", "u_cfg.launch_strips", "u_cfg.launch_coarse_enable", "u_cfg.launch_coarse_shift"]
reason = "the launch copy of the run parameters is held while the start toggle crosses and is copied into clk registers after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_merge.saturated", "u_out_rq.saturated"]
to = ["u_cfg.merge_sat", "u_cfg.smooth_sat"]
reason = "the clamp flags of a level are stable from before running falls and are copied into u_cfg.merge_sat and u_cfg.smooth_sat only in the cfg_clk cycle that sets DONE, which follows from the synchronizer of u_seq.running"
