ECO routing with the other wires held
=====================================

Every ECO stage so far has rerouted its whole block. Read from a checkpoint,
the detailed router starts from the guides of every net and runs its first
pass over the whole die, however few nets the ECO changed: the engine's ECO
stage took 2 h 36 min for 24 nets, and the top's first pass alone took
35 minutes. The runs below, of 2026-12-25 (flow at ``30f4924`` and the
working tree after it), tried to route only the changed nets, with every
other wire held where it is. They ran on copies of the engine's fifth run
(``build_e6``) and the seventh top (``build_t7``) in scratch folders.

Method
------

``eco_route`` in ``flow/common/eco.tcl`` (with ``eco_route_held`` set to 1)
copies each routed net's wire into special shapes, sets the wire aside
(``dbWire::detach``) and marks the net special, so that global and detailed
routing see the held wires as fixed and route only the nets without wires.
The held nets' guides are dropped before the detailed route (the router
otherwise stops on them with DRT-0218), and afterwards the special shapes go
and the wires are attached again. Each step met a tool trap:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - Held nets special, their cell pins on
     - 40 nets ripped at random in the engine: 26, 2, 1, 0 markers, 10 min on
       4 threads; then a crash writing the access points back
       (``dbITerm::setAccessPoint`` in ``updateDbAccessPoints``)
   * - The same with ``-no_pin_access``
     - the same 40 nets: 0 markers, 10.7 min, no crash; with the ECO
       stage's 12 new buffers, a crash in the guide processor
       (``frPinAccess`` index out of range: new cells have no access points)
   * - ``pin_access`` first, then held, ``-no_pin_access``
     - the router kept the design that ``pin_access`` had read and rerouted
       every net (238,468 um of wire, 4,395 markers after the first pass)
   * - Held nets' cell pins and block pins off their nets
     - a crash in reading the design
       (``TopLayerBTermHandler::processBTermsAboveTopLayer``)
   * - Held nets' cell pins off, block pins on
     - the same 40 nets: 32, 5, 1, 0 markers in 17 min on 2 threads, wires
       restored, no crash

On the ECO stages' own changes the last variant did not converge:

.. list-table::
   :header-rows: 1

   * - ECO
     - Nets routed
     - Markers after each pass
   * - Engine, 12 slew buffers on tile write-data nets, wires on M1 and M2
       within 0.5 um of a new cell ripped too
     - 279
     - 3,243, 2,486, 2,246, 2,029, 1,914 (stopped)
   * - The same, wires on every layer within 2 um
     - 873
     - 7,075, 5,068, 4,528 (stopped)
   * - Seventh top, 166 hold and slew cells added and 3 resized, the
       abutting cells' nets and wires on M1 to M3 within 1 um ripped too
     - 4,509
     - 7,693 after the first pass (17 min 31 s on 6 threads; stopped)

Every engine marker lay at x = 30 to 40 um, the tile buffers' pin edge,
where the new buffers stand among 512 macro pins on M4 at a 72 nm pitch.
The full reroute of the same two ECOs had 986 (engine) and 1,009 (top)
markers after its first pass and ended clean. Held routing serves changes
spread thinly over a block; where the changes sit in the densest places, the
fixed wires around them leave the router too little room, and the global
router, which counts the held wires as blocked capacity, gives guides
through crowded gcells. The ECO stages therefore still route in full
(``eco_route_held`` is not set), and an ECO stage still costs about a
detailed route of its block.

Router primed with the routed wires (flow at ``69fe9c7``)
---------------------------------------------------------

A probe on a copy of the fifth engine's final stage (build folder
``ana/ecofast``, 4 threads, 2026-12-25) asked whether the router keeps a
routed block's wires when it is run once with no search iterations, so that
a second call in the same session routes only the ECO's nets.
``detailed_route -droute_end_iter 0`` ran the 0th iteration over every
worker, with the existing wires as the starting point: 148 markers after it
(a reroute from the guides has about 11,000 at that point), in 34 minutes,
about as long as a first pass from scratch. The ECO stage's repair then
added 8 buffers on 15 nets, and the second ``detailed_route`` call in the
same session assigned tracks to all 159,575 vertical and 112,774
horizontal wire pieces again and restarted at the 0th iteration; it was
stopped there. The router of this OpenROAD build keeps the wires' shape but
not their cost: every call sweeps the whole block, whether the design comes
from a checkpoint or from an earlier call in the session.

Held route checked by the router's checker (``build_s15`` to ``build_s17``)
--------------------------------------------------------------------------

On ``build_s15`` the engine's ECO stage routed the one net with markers
left by its detailed route, ``_21663_``, with every other wire held, and
the router counted 0 violations; sign-off's deck then found an M3 corner
spacing of 20 nm between it and the held ``net14278`` at (36.495, 74.573)
um. The router checks a held route against the held wires, which stand as
special shapes, without that rule. Since ``b51780a`` the stage writes the
database, runs ``drt::check_drc`` in a session of its own over each
rerouted net's box grown by 1 um, and counts the markers that name a
rerouted net; since ``d87e7d7`` the nets of those markers are routed again,
held as before, with a keep-out (a special net's shape) over each marker
grown by one track pitch, for up to five rounds. On ``build_s16`` and
``build_s17`` the first round came back with the same corner spacing at
(36.486, 74.573) um and the second with none; the checker also finds 4
markers in the grown boxes that name no rerouted net (the self-spacing of
``g_slot[0].u_tile.wdata[74]``, from the detailed route), which the stage
does not count and which sign-off's routing check, which leaves out the
checker's false markers at tile edges, passed.

The top's ECO stage on ``build_s16`` routed in full and stopped in the
router's second pass with DRT-1231 on ``u_scatter.buffer\[2326\]_reg/SI``,
a pin that had a preferred access point in the final stage's database. In
the router's source the error stands where none of a pin's access points
lies inside the worker's box while the worker holds a wire of the pin's
net. On the kit's small example design, a probe showed that ``pin_access``
run between ``global_route -start_incremental`` and ``-end_incremental``
makes the global router take every net again (431 of 431 nets lost their
wires), and that run after ``-end_incremental`` it leaves them. The top's
ECO stage now records each routed pin's preferred access point, runs
``pin_access`` after its global route and rips up the nets whose pins' points
moved (``flow/top/access.tcl``), and routes in a session of its own
(``flow/top/8_eco_route.tcl``) that ``flow/top/route_eco.sh`` runs again,
up to four times, with the net of each pin that DRT-1231 names ripped up.

The top's 1.06 GHz round 2 on ``build_s17`` (2026-12-27) moved one pin:
``_47999_/C`` from ``net12634`` to ``_14111_``, past two repair buffers
(``eco/bypass.tcl``). Its first held route of the two nets, in the round's
own session, came back with one M2 corner-spacing marker at ``_34747_/Y``
(38.188, 62.298 um) between ``_14111_`` and the held ``net19774``. With one
held round allowed, the session went on to route the whole top again in
the same process, which ended at the end of the detailed route with a
segmentation fault in ``dbITerm::setAccessPoint``, as the held route did
when the held nets kept their cell pins. A second session then routed the
whole top from the guides of the database written after the edits
(45 min, 10 threads, 0 markers): setup moved from -11.3 to -15.2 ps on
``fill_data[434]_reg/D``, a path that the round never touched, and FF hold
from 7.7 to 3.0 ps, so the round stopped on its hold check. Since
``0c90bfc`` the round's edits run in one session
(``eco/sce_top_2.tcl``), and each held route in a session of its own
(``eco/sce_top_2_route.tcl``) from the edited database: a marker's nets on
both sides lose their wires in the next session and are routed together,
as regular nets (``eco/sce_top_2.sh``, up to four sessions). On
``build_s17`` the first route session found the same marker, and the second
routed ``_14111_``, ``net12634`` and ``net19774`` with no marker at them by
the router's checker (5 markers elsewhere in their boxes, which name no
rerouted net); each session took about 5 minutes on 10 threads.

Not run or not checked
----------------------

- No held-route result was streamed or given to sign-off: the restored
  databases of the random tests were not checked for DRC beyond the
  router's own count.
- The cause of the top's first-pass markers (crowding against the held
  wires, or guides from the global router's reduced capacity) was not
  separated.
