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

![Routed top level of build_s17 (the base of 2026-12-27, before the 1.06 GHz rounds)](runs/sce_top_routed_small.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`,
`design_review.rst`, `integration.rst`), the RTL in `rtl/`, the testbench in
`tb/`, the reference model in `model/`, constraints in `constraints/`, the
flow in `flow/`, the 1.06 GHz ECO rounds in `eco/` and the run records in
`runs/`.

## Status

The RTL changed at `d0e728e`: the APB register file closes its port on the
reset synchronizer's output, and an APB reset no longer drops a pending
`START` or clears the layer descriptors before the `clk` domain has taken
them (`runs/apb_reset.rst`). Both levels were laid out again from an empty
build folder (`build_s17`): a `make signoff` run started on 2026-12-27 at
07:11 UTC (`scripts/signoff.sh` at `f6c40ea`, `runs/make_signoff.rst`) built
both bases and the engine's 1.06 GHz round; the top's round 2 ran again
with the scripts of `0c90bfc` (14:51 to 15:03 UTC). Every sign-off run
named below ran again on 2026-12-27 from 16:03 UTC at `9f3a1d3`, once the
GDS files were streamed without dates (`runs/sce_top_signoff.rst`, `runs/sce_engine_signoff.rst`),
and every figure in this README comes from those runs and from the own
checks on the same databases, unless a row names another run.

`make ci` passed 17 of 17 on a clean clone of `cc54b96` with an empty HOME
(7 min 45 s); later commits change only the README.

Closed, on the current RTL:

- The specification, interface, design review and integration notes in
  `doc/`, with the reset bounds that cross both clocks and the APB reset
  against an access and a `START`.
- The model and the bench, twelve runs, which pass on the RTL of `d0e728e`
  (`reset_apb_access` and `reset_apb_start` fail on the RTL before it).
  Sign-off's function checks on the top pass: coverage 3 of 3 items, bench
  16 of 16, mutants 96.7% and 95.0% in control. The four-state reset run
  passes.
- **Engine, 1.02 GHz and 1.06 GHz** (its RTL unchanged by the mend):
  `SIGNOFF PASS sce_engine` (28 passed) and `SIGNOFF PASS sce_engine_eco`
  (29 passed): setup +17.2 ps at 980.4 ps and +5.5 ps at 943.4 ps, hold
  +4.5 ps (FF), 38.65 and 39.45 mW (estimates); gate simulation (18 of
  18), LVS, equivalence and the router's and the deck's DRC pass. The
  figures equal those of `build_s16` and `build_s12`.
- **Top timing at 1.02 GHz and 1.06 GHz** (estimates on the partition's
  Liberty view): setup +13.8 ps at 980.4 ps on the base
  (`unload_tready` to `u_unload.u_front_gate.u_icg/ENA`) and +13.8 ps at
  943.4 ps on the 1.06 GHz database (into an SRAM's write data, an
  estimate), hold +4.7 ps (shift mode, FF) on both. The 1.06 GHz database
  is the base with round 1's 5 threshold swaps and round 2's one pin moved
  past two repair buffers (`eco/bypass.tcl`), 3 nets routed again with
  every other wire held (0.011% of the cells touched, `runs/eco_rounds.rst`).
  Flat timing over both levels passes at both periods (`make flat-timing`,
  `make flat-timing-eco`: setup +16.5 and +5.5 ps, hold +11.1 ps at SS and
  +4.5 ps at FF).
- `equiv` and `rtl` of both top runs pass with only `scan_en` held, so they
  compare the reset synchronizers' `test_mode` bypass.

Open:

- **Top, 1.02 GHz and 1.06 GHz**: `SIGNOFF OPEN sce_top` (28 passed) and
  `SIGNOFF OPEN sce_top_eco` (29 passed), each open only on the IR
  `tool:` row (`signoff/pending`): sign-off's analysis puts each
  partition's current at one node and reads 4.22% and 4.66% on the base
  and 4.30% and 4.75% on the 1.06 GHz database, at that node of
  `g_engine[3].u_engine`. The own estimate with each partition's current
  spread over its supply pins (`make ir-estimate`, `make ir-estimate-eco`)
  reads 8.8 and 9.6 mV (1.26%, 1.37%) on the base and 9.0 and 9.8 mV
  (1.29%, 1.40%) on the 1.06 GHz database, within the 1.6% limit (an
  estimate), and stands in. Every other check passes: router and deck DRC
  (the deck on 396 of the die's 1,980 windows), LVS, gate simulation (24 of 24), power 220.94 and 225.38 mW (estimates),
  clock slew 49.1 ps, 132,495 cells on all levels (44,434 placed in the
  top) (`runs/sce_top_signoff.rst`).
- **Six hours**: `make signoff` has not run in one piece within six hours
  (`runs/make_signoff.rst`); on `build_s17` the top's sign-off runs, the
  top's round 2 and the engine's sign-off runs were run step by step.
- The bench items in `signoff/pending`.

The layout of the RTL before the mend (`build_s12`: flow at `69fe9c7` with
fixes up to `67c0f27`, the top's ECO stage at `7492662`, its 1.06 GHz
rounds at `0c65b0f` and `9babade`) is described in the run records; its
figures are no longer in this README.

## Targets

Timing is at SS (0.63 V, 100 C) with 5% OCV derates and 30 ps of setup
uncertainty. Paths through an SRAM and every power and IR figure rest on
the kit's typical-only SRAM views, and every top figure rests on the
partition's Liberty view: those figures are estimates. All figures are of
`build_s17` (sign-off runs of 2026-12-27 from 16:03 UTC at `9f3a1d3`).

| Target | Specification | Base (1.02 GHz) | ECO database (1.06 GHz) | Run |
| --- | --- | --- | --- | --- |
| Main clock, engine | 980.4 ps base, 943.4 ps ECO, SS, routed and extracted | +17.2 ps: met | +5.5 ps: met | engine sign-off runs |
| Main clock, top | the same, on the partition's Liberty view (estimate) | +13.8 ps: met | +13.8 ps: met | top sign-off runs |
| Main clock, flat over both levels | the same, setup and hold, both modes, SS and FF | setup +16.5 ps; hold +11.1 ps (SS), +4.5 ps (FF); partition outputs +19.0 ps (SS), +19.1 ps (FF): met | setup +5.5 ps; hold +11.1 ps (SS), +4.5 ps (FF); partition outputs +19.0 ps (SS), +19.1 ps (FF): met | `make flat-timing`, `make flat-timing-eco` |
| Hold | no negative slack at any corner | engine +4.5 ps, top +4.7 ps (FF): met | engine +4.5 ps, top +4.7 ps (FF): met | the sign-off runs |
| Clock slew | 60 ps at TT | engine 57.1 ps, top 49.1 ps: met | the same trees | the sign-off runs |
| Clock tree | partitions started early by their own delay | engine latency 300.2 ps (SS), skew 52.9 ps; top latency 539.4 ps, skew 123.4 ps | unchanged (frozen) | the sign-off runs |
| SLVT share | at most 32% (25% kept at the base) | engine 8.0%, top 3.9% | engine 8.0%, top 3.9% | `scripts/check_slvt.tcl`, the stages' reports |
| Cells touched by an ECO round | at most 3% | | engine round 1: 9 swapped (0.02%); top round 1: 5 swapped, round 2: 1 pin moved, 3 nets routed again (0.011% in all) | `reports/9_eco*_cells.txt`, `runs/eco_rounds.rst`, the ECO sign-off runs |
| Partition outline | at most 20,010 um2, near 1:2 | 100.656 x 198.720 um (20,002.4 um2), 55.5% | unchanged (frozen) | `scripts/check_floorplan.tcl` |
| Top outline | at most 196,540 um2, L with a free notch | 439.02 x 447.66 um (196,531.7 um2), notch 219.31 x 208.72 um empty | unchanged (frozen) | `scripts/check_floorplan.tcl`, sign-off |
| Static IR drop | 1.6% top, 0.4% partition | engine 0.38%; top 1.26% (VDD), 1.37% (VSS) by the own estimate; sign-off's analysis reads 4.22% and 4.66% with each partition's current at one node (`tool:` row) | engine 0.40%; top by the own estimate 1.29% (VDD), 1.40% (VSS); sign-off reads 4.30% and 4.75% (`tool:` row) | sign-off runs, `make ir-estimate`, `make ir-estimate-eco` (estimates) |
| DRC, LVS, router markers | clean | engine and top: DRC on the deck's windows, LVS, 0 markers | the same | the sign-off runs |
| Power (TT, workload) | | engine 38.65 mW, top 220.94 mW (estimates) | engine 39.45 mW, top 225.38 mW (estimates) | the sign-off runs |
| Placed cells, all levels | about 130,000 | 132,495 counted by the top's sign-off (4 x 26,365 engine logic cells + the top's); 44,434 placed in the top, 37,684 in each engine | the same | top sign-off |
| Bench, gate simulation | every run passes | RTL bench and gate simulation of both levels pass (engine 18 of 18, top 24 of 24) | the same | the sign-off runs |
| Scan chains | at most 1,500 flops, one clock each | engine 8 x 815, top 41 in all; every chain shifts on the final netlists | the same on the ECO netlists | `scripts/scan_shift.sh` |
| Control outputs after reset | never unknown | none unknown (Icarus, from an all-X start) | | `make fourstate`, in `make ci` |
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
