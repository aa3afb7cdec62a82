include = "signoff/sce_engine.limits.toml"
design = "designs/sce_engine.json"

[files]
synth = "build/sce_engine/1_synth.v"
odb = "build/sce_engine/9_swap.odb"
gds = "build/sce_engine/9_swap.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_engine.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sce_engine.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# every port is registered at its pin, so half the period is left to the top on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan ports in shift: 45% of the shift period outside, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# the top's logic drives and loads every pin
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the top's memories, for the bench that tests the engine where it stands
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# test_mode is part of the partition's test interface, but the engine has no
# reset synchronizer or test multiplexer to apply it to: its reset arrives
# already synchronized, and bypassed in capture mode, from the top
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine's reset comes synchronized from the top, which applies test_mode; the engine has nothing else for it to select"
