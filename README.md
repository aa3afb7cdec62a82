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

This session (flow at `9fe75f1` and `76ebc33`) took the fifth engine
through its slew ECO and sign-off, and built the top again on that
engine's views (the seventh pass).

- Engine, fifth run with its slew ECO (`runs/sce_engine_signoff.rst`):
  the ECO stage inserted 8 buffers in 10 tile write-data nets and routed
  them with 0 markers (2 h 24 min on 8 threads, nearly all in the
  detailed router, which sweeps the whole block in every pass). Sign-off
  (`-j 6`, `--record`): setup +30.5 ps at 980.4 ps, hold +3.3 ps (FF),
  clock slew 51.2 ps, routing, DRC, LVS, IR (0.34%), power and gate
  simulation (18 of 18) pass. Signal slew is down from 12 pins (484.3 ps)
  to 4 (356.3 ps), since the repair ran at TT with a 20% margin and these
  pins' SS slew is 19 to 55% above their TT slew. Verdict
  `SIGNOFF OPEN sce_engine` with 26 passed; open: electrical.
- Top, seventh pass (`runs/sce_top_signoff.rst`): built by make from
  floorplan to its ECO stage on the fifth engine's routed views from
  before the slew ECO (`ENGINE_IMPL_VIEWS`, the Makefile's early-start
  switch), with the partitions' bus timing seen from placement on. Those
  views differ from the final ones by at most 0.61 ps in any arc, and the
  LEF not at all. Routed with 0 markers; the final stage reads -26.2 ps
  of setup at the flow's 943 ps and -3.4 ps (SS) and -10.7 ps (FF) of
  hold. Its ECO stage (166 cells added, 3 resized, 0.39%) stopped in the
  detailed router's third pass with DRT-1231 on a pin of a net it had not
  touched, after 55 minutes of routing, and wrote nothing. The stage now
  rips up such a net and routes again (`f577538`, not yet run). The
  seventh top has no final database, GDS or sign-off run yet.
- The top's sign-off on record is still the sixth pass's (`runs/sce_top_signoff.rst`):
  setup +15.3 ps, hold +6.9 ps (SS) and +3.8 ps (FF), DRC, LVS,
  routing, clocks, power and gate simulation pass; open IR (a `tool:`
  row, tried again with signoff 1.6d: the same 4.21% and 4.65%) and
  levels. That top is built on the fourth engine. Flat timing over the
  fourth engine and the sixth top passes (`runs/flat_timing.rst`): setup
  +15.3 ps, hold +1.3 ps (SS) and +1.4 ps (FF).

`make ci` (15 steps) passed on a clean clone of `be062af` with an empty
HOME in 22 min 19 s, and again on a clean clone of `95cfc25` in 22 min
26 s; later commits change only records and this file.

Timing figures are at SS (0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty. Every path through an SRAM rests on the kit's typical-only
views, and every top figure rests on the partition's Liberty view, so those
figures are estimates.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Main clock, base, engine | 1.02 GHz (980.4 ps), routed and extracted | +30.5 ps (SS): met | fifth engine's sign-off after its slew ECO (flow at `9fe75f1`), `runs/sce_engine_signoff.rst` |
| Main clock, base, top | 1.02 GHz (980.4 ps), routed and extracted | +15.3 ps (SS, `u_unload.read_bank[1]_reg` to `unload_tdata[22]_reg`): met (on the fourth engine's Liberty view: estimate) | sixth top sign-off, `runs/sce_top_signoff.rst` |
| Main clock, base, flat over both levels | 1.02 GHz (980.4 ps) | setup +15.3 ps, hold +1.3 ps (SS) and +1.4 ps (FF): met | `make flat-timing` on the fourth engine and the sixth top, `runs/flat_timing.rst` |
| Main clock after ECO | 1.06 GHz (943 ps) | not started; engine -7.5 ps at 943 ps at its final stage (fifth run), top -22.1 ps after its ECO stage (sixth pass), the stages' own reports | `runs/runs.csv` |
| Hold | no negative slack at any corner | engine +3.3 ps (FF), top +3.8 ps (FF) and +6.9 ps (SS): met | engine sign-off after its slew ECO; top sign-off, sixth pass |
| Clock slew | 60 ps at TT | engine 51.2 ps, top 46.3 ps: met | engine sign-off after its slew ECO; top sign-off, sixth pass |
| Signal slew | 320 ps at SS | engine 356.3 ps on 4 pins of tile write-data nets (12 pins and 484.3 ps before its slew ECO): fails; top: met | engine sign-off after its slew ECO; top sign-off, sixth pass |
| Shift clock | 100 MHz | engine met in shift mode | same run |
| Clock tree | partitions started early by their own delay | engine 295.3 ps latency, 54.5 ps skew, 16.0 ps port skew (fifth run's sign-off after its slew ECO); top: partitions' pins at 246.4 to 283.5 ps and their registers 12.5 ps before to 24.6 ps after the top registers' mean of 592.9 ps (SS, tree stage, estimated wires, final views); port skew 27.0 ps at sign-off | fifth engine sign-off, fifth top build and sixth top sign-off (`runs/sce_top_signoff.rst`) |
| SLVT share | at most 32% of cells (25% kept at the base) | engine 7.6% (after its slew ECO), top 6.7% (ECO database, sixth pass) and 7.3% (seventh pass, final stage) | `scripts/check_slvt.tcl` |
| Partition utilization and aspect | 54%, near 1:2 | 55.4%, 100.66 x 198.72 um (0.507) | `scripts/check_floorplan.tcl` on the engine after its slew ECO |
| Channels between partitions | at most 12 um | 6.0 um | `scripts/check_floorplan.tcl` on the sixth top's ECO database |
| Notch | no cell, wire, strap or pin | blocked on M1 to M9, empty in the sixth top's ECO database (219.3 x 208.7 um); the hand-off LEF has only its OVERLAP outline there | `scripts/check_floorplan.tcl`, `flow/top/outline.py` |
| Static IR drop | 1.6% top, 0.4% partition | engine 0.34%: met (estimate); top: sign-off (sixth pass, and again with signoff 1.6d) reads 4.21% (VDD) and 4.65% (VSS) at a partition's pins, with each partition's current injected at one node (a `tool:` row); the own estimate with the partitions' current spread over their 740 supply pins reads 1.27% (VDD) and 1.37% (VSS): met (estimate) | sign-off of each level, `make ir-estimate` on the fifth top |
| DRC, LVS, antennas | clean | engine DRC (0 on the 44 windows drawn) and LVS pass, 0 router markers (after its slew ECO); top DRC passes on the 396 windows the deck drew (207,814 markers in the 17 rules that stock blocks also break, not judged), LVS passes, 0 router markers; no antenna rules in the kit | sign-off of each level, sixth pass |
| Power (TT, workload) | | engine 38.6 mW, 28.6 mW of it in the SRAMs (after its slew ECO); top 220.9 mW with its four partitions at their own 38.6 mW (estimates) | sign-off of each level, sixth pass |
| Placed cells, all levels | about 130,000 | 193,408 (4 x 37,498 fifth engines after their slew ECO + 43,416 sixth top); the top's sign-off counts 131,463 in all levels with the fourth engine's 26,365 logic cells each | `runs/runs.csv`, sixth top sign-off |
| MAC lanes | 16 to 32 | 16, chosen from the first synthesis | `runs/sizing.rst` |
| Tile step, dense layer | at most 1.10 x 36,864 / lanes | 2,356 cycles at 16 lanes (ratio 1.022) | `signoff run`, FIGURE step_cycles |
| Bench, gate simulation | every run passes | engine 18 of 18, top 18 of 18 (its synthesized and final netlists) | engine sign-off after its slew ECO; top sign-off, sixth pass |
| Coverage | 90% lines and branches | 100% lines, 99.75% branches | `signoff run --only coverage,mutants`, RTL of `cc71a77` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | same run as coverage |
| Control outputs after reset | never unknown | none unknown (Icarus, from an all-X start) | `make fourstate` |
| Scan chains | at most 1,500 flops, one clock each | engine 8 x 815, top 9 (at most 799); every chain flushes on the engine's netlist after its slew ECO, on the sixth top's ECO netlist and on the seventh top's final-stage netlist (the top's 9 and the 32 stand-ins through the partitions) | `scripts/scan_shift.sh`, sixth and seventh passes |

### Closed

- Specification, design review table and integration notes in `doc/`.
- Reference model, generated vectors and the self-checking bench, with
  coverage and mutants over their bars. Coverage runs in CI.
- RTL of both levels, frozen at `bd181b5`, with three later changes
  (`92f5ef6`, `2519984`, `cc71a77`).
- Constraints for both modes at both levels.
- Both levels from RTL to GDS and views by make, and whole sign-off runs
  of each level in both modes (engine: fifth run with its slew ECO at
  `9fe75f1`; top: sixth pass, its ECO stage at `f5cf7e6` on the fifth
  top), every miss in `signoff/pending`. The engine's every check but
  signal slew passes (`SIGNOFF OPEN`); the top's setup, hold, slew,
  clocks, routing, DRC, LVS, power and gate simulation pass.
- The top's stages read the partition views ahead of the database, so the
  partitions' bus pins are timed, and a stage stops if they are not.
- The top's ECO stage on the routed database (hold and slew), and the
  engine's ECO stage (clock-driver swaps and slew repair with
  rerouting, run: 0 markers). A top ECO round whose repair changes no
  cell keeps the final stage's wires (`76ebc33`).
- Flat timing over both levels passes (sixth pass).
- Own checks, each seen to fail on a damaged input: floorplan and scan
  targets, SLVT share, the four-state reset run, the scan shift through
  every chain, flat timing, the hand-off LEF's outline, the bump feed points,
  the static IR estimate (`scripts/ir_estimate.tcl`) and the router marker
  report's reader (`tests/cases/markers.tcl`). On the sixth pass flat
  timing, the floorplan and SLVT checks and the scan shift of the top's
  ECO netlist pass.

### Open

- The engine's signal slew: 4 pins up to 356.3 ps on tile write-data
  nets after the slew ECO. The next round repairs at SS, not TT
  (`signoff/pending`); each round costs a detailed route of about two
  hours.
- The detailed router sweeps the whole block in every pass of an ECO
  stage, however few nets are ripped (engine: 2 h 24 min for 16 nets;
  top: 1 h 46 min for 336 nets in the sixth pass), so every ECO round
  costs about a detailed route. That is the router's behaviour on a
  routed database, as far as this project has read.
- The seventh top is built to its final stage (0 markers) but its ECO
  stage stopped with DRT-1231: rerunning that stage (`f577538`), then its
  GDS, `signoff run`, flat timing over both levels and the hand-off views
  are the next steps. Its `levels` check stays open while the engine's own run is
  OPEN.
- The top's IR check: sign-off injects each partition's current at one
  node and reads 4.2% and 4.6%; the own estimate with the current spread
  stands in (1.27%, 1.37%) (`signoff/pending`, a `tool:` row).
- A whole `make signoff` from a clean checkout has not been run in one
  piece: with both ECO stages its critical path is about 10 hours on 15
  cores, longer than a session (`runs/make_signoff.rst`).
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
| `make top-final` | takes `sce_top` from RTL through routing, fill and its ECO stage (`8_eco.odb`) to its GDS with the engine's views and GDS |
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
route takes 2 to 3 hours for the engine on 8 threads (2 h 18 min in its
fifth run) and 52 minutes for the top on 12 threads (fifth pass); the top
from synthesis to its views took 3 h 6 min on 12 threads, its ECO stage
1 h 46 min on 6 threads, and a whole engine sign-off run about 26 minutes
on 8 threads.

`make ci` runs `signoff run` on the function checks of the top (lock, design,
bench, coverage, mutants) and of the engine, takes the engine through placement, runs `signoff run --early` on the placed engine and on the
synthesized top, and holds the placed engine to the floorplan and scan targets
with `scripts/check_floorplan.tcl` and `scripts/check_slvt.tcl` (each of which must
also fail on a damaged copy).
