include = "signoff/sce_top.limits.toml"
design = "design.json"

# build: the ECO's build folder; base and synth: the routed base it started
# from and that base's synthesized netlist; round and engine_round: the ECO
# rounds to judge (make top-eco-signoff sets each)
[vars]
build = "build"
base = "build/sce_top/8_eco.odb"
synth = "build/sce_top/1_synth.v"
round = "2"
engine_round = "1"

[files]
synth = "$synth"
odb = "$build/sce_top/9_eco$round.odb"
gds = "$build/sce_top/9_eco$round.gds"

# the ECO may swap, resize, buffer and move cells; the function, the pins and the clock tree stay as the base has them
[frozen]
start = "$base"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]

# the ECO signs off at 1.06 GHz (943.4 ps)
[[mode]]
name = "func"
sdc = ["constraints/sce_top.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD = "943.4" }

[[mode]]
name = "shift"
sdc = ["constraints/sce_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[goal]]
figure = "period_ns"
max = 0.9434

# cells added, removed, resized (threshold swaps included) and moved, in percent of the placed cells
[[goal]]
figure = "eco_cells_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3.0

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

# the engine's own ECO, judged by its own run (make engine-eco-signoff)
[[macro]]
name = "sce_engine"
lef = "$build/sce_engine/views_eco/sce_engine.lef"
gds = "$build/sce_engine/9_eco$engine_round.gds"
lib = { slow = "$build/sce_engine/views_eco/sce_engine_ss.lib", fast = "$build/sce_engine/views_eco/sce_engine_ff.lib", typical = "$build/sce_engine/views_eco/sce_engine_tt.lib" }
report = "$build/signoff/sce_engine_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Feed points as in signoff/sce_top.toml (scripts/bump_sources.py), since the ECO keeps the grid
[power]
# the workload runs clk at the ECO's period, as the power check asks
workload = "test=workload +period_ns=0.9434"
sources.VDD = [
    ["M9", 25.00, 17.00], ["M9", 25.00, 21.00], ["M9", 25.00, 25.00], ["M9", 25.00, 29.00], ["M9", 25.00, 33.00],
    ["M9", 25.00, 67.00], ["M9", 25.00, 71.00], ["M9", 25.00, 75.00], ["M9", 25.00, 79.00], ["M9", 25.00, 83.00],
    ["M9", 25.00, 117.00], ["M9", 25.00, 121.00], ["M9", 25.00, 125.00], ["M9", 25.00, 129.00], ["M9", 25.00, 133.00],
    ["M9", 25.00, 167.00], ["M9", 25.00, 171.00], ["M9", 25.00, 175.00], ["M9", 25.00, 179.00], ["M9", 25.00, 183.00],
    ["M9", 25.00, 217.00], ["M9", 25.00, 221.00], ["M9", 25.00, 225.00], ["M9", 25.00, 229.00], ["M9", 25.00, 233.00],
    ["M9", 25.00, 267.00], ["M9", 25.00, 271.00], ["M9", 25.00, 275.00], ["M9", 25.00, 279.00], ["M9", 25.00, 283.00],
    ["M9", 25.00, 317.00], ["M9", 25.00, 321.00], ["M9", 25.00, 325.00], ["M9", 25.00, 329.00], ["M9", 25.00, 333.00],
    ["M9", 25.00, 367.00], ["M9", 25.00, 371.00], ["M9", 25.00, 375.00], ["M9", 25.00, 379.00], ["M9", 25.00, 383.00],
    ["M9", 25.00, 417.00], ["M9", 25.00, 421.00], ["M9", 25.00, 425.00], ["M9", 25.00, 429.00], ["M9", 25.00, 433.00],
    ["M9", 75.00, 17.00], ["M9", 75.00, 21.00], ["M9", 75.00, 25.00], ["M9", 75.00, 29.00], ["M9", 75.00, 33.00],
    ["M9", 75.00, 67.00], ["M9", 75.00, 71.00], ["M9", 75.00, 75.00], ["M9", 75.00, 79.00], ["M9", 75.00, 83.00],
    ["M9", 75.00, 117.00], ["M9", 75.00, 121.00], ["M9", 75.00, 125.00], ["M9", 75.00, 129.00], ["M9", 75.00, 133.00],
    ["M9", 75.00, 167.00], ["M9", 75.00, 171.00], ["M9", 75.00, 175.00], ["M9", 75.00, 179.00], ["M9", 75.00, 183.00],
    ["M9", 75.00, 217.00], ["M9", 75.00, 221.00], ["M9", 75.00, 225.00], ["M9", 75.00, 229.00], ["M9", 75.00, 233.00],
    ["M9", 75.00, 267.00], ["M9", 75.00, 271.00], ["M9", 75.00, 275.00], ["M9", 75.00, 279.00], ["M9", 75.00, 283.00],
    ["M9", 75.00, 317.00], ["M9", 75.00, 321.00], ["M9", 75.00, 325.00], ["M9", 75.00, 329.00], ["M9", 75.00, 333.00],
    ["M9", 75.00, 367.00], ["M9", 75.00, 371.00], ["M9", 75.00, 375.00], ["M9", 75.00, 379.00], ["M9", 75.00, 383.00],
    ["M9", 75.00, 417.00], ["M9", 75.00, 421.00], ["M9", 75.00, 425.00], ["M9", 75.00, 429.00], ["M9", 75.00, 433.00],
    ["M9", 125.00, 17.00], ["M9", 125.00, 21.00], ["M9", 125.00, 25.00], ["M9", 125.00, 29.00], ["M9", 125.00, 33.00],
    ["M9", 125.00, 67.00], ["M9", 125.00, 71.00], ["M9", 125.00, 75.00], ["M9", 125.00, 79.00], ["M9", 125.00, 83.00],
    ["M9", 125.00, 117.00], ["M9", 125.00, 121.00], ["M9", 125.00, 125.00], ["M9", 125.00, 129.00], ["M9", 125.00, 133.00],
    ["M9", 125.00, 167.00], ["M9", 125.00, 171.00], ["M9", 125.00, 175.00], ["M9", 125.00, 179.00], ["M9", 125.00, 183.00],
    ["M9", 125.00, 217.00], ["M9", 125.00, 221.00], ["M9", 125.00, 225.00], ["M9", 125.00, 229.00], ["M9", 125.00, 233.00],
    ["M9", 125.00, 267.00], ["M9", 125.00, 271.00], ["M9", 125.00, 275.00], ["M9", 125.00, 279.00], ["M9", 125.00, 283.00],
    ["M9", 125.00, 317.00], ["M9", 125.00, 321.00], ["M9", 125.00, 325.00], ["M9", 125.00, 329.00], ["M9", 125.00, 333.00],
    ["M9", 125.00, 367.00], ["M9", 125.00, 371.00], ["M9", 125.00, 375.00], ["M9", 125.00, 379.00], ["M9", 125.00, 383.00],
    ["M9", 125.00, 417.00], ["M9", 125.00, 421.00], ["M9", 125.00, 425.00], ["M9", 125.00, 429.00], ["M9", 125.00, 433.00],
    ["M9", 175.00, 17.00], ["M9", 175.00, 21.00], ["M9", 175.00, 25.00], ["M9", 175.00, 29.00], ["M9", 175.00, 33.00],
    ["M9", 175.00, 67.00], ["M9", 175.00, 71.00], ["M9", 175.00, 75.00], ["M9", 175.00, 79.00], ["M9", 175.00, 83.00],
    ["M9", 175.00, 117.00], ["M9", 175.00, 121.00], ["M9", 175.00, 125.00], ["M9", 175.00, 129.00], ["M9", 175.00, 133.00],
    ["M9", 175.00, 167.00], ["M9", 175.00, 171.00], ["M9", 175.00, 175.00], ["M9", 175.00, 179.00], ["M9", 175.00, 183.00],
    ["M9", 175.00, 217.00], ["M9", 175.00, 221.00], ["M9", 175.00, 225.00], ["M9", 175.00, 229.00], ["M9", 175.00, 233.00],
    ["M9", 175.00, 267.00], ["M9", 175.00, 271.00], ["M9", 175.00, 275.00], ["M9", 175.00, 279.00], ["M9", 175.00, 283.00],
    ["M9", 175.00, 317.00], ["M9", 175.00, 321.00], ["M9", 175.00, 325.00], ["M9", 175.00, 329.00], ["M9", 175.00, 333.00],
    ["M9", 175.00, 367.00], ["M9", 175.00, 371.00], ["M9", 175.00, 375.00], ["M9", 175.00, 379.00], ["M9", 175.00, 383.00],
    ["M9", 175.00, 417.00], ["M9", 175.00, 421.00], ["M9", 175.00, 425.00], ["M9", 175.00, 429.00], ["M9", 175.00, 433.00],
    ["M9", 225.00, 17.00], ["M9", 225.00, 21.00], ["M9", 225.00, 25.00], ["M9", 225.00, 29.00], ["M9", 225.00, 33.00],
    ["M9", 225.00, 67.00], ["M9", 225.00, 71.00], ["M9", 225.00, 75.00], ["M9", 225.00, 79.00], ["M9", 225.00, 83.00],
    ["M9", 225.00, 117.00], ["M9", 225.00, 121.00], ["M9", 225.00, 125.00], ["M9", 225.00, 129.00], ["M9", 225.00, 133.00],
    ["M9", 225.00, 167.00], ["M9", 225.00, 171.00], ["M9", 225.00, 175.00], ["M9", 225.00, 179.00], ["M9", 225.00, 183.00],
    ["M9", 225.00, 217.00], ["M9", 225.00, 221.00], ["M9", 225.00, 225.00], ["M9", 225.00, 229.00], ["M9", 225.00, 233.00],
    ["M9", 275.00, 17.00], ["M9", 275.00, 21.00], ["M9", 275.00, 25.00], ["M9", 275.00, 29.00], ["M9", 275.00, 33.00],
    ["M9", 275.00, 67.00], ["M9", 275.00, 71.00], ["M9", 275.00, 75.00], ["M9", 275.00, 79.00], ["M9", 275.00, 83.00],
    ["M9", 275.00, 117.00], ["M9", 275.00, 121.00], ["M9", 275.00, 125.00], ["M9", 275.00, 129.00], ["M9", 275.00, 133.00],
    ["M9", 275.00, 167.00], ["M9", 275.00, 171.00], ["M9", 275.00, 175.00], ["M9", 275.00, 179.00], ["M9", 275.00, 183.00],
    ["M9", 275.00, 217.00], ["M9", 275.00, 221.00], ["M9", 275.00, 225.00], ["M9", 275.00, 229.00], ["M9", 275.00, 233.00],
    ["M9", 325.00, 17.00], ["M9", 325.00, 21.00], ["M9", 325.00, 25.00], ["M9", 325.00, 29.00], ["M9", 325.00, 33.00],
    ["M9", 325.00, 67.00], ["M9", 325.00, 71.00], ["M9", 325.00, 75.00], ["M9", 325.00, 79.00], ["M9", 325.00, 83.00],
    ["M9", 325.00, 117.00], ["M9", 325.00, 121.00], ["M9", 325.00, 125.00], ["M9", 325.00, 129.00], ["M9", 325.00, 133.00],
    ["M9", 325.00, 167.00], ["M9", 325.00, 171.00], ["M9", 325.00, 175.00], ["M9", 325.00, 179.00], ["M9", 325.00, 183.00],
    ["M9", 325.00, 217.00], ["M9", 325.00, 221.00], ["M9", 325.00, 225.00], ["M9", 325.00, 229.00], ["M9", 325.00, 233.00],
    ["M9", 375.00, 17.00], ["M9", 375.00, 21.00], ["M9", 375.00, 25.00], ["M9", 375.00, 29.00], ["M9", 375.00, 33.00],
    ["M9", 375.00, 67.00], ["M9", 375.00, 71.00], ["M9", 375.00, 75.00], ["M9", 375.00, 79.00], ["M9", 375.00, 83.00],
    ["M9", 375.00, 117.00], ["M9", 375.00, 121.00], ["M9", 375.00, 125.00], ["M9", 375.00, 129.00], ["M9", 375.00, 133.00],
    ["M9", 375.00, 167.00], ["M9", 375.00, 171.00], ["M9", 375.00, 175.00], ["M9", 375.00, 179.00], ["M9", 375.00, 183.00],
    ["M9", 375.00, 217.00], ["M9", 375.00, 221.00], ["M9", 375.00, 225.00], ["M9", 375.00, 229.00], ["M9", 375.00, 233.00],
    ["M9", 425.00, 17.00], ["M9", 425.00, 21.00], ["M9", 425.00, 25.00], ["M9", 425.00, 29.00], ["M9", 425.00, 33.00],
    ["M9", 425.00, 67.00], ["M9", 425.00, 71.00], ["M9", 425.00, 75.00], ["M9", 425.00, 79.00], ["M9", 425.00, 83.00],
    ["M9", 425.00, 117.00], ["M9", 425.00, 121.00], ["M9", 425.00, 125.00], ["M9", 425.00, 129.00], ["M9", 425.00, 133.00],
    ["M9", 425.00, 167.00], ["M9", 425.00, 171.00], ["M9", 425.00, 175.00], ["M9", 425.00, 179.00], ["M9", 425.00, 183.00],
    ["M9", 425.00, 217.00], ["M9", 425.00, 221.00], ["M9", 425.00, 225.00], ["M9", 425.00, 229.00], ["M9", 425.00, 233.00],
]
sources.VSS = [
    ["M9", 50.00, 42.00], ["M9", 50.00, 46.00], ["M9", 50.00, 50.00], ["M9", 50.00, 54.00], ["M9", 50.00, 58.00],
    ["M9", 50.00, 92.00], ["M9", 50.00, 96.00], ["M9", 50.00, 100.00], ["M9", 50.00, 104.00], ["M9", 50.00, 108.00],
    ["M9", 50.00, 142.00], ["M9", 50.00, 146.00], ["M9", 50.00, 150.00], ["M9", 50.00, 154.00], ["M9", 50.00, 158.00],
    ["M9", 50.00, 192.00], ["M9", 50.00, 196.00], ["M9", 50.00, 200.00], ["M9", 50.00, 204.00], ["M9", 50.00, 208.00],
    ["M9", 50.00, 242.00], ["M9", 50.00, 246.00], ["M9", 50.00, 250.00], ["M9", 50.00, 254.00], ["M9", 50.00, 258.00],
    ["M9", 50.00, 292.00], ["M9", 50.00, 296.00], ["M9", 50.00, 300.00], ["M9", 50.00, 304.00], ["M9", 50.00, 308.00],
    ["M9", 50.00, 342.00], ["M9", 50.00, 346.00], ["M9", 50.00, 350.00], ["M9", 50.00, 354.00], ["M9", 50.00, 358.00],
    ["M9", 50.00, 392.00], ["M9", 50.00, 396.00], ["M9", 50.00, 400.00], ["M9", 50.00, 404.00], ["M9", 50.00, 408.00],
    ["M9", 100.00, 42.00], ["M9", 100.00, 46.00], ["M9", 100.00, 50.00], ["M9", 100.00, 54.00], ["M9", 100.00, 58.00],
    ["M9", 100.00, 92.00], ["M9", 100.00, 96.00], ["M9", 100.00, 100.00], ["M9", 100.00, 104.00], ["M9", 100.00, 108.00],
    ["M9", 100.00, 142.00], ["M9", 100.00, 146.00], ["M9", 100.00, 150.00], ["M9", 100.00, 154.00], ["M9", 100.00, 158.00],
    ["M9", 100.00, 192.00], ["M9", 100.00, 196.00], ["M9", 100.00, 200.00], ["M9", 100.00, 204.00], ["M9", 100.00, 208.00],
    ["M9", 100.00, 242.00], ["M9", 100.00, 246.00], ["M9", 100.00, 250.00], ["M9", 100.00, 254.00], ["M9", 100.00, 258.00],
    ["M9", 100.00, 292.00], ["M9", 100.00, 296.00], ["M9", 100.00, 300.00], ["M9", 100.00, 304.00], ["M9", 100.00, 308.00],
    ["M9", 100.00, 342.00], ["M9", 100.00, 346.00], ["M9", 100.00, 350.00], ["M9", 100.00, 354.00], ["M9", 100.00, 358.00],
    ["M9", 100.00, 392.00], ["M9", 100.00, 396.00], ["M9", 100.00, 400.00], ["M9", 100.00, 404.00], ["M9", 100.00, 408.00],
    ["M9", 150.00, 42.00], ["M9", 150.00, 46.00], ["M9", 150.00, 50.00], ["M9", 150.00, 54.00], ["M9", 150.00, 58.00],
    ["M9", 150.00, 92.00], ["M9", 150.00, 96.00], ["M9", 150.00, 100.00], ["M9", 150.00, 104.00], ["M9", 150.00, 108.00],
    ["M9", 150.00, 142.00], ["M9", 150.00, 146.00], ["M9", 150.00, 150.00], ["M9", 150.00, 154.00], ["M9", 150.00, 158.00],
    ["M9", 150.00, 192.00], ["M9", 150.00, 196.00], ["M9", 150.00, 200.00], ["M9", 150.00, 204.00], ["M9", 150.00, 208.00],
    ["M9", 150.00, 242.00], ["M9", 150.00, 246.00], ["M9", 150.00, 250.00], ["M9", 150.00, 254.00], ["M9", 150.00, 258.00],
    ["M9", 150.00, 292.00], ["M9", 150.00, 296.00], ["M9", 150.00, 300.00], ["M9", 150.00, 304.00], ["M9", 150.00, 308.00],
    ["M9", 150.00, 342.00], ["M9", 150.00, 346.00], ["M9", 150.00, 350.00], ["M9", 150.00, 354.00], ["M9", 150.00, 358.00],
    ["M9", 150.00, 392.00], ["M9", 150.00, 396.00], ["M9", 150.00, 400.00], ["M9", 150.00, 404.00], ["M9", 150.00, 408.00],
    ["M9", 200.00, 42.00], ["M9", 200.00, 46.00], ["M9", 200.00, 50.00], ["M9", 200.00, 54.00], ["M9", 200.00, 58.00],
    ["M9", 200.00, 92.00], ["M9", 200.00, 96.00], ["M9", 200.00, 100.00], ["M9", 200.00, 104.00], ["M9", 200.00, 108.00],
    ["M9", 200.00, 142.00], ["M9", 200.00, 146.00], ["M9", 200.00, 150.00], ["M9", 200.00, 154.00], ["M9", 200.00, 158.00],
    ["M9", 200.00, 192.00], ["M9", 200.00, 196.00], ["M9", 200.00, 200.00], ["M9", 200.00, 204.00], ["M9", 200.00, 208.00],
    ["M9", 200.00, 242.00], ["M9", 200.00, 246.00], ["M9", 200.00, 250.00], ["M9", 200.00, 254.00], ["M9", 200.00, 258.00],
    ["M9", 200.00, 292.00], ["M9", 200.00, 296.00], ["M9", 200.00, 300.00], ["M9", 200.00, 304.00], ["M9", 200.00, 308.00],
    ["M9", 200.00, 342.00], ["M9", 200.00, 346.00], ["M9", 200.00, 350.00], ["M9", 200.00, 354.00], ["M9", 200.00, 358.00],
    ["M9", 200.00, 392.00], ["M9", 200.00, 396.00], ["M9", 200.00, 400.00], ["M9", 200.00, 404.00], ["M9", 200.00, 408.00],
    ["M9", 250.00, 42.00], ["M9", 250.00, 46.00], ["M9", 250.00, 50.00], ["M9", 250.00, 54.00], ["M9", 250.00, 58.00],
    ["M9", 250.00, 92.00], ["M9", 250.00, 96.00], ["M9", 250.00, 100.00], ["M9", 250.00, 104.00], ["M9", 250.00, 108.00],
    ["M9", 250.00, 142.00], ["M9", 250.00, 146.00], ["M9", 250.00, 150.00], ["M9", 250.00, 154.00], ["M9", 250.00, 158.00],
    ["M9", 250.00, 192.00], ["M9", 250.00, 196.00], ["M9", 250.00, 200.00], ["M9", 250.00, 204.00], ["M9", 250.00, 208.00],
    ["M9", 300.00, 42.00], ["M9", 300.00, 46.00], ["M9", 300.00, 50.00], ["M9", 300.00, 54.00], ["M9", 300.00, 58.00],
    ["M9", 300.00, 92.00], ["M9", 300.00, 96.00], ["M9", 300.00, 100.00], ["M9", 300.00, 104.00], ["M9", 300.00, 108.00],
    ["M9", 300.00, 142.00], ["M9", 300.00, 146.00], ["M9", 300.00, 150.00], ["M9", 300.00, 154.00], ["M9", 300.00, 158.00],
    ["M9", 300.00, 192.00], ["M9", 300.00, 196.00], ["M9", 300.00, 200.00], ["M9", 300.00, 204.00], ["M9", 300.00, 208.00],
    ["M9", 350.00, 42.00], ["M9", 350.00, 46.00], ["M9", 350.00, 50.00], ["M9", 350.00, 54.00], ["M9", 350.00, 58.00],
    ["M9", 350.00, 92.00], ["M9", 350.00, 96.00], ["M9", 350.00, 100.00], ["M9", 350.00, 104.00], ["M9", 350.00, 108.00],
    ["M9", 350.00, 142.00], ["M9", 350.00, 146.00], ["M9", 350.00, 150.00], ["M9", 350.00, 154.00], ["M9", 350.00, 158.00],
    ["M9", 350.00, 192.00], ["M9", 350.00, 196.00], ["M9", 350.00, 200.00], ["M9", 350.00, 204.00], ["M9", 350.00, 208.00],
    ["M9", 400.00, 42.00], ["M9", 400.00, 46.00], ["M9", 400.00, 50.00], ["M9", 400.00, 54.00], ["M9", 400.00, 58.00],
    ["M9", 400.00, 92.00], ["M9", 400.00, 96.00], ["M9", 400.00, 100.00], ["M9", 400.00, 104.00], ["M9", 400.00, 108.00],
    ["M9", 400.00, 142.00], ["M9", 400.00, 146.00], ["M9", 400.00, 150.00], ["M9", 400.00, 154.00], ["M9", 400.00, 158.00],
    ["M9", 400.00, 192.00], ["M9", 400.00, 196.00], ["M9", 400.00, 200.00], ["M9", 400.00, 204.00], ["M9", 400.00, 208.00],
]

# Status flags from clk to the APB side, and the start request back
[[crossing]]
scheme = "synchroniser"
from = ["job_busy_reg", "job_complete_reg", "load_error_reg", "start_ack_reg", "start_req_reg", "clk_held_reg"]
reason = "single-bit levels and four-phase handshake flags, each into a two-stage sce_sync"

# Reset pins into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.u_sync.stage1_n_reg"]
modes = ["func"]
reason = "rst_n is sampled by its own two-stage synchronizer in the clk domain"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.u_sync.stage1_n_reg"]
modes = ["func"]
reason = "apb_presetn is sampled by its own two-stage synchronizer in the apb_pclk domain"

# Layer descriptors
[[crossing]]
scheme = "qualified"
from = ["apb_layer_mask[*]_reg", "apb_layer_relu[*]_reg", "apb_layer_last[*]_reg"]
to = ["layer_mask[*]_reg", "layer_relu[*]_reg", "layer_last[*]_reg"]
reason = "the descriptors stay stable from the start request until its acknowledge returns, through an APB reset too, since the request and the descriptors' reset wait for the acknowledge or a clk reset; the clk side loads them through a clock gate enabled by the synchronized start request"

# The register file decodes word addresses only
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word and the interface ignores the byte address bits of APB3"
