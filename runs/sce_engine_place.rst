sce_engine: first synthesis and placement
=========================================

The engine was taken from RTL to a placed database with ``make engine``
(synthesis, floorplan, power grid, scan swap, global placement, chain
stitching, repair and detailed placement), at the implementation period of
943 ps. The figures below are from a clean export of commit ``476d26b``,
built with ``make engine engine-report engine-views BUILD=/tmp/cleanbuild``.
Timing is at SS with placement parasitics and an ideal clock, and every path
through a fakeram macro rests on its typical-only view, so all slacks here
are estimates.

Mapping
-------

The first synthesis (32 MAC lanes) used Yosys's default ABC script at a delay
target of 943 ps. The floorplan's timing report read::

   == 2_floorplan: stage 2_floorplan, setup_wns_ps -587.5, setup_tns_ps -282220.2

The worst paths were the requantizer's 32x8 products
(``u_requant.q3_low[39]_reg/D``) and the 32-bit accumulate
(``u_mac.accumulator[*]_reg/D``), each through 30 to 40 gates of a ripple
carry. ABC maps to its delay target and then recovers area, so an adder that
meets 943 ps in ABC's own view, which has no clock-to-output, setup,
uncertainty, derate or wire, comes out as a ripple. A 32-bit adder between
flops synthesized alone arrived at 963 ps with a 943 ps target and at 442 ps
with a 400 ps target. The synthesis settings were changed to Kogge-Stone
carries, carry-save adder trees, ABC's ``map`` with gate sizing, LVT flops
and a delay target of 60% of the period. Each step was timed on the netlist
at 980.4 ps, SS, without wires:

.. list-table::
   :header-rows: 1

   * - Synthesis (32 lanes)
     - Setup WNS (ps)
     - Cell area (um2)
   * - Default ABC script
     - -550.1
     - 4,617
   * - Kogge-Stone carries
     - -264.4
     - 4,746
   * - ``map`` with sizing
     - -266.2
     - 4,731
   * - Both
     - -161.2
     - 4,788
   * - Both, with LVT flops
     - -126.7
     - 4,788

At 16 lanes with the final settings, ABC reports ``Cannot meet the target
required times (566.00)`` and a critical path of 844 ps in the requantizer,
and the netlist's worst path before placement was -47.7 ps at 943 ps.

Power grid
----------

The first grid had M4 straps across the rows. pdngen stopped with::

   [WARNING PDN-0178] Remaining channel (1.0800, 3.2310) - (93.0960, 4.5990) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The rails under an M4 strap find no via to M5, whichever net the strap
carries and wherever it sits between rails. M4 now carries only the ring's
horizontal sides in the margin, and the M5 straps (0.12 um, 5.4 um pitch)
reach the ring. ``check_power_grid`` passes on both nets after the grid and
after placement.

Placement
---------

The first placement at 32 lanes ended at -142.5 ps (TNS -4,448 ps), with the
requantizer's products worst. Two-step repair (RVT and LVT, then SLVT) placed
no SLVT cell at all, so repair now runs once with SLVT allowed and the share
is checked against 25% afterwards. The 32-lane run was
synthesized with the delay target still at the full period. With
``MAC_LANES`` at 16 and the final settings, the engine places at its
designed outline and meets the implementation period.

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 lanes
     - 16 lanes
   * - Synthesized cells, flops
     - 34,249, 7,049
     - 27,747, 6,515
   * - Cell area at synthesis (um2)
     - 4,790
     - 4,042
   * - Die (um)
     - 101.5 x 200.9
     - 97.2 x 192.2
   * - Placed cells
     - 38,489
     - 30,104
   * - Placed cell area (um2), growth
     - not recorded
     - 4,722, +16.8%
   * - Utilization with taps and macros
     - 54.5%
     - 54.3%
   * - Setup WNS, TNS at 943 ps (ps)
     - -142.5, -4,448
     - +0.2, 0
   * - Setup WNS at 980.4 ps, func (ps)
     - not run
     - +31.7
   * - Setup WNS at 10 ns, shift (ps)
     - not run
     - +5,258
   * - Cells by flavour R / L / SL
     - 23,084 / 15,405 / 0
     - 17,560 / 11,470 / 1,074 (3.6%)

The outline came from the synthesized area, 16% growth and 54% utilization:
a core of 17,996 um2, 95.04 x 190.08 um, in a die of 97.2 x 192.24 um. The
tile buffers stand on the west edge mirrored, the partial-sum memory on the
east edge, the weight memory 11.9 um above the core's south edge, and the
249 pins are on the south edge in M5 at a 0.336 um pitch. The eight chains
hold 814 or 815 flops each. At a target density of 0.62 the placer leaves
the corners beside the tile buffers empty (``runs/sce_engine_placed.png``:
flops dark blue, buffers and inverters orange, other logic light blue, taps
green, macros grey).

After the fill change of ``3f341be``, the same flow at ``6c7ab32`` synthesized
27,829 cells and placed 29,878 (4.4% SLVT, 54.2%), with one endpoint at
-1.9 ps at 943 ps and +30.0 ps at 980.4 ps. The worst endpoints at 980.4 ps
are the partial-sum write data and the accumulators
(``u_mac.accumulator[990]_reg/D``) and the requantizer's products
(``u_requant.q3_high[33]_reg/D``), all within 1 ps of each other.

Stage times on 8 threads were 41 s for synthesis, 22 s for the floorplan,
68 s for the grid, 177 s for scan and global placement, 167 s for repair and
detailed placement, and 9 min 53 s for the whole make run with both timing
reports and the views.

Checks
------

The flow's own stops were each run once on a damaged copy: a false path from
``fill_dta*`` stopped ``read_constraints`` (``STA-0366 port 'fill_dta*' not
found``), removing the input delays of ``fill_data`` stopped
``check_constraints`` (``There are 128 unconstrained endpoints``), the weight
memory moved above the core stopped ``check_macros``, a flop's VDD pin taken
off its net stopped ``check_supplies``, and a flop moved onto a tile buffer
stopped it through ``PSM-0069``. ``signoff run signoff/sce_engine.toml
--early build/sce_engine/4_place.odb`` passed lock, placement (taps),
exceptions, constrained and sdc.

Not yet checked
---------------

There is no clock tree, so hold (-12.1 ps at FF) is not repaired, and the
port budgets still count from the ideal clock. The abstract and the SS and
FF timing views in ``build/sce_engine/views`` come from this placed database,
so their arcs carry no insertion delay. Nothing is routed, and static IR drop
has not been run.
