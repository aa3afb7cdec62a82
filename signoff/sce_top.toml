include = "signoff/sce_top.limits.toml"
design = "design.json"

[files]
synth = "build/sce_top/1_synth.v"
odb = "build/sce_top/7_final.odb"
gds = "build/sce_top/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sce_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "sce_engine"
lef = "build/sce_engine/views/sce_engine.lef"
gds = "build/sce_engine/7_final.gds"
lib = { slow = "build/sce_engine/views/sce_engine_ss.lib", fast = "build/sce_engine/views/sce_engine_ff.lib", typical = "build/sce_engine/views/sce_engine_tt.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
