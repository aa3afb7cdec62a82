# Gooseberry-SCE

Gooseberry-SCE is a sparse gather-scatter convolution engine for ASAP7. It
convolves the active 8x8 tiles of a 64x32-pixel, 8-channel INT8 feature map
with a 3x3 kernel, 8 input to 8 output channels, for up to eight layers in a
row. The top level `sce_top` holds eight 256x128 map banks, the tile list, the
gather and scatter units, two 256-bit AXI4-Stream ports and an APB3 register
file. Four copies of the hardened partition `sce_engine` each hold two tile
buffers, a weight memory, a partial-sum memory, 16 INT8 MAC lanes and the
requantizer. The die is an L: the northeast quarter is left free for the video
decoder.

![Placed top level](runs/sce_top_placed.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`,
`design_review.rst`, `integration.rst`), the RTL in `rtl/`, the testbench in
`tb/`, the reference model in `model/`, constraints in `constraints/`, the flow
in `flow/` and the run records in `runs/`.

## Status

The figures below come from the runs of commits `6c7ab32` (engine placement),
`affafcf` (top placement), `791edd1` (engine clock tree) and `a26dacc` (function
checks and CI, which passed on a clean clone), as each row's source says.
Every timing figure is at SS (0.63 V, 100 C) with 5% derates and 30 ps of
setup uncertainty, from placement parasitics with ideal clocks, and rests on
the SRAMs' typical-only views, so it is an estimate. Nothing is signed off
yet. The engine has been routed and taken through a whole `signoff run`,
which ended in SIGNOFF FAIL (21 checks passed, 7 failed,
`runs/sce_engine_signoff.rst`, commit `b1ddf62`). The top has not been routed.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Main clock, base | 1.02 GHz (980.4 ps) | engine +30.0 ps, top +7.9 ps at placement | `runs/sce_engine_place.rst`, `runs/top_place.rst` |
| Implementation period (ECO headroom) | 943 ps | engine -1.9 ps, top -29.5 ps at placement | same runs |
| Main clock after ECO | 1.06 GHz (943 ps) | not started | |
| Engine after its clock tree | 943 ps, hold met at SS and FF | -4.4 ps setup (TNS -48.8 ps), hold +7.6 ps SS and +3.5 ps FF, 36,654 cells, 54.9%, SLVT 5.1% | `runs/sce_engine_cts.rst`, commit `791edd1` |
| Hold at FF | no negative slack | engine met after its tree (+3.5 ps), top not yet repaired (-6.6 ps at placement) | same runs |
| Shift clock | 100 MHz | engine +5,237 ps, top +632 ps | same runs |
| SLVT share | at most 32% of cells (25% kept at the base) | engine 4.4%, top 0.0% | same runs |
| Partition utilization | 54% | 54.2% placed, 54.9% after the tree (outline grown from the measured growth) | `runs/sce_engine_place.rst`, `runs/sce_engine_cts.rst` |
| Partition aspect | near 1:2 | 100.66 x 198.72 um die (0.507) since the outline was grown, 97.2 x 192.24 um before | `runs/sce_engine_cts.rst` |
| Channels between partitions | at most 12 um | 6.0 um | `runs/top_place.rst` |
| Notch | no cell, wire, strap or pin | blocked on M1 to M9, empty (212.4 x 202.2 um, 23.3%) | `scripts/check_floorplan.tcl` on the placed top |
| Placed cells, all levels | about 130,000 | 152,483 (4 x 29,878 + 32,971) | `runs/sizing.rst`, `runs/runs.csv` |
| MAC lanes | 16 to 32 | 16, chosen from the first synthesis | `runs/sizing.rst` |
| Tile step, dense layer | at most 1.10 x 36,864 / lanes | 2,356 cycles at 16 lanes (ratio 1.022) | `signoff run --only bench`, FIGURE step_cycles |
| Bench | every run passes | 9 of 9 runs pass on the RTL | `signoff run --only bench` |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | `signoff run --only mutants` |
| Engine, routed and extracted | 980.4 ps at SS, hold at FF | setup -53.8 ps (77 endpoints), hold -6.4 ps at FF: fails | `runs/sce_engine_signoff.rst` |
| Static IR drop | 1.6% top, 0.4% partition | engine 0.34% (estimate, typical-only SRAM power), top not run | same run |
| DRC, LVS, antennas | clean | engine DRC and LVS pass, one M4 router marker left, no antenna rules in the kit; top not run | same run |
| Control outputs after reset | never unknown | none unknown (Icarus, from an all-X start) | `make fourstate` |
| Scan chains | at most 1,500 flops, one clock each | engine 8 x 815, top 9 (at most 799); every chain flushes | `make scan-shift`, `scripts/check_floorplan.tcl` |

### Closed

- Specification (`doc/interface.rst`, `doc/plan.rst`), design review table
  (`doc/design_review.rst`) and integration notes.
- Reference model and generated vectors; the self-checking bench passes all
  nine runs, with coverage and mutants over their bars.
- Full-size RTL of both levels, MAC_LANES set to 16 from the first synthesis.
- Constraints for both modes at both levels; `signoff run --early` passes on
  the placed engine and on the synthesized top.
- Both levels placed on their designed floorplans within 49 ps of 980.4 ps.
- Own checks: floorplan and scan targets (`scripts/check_floorplan.tcl`),
  SLVT share (`scripts/check_slvt.tcl`), the four-state reset run
  (`make fourstate`) and the scan shift run through every chain of the placed
  netlists (`make scan-shift`). Each is seen to fail on a damaged input.

### Open

- Routing, fill and GDS at both levels, the top's clock tree, and the whole
  `signoff run` at each level. The engine has its clock tree (`make
  engine-cts`) and a routed database, but its detailed route ends with one M4
  spacing marker between the stacked tile buffers, so `make engine` stops at
  the route stage until the floorplan leaves a gap there
  (`runs/sce_engine_route.rst`). Its sign-off fails on setup, hold, clock slew
  at the SRAM leaves, that marker, three slew pins, unbuffered scan ports,
  the unread `test_mode` input and the top bench's fill-latency assertion in
  gate simulation (`runs/sce_engine_signoff.rst`).
- Hold repair, IR drop, DRC, LVS and antennas: not run.
- The 1.06 GHz ECO rounds: not started.
- The top was placed around the earlier 97.2 x 192.24 um partition. Its
  floorplan derives the die from the partition's LEF, so it must be placed
  again around the grown partition (about 439 x 447 um).
- The top's placement misses the 943 ps implementation period by 29.5 ps,
  all through one bank-role flag that synthesis merges from eight copies into
  one flop driving 3,536 loads.
- Flat timing over both levels and the hand-off views (LEF with the L
  outline, Liberty, netlist, SPEF, SDC): not written yet. The scan shift run
  covers the placed netlists only.
- Known weaknesses of the bench are listed in `tb/pending`.

## Building and testing

You need Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), the ASAP7 platform of the
OpenROAD flow scripts at `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off tool.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: every check that runs on each landing (about 20 minutes) |
| `make engine` | synthesizes and places `sce_engine` in `build/sce_engine/` |
| `make top` | synthesizes and places `sce_top` with the engine's views in `build/sce_top/` |
| `tb/run.sh [TEST ...]` | builds the testbench with Verilator and runs it |
| `python3 model/gen_cases.py` | writes the testbench's vectors into `tests/cases/` |

`make ci` runs `signoff run` on the function checks of the top (lock, design,
bench, coverage, mutants) and of the engine, takes the engine through placement, runs `signoff run --early` on the placed engine and on the
synthesized top, and holds the placed engine to the floorplan and scan targets
with `scripts/check_floorplan.tcl` and `scripts/check_slvt.tcl` (each of which must
also fail on a damaged copy).
Each stage reruns only when the content of its inputs changes.
