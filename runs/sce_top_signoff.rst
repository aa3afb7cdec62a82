sce_top: first sign-off
=======================

The top's sign-off ran as ``signoff run signoff/sce_top.toml -j 10 --out
build/signoff/sce_top`` on ``build/sce_top/1_synth.v``, ``7_final.odb`` and
``7_final.gds`` from ``make top-final`` (commit ``29bb26f`` for the flow),
with the engine's second routed run as the partition (its LEF, Liberty and
GDS under ``build/sce_engine``). The first attempt stopped at once::

   SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

The bench's rows were moved into ``signoff/pending`` and the run started
again at 08:24 UTC. The configuration then had no ``[[crossing]]`` entries
and no ``[[allow]]`` for the two address bits that the interface ignores.
Both were added while the run went on, and ``signoff run --only crossings``
and ``--only structure`` pass with them on the same database
(``build/signoff/top_crossings``, ``build/signoff/top_structure``).

Results
-------

At ``c798675`` (2026-12-23, 09:32 UTC, 68 minutes in) every check had
reported except ``drc`` and the checks that follow it (``levels`` and
``record``), so the run has no verdict line yet. The items that had failed
by then make it a SIGNOFF FAIL whatever the deck finds. The router's own
check passed (``routing``, 6 of 6 items) with no marker.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ``slack`` setup/func/SS
     - -47.1 ps at 980.4 ps, 27 of 15,232 endpoints
     - Bank write data behind ``u_scatter.job_high_reg`` (about 140 loads
       through four buffers), with a 117 ps hold cell on the flag's output
       (``runs/sce_top_route.rst``).
   * - ``slack`` output_setup/func/SS
     - -147.3 ps, 12 scan ports
     - The engines' ``scan_out`` pins to the top's ``scan_out`` ports take the
       clk budget in function mode, where they carry no data.
   * - ``slack`` hold (SS, TT, FF, both modes)
     - down to -30.0 ps, at most 13 endpoints
     - ``rst_n`` to its synchronizer in shift mode, ``scan_in[29]`` to an
       engine, and scan paths in the crossbar. Hold was repaired at global
       route and not after extraction.
   * - ``electrical`` slew and capacitance
     - 40 pins over 320 ps at SS (worst 437.6 ps), 1 or 2 over capacitance
     - Long hub wires repaired on estimated parasitics only.
   * - ``clocks`` port_skew
     - 101.1 ps at SS against 49.0 ps, 259 of 822 port registers
     - The west-edge stream registers are clocked up to 100 ps before the
       registers' mean.
   * - ``clocks`` slew/TT
     - 180.8 ps at ``g_engine[3].u_route.engine_fill_valid_reg/CLK``, 22 pins
     - A leaf near the far partitions' port stages drives a long wire.
   * - ``ir`` drop/VDD and drop/VSS
     - 8.07% and 7.98% against 1.6%, worst inside E1 and E3
     - Fed at the plan's bumps (305 and 240 points on the M9 straps). Where
       the drop builds up is not yet diagnosed.
   * - ``macros`` lef/sce_engine
     - 11 differences in obstructions
     - The top was built on the first routed run's abstract.
   * - ``gatesim``
     - 0 of 18 runs pass
     - The engine's RTL assertions judge random state at the first edge,
       before its reset has acted.
   * - ``crossings`` unlisted/func, ``structure`` unread_input
     - 275 crossings, 2 inputs
     - No entries in the configuration at the time of the run (added since).

Power (workload, TT) passed, each engine counted with its own run's
38.53 mW. LVS, grid, placement, equivalence, the RTL checks, bench, coverage
and mutants passed. Every timing and power figure through an SRAM or a
partition rests on typical-only SRAM views and the partition's Liberty view,
so it is an estimate. The own checks on the final database pass: the
floorplan check (notch empty and blocked on M1 to M9, channels 6.0 um), the
SLVT share (3.7%) and the scan shift through all nine top chains and, in
the engine's run, its eight chains. Flat timing over both levels had not
been run by ``c798675``.

Second run, to its verdict
--------------------------

The same top (``7_final`` of the first routed run, saved with its synthesis
netlist) was signed off whole once more, so that the run would reach its
verdict, with ``signoff run signoff/sce_top.toml -j 3`` from a checkout of
``c798675`` whose ``build/sce_top`` pointed at the saved databases and whose
``build/sce_engine`` was the engine's second run. At its start that
checkout's build folder held no engine sign-off run, so the partitions were
counted at their Liberty view's power alone (30.8 mW for the top with
them, against the first run's 38.53 mW a partition); the engine's run was
linked in before ``levels`` ran. The configuration now had its crossing and
allow entries, and both checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Second run
     - First run
   * - ``crossings``, ``structure``
     - pass (6 of 6, 7 of 7)
     - fail (no entries)
   * - ``slack``
     - 28 of 36 items, the same misses (setup -47.1 ps, output setup
       -147.3 ps, hold down to -30.0 ps)
     - same
   * - ``electrical``, ``clocks``, ``macros``, ``gatesim``
     - the same misses as the first run
     - see above
   * - ``ir``
     - 1.86% (VDD, 13 mV at an SRAM clock buffer in ``g_bank[0]``) and
       3.05% (VSS, 21.4 mV at ``g_bank[0]``), partitions at Liberty power
     - 8.07% and 7.98%, partitions at their own run's power
   * - ``power``, ``lvs``, ``grid``, ``placement``, ``parasitics``,
       ``corners``, ``rtl``, ``constrained``, ``exceptions``, ``sdc``,
       ``routing``, ``equiv``, ``design``, ``bench``, ``coverage``,
       ``mutants``
     - pass
     - pass

The run ended at 15:33 UTC, after 3 h 17 min on 3 threads, most of it in
the DRC deck::

   PASS  drc          3 of 3 items passed, 11809 s
           note: the deck ran on 396 of the die's 1980 windows; --seed draws others
           note: 133040 markers lie in 17 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail sce_engine: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sce_top: run once with --record, and commit it
   SIGNOFF FAIL sce_top (not signed off): 22 passed; failed: levels, record; open: gatesim, macros, ir, slack, clocks, electrical

DRC passes on the 396 windows that the deck drew. ``levels`` fails because no
passing engine run has judged the partition's GDS (the engine's own run
fails three items), and ``record`` because the top has no row in
``runs/signoff.csv`` yet, which a run with ``--record`` on a top that passes
would write. Both stand in ``signoff/pending`` now. The run's figures
include 63.8 mW of power with the partitions at their Liberty power.


Fourth pass: the top on the engine's early views
-------------------------------------------------

The top was built by make from the committed files (flow at ``060e84e``),
placed, clocked and globally routed on 6 threads and routed in detail on 7,
on the engine's early views (a content-equal copy of
``build/sce_engine/views_early``, written from the fourth engine's global
route), with the tree of trial D (``runs/sce_top_tree.rst``). Figures at
943 ps, SS, from the stages' own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold WNS
     - Time
   * - Tree stage
     - -57.3 ps, -72.0 ps
     - +1.6 ps (FF)
     - 37 min
   * - Global route, after repair (no overflow)
     - -31.5 ps, -78.7 ps
     - +17.8 ps (FF)
     - 70 min
   * - Detailed route (0 markers)
     - 
     - 
     - 1 h 48 min on 7 threads
   * - Final stage (fill, extraction)
     - -39.1 ps, -366.5 ps
     - +4.6 ps (SS), -1.0 ps (FF)
     - 11 min

Its GDS merges the engine's final GDS (``8_eco.gds`` of the fourth engine).
``signoff run signoff/sce_top.toml -j 7`` then ran on the final views, both
modes, from 07:39 UTC:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup -1.7 ps at 980.4 ps on 1 of 15,200 endpoints
       (``u_unload.read_bank[1]_reg`` to ``unload_tdata[61]_reg``); hold
       -23.8 ps at SS on 164 endpoints, all partition outputs into the
       top's registers: fail
   * - ``clocks``
     - clock slew 71.7 ps on 21 of 6,711 pins at TT; port skew passes: fail
   * - ``electrical``
     - 145 pins over 320 ps at SS, worst 489.2 ps: fail
   * - ``parasitics``
     - 353 of 44,514 nets without parasitics, all outputs of the tree
       stage's delay cells that share their cells' names: fail
   * - ``gatesim``
     - the synthesized netlist's 9 runs pass; the final netlist is refused
       by Yosys for the same shared names: open
   * - ``macros``
     - ``lef/sce_engine``: 11 obstruction layers of the final abstract
       differ from the early one the top was built on: open
   * - ``routing``, ``lvs``, ``grid``, ``placement``, ``corners``,
       ``exceptions``, ``constrained``, ``sdc``, ``bench``, ``coverage``,
       ``mutants``, ``design``, ``size``, ``lock``
     - pass

The early abstract's obstructions began 0.684 um off the engine's left edge
and the final abstract's 0.211 um, since the engine's detailed route put
wires there. A scratch OpenROAD probe of the routed top found wire segments
of about 10 top nets on M2 to M5 in that strip over ``g_engine[2]``;
LVS passes. Commit ``7087645`` makes each obstruction of the engine's
abstract cover its outline, and names the tree stage's pad nets apart from
their cells; both need the top built again from its floorplan, which has not
been done.

The run ended at 09:01 UTC after 1 h 22 min, 82 minutes of it in the DRC
deck::

   PASS  drc          3 of 3 items passed, 4893 s
           note: the deck ran on 396 of the die's 1980 windows; --seed draws others
           note: 208136 markers lie in 17 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
           fail sce_engine: build/signoff/sce_engine/report.json says FAIL
   SIGNOFF FAIL sce_top (not signed off): 16 passed; failed: equiv, rtl,
   structure, crossings, power, ir, parasitics, slack, clocks, electrical;
   open: gatesim, macros, levels, record

``rtl``, ``structure``, ``crossings``, ``equiv``, ``power`` and ``ir`` could
not run: each reads the final netlist that signoff writes from the
database, and Yosys refused it at ``clkbuf_leaf_10_clk_p1_pad_1``, the same
net and cell name pair as in the gate simulation. ``levels`` is open because
the engine's own run fails. ``record`` is open since the top has no row in
``runs/signoff.csv``. DRC passes on the windows that the deck drew, LVS and
routing pass.

Fifth pass: the top on the engine's final views
-----------------------------------------------

The engine's early views (from its global route) give clock-to-output arcs
17.6 to 41.5 ps later at FF (mean 37.5 ps over 88 outputs) and 41.3 to
83.6 ps later at SS than its final views, and input setup arcs 22.4 ps
larger on average at SS in the final views: the global-route parasitics
overstate the engine's own clock tree. The fourth top was repaired against
those late outputs, which is the cause of its -23.8 ps hold on 164
partition outputs at sign-off. Commit ``2c2b547`` builds the top on the
final views (``ENGINE_IMPL_VIEWS`` now defaults to ``build/sce_engine/views``),
repairs slew again after setup repair at global route (setup repair had
unbuffered one net to 144 loads), releases the test controls during that
repair as placement does, and lowers the tree stage's sink slew limit from
70 to 55 ps at SS.

The engine under it is the fourth engine: ``make engine`` at ``2c2b547``
re-ran its ECO stage (its final stage had been re-run with the name check
of ``7087645``; the ECO stage again swapped the same 18 clock drivers and
read 64.1 ps at ``fill_tag_q[4]_reg/CLK``), its GDS, and its views, whose
abstract now covers the outline with each obstruction. The engine's own
``signoff run`` on that build (``-j 3``, 63 min) reads as the fourth one:
SIGNOFF OPEN, 24 passed, open routing, clocks and electrical, each under
its ``signoff/pending`` row.

The top was built by ``make top-final top-views TOP_THREADS=12`` from
synthesis, 11:02 to 14:08 UTC (3 h 6 min). Figures at 943 ps, SS, from the
stages' own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold WNS
     - Time
   * - Tree stage
     - -51.5 ps, -8,622.6 ps
     - +1.7 ps (FF)
     - 33 min
   * - Global route, after repair
     - -17.9 ps, -127.2 ps
     - +15.1 ps (FF)
     - 60 min
   * - Detailed route (0 markers)
     - 
     - 
     - 52 min on 12 threads (peak 20.2 GB)
   * - Final stage (fill, extraction)
     - -21.6 ps, -42.2 ps
     - +5.8 ps (SS), -4.0 ps (FF)
     - 9 min

The tree stage started the partitions' clock pins at 246.4 to 283.5 ps at
SS so that their registers sit at 580.4 to 617.5 ps against the top
registers' mean of 592.9 ps, and gave 36 registers over 55 ps of clock slew
a buffer of their own. Its TNS at 943 ps (-8.6 ns before global route,
against -72 ps in the fourth pass) comes mostly from paths into the
partitions, whose final views ask 22 ps more setup than the early ones; at
global route it was down to -127.2 ps. The global route wrote no congestion
report (it writes one only when edges overflow), and the detailed route
ended with 0 violations.

Own checks on the final databases of this pass (the top's ``7_final.odb``
and the engine's ``8_eco.odb``): ``make scan-shift-final`` flushes all 8
chains of the engine and all 41 of the top (9 top chains and the 32 chain
stand-ins through the partitions); ``make fourstate`` passes;
``scripts/check_floorplan.tcl`` passes at both levels (widest channel
6.0 um, notch 219.3 x 208.7 um empty, 9 top chains of at most 799 flops);
``scripts/check_slvt.tcl`` reads 7.5% (engine) and 6.8% (top).

``signoff run signoff/sce_top.toml -j 12`` then ran on this build, both
modes, 14:23 to 15:40 UTC (1 h 17 min; the DRC deck ended 77 minutes in):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +15.8 ps at 980.4 ps (SS, ``u_unload.read_bank[1]_reg`` to
       ``unload_tdata[22]_reg``); hold -8.5 ps at SS on 12 of 14,923
       endpoints (``g_engine[1].u_engine/res_tile[4]`` to
       ``g_engine[1].u_route.res_tile[4]_reg``, partition outputs) and
       -4.0 ps at FF (``g_bank[0].u_port.map_addr[4]_reg`` to
       ``g_bank[7].u_port.u_sram.u_ram/addr_in[4]``), in both modes: fail
   * - ``electrical``
     - 3 pins over 320 ps at SS, worst ``_39966_/A`` at 374.8 ps behind
       ``hold20273``, a delay cell of the global-route hold repair: open
   * - ``gatesim``
     - the final netlist builds; its 9 items fail, each on its seed 2 and 3
       runs, which stop at 2,000 ps on the engine RTL's assertion 'result
       credits exceed 8' in ``g_engine[0]``; the ones and seed 1 runs pass,
       and the 9 items on the synthesized netlist pass: open
   * - ``ir``
     - 4.21% (29.5 mV) VDD and 4.65% (32.5 mV) VSS, both at
       ``g_engine[3].u_engine`` (381.1, 134.4 um), the node at which the
       analysis injects the partition's 38.58 mW: open under a ``tool:``
       row; ``make ir-estimate`` on this database, with each partition's
       current spread over its 740 VDD and 738 VSS pins, reads 8.9 mV
       (1.27%) and 9.6 mV (1.37%) against 11.2 mV (estimates)
   * - ``clocks``
     - clock slew 47.1 ps at TT, port skew 26.9 ps, latency 538.4 ps and
       skew 139.8 ps at SS: every item passes; failed on its stale pending
       row
   * - ``parasitics``, ``power`` (220.9 mW at TT on the workload, 213.2 mW
       of it in the macros and partitions: estimate), ``equiv``, ``rtl``,
       ``structure``, ``crossings``, ``macros``
     - every item of the check passes; each check failed on its stale
       pending row (below)
   * - ``drc`` (0 violations on the 396 windows the deck drew; 208,456
       markers in the 17 rules that stock blocks also break, not judged),
       ``lvs``, ``routing``, ``grid``, ``placement``, ``corners``,
       ``exceptions``, ``constrained``, ``sdc``, ``bench``, ``coverage``,
       ``mutants``, ``design``, ``size``, ``lock``, ``goals``
     - pass
   * - ``levels``
     - the engine's own run says OPEN: open
   * - ``record``
     - no row for the top in ``runs/signoff.csv``: open

Verdict: SIGNOFF FAIL, 16 passed; failed: equiv, rtl, structure,
crossings, macros, power, parasitics, slack, clocks; open: gatesim, ir,
electrical, levels, record. Of the failed checks, all but ``slack`` failed
only on their pending rows, which the fourth pass had left and which
nothing fails under any more; those rows are removed, so the next run
should list them as passing. The top is not signed off.


Sixth pass: the partitions' bus pins, and an ECO stage
------------------------------------------------------

The fifth top's partition-output hold misses were never repaired by a
stage, because no stage saw them. Every top stage read the engine's Liberty
view after ``read_db``; OpenSTA then bound each partition to the view's cell,
but the bus pins got no arcs. A path through ``res_tile[4]`` was reported
as unconstrained from an internal pin::

    Startpoint: g_engine[1].u_engine/res_tile[4] (internal pin)
    Endpoint: g_engine[1].u_route.res_tile[4]_reg (rising edge-triggered flip-flop)
    Path Group: unconstrained

Read ahead of the database, the same view gives the path its clock-to-output
arc, and the flow reads the sign-off's figures on the fifth top's final
database: -8.5 ps at SS on ``g_engine[1].u_route.res_tile[4]_reg`` and
-4.0 ps at FF on ``g_bank[7].u_port.u_sram.u_ram/addr_in[4]``. Since
``f5cf7e6`` the views are read ahead of ``read_db`` and ``link_design``
(``flow/top/engine_ports.tcl``), and each stage stops unless every
partition carries the view's 404 arcs from ``clk``. With the old order
forced, the check stops with 0 arcs on ``g_engine[0].u_engine``. Up to the
fifth pass the top was therefore placed, clocked and repaired without
the partitions' bus timing in either direction. Sign-off, which reads the
views first, timed them all along.

The new stage ``flow/top/8_eco.tcl`` works on the routed top. It repairs
slew and capacitance with the test controls released, then hold in function
and shift mode with a 12 ps margin, legalizes only the cells that it added
or resized, rips up their nets and routes them again (incremental global
route, then the detailed router). On the fifth top (``make top-eco``, 6
threads, the earlier stages as built at ``2c2b547``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Final stage
     - ECO stage
   * - Setup at 943 ps (SS)
     - -21.6 ps, TNS -42.2 ps
     - -22.1 ps, TNS -35.6 ps
   * - Hold (SS, FF)
     - -8.5 ps, -4.0 ps
     - +6.9 ps, +4.3 ps
   * - Cells
     - 43,249
     - 43,416 (153 hold cells, 14 buffers, 1 resized: 0.39%)
   * - Router markers
     - 0
     - 0

The detailed router did not keep the untouched wires as hoped. Its first
pass covered the whole top (35 minutes, 1,009 violations), and the stage
took 1 h 46 min in all, 0 markers after 4 passes. The 12 ps margin came out
at 4.3 to 6.9 ps after routing. The scan shift on the ECO netlist flushes
all 41 chains. ``scripts/check_floorplan.tcl`` passes (channels 6.0 um,
notch empty), and ``scripts/check_slvt.tcl`` reads 6.7% of 43,389 cells.

``signoff run signoff/sce_top.toml -j 6 --record`` then ran on this build
(the fourth engine's views and GDS as the partition), both modes, from
18:44 UTC:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +15.3 ps at 980.4 ps (SS, ``u_unload.read_bank[1]_reg`` to
       ``unload_tdata[22]_reg``), hold +6.9 ps (SS) and +3.8 ps (FF): every
       item passes; failed only on its pending row for the fifth top's
       hold, which nothing fails under any more
   * - ``electrical``
     - every item passes (no slew, capacitance or fanout miss); failed only
       on its stale pending row
   * - ``gatesim``
     - 18 of 18 runs pass, on the synthesized and the final netlist; failed
       only on its stale pending row. The bench now holds the design's
       assertions off during its first reset (``511d05a``): Verilator's
       random start had given the seven registers between ``rst_n`` and an
       engine's requantizer random values, so a random 1 armed the engine's
       checks and a random 0 after it let a random credit through
       (``credits`` 9 at the third edge)
   * - ``ir``
     - 4.21% (29.5 mV) VDD and 4.65% (32.5 mV) VSS at
       ``g_engine[3].u_engine``, as in the fifth pass: open under its
       ``tool:`` row
   * - ``levels``
     - the partition's run in ``build/signoff/sce_engine`` (the fourth
       engine) says OPEN: open
   * - ``record``
     - 16 figures written to ``runs/signoff.csv``; failed only on its
       pending row (no row for the top), now removed
   * - ``drc`` (0 violations on the 396 windows the deck drew; 207,814
       markers in the 17 rules that stock blocks also break, not judged),
       ``routing`` (0 markers), ``clocks`` (clock slew 46.3 ps at TT, port
       skew 27.0 ps), ``power`` (220.9 mW at TT on the workload, 213.2 mW
       of it in the macros and partitions: estimate), ``parasitics``, ``lvs``, ``grid``,
       ``placement``, ``macros``, ``equiv``, ``rtl``, ``structure``,
       ``crossings``, ``corners``, ``exceptions``, ``constrained``, ``sdc``,
       ``bench``, ``coverage``, ``mutants``, ``design``, ``size``, ``lock``
     - pass

The run took 2 h 8 min on 6 threads, beside the engine's sign-off, the
engine's ECO trial and CI; the DRC deck reported last. Verdict: SIGNOFF FAIL with 24 checks passed; failed:
``gatesim``, ``slack``, ``electrical`` and ``record``, each only on a stale
pending row, which is now removed; open: ``ir`` (its ``tool:`` row) and
``levels``. A run on the same build with the current pending list would
read OPEN on those two. The top is not signed off: it needs a partition
whose own run passes, on the views and GDS that it is built with.

``make flat-timing`` on this pair (the fourth engine's and this top's
sign-off runs) passes for the first time (``runs/flat_timing.rst``).

After this run, the top's route, final and ECO stages were moved onto the
shared procedures of ``flow/common/eco.tcl`` (the same commands); the
database above came from ``flow/top/8_eco.tcl`` of ``f5cf7e6``, and the
refactored scripts have not yet run.

Seventh pass: the top on the fifth engine (flow at ``76ebc33``)
----------------------------------------------------------------

Built by make in a build folder of its own, from floorplan to the final
stage::

    make top-eco BUILD=<folder> ENGINE_IMPL_VIEWS=<copy of the fifth engine's views>

on the fifth engine's routed views from before its slew ECO (the same
views as its sign-off of ``f5cf7e6``), so that the top could start while
the engine's ECO ran. The engine's views after the ECO differ from these
by at most 0.61 ps (SS) and 0.49 ps (FF) in any arc value; the LEF is the
same byte for byte. Synthesis was reused (its stamp matched). The stages
to global route ran on 7 threads, the rest on 12. This is the first top
whose every stage times the partitions' bus pins (``f5cf7e6``). Figures
from the stages' own reports, at the flow's 943 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (SS / FF)
     - Note
   * - Placement
     - -8.2 ps, TNS -15.8 ps
     - -8.1 ps
     - 33,981 cells, 49.8%; 25 min from floorplan
   * - Clock tree with repair
     - -39.7 ps, TNS -84.1 ps (fifth top -51.5 ps)
     - +11.7 / +3.0 ps
     - 39,904 cells, 7.2% SLVT; 34 min
   * - Global route with repair
     - -29.6 ps, TNS -521.0 ps (fifth top -17.9 ps); -158.4 ps before
       its repair
     - +24.3 / +14.7 ps
     - 43,112 cells, 50.4%; 63 min
   * - Detailed route
     -
     -
     - 0 markers, 82 min (beside the engine's sign-off run)
   * - Final stage (fill, extraction)
     - -26.2 ps, TNS -246.1 ps
     - -3.4 / -10.7 ps
     - 12 min
   * - ECO stage
     -
     -
     - stopped by the router, see below

The final stage's worst setup path is ``u_unload.read_bank[1]_reg`` to
``unload_tdata[186]_reg`` (the same path as in the sixth pass), its worst
hold ``g_engine[1].u_route.fill_valid_reg`` to ``fill_data[172]_reg``
(-10.7 ps at FF), with ``u_scatter.write_pointer[4]_reg`` to
``g_engine[1].u_route.res_row[0]_reg`` at -8.7 ps.

The ECO stage repaired 13 slew misses (10 buffers in 11 nets, 3 resized)
and 158 hold endpoints (156 delay cells): 166 cells added and 3 resized,
0.39% of 43,112, none moved by legalization, 338 nets ripped up. The
detailed router swept the whole top: 706 violations after its first pass
and 240 after its second, 22 minutes each, then stopped 17 seconds into
its third with::

    [ERROR DRT-1231] Pin u_scatter.buffer\[867\]_reg/SI does not have access point

on a net that the stage had not ripped up, 55 minutes into the route. The
stage wrote nothing. Since ``f577538`` the stage rips up such a net and
routes again (up to four times); that has not yet run. The seventh top
therefore has no final ECO database, GDS or sign-off run, and its flat
timing was not run. The top's sign-off on record stays the sixth pass's.

Own checks run in this pass, each on the database named:

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - Scan shift (``scripts/scan_shift.sh``, ``SCAN_STAGE=8_eco``)
     - engine after its slew ECO
     - 8 chains (6,515 flops) flushed and shifted: pass
   * - Scan shift (``SCAN_STAGE=7_final``)
     - seventh top's final stage
     - 9 chains (6,707 flops) and 32 through the partitions: pass
   * - ``scripts/check_floorplan.tcl``
     - engine after its slew ECO; seventh top's final stage
     - engine 55.4%, aspect 0.507, pins on the south edge; top 4
       partitions, widest channel 6.0 um: pass
   * - ``scripts/check_slvt.tcl``
     - the same two
     - engine 7.6% of 37,306 cells, top 7.3% of 43,085: pass

Seventh pass: ECO stage, GDS and sign-off (flow at ``d97541b``)
----------------------------------------------------------------

The ECO stage's retry of ``f577538`` never ran: rerun by make at 8
threads, the stage met the same DRT-1231 on
``u_scatter.buffer[867]_reg/SI`` at the same point (third pass, after 706
and 240 violations), and the error ended the process instead of reaching
the script's ``catch``. Since ``d97541b`` the stage rips up, beside the
nets of the changed cells, the signal nets of every cell that abuts a
changed cell (the router picks access points for runs of abutting cells
together, so a new neighbour can move them away from the old wires; this
is the reason as far as the router's documentation and the stage's logs
go, not a proven cause), and the net of each pin in a committed list of
pins that the router has named. Clock nets keep their wires. Tried on the
seventh top's final database first (21 neighbours of 20 cells, 27 nets;
an unknown pin stops the proc).

``make top-eco`` (8 threads, 05:07 to 06:26 UTC, 4,669 s): the repair
was the same as before (13 slew misses: 10 buffers in 11 nets and 3
resized; 158 hold endpoints: 156 delay cells; 166 added and 3 resized,
0.39% of 43,112 cells), 338 nets ripped for the changed cells and 301
more for their 144 abutting cells and the named pin. The detailed router
swept the whole top four times: 1,350 violations, then 273, 249 and 0,
60 minutes in all, with no DRT-1231. The stage reads -25.7 ps setup at
the flow's 943 ps (``u_unload.read_bank[1]_reg`` to
``unload_tdata[186]_reg``), hold +14.0 ps (SS) and +10.6 ps (FF,
``u_unload.skid[438]_reg/SI``), 43,278 cells, SLVT 7.2%, 0 markers.

The GDS was streamed by make with the engine's second-round ECO GDS at
06:39 and again, after the engine's threshold swap, with its ``9_swap``
GDS and views at 07:37 (``ENGINE_GDS``, ``ENGINE_VIEWS``; 39 seconds,
no stage reran). The hand-off views (``make top-views``, one thread)
were written from the ECO database by 07:22.

A first sign-off run on the second-round engine (07:10 UTC, from a
checkout at ``d97541b``) was stopped after 26 minutes, when 14 checks
(``lock`` to ``grid``, among them ``gatesim``, ``lvs`` and ``mutants``)
had passed and none had failed, once the engine's threshold swap had passed its
own sign-off, so that the top's run would read the engine's final GDS
and views.

``signoff run signoff/sce_top.toml -j 14 --record`` on the top streamed
with the swapped engine (07:38 to 08:27 UTC, 49 minutes): ``SIGNOFF FAIL
sce_top: 27 passed; failed: slack; open: ir``. Hold failed at FF in both
modes, -27.9 ps from ``engine_fill_tag[30]_reg/QN`` to
``g_engine[3].u_engine/fill_tag[0]``, 119 of 14,923 endpoints, all at
partition inputs; setup was +11.4 ps. The cause was the engine's views,
not the top: the swap's first views were timed on the placement estimate
(``runs/sce_engine_signoff.rst``), with input hold arcs 35 to 38 ps above
the ones the top was built and repaired on. Everything else in that run
passed on the same top GDS, among it ``levels`` (the engine's own run
says PASS on the same GDS), ``drc`` (396 of 1,980 windows drawn; 207,905
markers in the 17 rules that stock blocks also break, not judged),
``lvs``, ``routing``, ``gatesim`` (18 of 18), ``clocks``, ``electrical``
and ``power`` (220.85 mW, estimate); ``ir`` stayed open on its ``tool:``
row (4.21% and 4.65%, the same as before). The views were remade with
extraction (``e9837cd``) and the whole run started again.

The same run again on the remade views (flow at ``e9837cd``, ``-j 14``,
``--record``, 08:28 to 09:32 UTC):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +11.4 ps at 980.4 ps (SS, ``load_tvalid`` to
       ``load_tready_reg/D``), hold +14.6 ps (SS,
       ``g_engine[1].u_engine/res_data[61]`` to
       ``g_engine[1].u_route.res_data[61]_reg/D``) and +11.2 ps (FF,
       ``scan_in[34]`` to ``u_unload.skid[438]_reg/SI``), both modes: pass
   * - ``electrical``
     - worst data slew 288.5 ps at SS (``_32625_/A``), worst
       capacitance 20.0 fF of 23.0: pass
   * - ``clocks``
     - clock slew 44.7 ps at TT, skew 121.0 ps, port skew 41.4 ps: pass
   * - ``levels``
     - the engine's own run (``9_swap``) says PASS on the same GDS: pass
   * - ``drc`` (396 of 1,980 windows drawn), ``lvs``, ``routing``
       (0 markers), ``gatesim`` (18 of 18), ``power`` (220.84 mW,
       estimate), ``macros``, ``mutants``, ``equiv`` and the rest
     - pass
   * - ``ir``
     - 4.21% (VDD) and 4.65% (VSS) at the node where
       ``g_engine[3].u_engine``'s power is injected: open on its
       ``tool:`` row; the own estimate stands in

Verdict: ``SIGNOFF OPEN sce_top (not signed off): 28 passed; open: ir``.
43,278 placed cells at the top, 131,463 in all levels by the run's count.
Paths through the SRAMs and the partitions' Liberty views, and the power,
are estimates.

The make signoff run's top, its ECO stage run again (build_s12, 2026-12-26)
---------------------------------------------------------------------------

``signoff run signoff/sce_top.toml -j 8 --record`` on the top whose ECO
stage ran again at ``7492662`` (04:31 to 05:49 UTC, DRC most of it):
``SIGNOFF OPEN sce_top (not signed off): 28 passed; open: ir``. Setup
+16.2 ps at 980.4 ps (SS), hold +4.9 ps (shift, FF), +9.7 ps (func, FF),
+17.5 ps (SS); clock slew 51.9 ps at TT, skew 88.4 ps, latency 547.9 ps,
port skew 43.5 ps; DRC, LVS, 0 router markers, gate simulation 20 of 20;
power 220.76 mW (estimate); ``ir`` 4.22% (VDD) and 4.66% (VSS) on its
``tool:`` row. 43,653 placed cells at the top, 132,478 in all levels.

``make top-eco-signoff TOP_ECO_ROUND=2 SIGNOFF_FLAGS=--record`` on the
top's round 2 (7 jobs, 06:52 to 08:11): ``SIGNOFF OPEN sce_top_eco (not
signed off): 29 passed; open: ir``. Setup +12.1 ps at 943.4 ps, hold
+5.8 ps (shift, FF), 0.069% of the cells touched (28 resized, 2 moved),
equivalence and frozen checks, DRC, LVS and 0 markers pass; power
225.18 mW (estimate), ``ir`` 4.30% and 4.75% on its ``tool:`` row
(``runs/eco_rounds.rst``).

Sign-off on ``build_s17``
-------------------------

The top of the mended RTL (``d0e728e``) from the run of 2026-12-27
(``build_s17``, ``runs/make_signoff.rst``), its ECO stage routed from the
guides in its third session. ``signoff run signoff/sce_top.toml -j 8
--record`` (11:53 to 12:55 UTC): ``SIGNOFF OPEN sce_top`` (not signed
off), 28 passed, open: ``ir`` (the ``tool:`` row, 4.2151% on VDD and
4.6571% on VSS at the one node of ``g_engine[3].u_engine``); not
applicable: frozen, antenna, rebuilt, faults, record.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +13.8 ps at 980.4 ps (SS), hold +4.7 ps; 31,080 endpoints;
       timed on the partition's Liberty views (estimate)
   * - ``equiv``, ``rtl``
     - 6 of 6 each, with only ``scan_en`` held at 0: the reset
       synchronizers' ``test_mode`` bypass is compared
   * - ``routing``, ``drc``, ``lvs``
     - pass; the deck on 396 of the die's 1,980 windows (208,030 markers
       in the 17 rules that stock blocks break too, not judged)
   * - ``power``
     - 220.94 mW (estimate: typical-only SRAM views; each engine at its
       own run's 38.65 mW)
   * - ``gatesim``, ``bench``, ``coverage``, ``crossings``
     - 24 of 24, 16 of 16, 3 of 3, 6 of 6
   * - ``levels``
     - 132,495 cells on all levels, 44,434 placed in the top
   * - clock
     - slew 49.1 ps at TT, latency 539.4 ps, skew 123.4 ps

The top's scan shift through its chains, floorplan check and SLVT share
(3.9%) passed on ``8_eco.odb`` (``scripts/scan_shift.sh``,
``scripts/check_floorplan.tcl``, ``scripts/check_slvt.tcl``).

Both top runs on ``build_s17``, after the 1.06 GHz round 2
----------------------------------------------------------

At ``9f3a1d3``, with every GDS streamed again without dates and both
engine runs repeated on them (``runs/sce_engine_signoff.rst``), ``make
top-signoff`` and ``make top-eco-signoff``, each with ``NUM_THREADS=7
SIGNOFF_FLAGS=--record``, ran side by side (16:29 to 17:17 UTC).

.. list-table::
   :header-rows: 1

   * - Check
     - ``sce_top`` (1.02 GHz base, ``8_eco``)
     - ``sce_top_eco`` (1.06 GHz, round 2)
   * - verdict
     - ``SIGNOFF OPEN``, 28 passed, open: ``ir``
     - ``SIGNOFF OPEN``, 29 passed, open: ``ir``
   * - ``slack`` (estimates on the partition's Liberty view)
     - setup +13.8 ps at 980.4 ps (``unload_tready`` to
       ``u_unload.u_front_gate.u_icg/ENA``), hold +4.7 ps (shift, FF)
     - setup +13.8 ps at 943.4 ps
       (``g_bank[0].u_port.map_addr[1]_reg`` to the write data of
       ``g_bank[5]``'s SRAM), hold +4.7 ps (shift, FF)
   * - ``equiv``, ``rtl``
     - 6 of 6 each, only ``scan_en`` held
     - 6 of 6 each, only ``scan_en`` held
   * - ``frozen``, ECO cells
     - not applicable
     - 6 of 6; 5 cells resized (round 1's swaps), 3 nets rerouted, 0.011%
   * - ``ir`` (``tool:`` row)
     - 4.2151% (29.5 mV, VDD), 4.6571% (32.6 mV, VSS)
     - 4.3026% (30.1 mV), 4.7537% (33.3 mV)
   * - ``power``
     - 220.94 mW
     - 225.38 mW
   * - ``gatesim``, ``bench``, ``coverage``, ``crossings``
     - 24 of 24, 16 of 16, 3 of 3, 6 of 6
     - the same
   * - ``drc``, ``lvs``, ``routing``
     - pass (396 of 1,980 windows)
     - pass (396 of 1,980 windows)

The worst IR node of both lies at (381.1, 134.4) um on
``g_engine[3].u_engine``, where the analysis puts the partition's current.
An earlier 1.06 GHz run of the same database (15:09 to 15:56 UTC) failed
its ``levels`` check, since a new checkout had streamed the engine's ECO
GDS again with new dates, and counted the partitions at their Liberty
view's power (67.56 mW in all); its IR check read 1.31% and 1.39% at that
power and passed. A base run started at 15:55 with the IR rows taken out
of ``signoff/pending`` was stopped after 10 minutes once that cause was
seen, and the rows were kept.

Own checks on the same databases: flat timing passes at both periods
(setup +16.5 and +5.5 ps at SS, hold +11.1 ps at SS and +4.5 ps at FF,
partition outputs +19.0 and +19.1 ps), the IR estimate reads 8.8 and
9.6 mV on the base and 9.0 and 9.8 mV on the ECO database (estimates),
and every scan chain of the ECO netlists shifts (41 in the top, 8 in the
engine).
