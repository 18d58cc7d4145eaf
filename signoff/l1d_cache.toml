include = "signoff/l1d_cache.limits.toml"
design = "designs/l1d_cache.json"
patience = 4

[files]
synth = "build/flow/l1d_cache/results/asap7/l1d_cache/base/1_2_yosys.v"
odb = "build/flow/l1d_cache/results/asap7/l1d_cache/base/6_final.odb"
gds = "build/flow/l1d_cache/results/asap7/l1d_cache/base/6_final.gds"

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
