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

![Routed top level, make signoff run of 2026-12-25 (build_s12) with its ECO stage run again on 2026-12-26](runs/sce_top_routed_small.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`,
`design_review.rst`, `integration.rst`), the RTL in `rtl/`, the testbench in
`tb/`, the reference model in `model/`, constraints in `constraints/`, the
flow in `flow/`, the 1.06 GHz ECO rounds in `eco/` and the run records in
`runs/`.

## Status

Figures come from the `make signoff` run from an empty build folder
started on 2026-12-25 at 16:03 UTC (build folder `build_s12`, flow at
`69fe9c7` with the fixes committed up to `67c0f27`). It did not end in one
piece: stages that failed were fixed and started again, and the rest ran
step by step by the same make targets. On 2026-12-26 the top's ECO stage
ran again on the same folder with the hold margin at partition outputs
(`7492662`), and the top's sign-off, its 1.06 GHz rounds (`0c65b0f`,
`9babade`), their sign-off and the flat timing ran again on it
(`runs/make_signoff.rst`). Release 1.0 is not tagged: the engine signs off at
both periods, the top's sign-off runs at both periods are open only on
its IR `tool:` row, and flat timing passes at both, but `make signoff` has
not run from an empty build folder within six hours.

`make ci` passed 17 of 17 on a clean clone of `c5fc84c` with an empty
HOME (15 min 56 s), and on `be78510` before; later commits change records and
the README only.

Closed:

- **Engine, 1.02 GHz**: `SIGNOFF PASS sce_engine`, 29 passed (sign-off at
  `4db09ea`): setup +17.2 ps at 980.4 ps, hold +4.5 ps (FF). Its floorplan,
  SLVT (8.0%) and scan-shift checks pass.
- **Engine, 1.06 GHz**: round 1 swapped 9 cells to SLVT (0.02%);
  `SIGNOFF PASS sce_engine_eco`, 29 passed (at `eda5475`): setup +5.5 ps at
  943.4 ps, hold +4.5 ps, equivalence with the frozen netlist and the
  frozen clock tree, pins and outline. Floorplan, SLVT and scan shift pass
  on it.
- **Flat timing over both levels at 1.02 GHz** passes in both modes at SS
  and FF: setup +15.5 ps, hold +11.1 ps (SS) and +4.5 ps (FF, inside each
  engine, as in the engine's own sign-off). The partition outputs, which
  the views read 19.4 ps too well for hold (their clock-to-output tables
  come from the late analysis only), now keep +37.8 ps (SS) and +17.6 ps
  (FF): the top's ECO stage gives every path from a partition output 20 ps
  of hold margin over its own (`runs/flat_timing.rst`). At 1.06 GHz, on
  the ECO databases, it passes as well: setup +5.1 ps, hold +11.1 ps (SS)
  and +4.5 ps (FF), partition outputs +37.0 ps and +16.7 ps.
- Hand-off sets of both databases and both levels (GDS, LEF, Liberty per
  corner, netlist, SPEF, SDC by mode), built by `make handoff-sets` from
  the databases above (`doc/integration.rst`).
- The specification, interface, design review and integration notes in
  `doc/`; the model, bench (coverage 100% of lines and branches, mutants
  96.7% and 95.0% in control, in the top's sign-off run), the RTL frozen at
  `bd181b5` with four later changes, each for a report (`92f5ef6`,
  `2519984`, `cc71a77`, `e95dcf9`).

Not signed off, open only on sign-off's IR `tool:` row (each partition's
current on one node; `signoff/pending`), with every other check passed:

- **Top, 1.02 GHz**: `SIGNOFF OPEN sce_top`, 28 passed, open only `ir` on
  its `tool:` row (at `7492662`): setup +16.2 ps at 980.4 ps, hold +4.9 ps
  (shift, FF), +9.7 ps (func, FF), +17.5 ps (SS); DRC, LVS, routing, gate
  simulation (20 of 20) pass. The own IR estimate with each partition's
  current spread over its pins stands in: 1.11% (VDD) and 1.37% (VSS),
  within 1.6%. Scan shift (41 chains), floorplan and SLVT (4.3%) pass on it.
  The top was built by make on the engine's early views and repaired on its
  final views.
- **Top, 1.06 GHz**: round 1 swapped 26 cells to faster flavours, round 2
  sized up 2 cells on the one path that swaps could not serve
  (`unload_tready` to the unload port's clock gate) and routed the top
  again; 0.07% of the cells touched. `SIGNOFF OPEN sce_top_eco`, 29
  passed, open only `ir` on its `tool:` row (at `4e2b979`): setup +12.1 ps
  at 943.4 ps, hold +5.8 ps (shift, FF), equivalence with the frozen
  netlist and the frozen clock tree, pins and outline, DRC, LVS, 0 router
  markers. Scan shift, floorplan and SLVT (4.4%) pass on it.

Open:

- **Six hours**: `make signoff` has not run in one piece. With this run's
  stage times its critical path is about 6 h 45 min to the base's verdicts
  and about 8 h 30 min with the top's 1.06 GHz rounds: the top's round 2 changed 2
  cells and still took 1 h 27 min, since every detailed route here sweeps
  the whole top (`runs/make_signoff.rst`, `runs/eco_route.rst`). ECO stages
  are not under 30 minutes (top base ECO stage 51 min, round 2 87 min).
  The engine's detailed route with the 16-pass limit (`71f94cd`) took
  1 h 53 min on 8 threads in a trial on a copy of the run's engine
  (2 markers left for its ECO stage), against 2 h 35 min before; not
  under one hour.
- The top's sign-off IR check (`tool:` row, tried again with signoff
  1.6d on both of this run's top sign-off runs: the same one-node model)
  and the bench items in `signoff/pending`.

## Targets

Timing is at SS (0.63 V, 100 C) with 5% OCV derates and 30 ps of setup
uncertainty. Paths through an SRAM and every power and IR figure rest on
the kit's typical-only SRAM views, and every top figure rests on the
partition's Liberty view: those figures are estimates.

| Target | Specification | Base (1.02 GHz) | ECO database (1.06 GHz) | Run |
| --- | --- | --- | --- | --- |
| Main clock, engine | 980.4 ps base, 943.4 ps ECO, SS, routed and extracted | +17.2 ps: met | +5.5 ps: met | engine sign-off at `4db09ea`; ECO sign-off at `eda5475` (`build_s12`) |
| Main clock, top | the same, on the partition's Liberty view (estimate) | +16.2 ps: met | +12.1 ps: met | top sign-off at `7492662`, ECO sign-off at `4e2b979` (`build_s12`) |
| Main clock, flat over both levels | the same, setup and hold, both modes, SS and FF | setup +15.5 ps; hold +11.1 ps (SS), +4.5 ps (FF); partition outputs +37.8 ps (SS), +17.6 ps (FF): met | setup +5.1 ps; hold +11.1 ps (SS), +4.5 ps (FF); partition outputs +37.0 ps (SS), +16.7 ps (FF): met | `make flat-timing`, `make flat-timing-eco` on those runs |
| Hold | no negative slack at any corner | engine +4.5 ps, top +4.9 ps (FF): met | engine +4.5 ps, top +5.8 ps (FF): met | the sign-off runs above |
| Clock slew | 60 ps at TT | engine 57.1 ps, top 51.9 ps: met | the same trees | the sign-off runs above |
| Clock tree | partitions started early by their own delay | engine latency 300.2 ps (SS), skew 52.9 ps; top latency 547.9 ps, skew 88.4 ps; partition clock pins at 228 to 338 ps at SS and 150 to 208 ps at FF (early to late) | unchanged (frozen) | the sign-off runs above |
| SLVT share | at most 32% (25% kept at the base) | engine 8.0%, top 4.3% | engine 8.0%, top 4.4% | `scripts/check_slvt.tcl` |
| Cells touched by an ECO round | at most 3% | | engine round 1: 9 swapped (0.02%); top round 1: 26 swapped (0.06%), round 2: 2 resized and moved (0.01%) | `reports/9_eco*_cells.txt`, `runs/eco_rounds.rst` |
| Partition outline | at most 20,010 um2, near 1:2 | 100.656 x 198.720 um (20,002.4 um2), 55.5% | unchanged (frozen) | `scripts/check_floorplan.tcl` |
| Top outline | at most 196,540 um2, L with a free notch | 439.02 x 447.66 um (196,531.7 um2), notch 219.31 x 208.72 um empty | unchanged (frozen) | `scripts/check_floorplan.tcl`, sign-off |
| Static IR drop | 1.6% top, 0.4% partition | engine 0.38%; top 1.11% (VDD), 1.37% (VSS) by the own estimate; sign-off's analysis reads 4.22% and 4.66% with each partition's current at one node (`tool:` row) | engine 0.40%; top by the own estimate 1.14% (VDD), 1.40% (VSS); sign-off reads 4.30% and 4.75% (`tool:` row) | sign-off runs, `make ir-estimate` (estimates) |
| DRC, LVS, router markers | clean | engine and top: DRC on the deck's windows, LVS, 0 markers | DRC, LVS, 0 markers (the top rerouted in round 2) | the sign-off runs above |
| Power (TT, workload) | | engine 38.65 mW, top 220.76 mW (estimates) | engine 39.45 mW, top 225.18 mW (estimates) | the sign-off runs above |
| Placed cells, all levels | about 130,000 | 132,478 counted by the top's sign-off (4 x 26,365 engine logic cells + the top's); 43,653 placed in the top, 37,684 in each engine | the same | top sign-off |
| Bench, gate simulation | every run passes | RTL bench and gate simulation of both levels pass (engine 18 of 18, top 20 of 20) | the same | the sign-off runs above |
| Scan chains | at most 1,500 flops, one clock each | engine 8 x 815, top 41 in all; every chain shifts on the final netlists | the same on the ECO netlists | `scripts/scan_shift.sh` |
| Control outputs after reset | never unknown | none unknown (Icarus, from an all-X start) | | `make fourstate`, in `make ci` on a clean clone of `be78510` |
| Tile step, dense layer | at most 1.10 x 36,864 / lanes | 2,356 cycles at 16 lanes | | sign-off, FIGURE step_cycles |

## Building and testing

You need Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), the ASAP7 platform
of the OpenROAD flow scripts at `$FLOW_HOME/platforms/asap7`, and the
`signoff` command, which is the project's sign-off tool.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: every check that runs on each landing (about 20 minutes) |
| `make signoff` | everything below from an empty build folder, in the order of `scripts/signoff.sh`; `build/signoff_logs/summary.txt` gives each step's result and time |
| `make engine`, `make engine-signoff` | `sce_engine` from RTL to its final database (`9_swap`), GDS and views; its sign-off run |
| `make engine-early-views` | the engine's views from its global route, which the top's stages up to `7_final` read |
| `make top-final`, `make top-views`, `make top-signoff` | `sce_top` from RTL to its final database (`8_eco`) and GDS on the engine's views; its hand-off views; its sign-off run |
| `make timing-eco`, `make engine-eco-signoff`, `make top-eco-signoff` | the 1.06 GHz rounds on copies of the routed bases, and the sign-off run of each level's last round (`flow/eco.mk`) |
| `make handoff-sets` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC by mode of both levels, for the base and the ECO database, in `build/handoff/` (`doc/integration.rst`) |
| `make flat-timing`, `make flat-timing-eco` | both levels timed flat in OpenSTA from their sign-off runs |
| `make ir-estimate`, `make ir-estimate-eco` | the top's static IR drop with each partition's current spread over its supply pins |
| `make fourstate`, `make scan-shift-final`, `make scan-shift-eco-engine`, `make scan-shift-eco-top` | the four-state reset run; the scan shift through every chain of the final netlists |
| `tb/run.sh [TEST ...]` | builds the testbench with Verilator and runs it |
| `python3 model/gen_cases.py` | writes the testbench's vectors into `tests/cases/` |

Each stage reruns only when the content of its inputs changes. `make ci`
runs `signoff run` on the function checks of both levels, takes the engine
through placement with the early sign-off checks, and runs each own check
on a damaged input too.

## Records

- `runs/make_signoff.rst`: stage times of the make signoff runs
- `runs/eco_rounds.rst`: the 1.06 GHz rounds, cells touched, before and after
- `runs/sce_engine_signoff.rst`, `runs/sce_top_signoff.rst`: sign-off runs of each level
- `runs/flat_timing.rst`: flat timing over both levels
- `runs/sce_engine_route.rst`, `runs/eco_route.rst`, `runs/sce_top_*.rst`, `runs/top_place.rst`: implementation studies
- `runs/signoff.csv`: the figures that sign-off's record check compares
- `signoff/pending`: every open item with its figure and cause
