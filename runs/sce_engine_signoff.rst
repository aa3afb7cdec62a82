sce_engine: sign-off
====================

The engine's sign-off ran as ``signoff run signoff/sce_engine.toml -j 8
--out build/signoff/sce_engine`` on ``build/sce_engine/1_synth.v``,
``7_final.odb`` and ``7_final.gds`` from ``make engine-final`` (commit
``e54bb6e`` and its working tree). The database is the routed one with
one router marker left in it (``runs/sce_engine_route.rst``). The run took
about 47 minutes on 8 threads. Its last line was::

   SIGNOFF FAIL sce_engine (not signed off): 21 passed; failed: gatesim, structure, routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Sign-off started at 01:50 UTC, not at 00:00 as planned, because the
detailed route took 2 h 3 min.

Failed items
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``slack`` setup/func/SS
     - -53.8 ps at 980.4 ps, 77 of 13,736 endpoints, -0.88 ns in all
     - Repair ran on placement parasitics only, about 90 ps better than the
       routed block. The worst path is ``issue_group[0]_reg`` to
       ``operand[3]_reg`` through a NOR2x1 with 139 ps of slew.
   * - ``slack`` hold/func/FF and hold/shift/FF
     - -6.4 ps, 17 endpoints, -32.8 ps in all
     - Scan inputs between window registers (``u_window.g_word[8].word[102]_reg``
       to ``u_window.g_word[0].word[43]_reg/SI``), repaired on placement
       parasitics.
   * - ``slack`` hold/func/TT and hold/shift/TT
     - -0.8 ps, 1 endpoint
     - As above.
   * - ``clocks`` slew/func/TT and slew/shift/TT
     - 76.3 ps (limit 60) at ``u_requant.q3_high[2]_reg/CLK``, 60 of 6,515 pins
     - Each SRAM clock pin (25 fF) hangs on a register leaf and overloads
       that leaf's buffer (``runs/sce_engine_cts.rst``).
   * - ``routing`` rules/Metal_Spacing/M4
     - 1 marker at 34.312, 100.824 um
     - The tile buffers are stacked flush, and the upper one's ``rd_out[0]``
       pin lies within M4 spacing of the lower one.
   * - ``electrical`` slew/func/SS and slew/shift/SS
     - 3 pins, worst ``place5770/A`` 347.5 ps (limit 320 ps)
     - Not looked into.
   * - ``electrical`` port_buffers
     - ``scan_in[5]``, ``scan_in[6]``, ``scan_in[7]``, ``scan_out[0]``
     - These scan ports meet a flop with no buffer between. Not looked into.
   * - ``structure`` unread_input
     - ``test_mode``
     - The engine reads only ``scan_en`` of its test controls, and the
       configuration lists no ``[[allow]]`` entry for the port.
   * - ``gatesim`` synth and final, all nine tests
     - fails from seed1 and seed3
     - ``sce_top.sv:514``, assertion ``fill_latency`` in the top's bench at
       time 0 (``gather beat missed its fixed latency of 4 cycles to the
       fill port``). It fails on the synthesized netlist as well as the
       final one. Not looked into.
   * - ``record``
     - error
     - ``runs/signoff.csv`` has no row for sce_engine. A run with
       ``--record`` was not made.

Passed figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at TT, FF (980.4 ps)
     - +217.4 ps, +303.1 ps
   * - Setup slack in shift at SS
     - +5,166.8 ps
   * - Hold slack at SS
     - +3.6 ps
   * - Clock arrival at SS, TT, FF (mean)
     - 288.3 ps, 211.2 ps, 169.6 ps
   * - Clock skew, port skew
     - 46.0 ps, 15.7 ps
   * - Utilization, cell area
     - 54.9%, 5,536.4 um2
   * - Die, core
     - 20,002 um2, 19,360 um2
   * - Power (TT), of which macros
     - 38.5 mW, 28.6 mW
   * - Static IR drop
     - 0.34% (2.38 mV), limit 0.4%
   * - DRC, LVS
     - no marker outside the stock rules (15,610 stock markers), LVS clean
   * - Bench, coverage, mutants
     - 9 runs pass on RTL, lines 100%, branches 99.4%, mutants 93.3%
   * - Equivalence (``equiv``, ``rtl``)
     - pass, with scan_en and test_mode held at 0

Timing through the fakeram macros and their power rest on typical-only
views, so those figures are estimates. The deck ran on 44 of the die's 220
windows.

Next fixes
----------

In the order that they would change the flow: a gap between the stacked tile
buffers, a clock buffer of its own for each SRAM clock pin, and setup and
hold repair on global-route parasitics before the detailed route. Each one
needs the flow run again from the floorplan or the tree, and the detailed
route alone took two hours here.

Second sign-off
---------------

The block was routed again (``runs/sce_engine_route.rst``, second run) and
signed off with ``signoff run signoff/sce_engine.toml -j 6 --record --out
build/signoff/sce_engine`` on the final database and GDS of that run
(commits ``ced0524`` and ``bd181b5`` for the RTL). The run took 33 minutes on
6 threads, beside the top's detailed route. Its last line was::

   SIGNOFF FAIL sce_engine (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The router marker, FF hold, the SRAM leaves' clock slew, the port buffers,
the unread ``test_mode`` (now under ``[[allow]]``) and the gate-simulation
failure are gone. Three items fail, each listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``slack`` setup/func/SS
     - -12.4 ps at 980.4 ps, 2 of 13,736 endpoints, -18.3 ps in all
     - ``issue_group[0]_reg`` to ``operand[5]_reg``: the select fans out
       through four buffers to about a thousand loads, and the capturing
       register is clocked 42.7 ps before the launching one.
   * - ``clocks`` slew/func/TT and slew/shift/TT
     - 63.8 ps (limit 60) at ``bias[242]_reg/CLK``, 15 of 6,515 pins
     - A few leaf buffers of 16 flops within 30 um are over the limit once
       routed.
   * - ``electrical`` slew/func/SS and slew/shift/SS
     - 11 pins, worst ``u_window.g_word[9].u_gate.u_icg/ENA`` 368.5 ps
       (limit 320 ps)
     - The window word gates' enables were repaired to the Liberty limit on
       estimated wires, and the routed wires add up to 50 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Second sign-off
   * - Setup slack at SS (980.4 ps)
     - -53.8 ps, 77 endpoints
     - -12.4 ps, 2 endpoints
   * - Hold slack (worst corner)
     - -6.4 ps at FF
     - +2.1 ps
   * - Router markers
     - 1
     - 0
   * - Power (TT), static IR drop
     - 38.5 mW, 0.34%
     - 38.5 mW, 0.34% (limit 0.4%)
   * - Wire length
     - 228,330 um
     - 231,328 um
   * - Gate simulation
     - fails from seeds 1 and 3
     - 18 of 18 runs pass
   * - Clock arrival at SS (mean), skew, port skew
     - 288.3 ps, 46.0 ps, 15.7 ps
     - 287.0 ps, 51.2 ps, 17.1 ps

Power and IR drop rest on the SRAMs' typical-only views and the
specification's SRAM power, so they are estimates. The equivalence check
compared only function mode, and 265 of 20,525 compare points rest on random
simulation rather than a proof. The mutants item passed with three
survivors, the same as in the function runs (``signoff/pending``).

Third sign-off
--------------

The engine's third run (the leaf split and repair on scaled global-route
parasitics of ``runs/sce_engine_r3_trial.rst``, flow at ``8f81042``) was
routed by ``make engine`` on 8 threads: detailed route in 3 h 6 min with no
router marker, then fill, GDS and views. At 943 ps its final stage read
-12.5 ps at SS on extracted wires and +2.9 ps of hold at FF.

Three sign-off runs were made on it:

1. ``make engine-signoff``, which inherited make's implementation period,
   so the function mode was signed off at 943 ps: setup -12.5 ps on 6 of
   13,736 endpoints (``u_requant.q2_multiplier[2]_reg`` to
   ``u_requant.q3_low[38]_reg``), and the power check failed because the
   workload runs the clock at 980 ps. Sign-off now runs without that
   variable (commit ``c9be9bc``).
2. ``signoff run`` at 980.4 ps on the routed database: SIGNOFF FAIL with
   24 checks passed; setup and signal slew passed, so their two pending rows
   failed as stale; ``record`` failed on the setup figure, which moved from
   -12.4 ps to +24.9 ps; ``clocks`` stayed open at 66.8 ps at TT on 3 of
   6,515 clock pins, all on one leaf whose 16 flops span 93 um
   (``clkbuf_leaf_16_u_mac.psum_clk``, a BUFx8).
3. After the ECO stage (``flow/engine/8_eco.tcl``: that leaf's driver and one
   upper driver at 60.5 ps took their SLVT flavour), ``signoff run --record``
   on ``8_eco.odb`` and its GDS. A first try of the stage extracted the
   wires itself, which dropped the router's patches, and LVS found 7 M2
   wires and vias of the database missing from the GDS; the stage now reads
   the final stage's SPEF. It ran 27 minutes on 8 threads, and its last line was::

      SIGNOFF OPEN sce_engine (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   Every check passes but the clock-pin slew, which stands in
   ``signoff/pending`` at 64.3 ps (3 of 6,515 pins). The faster leaf driver
   clocks its 16 flops earlier: setup fell to +19.2 ps and hold to +0.4 ps at
   FF. The run's figures are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (980.4 ps)
     - Second sign-off
     - Third, before the ECO (after it)
   * - Setup slack at SS
     - -12.4 ps, 2 endpoints
     - +24.9 ps (+19.2 ps)
   * - Hold slack (worst corner)
     - +2.1 ps
     - +2.9 ps at FF (+0.4 ps)
   * - Clock-pin slew at TT
     - 63.8 ps, 15 pins
     - 66.8 ps, 3 pins (64.3 ps after the ECO)
   * - Signal slew at SS
     - 368.5 ps, 11 pins
     - within 320 ps
   * - Power (TT), static IR drop
     - 38.5 mW, 0.34%
     - 38.7 mW, 0.34%
   * - Wire length
     - 231,328 um
     - 232,073 um
   * - Clock arrival at SS (mean), skew, port skew
     - 287.0 ps, 51.2 ps, 17.1 ps
     - 290.1 ps, 50.8 ps, 19.3 ps
   * - Placed cells, cell area
     - 37,123
     - 37,289, 5,577.1 um2

The ECO stage's own SLVT count (3.2% of 313,490) counts the filler cells;
the engine's share without them is 7.1% (2,657 of 37,289 cells). Power and IR
drop rest on the SRAMs' typical-only views and are estimates.

``runs/sce_engine_routed.png`` is now drawn from the third run's
``8_eco.gds`` (``make runs/sce_engine_routed.png``). It shows the logic packed
in the middle column between the memories, with M5 (orange) nearly solid
over it. Where the detailed route spent its 3 hours was not measured.

Fourth run
----------

The build folder was lost with the machine before this run, so the engine
was built again from the committed files by make on 8 threads, with three
changes (``cc71a77``, ``7f1834b``):

- RTL: the engine's own checks start once a reset has been seen (a flag with
  an initial value, which synthesis drops with the checks; the synthesized
  engine has 27,963 cells and 6,515 flops and no such register).
- Tree stage: a leaf that also drives another clock buffer is split by its
  flops alone. The builder had hung ``clkbuf_leaf_15`` of
  ``u_mac.psum_clk`` on leaf 16, whose 14 flops spanned 79 um after the tree
  stage (the third run's 93 um leaf and its clock-pin slew miss); such
  leaves had been skipped whole. 117 leaves were split against 54.
- Global route: hold is repaired once more on the kit's own layer values
  at the end of the stage, since the repair on scaled capacitance read FF
  hold at -4.4 ps on one endpoint there.

.. list-table::
   :header-rows: 1

   * - Stage (943 ps)
     - Setup WNS, TNS
     - Hold WNS (FF)
     - Cells, utilization
   * - Placement
     - -0.2 ps, -0.2 ps
     - -12.0 ps (before the tree)
     - 30,830, 51.2%
   * - Tree stage
     - -2.3 ps, -8.1 ps (third run: -17.7 ps)
     - +1.8 ps
     - 36,382, 54.7%
   * - Global route, one hold repair
     - -4.0 ps, -7.7 ps
     - -4.4 ps
     - 37,904, 55.6%
   * - Global route (the stage as committed)
     - -4.0 ps, -7.7 ps (third run: -43.7 ps)
     - +10.0 ps
     - 37,972, 55.6%

The global route's congestion report lists 2 gcells over capacity by one
track (``psum_rdata`` and clock nets beside the partial-sum SRAM).

The detailed route ran 3 h 12 min and ended with 2 markers at one place
(Metal Spacing and end-of-line spacing on M4, 3 nm, between
``psum_write_data[210]`` and the partial-sum SRAM ``u_psum.u_ram``), so the
stage as it then stood stopped and wrote ``6_route_failed.odb``; the third
run's route had converged. The wire is an M4 jog whose via to M5 stands on
the M5 track 26 nm left of the SRAM's edge (x = 66.300 um against 66.326 um),
so that the via's M4 enclosure ends 3 nm from the SRAM's obstruction. The
SRAM pins themselves are reached on M4 without a via.

A mend that rerouted the marked nets (``2031fff``) was run directly on the
failed database: in a new session the router rechecked and reworked the
whole block, 21 minutes a pass on 8 threads, and its first pass ended with
145 markers, so it was stopped and dropped. OpenROAD's bare checker
(``drt::check_drc``) on the failed database, read in a new session, gives 393
markers, most of them M2 spacing on a few rows of tile edges (y = 103.75,
111.69, 139.66, 147.60 um), the false markers that sign-off's routing check
leaves out.

Since ``060e84e`` the detailed route is a stage of its own
(``flow/engine/6_2_droute.tcl``, the same commands), and the route stage
lists the markers it left (``reports/6_route_markers.txt``) and writes
``6_route.odb``, so that sign-off's routing check judges them. make ran the
new stage from the same global route on 8 threads, beside the top's detailed
route on 7: its marker count after each of the first 28 passes (12,597,
2,760, 2,371, 517, 259, ... 4, 3) was the first run's, pass for pass, but it
ran about a quarter slower with the top beside it, and it was stopped at
3 h 28 min in its 28th pass. ``6_2_droute.odb`` and its marker report are
the first run's (the same commands on the same global route), placed under
the new stage's stamp; a clean checkout routes again.

From the routed database, make (``make engine``, 8 threads, flow at
``060e84e``) ran the route stage (52 s; 2 markers listed), the final stage
(fill, extraction: -5.5 ps at 943 ps at SS, hold +3.8 ps at FF, 3 min 26 s),
the ECO stage (18 clock drivers to their SLVT flavour; slowest register clock
pin 64.1 ps at TT), the GDS and the three views, each corner in a session of
its own, in 9 minutes in all.

The final abstract is not the early one: write_abstract_lef bloats the
bounding box of the shapes, which began 0.684 um off the left edge at global
route and 0.211 um after detailed route (0.311 um off the right edge against
0.684 um), since the engine's own wires run there (a scratch OpenROAD probe
found 98 wire segments of the engine on M2 to M5 in those strips). Since
``7087645`` each obstruction covers the whole outline, which makes both
abstracts the same. ``flow/engine/views.tcl`` of that commit, run once
directly on the fourth engine's ECO database (the slow-corner session, into
another folder), wrote an abstract that differs from the one on record only
in those 11 rectangles, each now the outline (0, 0) - (100.656, 198.72) um,
and a byte-equal slow Liberty view; make has not run it, and no top has been
built on it.

Fourth sign-off
---------------

``signoff run signoff/sce_engine.toml -j 8 --record`` on the ECO stage's
database, both modes, 26 minutes (started 07:27, beside the top's final
stage and sign-off run):
``SIGNOFF FAIL sce_engine (not signed off): 24 passed; failed: routing,
electrical; open: clocks``. The pending list that the run read still held
the third run's rows; the rows for these misses were written during the run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +25.6 ps at SS (980.4 ps), +235.5 ps at TT; hold +7.8 ps at SS,
       +4.0 ps at FF, in both modes: pass
   * - clocks
     - clock slew 64.1 ps against 60 ps at TT at ``fill_tag_q[4]_reg/CLK``,
       1 of 6,515 pins, a flop on the tree's upper net
       ``clknet_3_0_0_clk_regs`` (14 sinks over 29.5 x 25.4 um); mean
       latency 296.3 ps, skew 101.7 ps, port skew 42.9 ps: open
   * - electrical
     - signal slew up to 410.4 ps against 320 ps on the test enables (SE) of
       the ``u_window`` clock gates, 20 pins at SS, 12 at TT and FF; one
       BUFx16f drives 47 of them over 4.2 x 88.3 um: fail
   * - routing
     - the 2 router markers on M4 beside ``u_psum.u_ram``; no open or short;
       241,579 um of wire, 386,769 vias: fail
   * - drc, lvs, ir, power
     - DRC 0 markers outside the 16,320 stock markers that signoff sets
       apart; LVS pass; IR 0.34% (2.38 mV); 38.6 mW at TT on the workload,
       28.6 mW of it in the SRAMs (estimate): pass
   * - gatesim, equiv, mutants, coverage, bench
     - 18 of 18 gate-level runs; equivalence with 264 of 20,525 compare
       points resting on 20,000 random cycles; pass

Cells 37,972 placed, 55.6% utilization; SLVT 7.5% of cells
(``scripts/check_slvt.tcl``); floorplan and scan targets pass
(``scripts/check_floorplan.tcl``); the scan shift flushes all 8 chains of the
ECO stage's netlist (``make scan-shift-final``). Power, IR and every path
through an SRAM rest on the kit's typical-only SRAM views and are estimates.

Fourth engine, views re-made at ``2c2b547``
-------------------------------------------

``make engine`` at ``2c2b547`` re-ran the ECO stage (the final stage had
been re-run with the name check of ``7087645``, which passed), the GDS and
the three views, each corner in a session of its own. The ECO stage again
swapped the same 18 clock drivers to SLVT and read 64.1 ps at
``fill_tag_q[4]_reg/CLK``. The abstract now covers the outline
(0, 0, 100.656, 198.72 um) with each obstruction. ``signoff run
signoff/sce_engine.toml -j 3 --record`` on that build ran 63 minutes
(the DRC deck ended 55 minutes in) and reads as the fourth sign-off: SIGNOFF OPEN,
24 passed; open routing (the 2 M4 markers), clocks (64.1 ps) and
electrical (the clock-gate test enables), each under its pending row;
setup +25.6 ps, hold +4.0 ps, power 38.58 mW (estimate), gate simulation
18 of 18.

Fixes judged at global route (``84e98c4``)
------------------------------------------

A trial from the fourth engine's placement, on 3 threads in a build folder
of its own:

- The tree stage moves a register that hangs on a net which also drives
  clock buffers to the leaf of that net's nearest child buffer. It moved
  ``fill_tag_q[4]_reg`` from ``clknet_3_0_0_clk_regs`` to
  ``clknet_leaf_0_clk_regs`` (3.7 um away); the stage otherwise read as the
  fourth run (-2.3 ps at 943 ps).
- The global-route stage releases ``test_mode`` and ``scan_en`` while
  ``repair_design`` runs, as placement does. It split the test-enable net
  behind ``load_slew8123`` (48 pins over 88 um, 404 to 410 ps at sign-off)
  to 28 pins over 78 um; the other four such nets (38 to 49 pins over 60 to
  69 um) stayed whole, since the global-route estimate puts them under the
  limit. Whether 78 um routes under 320 ps is not known until the engine is
  routed again.
- Global route then read -8.7 ps (TNS -54.1 ps) at 943 ps and FF hold
  +8.4 ps with 37,490 cells, against -4.0 ps, -7.7 ps and +10.0 ps with
  37,972 cells in the fourth run. A second slew repair after setup repair
  (as the top now has) found 43 more slew misses and cost 5.5 ps more
  (-14.2 ps), and was dropped.

The engine has not been routed with these; its detailed route takes over
3 hours on 8 threads.


Fifth run (``84e98c4``)
-----------------------

The trial's global-route database above was routed by make on 8 threads,
in a build folder of its own (flow at ``7e8afd1``, whose engine scripts
equal ``84e98c4``'s). The detailed route needed 8 passes, not 60: 12,284
violations after the first, 0 after the eighth, 2 h 18 min in all against
3 h 12 min with 2 markers in the fourth run. The two M4 markers beside the
partial-sum SRAM did not come back. Figures from the stages' own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 943 ps (SS)
     - Hold (FF)
     - Note
   * - Global route
     - -8.7 ps, TNS -54.1 ps
     - +8.4 ps
     - 37,490 cells, 55.4%
   * - Detailed route
     -
     -
     - 0 markers, 2 h 18 min
   * - Final stage (fill, extraction)
     - -7.5 ps, TNS -22.4 ps
     - +0.8 ps
     -
   * - ECO stage
     -
     -
     - 10 clock drivers to SLVT; slowest clock pin 51.2 ps at TT

``signoff run signoff/sce_engine.toml -j 5 --record`` on this build, both
modes (flow and RTL at ``f5cf7e6``), 18:59 to about 19:40 UTC:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +29.9 ps at 980.4 ps (SS), hold +3.1 ps (FF): pass
   * - ``clocks``
     - clock slew 51.2 ps at TT (60 ps allowed), skew 53.9 ps, latency
       295.1 ps, port skew 16.1 ps: every item passes; failed only on the
       pending row for the fourth run's 64.1 ps pin
   * - ``routing``
     - 0 router markers: every item passes; failed only on the pending row
       for the fourth run's 2 markers
   * - ``electrical``
     - 12 pins over 320 ps at SS, worst ``_43555_/B`` at 484.3 ps and
       ``place5773/A`` at 420.1 ps: open. They are tile write-data nets
       (``g_slot[0].u_tile.wdata[*]``) of 41 to 98 um behind AND2x2,
       AO21x2, OAI21x1 and BUFx2 drivers. The global-route stage had
       found 43 such misses on its own estimates after setup repair and
       left them, since a second repair there cost setup. The
       clock-gate test enables of the fourth run now pass.
   * - ``drc`` (0 violations), ``lvs``, ``ir`` (0.34%), ``power``
       (38.6 mW at TT on the workload, 28.6 mW of it in the SRAMs:
       estimate), ``gatesim`` (18 of 18), ``bench``, ``coverage``,
       ``mutants``, ``equiv``, ``rtl``, and the rest
     - pass

Verdict: SIGNOFF FAIL, because the two pending rows of the fourth run no
longer fail. Electrical is the one miss.

The engine's ECO stage now repairs that slew on the routed wires
(``6149fdc``). Its first run on this build found 10 slew misses at TT with
the 20% margin and inserted 8 buffers in 10 nets (0.02% of the cells), but
the detailed router again worked over the whole block rather than the 16
ripped nets: 892 violations after its first pass (18 minutes), 301 after
its third. The run was stopped there, 55 minutes in, to leave the machine
to the top's sign-off, so at ``3a87b0c`` (2026-12-24) the fix was not yet
routed or signed off. The router's behaviour on an ECO (a full first pass
over every net, at both levels) is the next thing to read: the top's ECO took
1 h 46 min where it had 336 nets to route.

Fifth run with the slew ECO (flow at ``9fe75f1``)
-------------------------------------------------

``make engine NUM_THREADS=8`` on the fifth run's build folder reran only
the ECO stage (its stamp had changed with ``6149fdc``) and the three views.
The stage swapped the same 10 clock drivers to SLVT, found 10 slew misses
at TT with the 20% margin, inserted 8 BUFx3 in 10 tile write-data nets
(``wire14111`` to ``wire14118``; 0.02% of 37,490 cells), ripped up 16 nets
and routed them. The detailed router swept the whole block in every pass:
892 violations after the first (18 min 29 s), 293, 301, 93, 23, then 19
for two single-threaded passes of 17 minutes each on one cluster at about
(38 to 41, 102 to 111) um among the window's clock-gate nets, then 1 and
0. The stage took 8,639 s (2 h 24 min), nearly all of it in the router.

The new views differ from the pre-ECO ones by at most 0.61 ps (SS) and
0.49 ps (FF) in any arc value and 0.005 fF in any pin capacitance; the
LEF is the same byte for byte (a comparison of the two sets' numbers).

``signoff run signoff/sce_engine.toml -j 6 --record`` on this build, both
modes, 00:31 to 01:12 UTC (41 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +30.5 ps at 980.4 ps (SS), hold +3.3 ps (FF), +9.9 ps (SS): pass
   * - ``clocks``
     - clock slew 51.2 ps at TT, skew 54.5 ps, latency 295.3 ps (SS),
       port skew 16.0 ps: pass
   * - ``electrical``
     - 4 pins over 320 ps at SS, from 12: ``place5755/A`` 356.3 ps,
       ``u_fill.word[118]_reg/D`` and ``_38152_/Y`` 339.2 ps,
       ``_43555_/B`` 336.9 ps (484.3 ps before): open. The repair ran at
       TT, 20% under the limit (256 ps), and these pins stayed under that
       at TT while their SS slew is over 320 ps, so the SS to TT ratio on
       these long wires is above the 1.25 that the margin assumed.
   * - ``routing`` (0 markers), ``drc`` (0 on the 44 windows drawn),
       ``lvs``, ``ir`` (0.34%), ``power`` (38.6 mW at TT on the workload,
       28.6 mW in the SRAMs: estimate), ``gatesim`` (18 of 18),
       ``bench``, ``coverage``, ``mutants``, ``equiv``, ``rtl`` and the
       rest
     - pass

Verdict: ``SIGNOFF OPEN sce_engine (not signed off): 26 passed; open:
electrical``. The next round repairs slew at SS rather than TT; it costs
another detailed route of about two hours, so it had not been started by
``be062af`` (2026-12-25).

Second slew round at SS (flow at ``0a6bb02``)
---------------------------------------------

The ECO stage now loads TT and SS: the clock-driver swap reads each pin's
TT slew from ``report_slews`` (it swapped the same 10 drivers), and the
slew repair works on the worst corner, SS, 10% under the limit. ``make
engine-final engine-views NUM_THREADS=6`` on the fifth run's build folder
reran only the ECO stage, its GDS and the views. The repair found 16 slew
violations and inserted 12 buffers in 16 nets (0.03% of 37,490 cells);
24 nets were ripped up. The detailed router swept the whole block again:
986 violations after the first pass (22 minutes), then 328, 279, 72, 60,
40, 20, 19, 19 (the same single-threaded cluster near the window's
clock-gate nets, about 10 minutes a pass), 3, 3, then 2 for ten passes
on two M4 shorts beside ``g_slot[0].u_tile.u_ram`` and one on M2, and 0
after the 23rd pass: 2 h 36 min in the router, 10,030 s for the stage,
03:47 to 06:38 UTC.

The stage's own report at the end listed 3 pins still over 320 ps at SS,
all on ``g_slot[0].u_tile.wdata[118]``: ``place5755/A`` 352.6 ps,
``u_fill.word[118]_reg/D`` and ``_38152_/Y`` 335.9 ps. A look at that net
on the ECO database: it runs 55 um from an OAI21x1 (``_38152_``) at
(38, 22) um to a buffer at (37, 77) um and carries 19.3 fF of extracted
wire. The repair judges nets by the resizer's own wire estimate, on which
this net passed; the extracted wire is what the sign-off reads.

``signoff run signoff/sce_engine.toml -j 6 --record`` on this build
(06:38 to 07:09 UTC): setup +30.6 ps (SS), hold +3.3 ps (FF), clock slew
51.2 ps, skew 54.1 ps, port skew 16.0 ps, routing (0 markers), DRC, LVS,
IR 0.34%, power 38.58 mW and the rest pass; ``electrical`` open on the
3 pins above. Verdict ``SIGNOFF OPEN``.

Threshold swap (flow at ``6f51e6c``, sign-off at ``0d8c9ad``)
--------------------------------------------------------------

One trial on the ECO database: giving ``_38152_`` its SLVT flavour
(same footprint and pins) took ``place5755/A`` from 352.6 to 262.9 ps at
SS with setup and hold unchanged. The new stage ``9_swap``
(``flow/engine/9_swap.tcl``) does this for every data net whose slowest
pin at SS is over 288 ps (320 ps less 10%), moves no cell and touches no
wire, and its database is the engine's final one (GDS, views, sign-off
configuration, hand-off and scan shift follow it). ``make engine-final
engine-views NUM_THREADS=4`` in a copy of the build folder ran it in 183
seconds: 2 drivers swapped, ``_38152_`` (OAI21x1, 352.6 ps) and
``_43554_`` (AND2x2, ``_43555_/B`` at 309.0 ps), both from R to SL. The
stage reads -6.8 ps setup at the flow's 943 ps, hold +9.9 ps (SS) and
+3.3 ps (FF), SLVT 7.6%, and no slew or capacitance violator.

``signoff run signoff/sce_engine.toml -j 6 --record`` on the swapped
engine (``build/sce_engine/9_swap.odb`` and ``9_swap.gds``, both modes,
07:06 to 07:33 UTC, 27 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +30.6 ps at 980.4 ps (SS), hold +3.3 ps (FF) and +9.9 ps
       (SS): pass
   * - ``electrical``
     - worst data slew 278.8 ps at SS (``u_mac.sum[108]_reg/D``), 0 pins
       over 320 ps in any corner or mode; worst capacitance 10.8 fF of
       23.0: pass
   * - ``clocks``
     - clock slew 51.2 ps at TT, skew 54.1 ps, latency 295.3 ps (SS),
       port skew 16.0 ps over 245 port registers: pass
   * - ``routing`` (0 markers), ``drc`` (0 on the 44 windows drawn;
       15,906 markers in the 12 rules that stock blocks also break, not
       judged), ``lvs``, ``ir`` (0.34%, estimate), ``power`` (38.58 mW at
       TT on the workload, 28.58 mW in the SRAMs: estimate),
       ``gatesim`` (18 of 18), ``bench``, ``coverage``, ``mutants``,
       ``equiv``, ``rtl`` and the rest
     - pass

Verdict: ``SIGNOFF PASS sce_engine: 27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record``. 37,502 placed cells,
55.4% of the core. Timing through the SRAMs and the power rest on the
kit's typical-only SRAM views, so those figures are estimates.

Own checks on the swapped engine (``build/sce_engine/9_swap.odb`` and its
netlist): the scan shift flushes and shifts all 8 chains (6,515 flops),
``scripts/check_floorplan.tcl`` passes (55.4%, aspect 0.507, pins on the
south edge, chains at most 815 flops), and ``scripts/check_slvt.tcl``
reads 7.6% SLVT of 37,310 cells: pass.

The swap's first views were wrong: ``flow/engine/views.tcl`` extracted
only sources named ``7_`` or ``8_``, so the views of ``9_swap.odb`` were
timed on the placement estimate (input hold arcs 35 to 38 ps higher and
input pin capacitances 0.12 fF higher than the ECO stage's views at every
corner). The top's sign-off on them read hold misses at FF on partition
inputs (``runs/sce_top_signoff.rst``). Since ``e9837cd`` the views extract
a ``9_`` source too; remade by make (three sessions, 2 threads, 08:15 to
08:22 UTC), they equal the second-round ECO stage's views number for
number, and the LEF is the same byte for byte. The engine's own sign-off
above does not read its views, so its verdict stands.

Engine of the make signoff run (sign-off at ``4db09ea``)
---------------------------------------------------------

The engine that ``make signoff`` built from an empty build folder
(``build_s12``, flow at ``69fe9c7`` with the ECO-stage fixes of
``55b3bef`` to ``4db09ea``, runs/make_signoff.rst) was signed off with
``signoff run signoff/sce_engine.toml -j 4`` from the checkout at
``4db09ea`` (2026-12-25, 20:39 to 21:20 UTC, beside the top's detailed
route on 7 threads): ``SIGNOFF PASS sce_engine``, 29 passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +17.2 ps at 980.4 ps (SS), hold +4.5 ps (FF) and +8.8 ps (SS)
   * - ``clocks``
     - clock slew 57.1 ps at TT (60 ps allowed) after the ECO stage gave 14
       clock drivers their SLVT flavour, skew 52.9 ps, latency 300.2 ps
       (SS), port skew 17.7 ps
   * - ``electrical``, ``routing``, ``drc``, ``lvs``
     - pass; 0 router markers (the 2 left by the route were routed again
       in the ECO stage), DRC 0 on the 44 windows drawn (16,496 markers
       in the 12 rules that stock blocks also break, not judged)
   * - ``ir``, ``power``
     - 0.38% (estimate), 38.65 mW (estimate: the SRAM views are typical
       only)
   * - ``gatesim``, ``bench``
     - 18 of 18, 12 of 12

The stage's own report reads -20.2 ps at the flow's 943 ps (it was
-13.8 ps before the ECO stage's clock-driver swaps moved the tree's
arrivals). The own checks on the same database pass: floorplan and scan
targets (55.5%, aspect 0.507, no signal pin off the south edge), SLVT
8.0% (``scripts/check_slvt.tcl``) and the scan shift through its 8
chains (``make scan-shift-final-engine``).

Sign-off on ``build_s16``
-------------------------

The engine of the run from an empty build folder on 2026-12-27
(``build_s16``, ``runs/make_signoff.rst``), with the ECO stage's held route
checked by the router's checker (``b51780a``, ``d87e7d7``): its detailed
route left the same 2 markers on ``_21663_`` as on ``build_s15``; the held
route of that net came back with the corner-spacing marker against
``net14278`` at (36.486, 74.573) um that sign-off's deck had found on
``build_s15``, and the second round, with a keep-out over that marker,
came back clean. ``signoff run signoff/sce_engine.toml -j 4 --record``
(06:19 to 06:45 UTC, beside the top's ECO stage): ``SIGNOFF PASS
sce_engine``, 28 passed (not applicable: frozen, antenna, rebuilt, levels,
faults, record).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +17.2 ps at 980.4 ps (SS), hold +4.5 ps (FF); 27,648 endpoints
   * - ``routing``, ``drc``, ``lvs``
     - pass; DRC on 44 of the die's 220 windows (16,495 markers in the 12
       rules that stock blocks break too, not judged)
   * - ``power``
     - 38.65 mW (estimate: the SRAM views are typical only)
   * - ``gatesim``, ``bench``, ``equiv``, ``rtl``
     - 18 of 18, 12 of 12, pass (function mode: ``scan_en`` and
       ``test_mode`` at 0, which the engine leaves unread; 264 of 20,525
       compare points of ``rtl`` rest on 20,000 random cycles)
   * - ``mutants``
     - pass, with the four survivors listed in the run's notes

The figures equal ``build_s12``'s engine; the wire length is 242,758 um
(2 um less than ``build_s15``'s, where the held route took another path).
The own checks on the same database pass: floorplan and scan targets, SLVT
8.0%, and the scan shift through its 8 chains.

Sign-off on ``build_s17``
-------------------------

The engine of the run from an empty build folder on 2026-12-27
(``build_s17``, ``runs/make_signoff.rst``), at ``f6c40ea``: the same
global route (-14.2 ps at 943 ps, 37,684 cells), the same 2 markers on
``_21663_`` after the detailed route, and the same two rounds of the ECO
stage's held route as on ``build_s16``. ``signoff run
signoff/sce_engine.toml -j 4 --record`` (09:16 to 09:44 UTC): ``SIGNOFF
PASS sce_engine``, 28 passed, with every figure of ``build_s16``'s engine
above (setup +17.2 ps at 980.4 ps, hold +4.5 ps at FF, 38.65 mW, 242,758
um of wire). Its 1.06 GHz round 1 (9 cells swapped, 0.02%) and ``make
engine-eco-signoff SIGNOFF_FLAGS=--record`` (09:24 to 09:52): ``SIGNOFF
PASS sce_engine_eco``, 29 passed (not applicable: antenna, rebuilt,
levels, faults, record), setup +5.5 ps at 943.4 ps, hold +4.5 ps, 39.45
mW (estimate). The run's own steps ran both sign-off runs again without
``--record``.

Both runs again on ``build_s17``, on GDS without dates
-----------------------------------------------------

A new checkout renewed the date of ``flow/common/gds.py``, and make then
streamed the engine's ECO GDS again from its unchanged database, with new
dates in the file; the top's 1.06 GHz sign-off run failed its ``levels``
check on it (no engine run had judged that GDS). Since ``9f3a1d3`` the GDS
is written without dates and follows the content of ``gds.py``; both
engine GDS files were streamed again (two streams of ``9_eco1`` gave the
same bytes) and both runs repeated with ``--record`` (16:03 to 16:20 UTC,
6 jobs each, side by side): ``SIGNOFF PASS sce_engine`` (28 passed) and
``SIGNOFF PASS sce_engine_eco`` (29 passed), with the same figures as the
runs above (setup +17.2 and +5.5 ps, hold +4.5 ps, 38.65 and 39.45 mW,
gate simulation 18 of 18, bench 12 of 12). The scan shift through the 8
chains of the ECO netlist passes (``make scan-shift-eco-engine``).
