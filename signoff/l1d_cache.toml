include = "signoff/l1d_cache.limits.toml"
design = "designs/l1d_cache.json"
patience = 4

# the top's build folder under build/flow: l1d_cache is the one that make builds, and a run kept
# beside it is judged with -D top=FOLDER. The final database is the last ECO stage's (variant
# eco_final, make top-eco-final); an earlier one is judged with -D stage=eco or eco_route, the
# routed database before them with -D stage=base.
[vars]
top = "l1d_cache"
stage = "eco_final"

[files]
synth = "build/flow/$top/results/asap7/l1d_cache/base/1_2_yosys.v"
odb = "build/flow/$top/results/asap7/l1d_cache/$stage/6_final.odb"
gds = "build/flow/$top/results/asap7/l1d_cache/$stage/6_final.gds"

[[macro]]
name = "l1d_way"
lef = "build/flow/l1d_way/views/l1d_way.lef"
gds = "build/flow/l1d_way/results/asap7/l1d_way/base/6_final.gds"
lib = { slow = "build/flow/l1d_way/views/l1d_way_slow.lib", typical = "build/flow/l1d_way/views/l1d_way_typ.lib", fast = "build/flow/l1d_way/views/l1d_way_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/l1d_cache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/l1d_cache_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# inputs that the design does not read, by the interface specification
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the AHB-Lite bridge takes NONSEQ and SEQ alike: HTRANS[1] alone tells an active transfer"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[15]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register has bit 15 or a bit above 19"

[[allow]]
what = "unread_input"
names = ["ld0_idx[0]", "ld0_idx[1]", "ld0_idx[2]", "ld1_idx[0]", "ld1_idx[1]", "ld1_idx[2]"]
reason = "the byte offset in a doubleword: a load reads its whole doubleword, and the core selects the bytes"

[[allow]]
what = "unread_input"
names = ["pr_idx[0]", "pr_idx[1]", "pr_idx[2]", "pr_idx[3]", "pr_idx[4]", "pr_idx[5]"]
reason = "the offset in the line: a probe works on a whole line"

# clock-domain crossings between core_clk and fabric_clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.cfg_req", "u_ctrl.cfg_ack", "u_ctrl.rec_req", "u_ctrl.rec_ack", "cfg_valid", "u_ctrl.core_ready"]
reason = "four-phase request and acknowledge of the configuration and error-record handshakes, and the core's cfg_valid and core_ready levels, each through a two-flop synchroniser (l1d_sync)"

# six flops of cfg_data and eight of rec_data are named after the receiver's slices (rx_*)
[[crossing]]
scheme = "qualified"
from = ["u_ctrl.cfg_data", "u_ctrl.u_config.rx_data_arm", "u_ctrl.u_config.rx_tag_arm", "u_ctrl.u_config.rx_data_epoch", "u_ctrl.u_config.rx_tag_epoch", "u_ctrl.u_config.rx_tag_keep_load", "u_ctrl.u_config.rx_tag_keep_probe"]
reason = "held by the fabric while cfg_req is high (it loads only while cfg_req and cfg_ack_sync are low), and taken by the core, epochs included, only when cfg_req_sync is high and cfg_ack low"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.rec_data", "u_ctrl.u_regs.rx_valid", "u_ctrl.u_regs.rx_uncorrectable", "u_ctrl.u_regs.rx_multiple", "u_ctrl.u_regs.rx_data_used", "u_ctrl.u_regs.rx_data_epoch", "u_ctrl.u_regs.rx_tag_used", "u_ctrl.u_regs.rx_tag_epoch", "u_ctrl.u_regs.rx_victim_lost"]
reason = "held by the core while rec_req is high (it loads only while rec_req and rec_ack_sync are low), and used by the fabric's log, counts, arm bits and read data only when rec_req_sync is high and rec_ack low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ctrl.u_core_reset.meta", "u_ctrl.u_core_reset.stable", "u_ctrl.u_sync_cfg_req.meta", "u_ctrl.cfg_req_sync", "u_ctrl.u_sync_rec_ack.meta", "u_ctrl.rec_ack_sync"]
modes = ["func"]
reason = "the core reset's synchroniser, and the core side's handshake synchronisers, which reset from the pin so that they show the fabric's state when the core leaves reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "the fabric reset's synchroniser, and the fabric side's handshake synchronisers, which reset from the pin"
