include = "signoff/l1d_way.limits.toml"
design = "designs/l1d_way.json"

# the way flow's work folder (make way-views WAY_BUILD=...)
[vars]
way_build = "build/flow/l1d_way"

[files]
synth = "$way_build/results/asap7/l1d_way/base/1_2_yosys.v"
odb = "$way_build/results/asap7/l1d_way/base/6_final.odb"
gds = "$way_build/results/asap7/l1d_way/base/6_final.gds"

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
sdc = ["flow/constraints/l1d_way_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/l1d_way_shift.sdc"]

# port budgets of the partition, derived from the stage table in the plan; the
# physical tags first, since they cross only the channel in the top
[[timing.port]]
name = ["lk0_ptag*", "lk1_ptag*", "pc_ptag*"]
modes = ["func"]
input_ns = [0.010, 0.550]
output_ns = [0.0, 0.705]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.010, 0.650]
output_ns = [0.0, 0.705]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.010, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
