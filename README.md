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

The build folder was lost with the machine before the latest session, and
both levels are being built again from the committed files. The engine's
fourth run (`runs/sce_engine_signoff.rst`, fourth section) splits the leaf
behind the third run's clock-slew miss in its tree stage and repairs hold
once more at global route: global route read -4.0 ps at 943 ps (third run
-43.7 ps) and FF hold +10.0 ps. Its detailed route (3 h 12 min) ended with 2
markers at one place beside the partial-sum SRAM, which the third run's did
not; the stage now routes the marked nets again, and that mend was running
at this landing. The engine on record is still the third run (flow at
`7b9b241`): SIGNOFF OPEN with 26 checks passed and only the clock-pin slew
open (64.3 ps on 3 of 6,515 pins), setup +19.2 ps and hold +0.4 ps at
980.4 ps (`runs/sce_engine_signoff.rst`, third sign-off). The engine is not
signed off.

The top is now placed, clocked and routed on the engine's early views, from
its global route (`make engine-early-views`), so that it builds beside the
engine's detailed route (`ENGINE_IMPL_VIEWS`); its GDS, hand-off views and
sign-off take the final views, and `make signoff` runs the two side by side.
On the fourth engine's early views four tree trials were judged at the tree
stage and the first global route (`runs/sce_top_tree.rst`, last section): an
SRAM's clock buffer at its parent's driver left the SRAMs about 110 ps early
at global route (-177.1 ps, TNS -105 ns at 943 ps); SRAMs now join the tree
by chains (first global route -121.3 ps, TNS -10.0 ns); setup repair had
swapped clock cells to SLVT and clocked the stream gates early, which left
the enables of `u_load.u_beat_gate` and `u_unload.u_front_gate` from the
stream ports at -114 ps, and the tree is now held from repair. None of these
tops was routed in detail. The top on record is still the one built on the
engine's first views (flow at `29bb26f`), whose second `signoff run` gave
SIGNOFF FAIL with 22 checks passed (`runs/sce_top_signoff.rst`); flat timing
over both levels ran on that top and fails (`runs/flat_timing.rst`). The top
is not signed off.

`make ci` (14 steps) passed on a clean clone of `f36f5b7` with an empty
HOME in 19 minutes; later commits change only the top's tree-stage guard,
the engine's route stage, this file, `runs/` and `signoff/pending`, none of
which CI runs.

Timing figures are at SS (0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty. Every path through an SRAM rests on the kit's typical-only
views, and every top figure rests on the partition's Liberty view, so those
figures are estimates.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Main clock, base, engine | 1.02 GHz (980.4 ps), routed and extracted | +19.2 ps (SS) after its ECO, +24.9 ps before: met | `signoff run` on the third engine, `runs/sce_engine_signoff.rst` |
| Main clock, base, top | 1.02 GHz (980.4 ps), routed and extracted | top on record: -47.1 ps on 27 of 15,232 endpoints (bank write data): fails; top on the new tree: -20.1 ps at 943 ps at global route, not routed | `runs/sce_top_signoff.rst`, `runs/sce_top_tree.rst` |
| Main clock, base, flat over both levels | 1.02 GHz (980.4 ps) | -86.0 ps on 266 endpoints (engine chain ends to `scan_out`, since gated in RTL), -52.6 ps on a stream port's clock gate: fails | `runs/flat_timing.rst` |
| Main clock after ECO | 1.06 GHz (943 ps) | not started; engine -12.5 ps at 943 ps routed (third run) | `runs/sce_engine_signoff.rst` |
| Hold | no negative slack at any corner | engine +0.4 ps (FF) after its ECO, +2.9 ps before; top on record down to -30.0 ps (shift, SS); flat -14.3 ps (shift, FF) and -9.6 ps into the partitions (FF): fails; top on the new tree at global route: +20.8 ps (FF) in function mode, -92.6 ps in shift mode on `rst_n` into its synchronizer | `runs/sce_engine_signoff.rst`, `runs/sce_top_signoff.rst`, `runs/flat_timing.rst`, `runs/sce_top_tree.rst` |
| Clock slew | 60 ps at TT | engine 66.8 ps on 3 pins of one leaf, 64.3 ps after its ECO: fails; top on record 180.8 ps on 22 pins: fails | both sign-off records |
| Signal slew | 320 ps at SS | engine met; top on record 437.6 ps on 40 pins: fails | both sign-off records |
| Shift clock | 100 MHz | engine met in shift mode | same run |
| Clock tree | partitions started early by their own delay | engine 290.1 ps mean arrival, 50.8 ps skew, 19.3 ps port skew (SS); top on record: registers 389 to 654 ps, partitions' registers 34 to 99 ps after the mean; top on the new tree: register groups 584.2 to 639.4 ps, partitions' registers 19.5 ps before to 22.2 ps after the mean (SS, estimated wires) | `runs/sce_engine_signoff.rst`, `runs/sce_top_route.rst`, `runs/sce_top_tree.rst` |
| SLVT share | at most 32% of cells (25% kept at the base) | engine 7.1% (2,657 of 37,289 cells after its ECO), top on record 3.7%, top on the new tree 4.9% at global route | the stages' own count; `scripts/check_slvt.tcl` on the top on record |
| Partition utilization and aspect | 54%, near 1:2 | 55.0%, 100.66 x 198.72 um (0.507) | `scripts/check_floorplan.tcl` on the final engine |
| Channels between partitions | at most 12 um | 6.0 um | `runs/sce_top_route.rst` |
| Notch | no cell, wire, strap or pin | blocked on M1 to M9, empty in the final top (219.31 x 208.72 um); the hand-off LEF has only its OVERLAP outline there | `scripts/check_floorplan.tcl`, `flow/top/outline.py` |
| Static IR drop | 1.6% top, 0.4% partition | engine 0.34%; top on record 8.07% (VDD) with the partitions' own power and 1.86% (VDD), 3.05% (VSS) with their Liberty power only, fed at the plan's bumps: fails (estimates); the new grid estimates 0.8% (VDD) and 1.2% (VSS) at the top's own cells, and 8.9/9.6 mV with the partitions' current spread along their pins (`make ir-estimate`) | both sign-off records, `runs/sce_top_rebuild.rst` |
| DRC, LVS, antennas | clean | engine DRC and LVS pass; top DRC passes on the 396 windows the deck drew (133,040 markers in the 17 rules that stock blocks also break, not judged) and LVS passes; no router marker at either level; no antenna rules in the kit | both sign-off records |
| Power (TT, workload) | | engine 38.7 mW, 28.6 mW of it in the SRAMs (estimate) | third engine sign-off, after its ECO |
| Placed cells, all levels | about 130,000 | 187,063 (4 x 37,289 + 37,907), engine's third run and top on record | `runs/runs.csv` |
| MAC lanes | 16 to 32 | 16, chosen from the first synthesis | `runs/sizing.rst` |
| Tile step, dense layer | at most 1.10 x 36,864 / lanes | 2,356 cycles at 16 lanes (ratio 1.022) | `signoff run`, FIGURE step_cycles |
| Bench, gate simulation | every run passes | 9 of 9 runs on the RTL, 18 of 18 on the engine's netlists (earlier run); the top's synthesized netlist 9 of 9 since `cc71a77`, its final netlist not yet built | `signoff run --only gatesim` on the top |
| Coverage | 90% lines and branches | 100% lines, 99.75% branches | `signoff run --only coverage,mutants`, RTL of `cc71a77` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | same run as coverage |
| Control outputs after reset | never unknown | none unknown (Icarus, from an all-X start) | `make fourstate` |
| Scan chains | at most 1,500 flops, one clock each | engine 8 x 815, top 9 (at most 799); every chain flushes on both final netlists | `make scan-shift-final` |

### Closed

- Specification, design review table and integration notes in `doc/`.
- Reference model, generated vectors and the self-checking bench, with
  coverage and mutants over their bars. Coverage runs in CI.
- RTL of both levels, frozen at `bd181b5`, with three later changes
  (`92f5ef6`, `2519984`, `cc71a77`).
- Constraints for both modes at both levels.
- Both levels from RTL to GDS and views by make, and a whole sign-off run
  of each in both modes, whose failing items stand in `signoff/pending`
  (earlier runs; the build folder holding them was lost with the machine).
- Coverage and mutants of the top with the current RTL: 100% lines, 99.75%
  branches, mutants 93.3% and 95.0% in control (`signoff run --only
  coverage,mutants` on the RTL of `cc71a77`).
- The engine's setup, hold, signal slew, power and IR drop at sign-off
  (third run, SIGNOFF OPEN with the clock-pin slew open).
- The top's clock tree by design, judged at global route on the engine's
  second views (`runs/sce_top_tree.rst`).
- Flat timing over both levels from the two sign-off folders of the earlier
  runs.
- Own checks, each seen to fail on a damaged input: floorplan and scan
  targets, SLVT share, the four-state reset run, the scan shift through
  every chain, flat timing, the hand-off LEF's outline, the bump feed points
  and the static IR estimate (`scripts/ir_estimate.tcl`).

### Open

- The engine's fourth run: the mend of its 2 router markers, then its final
  and ECO stages, GDS, views and `signoff run`. The third run's clock-pin
  slew miss (`signoff/pending`) is what its tree stage now splits.
- The top on the engine's fourth views: the tree with SRAM chains and the
  clock cells held from repair (trial D) was in its tree stage at this
  landing; then global route, detailed route, its whole sign-off and flat
  timing. The enables of the stream gates from `load_tvalid` and
  `unload_tready` are the top's worst setup paths: the 45% port budget,
  the gate's clock pin about 150 ps before the registers' mean and the
  ICG's setup of about 80 ps at SS leave little for the wire from the port.
- The top's sign-off failures of the top on record (`signoff/pending`).
- The partitions' IR figure at the top rests on an analysis that injects
  each partition's current at one node (`signoff/pending`).
- The top's gate simulation on its final netlist, which waits for the
  routed top.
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
route takes about 3 hours for the engine on 8 threads (3 h 6 min in its third run), and a whole engine
sign-off run about 35 minutes on 6 threads.

`make ci` runs `signoff run` on the function checks of the top (lock, design,
bench, coverage, mutants) and of the engine, takes the engine through placement, runs `signoff run --early` on the placed engine and on the
synthesized top, and holds the placed engine to the floorplan and scan targets
with `scripts/check_floorplan.tcl` and `scripts/check_slvt.tcl` (each of which must
also fail on a damaged copy).
