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

The fifth pass ran this session (flow at `2c2b547`): the top built again by
make from synthesis to GDS and hand-off views on the engine's final views,
and `signoff run` on each level in both modes.

- Engine (`runs/sce_engine_signoff.rst`): the fourth engine, its ECO stage,
  GDS and views re-made by make at `2c2b547` (the same 18 clock-driver
  swaps; the abstract now covers the outline with each obstruction). Its
  sign-off run on that build: SIGNOFF OPEN with 24 checks passed; setup
  +25.6 ps at 980.4 ps, hold +4.0 ps at FF, DRC, LVS, IR (0.34%), gate
  simulation (18 of 18) pass. Open, each under its `signoff/pending` row:
  2 router markers on M4 beside the partial-sum SRAM, the test enables of
  the `u_window` clock gates at 410 ps of slew, and one flop's clock pin at
  64.1 ps against 60 ps at TT. The engine is not signed off. Fixes for the
  last two are committed (`84e98c4`) and judged at global route only.
- Top (`runs/sce_top_signoff.rst`, fifth pass), built on the engine's final
  views: detailed route 0 markers in 52 min on 12 threads, final stage
  -21.6 ps at 943 ps. Sign-off: setup +15.8 ps at 980.4 ps; hold -8.5 ps on
  12 partition-output endpoints (SS) and -4.0 ps on one SRAM address (FF);
  3 slew pins at 374.8 ps behind a hold delay cell; IR 4.21% (VDD) and
  4.65% (VSS) at a partition's pins, where the analysis injects each
  partition's current at one node (a `tool:` row; the own estimate with
  the current spread over the pins, 1.27% and 1.37%, stands in); the final netlist's gate simulation
  stops on an engine assertion in its seed 2 and 3 runs. Clock slew, port
  skew, parasitics, power, LVS, equivalence, RTL, structure and crossings
  now pass. Verdict: SIGNOFF FAIL with 16 checks passed; of the 9 failed
  checks all but `slack` failed only on stale pending rows of the fourth
  pass, now removed; open: gatesim, ir, electrical, levels, record. The top
  is not signed off.
- Flat timing over both levels (`runs/flat_timing.rst`, fifth pass): the
  top's SPEF now reads clean; setup +15.8 ps at 980.4 ps; hold -18.4 ps
  (SS) on 52 partition-output endpoints and -4.0 ps (FF): fails.

`make ci` (15 steps) passed on a clean clone of `2c2b547` with an empty HOME
in 28 min 8 s (beside the top's sign-off run on 12 threads); later commits
change only this file, `runs/`, `signoff/pending` and the engine's tree and
global-route scripts (`84e98c4`), which `make ci` does not run.

Timing figures are at SS (0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty. Every path through an SRAM rests on the kit's typical-only
views, and every top figure rests on the partition's Liberty view, so those
figures are estimates.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Main clock, base, engine | 1.02 GHz (980.4 ps), routed and extracted | +25.6 ps (SS) after its ECO stage: met | engine sign-off on the views re-made at `2c2b547`, `runs/sce_engine_signoff.rst` |
| Main clock, base, top | 1.02 GHz (980.4 ps), routed and extracted | +15.8 ps (SS, `u_unload.read_bank[1]_reg` to `unload_tdata[22]_reg`): met (on the engine's Liberty view: estimate) | fifth top sign-off, `runs/sce_top_signoff.rst` |
| Main clock, base, flat over both levels | 1.02 GHz (980.4 ps) | setup +15.8 ps: met; hold -18.4 ps (SS) on 52 partition-output endpoints and -4.0 ps (FF) on 14: fails | `make flat-timing`, `runs/flat_timing.rst` (fifth pass) |
| Main clock after ECO | 1.06 GHz (943 ps) | not started; engine -5.5 ps at 943 ps at its final stage (fourth run), top -21.6 ps (fifth pass), the stages' own reports | `runs/runs.csv` |
| Hold | no negative slack at any corner | engine +4.0 ps (FF): met; top -8.5 ps (SS) on 12 partition-output endpoints and -4.0 ps (FF) on an SRAM address: fails | sign-off of each level, fifth pass |
| Clock slew | 60 ps at TT | engine 64.1 ps on 1 pin (a flop on an upper tree net): fails; top: met | sign-off of each level, fifth pass |
| Signal slew | 320 ps at SS | engine 404.4 ps on 20 clock-gate test enables: fails; top 374.8 ps on 3 pins behind a hold delay cell: fails | sign-off of each level, fifth pass |
| Shift clock | 100 MHz | engine met in shift mode | same run |
| Clock tree | partitions started early by their own delay | engine 296.3 ps mean latency, 101.7 ps skew, 42.9 ps port skew; top: partitions' pins at 246.4 to 283.5 ps and their registers 12.5 ps before to 24.6 ps after the top registers' mean of 592.9 ps (SS, tree stage, estimated wires, final views); port skew passes at sign-off | engine sign-off, fifth top build (`runs/sce_top_signoff.rst`) |
| SLVT share | at most 32% of cells (25% kept at the base) | engine 7.5%, top 6.8% (final databases, fifth pass) | `scripts/check_slvt.tcl` |
| Partition utilization and aspect | 54%, near 1:2 | 55.6%, 100.66 x 198.72 um (0.507) | `scripts/check_floorplan.tcl` on the fourth engine |
| Channels between partitions | at most 12 um | 6.0 um | `scripts/check_floorplan.tcl` on the fifth top |
| Notch | no cell, wire, strap or pin | blocked on M1 to M9, empty in the fifth final top (219.3 x 208.7 um); the hand-off LEF has only its OVERLAP outline there | `scripts/check_floorplan.tcl`, `flow/top/outline.py` |
| Static IR drop | 1.6% top, 0.4% partition | engine 0.34%: met (estimate); top: sign-off reads 4.21% (VDD) and 4.65% (VSS) at a partition's pins, with each partition's current injected at one node (a `tool:` row); the own estimate with the partitions' current spread over their 740 supply pins reads 1.27% (VDD) and 1.37% (VSS): met (estimate) | sign-off of each level, `make ir-estimate` on the fifth top |
| DRC, LVS, antennas | clean | engine DRC and LVS pass, 2 router markers on M4; top DRC passes on the 396 windows the deck drew (208,456 markers in the 17 rules that stock blocks also break, not judged), LVS passes, no router marker; no antenna rules in the kit | sign-off of each level, fifth pass |
| Power (TT, workload) | | engine 38.6 mW, 28.6 mW of it in the SRAMs; top 220.9 mW with its four partitions at their own 38.6 mW (estimates) | sign-off of each level, fifth pass |
| Placed cells, all levels | about 130,000 | 195,137 (4 x 37,972 + 43,249 at global route, fifth pass); the top's sign-off counts 131,463 in all levels | `runs/runs.csv`, fifth top sign-off |
| MAC lanes | 16 to 32 | 16, chosen from the first synthesis | `runs/sizing.rst` |
| Tile step, dense layer | at most 1.10 x 36,864 / lanes | 2,356 cycles at 16 lanes (ratio 1.022) | `signoff run`, FIGURE step_cycles |
| Bench, gate simulation | every run passes | engine 18 of 18 on its netlists; top 9 of 18 items: its synthesized netlist's 9 pass, and on its final netlist the seed 2 and 3 runs of every test stop on an engine assertion (credits over 8) | sign-off of each level, fifth pass |
| Coverage | 90% lines and branches | 100% lines, 99.75% branches | `signoff run --only coverage,mutants`, RTL of `cc71a77` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | same run as coverage |
| Control outputs after reset | never unknown | none unknown (Icarus, from an all-X start) | `make fourstate` |
| Scan chains | at most 1,500 flops, one clock each | engine 8 x 815, top 9 (at most 799); every chain of both final netlists flushes (the top's 9 and the 32 stand-ins through the partitions) | `make scan-shift-final`, fifth pass |

### Closed

- Specification, design review table and integration notes in `doc/`.
- Reference model, generated vectors and the self-checking bench, with
  coverage and mutants over their bars. Coverage runs in CI.
- RTL of both levels, frozen at `bd181b5`, with three later changes
  (`92f5ef6`, `2519984`, `cc71a77`).
- Constraints for both modes at both levels.
- Both levels from RTL to GDS and views by make, and a whole sign-off run
  of each level in both modes (engine: fourth run, views re-made at
  `2c2b547`; top: fifth pass at `2c2b547`), every miss in
  `signoff/pending`. The engine's setup, hold, DRC, LVS, IR drop and gate
  simulation pass; the top's setup, clock slew, port skew, parasitics,
  power, LVS, equivalence, RTL, structure and crossings pass.
- The top built on the engine's final views (the early views' late
  output arcs were the cause of the fourth top's -23.8 ps hold), routed in
  detail with no router marker, its GDS merged with the engine's.
- Own checks, each seen to fail on a damaged input: floorplan and scan
  targets, SLVT share, the four-state reset run, the scan shift through
  every chain, flat timing, the hand-off LEF's outline, the bump feed points,
  the static IR estimate (`scripts/ir_estimate.tcl`) and the router marker
  report's reader (`tests/cases/markers.tcl`). On the fifth pass the
  floorplan, SLVT, four-state and IR-estimate checks pass, and the scan
  shift flushes every chain of both final netlists.

### Open

- The top's hold: -8.5 ps (SS) on 12 partition outputs and -4.0 ps (FF) on
  one SRAM address at sign-off, -18.4 ps flat; 3 slew pins behind a hold
  delay cell; the top has no ECO stage yet (`signoff/pending`).
- The top's gate simulation on its final netlist: the seed 2 and 3 runs
  stop on the engine's credit assertion; cause not read (`signoff/pending`).
- The engine's 2 router markers beside the partial-sum SRAM, the clock-gate
  test enables' slew, and one flop's clock-pin slew (`signoff/pending`);
  fixes for the last two are judged at global route (`84e98c4`) and not yet
  routed, which also means the top must be built again on the new views.
- The top's IR check: sign-off injects each partition's current at one
  node and reads 4.2% and 4.6%; the own estimate with the current spread
  stands in (1.27%, 1.37%) (`signoff/pending`, a `tool:` row).
- A whole `make signoff` from a clean checkout has not been run in one
  piece: with the top on the engine's final views it runs about 8 hours,
  longer than a session (`runs/make_signoff.rst`).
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
| `make signoff` | the engine to its GDS and final views, then the top built on those views beside the engine's sign-off run, the top's GDS, views and sign-off, then the own checks on the final databases (`scripts/signoff.sh`) |
| `make engine-early-views` | the engine's views from its global route, in `build/sce_engine/views_early`; `make top ENGINE_IMPL_VIEWS=build/sce_engine/views_early` starts the top on them before the engine is routed, at the cost of repair against late partition outputs (`flow/top.mk`) |
| `make flat-timing` | times both levels flat in OpenSTA from their sign-off runs |
| `make ir-estimate` | estimates the top's static IR drop at the plan's bump feed points, with each partition's current at one node or spread along its pins (`IR_ENGINE_MODEL`), on `IR_DATABASE` |
| `make fourstate`, `make scan-shift-final` | the four-state reset run, and the scan shift through every chain of the final netlists |
| `tb/run.sh [TEST ...]` | builds the testbench with Verilator and runs it |
| `python3 model/gen_cases.py` | writes the testbench's vectors into `tests/cases/` |

Each stage reruns only when the content of its inputs changes. The detailed
route takes about 3 hours for the engine on 8 threads (3 h 12 min in its
fourth run) and 52 minutes for the top on 12 threads (fifth pass); the top
from synthesis to its views took 3 h 6 min on 12 threads, and a whole
engine sign-off run about 26 minutes on 8 threads.

`make ci` runs `signoff run` on the function checks of the top (lock, design,
bench, coverage, mutants) and of the engine, takes the engine through placement, runs `signoff run --early` on the placed engine and on the
synthesized top, and holds the placed engine to the floorplan and scan targets
with `scripts/check_floorplan.tcl` and `scripts/check_slvt.tcl` (each of which must
also fail on a damaged copy).
