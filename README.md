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

RTL is frozen at commit `bd181b5`. Three changes have come since, each for a
failing item: commit `92f5ef6` holds the engines' `scan_out` ports at 0
while `scan_en` is 0 (the top's output setup in function mode), commit
`2519984` holds the engines' `scan_in` bits at 0 while `scan_en` is 0 (flat
timing from `scan_in` in function mode), and commit `cc71a77` arms the
engine's own checks only once a reset has been seen (the top's gate
simulation, whose runs on the synthesized netlist now pass; the engine's
synthesized netlist has no such register). Later RTL changes need a reason
from a report, a review finding or a failing test.

The fourth pass ran this session from the committed files (flow at
`060e84e`): both levels routed in detail, finished to GDS and views, and
`signoff run` on each in both modes.

- Engine (`runs/sce_engine_signoff.rst`, fourth run and fourth sign-off):
  SIGNOFF FAIL with 24 checks passed; setup +25.6 ps at 980.4 ps and hold
  +4.0 ps at FF, DRC, LVS, IR (0.34%), gate simulation (18 of 18) pass. Its
  misses: 2 router markers on M4 beside the partial-sum SRAM (the detailed
  route left them after 60 passes; the route stage now writes the routed
  database with its markers, and sign-off judges them), the test enables of
  the `u_window` clock gates at 410 ps of slew, and one flop's clock pin at
  64.1 ps against 60 ps at TT. The engine is not signed off.
- Top (`runs/sce_top_signoff.rst`, fourth sign-off), placed, clocked and
  routed on the engine's early views from its global route, with the tree
  of `runs/sce_top_tree.rst` (trial D): detailed route 0 markers in 1 h 48 min
  on 7 threads; sign-off setup -1.7 ps on 1 endpoint at 980.4 ps, hold
  -23.8 ps on 164 partition-output endpoints, 145 slew pins, clock slew
  71.7 ps on 21 pins, 353 nets without parasitics and the gate simulation's
  final netlist refused, both from a delay cell and its net sharing a name,
  and the engine's final abstract differing from the early one it was built
  on. The run's verdict: SIGNOFF FAIL with 16 checks passed (DRC, LVS and
  routing among them); `rtl`, `structure`, `crossings`, `equiv`, `power`
  and `ir` could not run, since Yosys refuses the final netlist for the
  same name clash. The top is not signed off.
- Flow fixes for those two causes are committed (`7087645`) and not yet run:
  the tree stage names pad nets apart from their cells, both final stages
  stop on a net bearing an instance's name, and the engine's abstract
  covers its outline with each obstruction so that the early and final
  abstracts are the same. With them the top must be built again from its
  floorplan.

`make ci` (15 steps) passed on a clean clone of `7087645` with an empty HOME
in 16 min 40 s; later commits change only this file, `runs/` and
`signoff/pending`.

Timing figures are at SS (0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty. Every path through an SRAM rests on the kit's typical-only
views, and every top figure rests on the partition's Liberty view, so those
figures are estimates.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Main clock, base, engine | 1.02 GHz (980.4 ps), routed and extracted | +25.6 ps (SS) after its ECO stage: met | fourth engine sign-off, `runs/sce_engine_signoff.rst` |
| Main clock, base, top | 1.02 GHz (980.4 ps), routed and extracted | -1.7 ps on 1 of 15,200 endpoints (`u_unload.read_bank[1]_reg` to `unload_tdata[61]_reg`): fails; timed on the engine's final views, with 353 nets of the top without parasitics (estimate) | fourth top sign-off, `runs/sce_top_signoff.rst` |
| Main clock, base, flat over both levels | 1.02 GHz (980.4 ps) | setup -1.7 ps on 1 endpoint; hold -58.9 ps (SS) and -40.4 ps (FF) on partition outputs into the top's registers; the run fails on 5,577 SPEF warnings of the top's unextracted nets: fails | `make flat-timing`, `runs/flat_timing.rst` (fourth pass) |
| Main clock after ECO | 1.06 GHz (943 ps) | not started; engine -5.5 ps at 943 ps at its final stage, top -39.1 ps (fourth pass, the stages' own reports) | `runs/runs.csv` |
| Hold | no negative slack at any corner | engine +4.0 ps (FF): met; top -23.8 ps (SS) on 164 endpoints, all partition outputs into the top's registers (built on the early views, judged on the final ones): fails | fourth sign-off of each level |
| Clock slew | 60 ps at TT | engine 64.1 ps on 1 pin (a flop on an upper tree net): fails; top 71.7 ps on 21 pins: fails | fourth sign-off of each level |
| Signal slew | 320 ps at SS | engine 404.4 ps on 20 clock-gate test enables: fails; top 489.2 ps on 145 pins (a BUFx5 with 143 loads among them): fails | fourth sign-off of each level |
| Shift clock | 100 MHz | engine met in shift mode | same run |
| Clock tree | partitions started early by their own delay | engine 296.3 ps mean latency, 101.7 ps skew, 42.9 ps port skew; top: partitions' pins at 262.6 to 295.9 ps and their registers 0.6 ps before to 32.8 ps after the registers' mean of 607.1 ps (SS, tree stage, estimated wires); port skew passes at sign-off | fourth engine sign-off, `runs/sce_top_tree.rst` |
| SLVT share | at most 32% of cells (25% kept at the base) | engine 7.5%, top 6.6% (fourth pass, final databases) | `scripts/check_slvt.tcl` |
| Partition utilization and aspect | 54%, near 1:2 | 55.6%, 100.66 x 198.72 um (0.507) | `scripts/check_floorplan.tcl` on the fourth engine |
| Channels between partitions | at most 12 um | 6.0 um | `scripts/check_floorplan.tcl` on the fourth top |
| Notch | no cell, wire, strap or pin | blocked on M1 to M9, empty in the fourth final top (219.3 x 208.7 um); the hand-off LEF has only its OVERLAP outline there | `scripts/check_floorplan.tcl`, `flow/top/outline.py` |
| Static IR drop | 1.6% top, 0.4% partition | engine 0.34% (fourth run): met (estimate); top: the check could not run on the fourth pass (final netlist refused); an earlier top read 1.86% (VDD) and 3.05% (VSS) with the partitions at their Liberty power, and `make ir-estimate` 8.9/9.6 mV on the rebuilt grid with the partitions' current spread along their pins: fails (estimates) | fourth sign-off of each level, `runs/sce_top_rebuild.rst` |
| DRC, LVS, antennas | clean | engine DRC and LVS pass, 2 router markers on M4; top DRC passes on the 396 windows the deck drew (208,136 markers in the 17 rules that stock blocks also break, not judged), LVS passes, no router marker; no antenna rules in the kit | fourth sign-off of each level |
| Power (TT, workload) | | engine 38.6 mW, 28.6 mW of it in the SRAMs (estimate) | fourth engine sign-off |
| Placed cells, all levels | about 130,000 | 195,085 (4 x 37,972 + 43,197), fourth pass | `runs/runs.csv` |
| MAC lanes | 16 to 32 | 16, chosen from the first synthesis | `runs/sizing.rst` |
| Tile step, dense layer | at most 1.10 x 36,864 / lanes | 2,356 cycles at 16 lanes (ratio 1.022) | `signoff run`, FIGURE step_cycles |
| Bench, gate simulation | every run passes | engine 18 of 18 on its netlists; top 9 of 10, its final netlist refused by Yosys (a cell and a net of one name) | fourth sign-off of each level |
| Coverage | 90% lines and branches | 100% lines, 99.75% branches | `signoff run --only coverage,mutants`, RTL of `cc71a77` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | same run as coverage |
| Control outputs after reset | never unknown | none unknown (Icarus, from an all-X start) | `make fourstate` |
| Scan chains | at most 1,500 flops, one clock each | engine 8 x 815, top 9 (at most 799); every chain of the engine's final netlist flushes; the top's final netlist does not compile in Icarus (the same name clash) | `make scan-shift-final` |

### Closed

- Specification, design review table and integration notes in `doc/`.
- Reference model, generated vectors and the self-checking bench, with
  coverage and mutants over their bars. Coverage runs in CI.
- RTL of both levels, frozen at `bd181b5`, with three later changes
  (`92f5ef6`, `2519984`, `cc71a77`).
- Constraints for both modes at both levels.
- Both levels from RTL to GDS and views by make, and a whole sign-off run
  of the engine in both modes on the fourth pass (SIGNOFF FAIL, its misses in
  `signoff/pending`); the engine's setup, hold, DRC, LVS, IR drop and gate
  simulation pass there.
- The top routed in detail with no router marker, its GDS merged with the
  engine's, and its sign-off run on the fourth pass (see Status).
- Own checks, each seen to fail on a damaged input: floorplan and scan
  targets, SLVT share, the four-state reset run, the scan shift through
  every chain, flat timing, the hand-off LEF's outline, the bump feed points,
  the static IR estimate (`scripts/ir_estimate.tcl`) and the router marker
  report's reader (`tests/cases/markers.tcl`). On the fourth pass the
  floorplan, SLVT and four-state checks pass at both levels, and the scan
  shift on the engine's final netlist.

### Open

- The top built again from its floorplan with `7087645` (pad nets named
  apart, the engine's abstract covering its outline), then its detailed
  route, sign-off, gate simulation and scan shift on the final netlist.
- The top's hold on the partition outputs (-23.8 ps), clock slew (71.7 ps),
  signal slew (489 ps) and the last setup endpoint (-1.7 ps)
  (`signoff/pending`).
- The engine's 2 router markers beside the partial-sum SRAM, the clock-gate
  test enables' slew, and one flop's clock-pin slew (`signoff/pending`).
- Flat timing over both levels on a top with sound parasitics; the fourth
  pass's run fails on the top's unextracted nets (`runs/flat_timing.rst`).
- The partitions' IR figure at the top rests on an analysis that injects
  each partition's current at one node (`signoff/pending`).
- A whole `make signoff` from a clean checkout has not been run in one
  piece (`runs/make_signoff.rst`).
- The 1.06 GHz ECO rounds.

## Building and testing

You need Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), the ASAP7 platform of the
OpenROAD flow scripts at `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off tool.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: every check that runs on each landing (about 20 minutes) |
| `make engine` | takes `sce_engine` from RTL through routing, fill and the ECO stage to its final database (`8_eco.odb`), GDS and views in `build/sce_engine/` |
| `make engine-signoff` | runs `signoff run` on the final engine |
| `make top-final` | takes `sce_top` from RTL to its final database and GDS with the engine's views and GDS |
| `make top-views`, `make handoff` | writes the top's hand-off views (LEF with the L outline, Liberty per corner, netlist, SPEF, SDC, scan order), and with `handoff` the engine's too |
| `make top-signoff` | runs `signoff run` on the final top |
| `make signoff` | the engine to global route and its early views, then the engine's detailed route and sign-off beside the top built on those views, the top's GDS and views and its sign-off, then the own checks on the final databases (`scripts/signoff.sh`) |
| `make engine-early-views` | the engine's views from its global route, in `build/sce_engine/views_early`, on which the top is built (`ENGINE_IMPL_VIEWS`) |
| `make flat-timing` | times both levels flat in OpenSTA from their sign-off runs |
| `make ir-estimate` | estimates the top's static IR drop at the plan's bump feed points, with each partition's current at one node or spread along its pins (`IR_ENGINE_MODEL`), on `IR_DATABASE` |
| `make fourstate`, `make scan-shift-final` | the four-state reset run, and the scan shift through every chain of the final netlists |
| `tb/run.sh [TEST ...]` | builds the testbench with Verilator and runs it |
| `python3 model/gen_cases.py` | writes the testbench's vectors into `tests/cases/` |

Each stage reruns only when the content of its inputs changes. The detailed
route takes about 3 hours for the engine on 8 threads (3 h 12 min in its fourth run), and a whole engine
sign-off run about 26 minutes on 8 threads.

`make ci` runs `signoff run` on the function checks of the top (lock, design,
bench, coverage, mutants) and of the engine, takes the engine through placement, runs `signoff run --early` on the placed engine and on the
synthesized top, and holds the placed engine to the floorplan and scan targets
with `scripts/check_floorplan.tcl` and `scripts/check_slvt.tcl` (each of which must
also fail on a damaged copy).
