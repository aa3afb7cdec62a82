make signoff: stage times
=========================

``make signoff`` (``scripts/signoff.sh``) builds both levels to GDS and
views, runs ``signoff run`` on each, and then the own checks on the final
databases. It has not yet run in one piece from a clean checkout. Up to
``c798675`` (2026-12-23) its steps ran one at a time from the same committed
scripts, on a build folder that still held the synthesized netlists, with
the top's stages running beside the engine's. The times below are those
runs' own.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - Engine synthesis to placement (``2_floorplan`` to ``4_place``)
     - 8
     - about 9 min
   * - Engine clock tree, global route with repair
     - 8
     - 5 min 33 s, 11 min 27 s
   * - Engine detailed route
     - 8
     - 2 h 46 min (9,970 s)
   * - Engine fill, extraction, GDS and three views
     - 8
     - about 6 min
   * - Engine ``signoff run``
     - 6
     - 33 min
   * - Top floorplan to placement
     - 6
     - about 18 min
   * - Top clock tree, global route with repair
     - 6
     - 14 min 53 s, 25 min 45 s
   * - Top detailed route
     - 6
     - 2 h 10 min (7,812 s)
   * - Top fill, extraction and GDS
     - 10
     - 8 min 51 s
   * - Top views (five sessions)
     - 3
     - about 9 min
   * - Top ``signoff run``
     - 10
     - over 68 min; the DRC deck had not finished at ``c798675``
   * - Scan shift on the final netlists, engine and top
     - 2
     - 37 s and 35 s of simulation
   * - Floorplan and SLVT checks on both final databases
     - 1
     - under a minute each

On 15 cores with the two levels side by side, the critical path from
synthesis to both sign-off runs is about six hours, most of it in the two
detailed routes.

Schedule with the top on the engine's early views
-------------------------------------------------

Since ``f51915a`` the top is built on the engine's views from its global
route (``make engine-early-views``), and ``scripts/signoff.sh`` runs the
engine's detailed route, final stages and ``signoff run`` in the background
while the top is built to its final database on those views (6 threads);
the top's GDS, hand-off views and ``signoff run`` follow once both are done.
From the stage times above, the critical path becomes the engine to global
route (about 35 minutes), then the longer of the engine's detailed route
with its finishing and sign-off (about 4 hours) and the top to its final
database (about 3 hours), then the top's GDS, views and sign-off (over an
hour). This schedule has not yet run in one piece. In the runs recorded at
``2031fff`` (2026-12-24) the engine's fourth detailed route ended with 2
markers after 3 h 12 min, and the top's tree was reworked at the tree stage
instead.


Fourth pass (flow at ``060e84e``)
---------------------------------

Not run in one piece either: the steps ran by make on the build folder of the
runs recorded at ``2031fff``, which held both levels to global route, with
the engine's and the top's stages side by side. The stages' own times:

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - Top clock tree, global route with repair
     - 6
     - 37 min, 70 min
   * - Top detailed route
     - 7
     - 1 h 48 min (beside the engine's detailed route on 8)
   * - Top final stage (fill, extraction) and GDS
     - 7
     - 11 min, 1 min
   * - Engine detailed route
     - 8
     - 3 h 12 min in the run recorded at ``2031fff``; run again here beside
       the top's, it matched that run's marker count pass for pass for 28
       passes and was stopped at 3 h 28 min, about a quarter slower
   * - Engine route, final, ECO stages, GDS and three views
     - 8
     - 9 min
   * - Engine ``signoff run``
     - 8
     - 26 min
   * - Top ``signoff run``
     - 7
     - 1 h 22 min, 82 min of it in the DRC deck


Fifth pass (flow at ``2c2b547``)
--------------------------------

Since ``2c2b547`` the top is built on the engine's final views, so
``scripts/signoff.sh`` runs the engine to its GDS and views first, then the
top beside the engine's sign-off run, then the top's sign-off and the own
checks. Not run in one piece: the engine on record is the fourth one (its
detailed route 3 h 12 min on 8 threads in the run recorded at ``2031fff``;
its ECO stage, GDS and views re-made here by ``make engine`` in 4 minutes).
Times of the steps run at ``2c2b547`` (2026-12-24):

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - Engine ECO stage, GDS, three views (``make engine``)
     - 8
     - about 4 min
   * - Engine ``signoff run``
     - 3
     - 63 min
   * - Top synthesis to placement
     - 12
     - 20 min
   * - Top tree stage, global route with repair
     - 12
     - 33 min, 60 min
   * - Top detailed route (0 markers)
     - 12
     - 52 min
   * - Top final stage, GDS, five views
     - 12
     - 9 min, 1 min, 8 min
   * - Top ``signoff run``
     - 12
     - 1 h 17 min, 77 minutes of it in the DRC deck
   * - Flat timing, four sessions
     - 4
     - 14 min
   * - Scan shift on both final netlists, four-state run, floorplan and
       SLVT checks
     - 1
     - about 5 min

From clean, the serial order costs about 3 h 45 min for the engine (synthesis
to views, most of it the detailed route), 3 h 6 min for the top on 12
threads and over an hour for the top's sign-off: about 8 hours. The
engine's detailed route is the step to shorten.


Sixth pass (flow at ``f5cf7e6`` and ``6149fdc``)
------------------------------------------------

Not run in one piece either. The fifth engine was routed in a build folder
of its own from its global-route database of ``84e98c4``, beside the top's
new ECO stage on the fifth top in the main build folder. Times of the steps
run at ``f5cf7e6`` and ``6149fdc`` (2026-12-24):

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - Engine detailed route (0 markers, 8 passes)
     - 8
     - 2 h 18 min
   * - Engine route, final, ECO stages, GDS and three views
     - 8
     - about 9 min
   * - Engine ``signoff run``
     - 5
     - 45 min (beside the top's sign-off)
   * - Top ECO stage (1 h 24 min of it in the detailed router)
     - 6
     - 1 h 46 min
   * - Top GDS and five views
     - 6
     - about 17 min
   * - Top ``signoff run``
     - 6
     - 2 h 8 min (beside the engine's sign-off, its ECO trial and CI)
   * - Engine ECO stage with the new slew repair
     - 8
     - stopped after 55 min in its third router pass

The engine's detailed route took 2 h 18 min against 3 h 12 min in the
fourth run, because it ended clean after 8 passes instead of running all
of them against 2 markers. From clean, the serial order is now about
3 h for the engine, the top's 3 h on 12 threads, the top's ECO stage (its
router reroutes the whole top, 1 h 46 min on 6 threads) and over an hour
for the top's sign-off, about 9 hours in all.


Seventh pass (flow at ``9fe75f1`` and ``76ebc33``)
--------------------------------------------------

Not run in one piece. The engine's build folder of the sixth pass (fifth
run) and the top's synthesis were reused; the top started on the engine's
views from before its slew ECO, beside that ECO. Times of the steps run at
``9fe75f1`` and ``76ebc33``:

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - Engine ECO stage with slew repair (nearly all in the detailed
       router: 9 passes, 0 markers)
     - 8
     - 2 h 24 min
   * - Engine three views
     - 8
     - about 5 min
   * - Engine ``signoff run``
     - 6
     - 41 min (beside the top's detailed route)
   * - Top floorplan to placement
     - 7
     - 25 min (beside the engine's ECO)
   * - Top clock tree with repair
     - 7
     - 34 min
   * - Top global route with repair
     - 7
     - 63 min
   * - Top detailed route (0 markers)
     - 12
     - 1 h 22 min (beside the engine's sign-off)
   * - Top final stage (fill, extraction)
     - 12
     - 12 min
   * - Top ECO stage
     - 12
     - stopped by the router (DRT-1231) after 55 min of routing
   * - ``make ci`` on a clean clone
     - 2 to 8 by step
     - 22 min 19 s (beside the top's ECO)

With both ECO stages, a run from clean is, in series: the engine to its
final stage (about 3 h), its ECO stage (2 h 24 min here), the top from
floorplan (about 3 h 15 min), the top's ECO stage (1 h 46 min in the
sixth pass, its router sweeping the whole top) and the top's sign-off
(over 1 h, 2 h 8 min on 6 threads in the sixth pass). Starting the top on
the engine's final-stage views, as here, takes the engine's ECO off the
critical path, which is then about 9 to 10 hours on 15 cores.

Seventh pass, finished (flow at ``0a6bb02`` to ``0d8c9ad``)
-----------------------------------------------------------

Not run in one piece. Each row is a make or ``signoff run`` call on the
build folders of the seventh pass (flow at ``9fe75f1`` and ``76ebc33``),
with the thread or job count named; runs beside each other shared the 15
cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads or jobs
     - Time
   * - Engine ECO stage, second slew round at SS (23 router passes,
       0 markers)
     - 6
     - 2 h 47 min (beside the top's ECO stage)
   * - Engine GDS and three views
     - 6
     - about 5 min
   * - Engine ``signoff run`` on the second round (OPEN, 3 slew pins)
     - 6
     - 31 min
   * - Engine threshold-swap stage ``9_swap``, GDS and views
     - 4
     - 3 min for the stage, about 8 min in all
   * - Engine views remade from ``9_swap`` with extraction (``e9837cd``)
     - 2
     - 7 min (beside the top's sign-off)
   * - Engine ``signoff run`` on ``9_swap`` (PASS)
     - 6
     - 27 min (beside a top sign-off run that was stopped)
   * - Top ECO stage, first try (DRT-1231 ended it)
     - 8
     - 56 min
   * - Top ECO stage with the neighbours ripped (0 markers)
     - 8
     - 1 h 18 min
   * - Top GDS with the engine's GDS
     - 1
     - 39 s
   * - Top hand-off views
     - 1
     - 12 min (beside the stopped top sign-off run)
   * - ``make ci`` on a clean clone of ``d97541b``
     - 2 to 8 by step
     - 20 min 31 s

The engine's threshold swap adds a few minutes after its ECO stage and
needs no routing. With both ECO stages the critical path from clean stays
about 9 to 10 hours on 15 cores.

Schedule since ``30f4924``
--------------------------

``scripts/signoff.sh`` now runs:

1. the engine to its global-route stage and its early views (from that
   stage, on placement parasitics), beside the top's synthesis;
2. the engine's detailed route, final stage, ECO stage, threshold swap and
   final views (8 threads), beside the top on the early views from its
   floorplan to its final stage (7 threads);
3. the top's ECO stage on the engine's final views, its GDS and hand-off
   views (10 threads), beside the engine's ``signoff run`` (4 jobs);
4. the top's ``signoff run`` (14 jobs);
5. flat timing, the IR estimate and the four-state run side by side with
   the scan shift, floorplan and SLVT checks.

It has not yet run. With the stage times measured so far (each from a run
named above), its critical path is the engine to global route (about
55 minutes), the top from floorplan to its final stage (about 25, 34, 63,
78 to 120 and 12 minutes on 7 threads beside the engine), the top's ECO
stage (about 80 minutes while it reroutes the whole top), its GDS and views
(15 minutes), its sign-off run (about 64 minutes) and the own checks (about
15 minutes): about 7 to 8 hours. What holds it over six hours is routing:
the engine's detailed route (2 h 18 min on 8 threads) keeps the top's ECO
stage waiting only if it runs longer than the top, but the top's own
detailed route and its ECO stage, which reroutes the whole top, come to
about 2 h 40 min on the critical path, and the top's sign-off run adds an
hour that no schedule overlaps.

Run from an empty build folder (flow at ``69fe9c7``, 2026-12-25)
-----------------------------------------------------------------

``make signoff`` was started at 16:03 UTC in a clean worktree of
``69fe9c7`` whose build folder was empty (``build_s12``). Three flow fixes
were put into that worktree before their stages ran, and are committed as
``0cf37cb`` and ``a5fa76a``: the engine's global route repairs slew once
more after its last incremental route, the engine's ECO stage keeps the
routed wires when its repair changes nothing, and the top's global route
holds the clock drivers from the timing repairs only. The last one came
after the top's global-route stage had stopped at 18:00 with RSZ-3006
(repair_design would have buffered the enable of a clock gate that the
stage held with the do-not-touch flag); the stage was started again at
18:45 by hand, and the rest of the schedule was run step by step.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Start and end (UTC)
     - Time
   * - Engine synthesis to placement
     - 8
     - 16:03 to 16:11
     - 8 min 30 s
   * - Engine tree stage
     - 8
     - 16:11 to 16:17
     - 5 min 8 s
   * - Engine global route with repair (three repairs and the new slew
       pass, 74 buffers in 47 nets)
     - 8 (mostly one)
     - 16:17 to 17:13
     - 55 min 54 s
   * - Engine early views (three sessions side by side)
     - 8
     - 17:13 to 17:14
     - 1 min 19 s
   * - Top synthesis
     - 2
     - 16:03
     - 23 s
   * - Top floorplan, power grid, global placement, placement
     - 7
     - 17:14 to 17:37
     - 23 min 18 s
   * - Top tree stage
     - 7
     - 17:37 to 17:56
     - 18 min 55 s
   * - Top global route, first try (stopped by RSZ-3006)
     - 7
     - 17:56 to 18:00
     - about 4 min
   * - Top global route, second try (finished, but at -163.0 ps: see
       below)
     - 7
     - 18:45 to 19:39
     - 54 min
   * - Engine detailed route (2 markers left, ``runs/sce_engine_route.rst``)
     - 8
     - 17:14 to 19:49
     - 2 h 35 min
   * - Engine final stage (fill, extraction)
     - 8
     - 19:49 to 19:53
     - 3 min 30 s
   * - Engine ECO stage, first try (stopped by the swap on an SLVT driver)
     - 8
     - 19:53 to 19:55
     - 2 min
   * - Top tree stage again, with the shift-hold guard
     - 7
     - 19:43 to 20:01
     - 18 min
   * - Engine ECO stage (14 clock drivers to SLVT, no cell added, the 2
       marker nets routed again with every other wire held, 0 markers)
     - 8
     - 20:25 to 20:32
     - 7 min 20 s
   * - Engine threshold swap, GDS and three views
     - 8
     - 20:32 to 20:35
     - 3 min
   * - Engine ``signoff run`` (``SIGNOFF PASS sce_engine``, 29 passed,
       setup +17.2 ps at 980.4 ps, hold +4.5 ps at FF)
     - 4
     - 20:39 to 21:20
     - 41 min
   * - Top global route, third try (-29.4 ps at 943 ps, TNS -141.1 ps,
       hold +12.1 ps at FF; 4,617 nets held from the shift-mode repairs)
     - 7
     - 20:01 to 20:47
     - 46 min
   * - Top detailed route
     - 7
     - from 20:47
     - stopped when the run was landed
   * - ``make ci`` on a clean clone of ``4db09ea`` (17 steps), beside the
       engine's ECO stage, sign-off and the top's global route
     - 2 to 8 by step
     - not recorded
     - 20 min 7 s

The top's second global route ended at -163.0 ps (TNS -29,794 ps) at
943 ps, after its setup repair had reached -32.0 ps. The worst path,
``unload_tready`` to ``u_unload.u_front_gate.u_icg/ENA``, had a 128 ps
delay cell (``hold22279``) on the port net, one of the 8 cells that the
shift-mode hold repair inserted last (names ``hold22279`` to
``hold22286``): shift mode times that net against the 10 ns shift clock
and sees no setup cost. The shift-mode repairs now leave the nets of
function paths under the setup margin alone (``765905e``, 4,590 nets on
that database), and the top was started again from its tree stage; its
detailed route was stopped when the run was landed.

The engine's ECO stage needed three changes in this run (``71f94cd``,
``4db09ea``): the swap now skips a slow net whose driver is already SLVT
(it had stopped the stage at ``net6148``, 300.3 ps behind an SLVT
BUFx5), and the slew repair, which judges the routed nets on its own
estimate and found 2 violations where the extracted worst was 300.3 ps,
runs only when the extracted wires have a pin within 3% of the limit. The
stage then changed no cell, routed the route's 2 marker nets again with
every other wire held, and ended with 0 markers in 7 min 20 s, where a
full reroute of the engine took 2 h 24 min to 2 h 47 min in the runs
before.

The same run taken to its end (flow at ``61e8a0e`` to ``ab8018e``, 2026-12-25 and 26)
----------------------------------------------------------------------------------------

The build folder ``build_s12`` survived, and the run was taken on from the
top's global route by make and by a script that runs the rest of
``scripts/signoff.sh`` step by step. Every stage before the top's detailed
route was up to date by its inputs' hashes, except the engine's detailed
route, whose script had since gained the 16-pass limit (``71f94cd``): it
was held with ``make -o build/sce_engine/6_route.stamp``, so the engine on
record is the one routed with the earlier script (56 passes, above). The top's
ECO stage was stopped once after 4 minutes, when its first try showed that
it would leave setup at -52.8 ps (see below), and started again with the
setup swaps of ``67c0f27``.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads or jobs
     - Start and end (UTC)
     - Time
   * - Engine 1.06 GHz round 1 (9 cells swapped), GDS and ECO views
     - 4
     - 21:42 to 21:51
     - 6 min 19 s for the round, 9 min in all
   * - Engine hand-off netlist and SDC by mode, base and ECO
     - 2
     - 22:25 to 22:30
     - about 5 min
   * - Engine ECO ``signoff run`` (first, FAIL on its power workload's
       period and the missing record row; fixed in ``eda5475``)
     - 4
     - 21:53 to 22:34
     - 41 min
   * - Engine ECO ``signoff run --record`` (``SIGNOFF PASS sce_engine_eco``)
     - 4
     - 22:41 to 23:18
     - 37 min
   * - Top detailed route (10,968, 1,613, 952, 7, 0 markers)
     - 7
     - 21:41 to 23:06
     - 1 h 25 min
   * - Top final stage (fill, extraction)
     - 7
     - 23:06 to 23:16
     - 8 min 8 s
   * - Top ECO stage (42 setup swaps, 10 slew buffers, 182 hold buffers,
       full reroute: 1,341, 272, 260, 3, 0 markers)
     - 14
     - 23:24 to 00:10
     - 45 min 15 s
   * - Top GDS and five view sessions
     - 14
     - 00:10 to 00:20
     - about 10 min
   * - Top scan shift, floorplan and SLVT checks
     - 1
     - 00:20 to 00:26
     - 6 min
   * - Top 1.06 GHz round 1 (14 cells swapped) on the engine's ECO views
     - 4
     - from 00:20
     - 9 min 12 s for the round
   * - Top ``signoff run --record``
     - 8
     - 00:20 to 01:38
     - 1 h 18 min (``SIGNOFF OPEN sce_top``, 28 passed, open only ``ir`` on
       its ``tool:`` row)
   * - Top 1.06 GHz round's GDS and five view sessions
     - 4
     - to 00:41
     - about 12 min
   * - Top ECO ``signoff run --record``
     - 6
     - 00:41 to 02:14
     - 1 h 33 min (``SIGNOFF FAIL sce_top_eco``: setup -2.3 ps at one
       endpoint, and ``ir``)
   * - Flat timing over both levels (FAIL, hold at 8 partition outputs,
       ``runs/flat_timing.rst``)
     - 4
     - 01:38 to 01:49
     - 10 min 45 s
   * - IR estimate of the top (PASS, 1.11% and 1.37%)
     - 3
     - 01:38 to 01:47
     - 9 min 3 s
   * - Top ECO database: scan shift, floorplan, SLVT (4.4%) checks (PASS)
     - 1
     - 02:14 to 02:18
     - 3 min 47 s
   * - Flat timing at 943.4 ps over the ECO sign-off runs (FAIL: setup
       -2.4 ps at the top's port path above, hold as on the base)
     - 4
     - 02:18 to 02:29
     - 10 min 40 s
   * - IR estimate of the top's ECO database (PASS, 1.14% and 1.40%)
     - 3
     - 02:18 to 02:27
     - about 9 min
   * - Hand-off sets, base and ECO (``make handoff-sets``)
     - 1
     - 02:28 to 02:29
     - 20 s
   * - ``make ci`` on a clean clone of ``ab8018e`` (17 of 17 passed), at
       low priority beside both top sign-off runs
     - 2 to 8 by step
     - 00:33 to 01:12
     - 38 min 24 s
   * - ``make ci`` on a clean clone of ``511d796`` (17 of 17 passed)
     - 2 to 8 by step
     - 02:32 to 02:48
     - 15 min 50 s

Verdicts of the run: ``SIGNOFF PASS sce_engine`` (base, 980.4 ps),
``SIGNOFF PASS sce_engine_eco`` (943.4 ps), ``SIGNOFF OPEN sce_top`` (base,
open only on its IR ``tool:`` row), and for the top's 1.06 GHz round
``SIGNOFF FAIL sce_top_eco`` (28 passed; setup -2.3 ps at one endpoint, and
the IR row, which then had no pending entry under that name).

The top's ECO stage first ran as committed before ``67c0f27``: it repaired
slew and hold only, and would have left setup at -52.8 ps at 943 ps, about
-16 ps at the sign-off period, since the top's setup fell from -29.4 ps at
global route to -52.8 ps on the routed wires (SRAM write data of banks 0,
1 and 6, ``fill_data`` and the unload skid registers) and no stage after
global route repairs setup. It was stopped after 4 minutes; since
``67c0f27`` it first gives the cells of failing setup paths a faster
flavour of the same footprint (42 cells here), then repairs hold (182
buffers) and slew (10 buffers) and reroutes the top in full, which ended
at +0.2 ps setup and +9.6 ps hold at 943 ps.

Six hours
~~~~~~~~~

With this run's stage times, a ``make signoff`` from an empty build folder
has this critical path: the engine to its early views 71 min, the top's
floorplan to placement 23 min, tree 19 min, global route 46 min, detailed
route 85 min, final stage 8 min, ECO stage 45 min, GDS and views 10 min
(5 h 7 min so far), then the longer of the top's sign-off (78 min) and its
1.06 GHz round, views and sign-off (21, 12 and 93 minutes here, beside
the base's sign-off), then flat timing at 943.4 ps (about 11 min) and the
hand-off sets: about 6 h 40 min without the round, 7 h 25 min with it. The engine's path beside it (detailed route 2 h 35 min,
its stages, sign-off and round) ends well before the top's ECO stage.
The two global-route failures of this run (RSZ-3006, then the shift-mode
hold cell on the ``unload_tready`` port net) are fixed and not counted.
What holds the run over six hours is the top: its detailed route and its
ECO stage's full reroute (2 h 10 min together) and its two sign-off runs,
each over an hour, most of it in the DRC deck.

The top's ECO stage and what follows it, again (build_s12, 2026-12-26)
----------------------------------------------------------------------

Flat timing of the run failed hold at 8 partition outputs, and the top's
1.06 GHz round 1 missed one port path, so the top's ECO stage ran again on
the same build folder with the hold margin at partition outputs
(``7492662``), followed by the top's sign-off, its rounds (round 1 with the
11 ps target of ``0c65b0f``, then round 2, the top's last round since
``9babade``), their sign-off and the own checks. The engine, its round and
their sign-off runs stand as before. Every stage before the top's ECO stage
was held as built with ``make -o`` on the stamps of the engine's route and
the top's tree and global route (their inputs changed only by the mending
loop of ``flow/top/hold.tcl`` that the ports and the partition outputs now
share). The steps ran by the make targets of ``scripts/signoff.sh``, by hand.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads or jobs
     - Start and end (UTC)
     - Time
   * - Top ECO stage (42 setup swaps, 10 slew buffers, 181 hold buffers,
       142 delay cells at partition outputs; 334 cells added, 0.77%; full
       reroute: 1,838, 322, 294, 3, 0 markers)
     - 14
     - 03:31 to 04:22
     - 50 min 38 s
   * - Top GDS and five view sessions
     - 14
     - 04:23 to 04:31
     - 8 min 32 s
   * - Top scan shift, floorplan and SLVT (4.3%) checks (PASS)
     - 1
     - 04:31 to 04:35
     - 4 min
   * - Top ``signoff run --record`` (``SIGNOFF OPEN sce_top``, 28 passed,
       open only ``ir`` on its ``tool:`` row)
     - 8
     - 04:31 to 05:49
     - 1 h 18 min (DRC 77 min of it)
   * - Top 1.06 GHz round 1 (26 cells swapped)
     - 4
     - 04:31 to 04:39
     - 7 min 31 s
   * - Top 1.06 GHz round 2 (2 cells resized; full reroute: 145, 127,
       127, 3, 0 markers), GDS and five view sessions
     - 6
     - 04:41 to 06:20
     - 1 h 39 min (round 2 alone 1 h 27 min)
   * - Flat timing over both levels at 980.4 ps (PASS)
     - 4
     - 05:49 to 06:01
     - 11 min 56 s
   * - IR estimate of the top (PASS, 1.11% and 1.37%)
     - 3
     - 05:49 to 06:01
     - 11 min 14 s
   * - Top ECO database (round 2): scan shift, floorplan, SLVT (4.4%)
       checks (PASS)
     - 1
     - 06:20 to 06:24
     - 4 min 1 s
   * - Top ECO ``signoff run --record``, first run (stopped after 31 min:
       its slack check failed only on the pending row of the setup miss,
       which round 2 had met; the row was removed in ``4e2b979``)
     - 6
     - 06:21 to 06:52
     - 31 min
   * - Top ECO ``signoff run --record``
     - 7
     - 06:52 to 08:11
     - 1 h 19 min (``SIGNOFF OPEN sce_top_eco``, 29 passed, open only
       ``ir`` on its ``tool:`` row)
   * - IR estimate of the top's ECO database (PASS, 1.14% and 1.40%)
     - 3
     - 08:11 to 08:20
     - 9 min 5 s
   * - Flat timing over both levels at 943.4 ps (PASS)
     - 4
     - 08:11 to 08:21
     - 10 min 9 s
   * - Hand-off sets, base and ECO (``make handoff-sets``)
     - 1
     - 08:21
     - 14 s
   * - ``make ci`` on a clean clone of ``be78510`` (17 of 17 passed), at
       low priority beside the top's ECO sign-off and an engine route
     - 2 to 8 by step
     - 07:41 to 08:10
     - 28 min 24 s
   * - ``make ci`` on a clean clone of ``c5fc84c`` (17 of 17 passed)
     - 2 to 8 by step
     - 08:23 to 08:39
     - 15 min 56 s

Verdicts after these steps: ``SIGNOFF PASS sce_engine`` and ``SIGNOFF PASS
sce_engine_eco`` (as before), ``SIGNOFF OPEN sce_top`` and ``SIGNOFF OPEN
sce_top_eco``, each open only on its IR ``tool:`` row; flat timing passes
at 980.4 ps and at 943.4 ps; scan shift, floorplan, SLVT and IR-estimate
checks pass on the base and ECO databases of both levels.

Six hours, with these steps' times
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To the base's verdicts the critical path is as above, with the top's ECO
stage at 51 min: about 6 h 45 min. The top's 1.06 GHz branch now takes
round 1 (8 min), round 2 (1 h 27 min on 6 threads), GDS and views
(12 min) and its sign-off (1 h 19 min on 7 jobs) after the top's ECO
stage: 3 h 6 min, against the base's sign-off of 1 h 18 min beside it, so
``make signoff`` would end after about 8 h 30 min. Every detailed route
of the top sweeps the whole top, whether it routes the whole netlist (1 h
25 min), 334 new cells (the ECO stage, about 37 min of detailed route on
14 threads) or 2 resized cells (round 2, about 1 h 20 min on 6 threads);
each top sign-off run spends about an hour in the DRC deck.

The engine's detailed route with the 16-pass limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine on record was routed before ``71f94cd``, whose limit of 16
detailed-route passes the make signoff run did not use (56 passes, 2 h
35 min). The same stage with the limit ran on a copy of the run's engine
(``make build/sce_engine/6_route.odb`` in a separate worktree at
``be78510``, every earlier stage up to date by its hashes, 8 threads,
2026-12-26 06:06 to 08:04, beside the top's rounds, its ECO sign-off and
``make ci``): markers 11,953 after the first pass, 2,274, 1,760, 257, 92,
50, 33, and 2 from the 10th pass to the 16th; detailed route 1 h 53 min
23 s (10 h 14 min of CPU), the stage 1 h 57 min 54 s. The 2 markers are
left for the engine's ECO stage, which routes their nets again with every
other wire held (7 min 20 s on the run's engine). Not under one hour; the
first four passes alone took about an hour.

Run from an empty build folder on a new machine (``build_s15``, 2026-12-26 and 27)
-----------------------------------------------------------------------------------

The machine was replaced and ``/var/cache`` held no earlier build folder, so
this run started from an empty one (``build_s15``) at 21:20 UTC, at
``ef1ef0c`` for the engine (whose RTL and flow the APB mend did not touch)
and, for the top, at ``d0e728e`` with the mended RTL. The steps of
``scripts/signoff.sh`` ran by their make targets, in the same order and at
the same thread counts, side by side as below.

For about an hour and a half the top ran on early views from the engine's
tree stage (``355db4c``), which would have started it about an hour sooner.
Those views were compared with views from the global-route stage, written
once that stage had ended: the global route's hold repair put about 115 ps
on the engine's ``fill_data`` inputs, whose setup arcs at SS rose from about
-92 ps to +16 to +37 ps (``step_tile[3]`` +129.1 ps; the 158 input arcs
+41.7 ps on average at SS, +18.1 ps at FF; hold arcs -13.4 ps on average at
FF, -44.5 ps at most), while the clock tree paths moved by 1 to 3 ps.
``fill_data`` was among the top's setup-critical paths on ``build_s12``, so
the top was stopped in its global route at 23:08 and started again on the
global-route views (``621b27e`` reverts ``355db4c``). In that first try the
top's placement stage took 2,860 s, of which the RL repair took 164 s; a
stack sample at 46 min showed the power-grid check (``check_power_grid``,
sorting the grid's connections), which took 73 s and 111 s for VDD and VSS
in a session of its own on the same database. The second try's placement
stage took 329 s in all.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads or jobs
     - Start and end (UTC)
     - Time
   * - Engine synthesis to the tree stage
     - 8
     - 21:20 to 21:33
     - about 13 min
   * - Engine global route with repair
     - 8 (mostly one)
     - 21:33 to 23:03
     - 1 h 30 min (5,380 s; 56 min on ``build_s12``)
   * - Engine early views (three sessions)
     - 2 each
     - 23:08 to 23:09
     - 80 s
   * - Top synthesis
     - 2
     - 21:26
     - 19 s
   * - Top floorplan to placement, on the global-route views
     - 7
     - 23:09 to 23:25
     - 15 min 30 s
   * - Top tree stage
     - 7
     - 23:25 to 23:43
     - 17 min 52 s
   * - Top global route with repair (-41.2 ps at 943 ps, TNS -296.8 ps,
       hold +11.2 ps at FF)
     - 7
     - 23:43 to 00:27
     - 44 min
   * - Engine detailed route, 16-pass limit (8,969, 2,135, 1,638, 225, 92,
       50, 26, 16, 16, 9 markers, then 2 in the last five passes)
     - 8
     - 23:03 to 01:32
     - 2 h 23 min of detailed route (12 h 34 min of CPU), 2 h 29 min for
       the stage, beside the top
   * - Engine final stage, ECO stage (the 2 marker nets routed again with
       every other wire held, 0 markers), threshold swap, views, hand-off
     - 8
     - 01:32 to 01:47
     - about 15 min
   * - Top detailed route (7,402, 1,116, 710, 19, 1, 1, 0 markers)
     - 7
     - 00:31 to 02:16
     - 1 h 44 min for the stage, beside the engine
   * - Engine 1.06 GHz round 1, GDS, views and hand-off
     - 4
     - 01:47 to 01:58
     - 11 min
   * - ``make ci`` on a clean clone of ``87afdeb`` (17 of 17 passed), at
       nice 19 beside the runs
     - 2 to 8 by step
     - 23:34 to 23:52
     - 17 min 51 s
   * - Engine ``signoff run --record`` (``SIGNOFF FAIL sce_engine``, 26
       passed; routing and drc: one M3.S.6 violation)
     - 4
     - 01:47 to 02:29
     - 41 min
   * - Top final stage (-18.8 ps at 943 ps on the early views, FF hold
       -20.5 ps)
     - 7
     - 02:12 to 02:19
     - 7 min
   * - Top ECO stage on the engine's final views (455 cells added, 2
       resized, 1.04%; 229 hold cells on partition paths; full reroute)
     - 10
     - from 02:19
     - not ended when the run was landed
   * - Engine ECO stage with the marker nets' neighbours ripped (675 nets,
       7,560 markers after the first pass)
     - 4
     - 02:37 to 02:51
     - stopped

The engine's sign-off run failed on one violation of M3.S.6 (20 nm corner
to corner) between ``_21663_`` and ``net14278`` at (36.495, 74.573) um,
in routing and drc. Its detailed route had left 2 markers on ``_21663_``
beside ``g_slot[0].u_tile.u_ram``, as in the trial of the 16-pass limit,
and the engine's ECO stage routed that net again with every other wire
held: the router counted 0 violations, but it checks the rerouted net
against the held wires without their corner spacing. On ``build_s12`` the
same net, routed after 56 passes and held the same way, passed. Every
other check passed, with the figures of ``build_s12``'s engine (setup
+17.2 ps at 980.4 ps, hold +4.5 ps at FF, power 38.65 mW). A try that
ripped every signal net within 1 um of the marker nets' old shapes with
them (``e7c0ed7``, 675 nets) had 7,560 markers after the router's first
pass and was stopped and reverted (``a7d3799``). The engine's 1.06 GHz
sign-off run was stopped, since its base carries the violation.

Run from an empty build folder on a new machine (``build_s16``, 2026-12-27)
---------------------------------------------------------------------------

The machine was replaced again, with no earlier build folder, and about 1.6
times as fast as the one of ``build_s15``. The run started at 03:28 UTC at
``ba66313``; the engine's ECO stage ran again at ``a140370`` and
``d87e7d7`` (the held route's check and second round, below). The steps ran
by their make targets, side by side as below.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads or jobs
     - Start and end (UTC)
     - Time
   * - Engine synthesis to the tree stage
     - 14
     - 03:28 to 03:36
     - 8 min
   * - Engine global route with repair (-14.2 ps at 943 ps, 37,684 cells)
     - 14
     - 03:36 to 04:03
     - 1,595 s
   * - Top floorplan to the tree stage (-40.3 ps at 943 ps)
     - 7
     - 04:03 to 04:21
     - 18 min
   * - Top global route (-41.0 ps at 943 ps, TNS -84 ps; FF hold +16 ps)
     - 7
     - 04:21 to 04:46
     - 25 min
   * - Engine detailed route, 16-pass limit (11,953, 2,274, 1,760, 257,
       92, 50, 33, 16, 16, 9 markers, then 2)
     - 8
     - 04:03 to 05:16
     - 1 h 13 min
   * - Top detailed route (10,575, 1,477, 1,081, 37, 7, 7, 0 markers)
     - 7
     - 04:46 to 05:37
     - 3,054 s
   * - Top final stage (-9.9 ps at 943 ps on the early views, FF hold
       -13.2 ps)
     - 7
     - 05:37 to 05:40
     - 3 min
   * - Engine ECO stage, threshold swap and views (last run; the held
       route's second round cleared the checker's one marker)
     - 8
     - 06:10 to 06:19
     - 9 min
   * - Engine ``signoff run --record`` (``SIGNOFF PASS sce_engine``, 28
       passed)
     - 4
     - 06:19 to 06:45
     - 26 min
   * - Top ECO stage on the engine's final views (418 cells added, 2
       resized, 0.96%)
     - 14
     - 06:19 to 06:58
     - stopped by DRT-1231 in the router's second pass
   * - Engine 1.06 GHz round 1, GDS, views and hand-off
     - 4
     - to 06:54
     -

The engine's held route of ``_21663_`` left, as on ``build_s15``, a corner
spacing on M3 at (36.486, 74.573) um against ``net14278``, which the
router's own count did not show. The ECO stage now runs the router's
checker in a session of its own on the written database over each rerouted
net's box, grown by 1 um (``b51780a``), and routes the nets of its markers
again with a keep-out on each marker (``d87e7d7``): the second round came
back clean, and the engine signed off (``runs/sce_engine_signoff.rst``).

The top's ECO stage stopped in the detailed router's second pass with
``[ERROR DRT-1231] Pin u_scatter.buffer\[2326\]_reg/SI does not have access
point`` (1,954 and 309 markers before it), although the stage rips up the
nets of the cells beside each changed cell. In ``7_final.odb`` that pin has
a preferred access point, as have all 140,898 routed pins. The error ends
the process, so the stage now routes in a session of its own that the build
runs again with the named pin's net ripped up (``flow/top/route_eco.sh``),
and first rips up the nets whose preferred access points a new pin access
moves (``flow/top/access.tcl``). The machine was replaced before the stage
ran again.

Run from an empty build folder on a new machine (``build_s17``, 2026-12-27)
---------------------------------------------------------------------------

The machine was replaced again, with no earlier build folder. ``make
signoff`` (``scripts/signoff.sh`` at ``f6c40ea``, ``NUM_THREADS=8``,
``TOP_THREADS=7``) started at 07:11 UTC. The engine's sign-off runs with
``--record`` and its ECO round ran by hand beside it as soon as the engine's
final views were in, since the script at that commit started them only after
the top's routes (``96707c6`` starts them there); the script's own steps
then found the ECO round up to date and ran both sign-off runs again. The
top's ECO stage ran at ``fd864c0`` and ``1a3e8dd`` (below).

.. list-table::
   :header-rows: 1

   * - Step
     - Threads or jobs
     - Start and end (UTC)
     - Time
   * - Four-state run; top synthesis (30,140 cells)
     - 1; 2
     - 07:11
     - 5 s; 19 s
   * - Engine synthesis to the tree stage
     - 8
     - 07:11 to 07:19
     - 8 min
   * - Engine global route with repair (-14.2 ps at 943 ps, 37,684 cells)
       and early views
     - 8 (mostly one); 2 each
     - 07:19 to 07:50
     - 1,780 s for the stage; 2,344 s for the step
   * - ``make ci`` on a clean clone of ``1d9b209`` (17 of 17 passed), at
       nice 19 beside the run
     - 2 to 8 by step
     - 07:23 to 07:33
     - 10 min 16 s
   * - Engine detailed route, 16-pass limit (11,953, 2,274, 1,760, 257,
       92, 50, 33, 16, 16, 9 markers, then 2), final stage, ECO stage (two
       rounds of the held route, as on ``build_s16``), threshold swap,
       views and hand-off files
     - 8
     - 07:50 to 09:16
     - 1 h 9 min of detailed route; 5,034 s for the step
   * - Top floorplan to final stage (tree stage -40.3 ps, global route
       -40.9 ps at 943 ps; detailed route 10,512, 1,496, 1,012, 24, 0
       markers in 49 min 32 s; final stage -3.0 ps at 943 ps on the early
       views, FF hold -16.5 ps)
     - 7
     - 07:50 to 09:39
     - 6,528 s
   * - Engine ``signoff run --record`` by hand (``SIGNOFF PASS
       sce_engine``, 28 passed)
     - 4
     - 09:16 to 09:44
     - 28 min
   * - Engine 1.06 GHz round 1, views and hand-off files, by hand
     - 4
     - 09:16 to 09:24
     - 8 min
   * - Engine ``make engine-eco-signoff SIGNOFF_FLAGS=--record`` by hand
       (``SIGNOFF PASS sce_engine_eco``, 29 passed)
     - 4
     - 09:24 to 09:52
     - 28 min
   * - The script's engine sign-off run, scan shift, floorplan and SLVT
       checks, ECO round (up to date), ECO sign-off run and checks, all
       passed (``SIGNOFF PASS`` both, 29 and 30 passed with the record
       check)
     - 4
     - 09:39 to 10:46
     - 1 h 7 min
   * - Top ECO stage, first session (1 cell swapped for setup; 497 cells
       added, 3 resized, 1.14%; 265 delay cells on partition paths; 992
       nets ripped with the changed cells, 495 beside them; the new pin
       access moved no routed pin's preferred point)
     - 10
     - 09:39 to 09:45
     - 6 min
   * - Top ECO route, session 1 (1,979 and 301 markers, then DRT-1231 on
       ``u_scatter.buffer\[2158\]_reg/SI``)
     - 10
     - 09:45 to 10:16
     - 31 min
   * - Top ECO route, session 2, that pin's net ripped as well (1,979 and
       301 markers, then DRT-1231 on ``u_scatter.buffer\[1312\]_reg/D``)
     - 10
     - 10:16 to 10:50
     - 34 min
   * - Top ECO route, session 3, every net's wires ripped and the whole
       top routed from the guides (10,529, 1,528, 986, 23, 4, 4, 0 markers in 46 min 14 s),
       fill, extraction (+0.4 ps at 943 ps on the final views, FF hold
       +7.7 ps, 44,434 cells), GDS and the top's views
     - 10
     - 10:50 to 11:53
     - 55 min for the session

The script's main process was ended at 11:39, while the make of the top's
ECO stage and views went on, so that the top's sign-off runs could write
their figures with ``--record`` (the record check compares each run's main
figures with ``runs/signoff.csv`` within 2%, and the top's rows there came
from ``build_s12``). A driver outside the repository then ran the script's
remaining steps in the same order from 11:53: the top's sign-off run (8
jobs, ``--record``) beside its scan shift, floorplan and SLVT checks and its
1.06 GHz rounds, views and sign-off run (``SIGNOFF_FLAGS=--record``), then
the IR estimates, flat timing and the hand-off sets.

From the driver: the top's sign-off run ``SIGNOFF OPEN sce_top`` (11:53 to
12:55, 28 passed, open only on the IR ``tool:`` row;
``runs/sce_top_signoff.rst``); its scan shift (71 s), floorplan (103 s) and
SLVT (12 s) checks passed. The 1.06 GHz round 1 (11:53 to about 12:00)
and round 2 (to 12:37) ended with DRT-0049 in round 2's held route
(``runs/eco_rounds.rst``); ``make top-eco-signoff`` then began round 2 again
and was stopped at 12:50, with the driver, since no ECO database could
follow. ``make ir-estimate`` passed (12:55 to 13:04; estimates);
``make flat-timing`` passed (12:55 to 13:06: setup +16.5 ps at SS, hold
+11.1 ps at SS and +4.5 ps at FF, partition outputs +19.0 and +19.1 ps).
