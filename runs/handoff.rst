sce_top: hand-off views and bump feed points
============================================

The top's hand-off views are written by ``make top-views`` from
``build/sce_top/7_final.odb`` into ``build/sce_top/views/``, and ``make
handoff`` adds the engine's views, both GDS and a check of the sign-off feed
points against the final database. Each view session of
``flow/top/views.tcl`` loads one corner only, because with several corners
loaded the fast view gets the slow clock-to-output.

.. list-table::
   :header-rows: 1

   * - File
     - Session
     - Content
   * - ``sce_top_ss.lib``, ``sce_top_ff.lib``, ``sce_top_tt.lib``
     - ``views_ss``, ``views_ff``, ``views_tt``
     - ``write_timing_model`` with the engine's view of the same corner,
       ``SKIP_PORT_DRIVERS`` set and no source latency
   * - ``sce_top_ss.spef``, ``sce_top_ff.spef``, ``sce_top_tt.spef``
     - the same
     - ``extract_routed`` (the kit's rules have one corner, so the three agree)
   * - ``sce_top.v``
     - ``views_ss``
     - ``write_verilog`` without fill and tap cells
   * - ``sce_top.lef``
     - ``views_ss``
     - ``write_abstract_lef -bloat_occupied_layers``, clipped to the L by
       ``flow/top/outline.py``
   * - ``sce_top_func.sdc``, ``sce_top_shift.sdc``
     - ``views_func``, ``views_shift``
     - ``write_sdc`` at SS on the slow session's SPEF, port drivers included
   * - ``sce_top_scan_chains.txt``
     - copied
     - chain order from placement

The views carry the base's sign-off period of 980.4 ps (``TOP_VIEW_PERIOD``),
not the 943 ps that the flow implements at.

L outline
---------

The bloated abstract has one obstruction over the whole die on each of 15
layers (the six threshold implants and M1 to M9), so it claims the notch.
``outline.py clip`` cuts each of them into the west column and the strip, and
adds the outline as one ``POLYGON`` on ``LAYER OVERLAP``. ``outline.py check``
then fails on any pin or obstruction that overlaps the notch by a positive
area and on an OVERLAP shape that is not exactly the L. The notch box comes
from the database, as the obstruction whose upper right corner is the die's.

The ASAP7 technology LEF has its OVERLAP layer commented out. OpenROAD then
reports ``[WARNING ODB-0176] error: undefined layer (OVERLAP) referenced`` and
drops every OBS shape from that statement on. The outline is therefore the
last statement of the OBS, so that only the outline is lost with the kit's
LEF. Read with a copy of the technology LEF in which the three OVERLAP lines
are active, the macro has all 32 obstruction boxes (the polygon becomes two).

.. list-table::
   :header-rows: 1

   * - Reading the abstract with
     - OVERLAP first
     - OVERLAP last
   * - the kit's technology LEF
     - 0 obstructions
     - 30 obstructions, outline lost
   * - the technology LEF with OVERLAP
     - 32
     - 32

``make handoff-bad`` shows the check failing on the cases in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Check
   * - ``handoff_raw.lef``
     - die-sized obstructions on M1 and M9, no outline
     - fails (``obstruction on M9 lies in the notch``), passes once clipped
   * - ``handoff_notch_pin.lef``
     - pin ``irq`` on M5 on the notch's south face, inside it
     - fails (``pin irq on M5 lies in the notch``)
   * - ``handoff_full_outline.lef``
     - OVERLAP rectangle over the whole die
     - fails (``OVERLAP RECT reaches outside the L``)

Bump feed points
----------------

Each rail's bumps stand on a 50 um grid, VDD at (25 + 50i, 25 + 50j) um and
VSS 25 um off in both axes, and ``flow/top/3_pdn.tcl`` centres an M9 strap of
1.6 um under each bump column. ``python3 scripts/bump_sources.py write``
(``make bump-sources``) sizes the die and notch as the floorplan does, from
``flow/top/settings.tcl`` and the engine's LEF, and writes five points a bump
into the ``[power]`` section of ``signoff/sce_top.toml``, 4 um apart along the
strap under the 16 um pad. A bump counts only where its strap exists, inside
the core and outside the notch, with 2 um kept from the core's edge and from
the notch.

The check (``make bump-sources-check``) reads a database's special wires in
``openroad -python`` and fails on a point that lies off every M9 wire of its
net, and on a bump over an M9 wire of its net that has no point.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Points
     - M9 wires in ``3_pdn.odb``
   * - VDD
     - 61
     - 305
     - 9
   * - VSS
     - 48
     - 240
     - 8

On ``build/sce_top/3_pdn.odb`` (die 439.02 x 447.66 um, notch from
(219.708, 238.94)) it printed::

   bump_sources: PASS VDD 305 points, VSS 240 points, every one on its net's M9 wire and every bump over a wire fed

On ``tests/cases/handoff_bad_sources.toml``, with one VDD point on the VSS
strap at x = 50 um, it fails with ``VDD point (50.0, 25.0) is off every VDD
M9 wire``. The points written for the earlier 424.98 x 434.7 um floorplan
also fail on this database, because the VDD column at x = 425 um is new.

What ran
--------

The make runs used ``BUILD=build/handoff/mk`` with links to the top's
databases and ``-o`` on the source database, so that nothing under
``build/sce_top`` was written or rebuilt.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Result
   * - ``make top-views`` (build folder ``build/handoff/mk``)
     - ``4_place.odb`` of the 439.02 x 447.66 um floorplan
     - all five sessions, LEF check passed, 689 LEF pins equal the Liberty's
   * - ``make top-views`` (the same folder)
     - ``5_cts.odb`` written at 05:36 UTC, with the clock tree
     - all five sessions in 4 min 16 s on 3 threads, LEF check passed
   * - ``bump_sources.py check``
     - ``3_pdn.odb``
     - passed
   * - ``make handoff-bad``
     - ``3_pdn.odb``
     - every case failed as expected

The clock-to-output arc of ``load_tready`` at the smallest load shows that
each corner's view has its own delays, and that the views of a database with
the tree include its insertion delay (389 to 654 ps at ``clk``'s registers,
from ``reports/5_cts_clock.txt``).

.. list-table::
   :header-rows: 1

   * - Source
     - SS
     - TT
     - FF
   * - ``4_place.odb``, ideal clocks
     - 268.8 ps
     - 194.8 ps
     - 152.3 ps
   * - ``5_cts.odb``
     - 819.5 ps
     - 642.9 ps
     - 541.7 ps

The views have not yet been written from ``7_final.odb``, so the extraction
and SPEF path of ``views.tcl`` has not run, and ``make handoff`` has not run.
The IR drop with these feed points has not been measured, since sign-off was
not run for this record.
