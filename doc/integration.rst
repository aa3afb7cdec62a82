Gooseberry-SCE integration notes
================================

Gooseberry-SCE is delivered as one hardened block, ``sce_top``, with its four
``sce_engine`` partitions and all 25 SRAM macros inside. The chip carries eight
copies. These notes cover what you need to place, connect, power and time the
block on the chip. The ports, registers and reset behaviour are specified in
*Gooseberry-SCE interface*, and the derivations behind the figures below are
in *Gooseberry-SCE plan*.

Outline
-------

The block is an L. Its bounding box is 439.02 x 447.66 um, and the
northeast corner of the box, from (219.71, 238.94) um to the top right
(219.31 x 208.72 um, 23% of the box), is a notch left free for the video
decoder. The block itself covers 150,757 um2. The hand-off LEF gives the
bounding box as the macro's size and declares the L with shapes on the
OVERLAP layer, so the chip-level placer can put the decoder in the notch
without an overlap. The notch holds no cell, wire, strap, pin or obstruction
of the block, on any layer.

The kit's technology LEF has its OVERLAP layer commented out. Your chip's
technology LEF must define ``LAYER OVERLAP TYPE OVERLAP``, or OpenROAD drops
the outline (and every statement after it) with a warning. The outline is
therefore the last statement of the macro.

The outline follows from the partition (100.66 x 198.72 um): a leg holds two
partitions with a 6 um channel between them and 6 um beside and 5 um above
and below them, and the die is two legs wide and two legs plus a 30 um strip
high. The pin sides below hold for the block in its drawn orientation. If
you mirror or rotate a copy, the notch and the pin edges move with it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``load_*`` and ``unload_*`` (519 pins)
   * - South
     - ``clk``, ``rst_n``, ``apb_pclk``, ``apb_presetn``, the other ``apb_*``
       ports, ``irq``, ``test_mode``, ``scan_en``, ``scan_in`` and
       ``scan_out`` (170 pins)
   * - North, east and the two inner edges that face the notch
     - none

The west pins are on M4 and the south pins on M5. The block routes its
signals on M2 to M7 and its power mesh on M8 and M9, so it leaves no routing layer free for
chip wiring over it. Each output comes from a register, except ``scan_out``
in shift mode. Sign-off times every port with a BUFx4 driver and a 10 fF
load.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift and capture
   * - ``clk``
     - 980.4 ps on the base database, 943.4 to 980.4 ps on the ECO database
     - 10 ns
   * - ``apb_pclk``
     - 10 ns or longer
     - 10 ns

The two clocks are asynchronous to each other in every mode. Both must run
while either reset is asserted, because the resets are sampled by their own
clocks.

.. list-table::
   :header-rows: 1

   * - Reset
     - Active
     - Minimum assertion
   * - ``rst_n``
     - low
     - 16 ``clk`` cycles and 3 ``apb_pclk`` cycles, whichever is longer
       (30 ns in function mode)
   * - ``apb_presetn``
     - low
     - 4 ``apb_pclk`` cycles (40 ns)

You can assert either reset at any time, without regard to its clock. The
block's outputs still change only on rising edges of their own clock. The
stream ports reopen at most 24 ``clk`` cycles after ``rst_n`` rises, and
``apb_pready`` at most 4 ``apb_pclk`` cycles after ``apb_presetn`` rises.
*Gooseberry-SCE interface* (Resets) gives when a ``START`` is carried out
around each reset.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay left outside the block
   * - ``load_*``, ``unload_*`` and the other ``clk`` ports
     - 45% of the ``clk`` period (441 ps at 1.02 GHz, 425 ps at 1.06 GHz)
   * - ``apb_*`` and ``irq``
     - 4.5 ns
   * - Scan ports in shift mode
     - 4.5 ns

The delays count from the mean arrival of the clock at the block's port
registers. The Liberty arcs are measured from the block's clock pins and
include its clock tree.

Scan
----

The block has 41 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 31
belong to the engines (eight each, engine ``e`` on bits ``8e`` to
``8e + 7``), chains 32 to 39 to the top's ``clk`` domain, and chain 40 to the
``apb_pclk`` domain. No chain mixes the two clock domains or holds more than
1,500 flops. The scan flops have only an inverted output, so a chain inverts
at each flop. The chain order is in ``views/sce_top_scan_chains.txt`` beside
the other hand-off views.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Function
     - 0
     - 0
     - ``clk`` and ``apb_pclk`` at speed
   * - Shift
     - 1
     - 1
     - both at 100 MHz
   * - Capture
     - 1
     - 0
     - both at 100 MHz

Sign-off times the function and shift modes. Capture is listed for your
test program. With ``test_mode`` at 1 the reset pins drive the domains'
resets directly, bypassing the reset synchronizers. The synchronizers' own stages are the only
flops outside the chains. Clock gates open while ``scan_en`` is 1.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on the M9 straps
of its M8 and M9 mesh. The static drop figures assume that each rail is fed by
bumps on a 50 um grid, with the other rail's bumps staggered by half a pitch,
and that the feed point of each bump lies on the M9 strap under it. If your
bump map differs, the block's drop has to be checked again with your feed
points. The block's share of the 2% limit is 1.6% from the bumps to the
partition pins and 0.4% inside each partition.

Hand-off views
--------------

Two databases are shipped for each level, and both share the outline,
pins, macros, power grid and clock tree.

.. list-table::
   :header-rows: 1

   * - Database
     - ``clk``
     - Content
   * - Base
     - 1.02 GHz (980.4 ps)
     - the frozen netlist as make builds it: ``sce_engine`` from
       ``9_swap``, ``sce_top`` from ``8_eco``
   * - ECO
     - 1.06 GHz (943.4 ps)
     - the base after the timing ECO rounds, proved equivalent to the
       frozen netlist: the engine's ``9_eco1`` (threshold swaps of the same
       footprint, no cell moved, no wire changed) and the top's ``9_eco2``
       (threshold swaps in round 1; in round 2 two cells sized up, moved
       by legalization, and the top routed again)

``make handoff-sets`` builds both sets from a clean checkout and copies
them into ``build/handoff/base/`` and ``build/handoff/eco/``, one folder a
level:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``sce_top.gds``, ``sce_engine.gds``
     - layout; the top's has the partitions' layout merged in (the SRAMs
       are empty cells, since the kit has no layout for them)
   * - LEF
     - ``sce_top.lef``, ``sce_engine.lef``
     - abstracts; the top's has the L outline (OVERLAP) with its pins and
       obstructions clipped to the L, the engine's one obstruction over
       the outline on each layer
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - one timing model per corner at the database's period, each written
       in a session with only that corner loaded, with no source latency
       and no port driver in the arcs
   * - Netlist
     - ``LEVEL.v``
     - final Verilog netlist with the scan chains, without fill and taps
   * - SPEF
     - ``LEVEL.spef``
     - extracted parasitics (the kit's rules have one corner, so one file
       serves SS, TT and FF)
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints by mode at the database's period, written from the
       routed database with the port drivers in
   * - Scan order
     - ``sce_top_scan_chains.txt``
     - the flops of each chain from ``scan_in`` to ``scan_out``

The Liberty views are written without ``set_driving_cell`` in their SDC,
because the timing model would otherwise count the driver's delay into every
arc. Add your own drive on the block's inputs at chip level.

Each view's clock-to-output arcs hold one table per edge, taken from the late
analysis without derates; a Liberty timing model has no separate early
table. The early path through the same cells and wires is shorter, since
the timer takes the smaller pin capacitances and the slews that follow for
it: 22 ps at SS on the engine's ``res_data[26]`` (406.7 ps early against
428.7 ps late). Hold read on the views at a block's outputs is therefore
optimistic by about that much; the top keeps 20 ps of hold margin over its
own on every path from a partition output for this reason
(``runs/flat_timing.rst``). At the top's own outputs the difference is
larger, since the top's clock tree is longer: timed in ``sta`` at SS on the
top's base sign-off netlist and SPEF without derates, ``unload_tdata[0]``
arrives 724.0 ps after ``clk`` in the early analysis and 768.4 ps in the
late one, and ``load_tready`` 780.2 ps and 848.2 ps (the registers' clock
alone: 542.1 ps and 573.6 ps). Keep that much hold margin on paths from
the block's outputs at chip level, or time them flat.

Since the LEF is the same for both databases, your floorplan does not
change when you swap one for the other. Only the GDS, Liberty, netlist,
SPEF and SDC differ. Whether each database is signed off at every level is
stated in the README and in ``runs/``.

Signed-off figures
------------------

The figures below come from the ``make signoff`` run from an empty build
folder of 2026-12-25 (build folder ``build_s12``), with the top's ECO stage
and everything after it run again on 2026-12-26; the README names the
commits. Each database signs off at its own period, at SS (0.63 V, 100 C)
with 5% OCV derates, with hold also at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (980.4 ps)
     - ECO database (943.4 ps)
   * - ``sce_engine`` sign-off
     - PASS: setup +17.2 ps, hold +4.5 ps
     - PASS: setup +5.5 ps, hold +4.5 ps
   * - ``sce_top`` sign-off
     - OPEN on its IR row only: setup +16.2 ps, hold +4.9 ps
     - OPEN on its IR row only: setup +12.1 ps, hold +5.8 ps
   * - Flat timing over both levels
     - PASS: setup +15.5 ps, hold +11.1 ps (SS), +4.5 ps (FF); partition
       outputs +37.8 ps (SS), +17.6 ps (FF)
     - PASS: setup +5.1 ps, hold +11.1 ps (SS), +4.5 ps (FF); partition
       outputs +37.0 ps (SS), +16.7 ps (FF)

Clock arrival at each partition's ``clk`` pin in the top's routed base,
from the top's ``clk`` port, early and late with the derates: 228 to 293 ps
(early) and 262 to 338 ps (late) at SS, 150 to 182 ps and 172 to 208 ps at
FF. Each partition's own tree adds 300.2 ps (SS), 220.5 ps (TT) and
177.4 ps (FF) from its pin to its registers, with 52.9 ps of skew; the
top's own registers see 547.9 ps of latency at SS. The top's tree starts
the partitions early by about their own delay, so that their registers
and the top's are balanced; the partitions' Liberty views carry no source
latency, and the top's none either: your tree supplies it.

Static IR drop, each level's share: each partition 0.38% (base) and 0.40%
(ECO) of 0.7 V from its pins to its cells; the top 1.11% (VDD) and 1.37%
(VSS) on the base, 1.14% and 1.40% on the ECO database, from the bump feed points to the partitions' pins and its own cells,
by the project's estimate with each partition's current spread over its
740 supply pins. The sign-off tool puts each partition's whole current on
one node and reads 4.2 to 4.8%; that figure is not the block's drop
(README, ``signoff/pending``).

SRAM estimates
--------------

The kit provides the SRAM macros with typical views only. Timing through them
is derated by 10% instead of 5%, and their power is taken from the
specification (4 mW for each 256x128, 5 mW for each 64x256, 2 mW for the
128x64 and 1 mW for the 256x32). Every timing and power figure that passes
through an SRAM, including the static drop, is therefore an estimate.
