sce_top: floorplan, power grid and first placement
==================================================

The top was taken from its synthesized netlist to a placed database with the
stage scripts in ``flow/top/`` (floorplan, power grid, scan swap and global
placement, repair and detailed placement), at the implementation period of
943 ps and with the engine's placed views (``build/sce_engine/views``). The
scripts were first brought up on a stand-in of four black-box partitions of
95.04 x 190.08 um with south-edge pins and M5 supply pins. Timing is at SS with
placement parasitics and ideal clocks. Every path through a fakeram macro
rests on its typical-only view and every path into a partition on its
abstract view, so all slacks here are estimates.

Floorplan
---------

The floorplan derives the die from the partition's LEF (97.20 x 192.24 um):
a leg holds two partitions side by side with a 6 um channel and 6 um on each
side, so it is 212.40 um wide, and a partition with 5 um above and below, so
it is 202.24 um high. The die is two legs wide and a 30 um strip plus two legs
high, rounded up to 0.54 um::

   floorplan: partition 97.20 x 192.24 um, channel 6.0 um, leg 212.40 x 202.24 um
   floorplan: die 424.98 x 434.70 um, notch from (212.58, 232.46)

.. list-table::
   :header-rows: 1

   * - Object
     - Lower left (um)
     - Upper right (um)
     - Orientation
   * - Die
     - 0, 0
     - 424.98, 434.70
     -
   * - Notch (blocked on M1 to M9, no rows)
     - 212.58, 232.46
     - 424.98, 434.70
     -
   * - E0 (``g_engine[0]``)
     - 6.00, 237.46
     - 103.20, 429.70
     - R0
   * - E1 (``g_engine[1]``)
     - 109.20, 237.46
     - 206.40, 429.70
     - R0
   * - E2 (``g_engine[2]``)
     - 218.58, 35.00
     - 315.78, 227.24
     - R0
   * - E3 (``g_engine[3]``)
     - 321.78, 35.00
     - 418.98, 227.24
     - R0
   * - Bank field
     - 10.00, 52.46
     - 124.88, 222.46
     -
   * - Tile list (``u_list``)
     - 144.88, 1.08
     - 153.24, 43.08
     - R0

Both channels are 6.00 um wide and carry a hard placement blockage. Each leg
keeps 12 um of slack across and 10 um up. All four partitions stand in R0, so
their fill pins (x 6 to 54 um of the partition) face the bank field or the
hub and their result pins (x 65 to 90 um) lie east of them.

The bank field holds four face-to-face pairs in two columns and two rows.
Bank b (set A, mirrored, pins east) and bank b + 4 (set B, pins west) share a
pair, so every pair has one bank that the gather reads and one that the
scatter writes. Each pair encloses a 22 um logic channel, the two columns
stand back to back 4 um apart, and the two rows 2 um apart. The field starts
10 um from the west edge, so the stream pins have rows beside it.

The 256 load and 4 load control pins sit on the west edge from 130.9 to
232.5 um, the unload pins from 16.1 to 115.2 um. APB, clock, resets, test and
the top's and near engines' scan ports are on the south edge of the hub, and
the scan ports of E2 and E3 on the south edge under the strip. No pin lies on
an edge that faces the notch. Pins are on M4 (west) and M5 (south).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails in the hub and the strip
     - 0.018
     - 0.54
   * - M5
     - straps, over the SRAMs too (joined to their M4 pins)
     - 0.12
     - 5.4
   * - M6
     - straps, over the partitions too (joined to their M5 pins)
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8, M9
     - bump mesh, VDD at 25 + 50i um, VSS at 50i um, supply pins on M9
     - 1.6
     - 50

The M6 to M7 vias use a cut pitch of 0.08 um and the M8 to M9 vias 0.114 um.
pdngen honours the notch's obstructions, so no strap enters it. The stage
counts the vias that land on every macro's supply pins and stops on a macro
with none: each bank has 327 (VDD) and 330 (VSS) on M4, the tile list 110,
and each partition 700 to 720 on M5. That check was run once on a grid without
the partitions' M5 to M6 connection and stopped with
``8 macro supply pins have no via from the grid``. ``check_power_grid`` is
clean on both nets after the grid and after placement.

The first grid failed its check::

   [WARNING PSM-0039] Unconnected instance u_list.u_ram_18/VDD at location (144.973um, 28.602um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

These were 27 tie cells that ``repair_tie_fanout`` in the floorplan had put on
the tile list's pins, inside its halo where no row is. Tie repair now runs in
the placement stage, after global placement.

Placement
---------

The first placement on the stand-in left the far engines' route stages in the
hub: the flops that drive E3's inputs stood a median 178 um (at most 264 um)
from its pins, and the strip held 0.7% of its rows' area. A placement region
for them stopped global placement at once::

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The region's report counted 44,353 um2 of fixed instances in a region of
3,034 um2, whatever its height. The scan swap stage now finds each far
engine's port-stage flops by connectivity (those that drive its inputs or take
its outputs, through buffers and inverters, and serve no other engine), fixes
them in the strip's top four rows under their pins during global placement,
and frees them for legalization. The engine reset flop, which synthesis
shares between all four engines, is left free.

The stage's own last report read +0.1 ps at 943 ps, but it was taken on
parasitics from before detailed placement. Read again in a fresh session, the
same database gave -29.5 ps. The stage now estimates parasitics again before
its last report.

.. list-table::
   :header-rows: 1

   * - Run
     - E2, E3 port stages in the strip
     - Median distance to pin, E3 (um)
     - WNS at 943 ps (ps)
     - TNS (ps)
   * - Stand-in partitions, stages free
     - 0 of 224
     - 178
     - -16.4
     - -16.4
   * - Stand-in partitions, stages in the strip
     - 224 of 224
     - 6.0
     - -15.2
     - -30.0
   * - Engine views, stages in the strip
     - 224 of 224
     - 6.0
     - -29.5
     - -65.3

With the engine's views the placed top reads, in fresh sessions per mode:

.. list-table::
   :header-rows: 1

   * - Mode and period
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - func, 943 ps
     - -29.5
     - -65.3
     - -6.6
   * - func, 980.4 ps
     - +7.9
     - 0.0
     - -6.6
   * - shift, 10 ns
     - +632.0
     - 0.0
     - -18.8

The placed top has 32,641 cells (R 25,382, L 7,257, SLVT 2) and 5,020 um2 of
cell area. Utilization is 14.8% of the hub's rows and 3.9% of the strip's.
The near engines' port stages lie a median 28.6 um (E0) and 24.2 um (E1)
from their pins, the far engines' 6.0 um. The first route stage of E2 and E3
(141 flops each) was placed at the hub's southeast corner, at x 178 and 187 um,
y 56 and 59 um, where the strip begins, with at least 280 ps of setup slack
into it and 493 ps out of it at 980.4 ps. Stage times were 28 s (floorplan),
145 s (grid), 388 s (scan swap, global placement, stitching) and 288 s
(repair and legalization).

The first placement left ``scan_en`` as one net of 6,772 pins and
``test_mode`` unbuffered, with a slew of 161,752 ps at the scan flops, because
``repair_design`` leaves nets under case analysis alone. The stage now
releases the case analysis of both test controls while ``repair_design``
runs, which inserted 430 buffers in 48 nets. The placed database then has 16
slew violations. Four are the partitions' own ``scan_en`` pins, which their
timing view gives 7,765 fF, so that the buffer in front of each reads about
7,900 ps. Eight are scatter buffer flops fed over 200 um from a buffer in the
strip (373 ps against 320 ps). Timing was unchanged by the repair, and the
figures above are from the repaired database (32,971 cells, 5,126 um2).

Every failing path at 943 ps starts at ``g_bank[4].u_port.input_role_reg``.
Synthesis merged the eight bank ports' copies of the set-role flag into that
one flop, at x 147 um, y 67 um, which drives 3,536 loads through five levels
of buffers (about 200 ps) before the bank write-data and crossbar select
logic, so the worst path reaches ``fill_data[277]_reg`` and the banks'
``wd_in`` pins. A copy of the flag for each bank pair, kept apart in
synthesis, would remove most of that tree.

Not yet run or checked
----------------------

- The synthesized netlist gives each partition instance the partition's
  local parameters (``sce_engine #(.GROUP_BITS(...), .s(...))``), which
  OpenROAD's Verilog reader rejects (``STA-0171 syntax error``). The
  parameters were removed from the netlist by hand for these runs. Synthesis
  has dropped them itself since, and the top's netlist now reads as written.
- Synthesis names each synchronizer's second stage after the wire it drives
  (``u_start.req_sync_reg``), so chain stitching finds no ``stage2`` partner
  (``scan: u_start.u_req_sync.stage1_reg has no second stage``). The chains
  of these runs were stitched without pairing the stages, so a chain may end
  on a first stage.
- The engine's views are named ``sce_engine_SS.lib`` and
  ``sce_engine_FF.lib``, while the sign-off configuration names
  ``sce_engine_ss.lib``, so the early sign-off ran without the partition's
  timing.
- The floorplan check (``scripts/check_floorplan.tcl``) stops at the notch
  check of the top, and counts the top's M9 supply pins as signal pins above M7.
- Clock tree, routing, IR drop and the pin and strap spacing at the die edge
  are not checked yet.
