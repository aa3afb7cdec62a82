include = "signoff/sce_engine.limits.toml"
design = "designs/sce_engine.json"

# build: the ECO's build folder; base and synth: the routed base it started
# from and that base's synthesized netlist; round: the ECO round to judge
# (make engine-eco-signoff sets each)
[vars]
build = "build"
base = "build/sce_engine/9_swap.odb"
synth = "build/sce_engine/1_synth.v"
round = "1"

[files]
synth = "$synth"
odb = "$build/sce_engine/9_eco$round.odb"
gds = "$build/sce_engine/9_eco$round.gds"

# the ECO may swap, resize, buffer and move cells; the function, the pins and the clock tree stay as the base has them
[frozen]
start = "$base"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]

# the ECO signs off at 1.06 GHz (943.4 ps)
[[mode]]
name = "func"
sdc = ["constraints/sce_engine.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD = "943.4" }

[[mode]]
name = "shift"
sdc = ["constraints/sce_engine.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# the workload runs clk at the ECO's period, as the power check asks
[power]
workload = "test=workload +period_ns=0.9434"

[[goal]]
figure = "period_ns"
max = 0.9434

# cells added, removed, resized (threshold swaps included) and moved, in percent of the placed cells
[[goal]]
figure = "eco_cells_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3.0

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
