include = "signoff/fpn_merge.limits.toml"
design = "design.json"

[files]
synth = "build/fpn_merge/synth/synth.v"
def = "build/fpn_merge/layout/final.def"
gds = "build/fpn_merge/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
from = ["u_cfg.*"]
reason = "run parameters are held while the start toggle crosses and are copied into clk registers after its synchronizer"
