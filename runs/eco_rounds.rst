Timing ECO rounds at 1.06 GHz
=============================

The rounds in ``eco/`` run by ``make timing-eco`` on copies of the routed
base databases (``flow/eco.mk``), at 943.4 ps. Round 1 of each level gives
the cells of the failing paths faster threshold flavours of the same
footprint, so no cell moves and no wire changes; the top's round 2 sizes
cells up and routes the touched nets again. Each round writes its touched
cells by kind with names (``reports/9_ecoN_cells.txt``) and its timing
before and after (``reports/9_ecoN_timing.txt``). The base that counts is
the one ``make signoff`` builds; it had not been built when these scripts
were written, so the rounds were tried on the older bases below (build
folder ``eco17``, 2026-12-25, 3 threads).

.. list-table::
   :header-rows: 1

   * - Level and base
     - Cells touched
     - Setup WNS and TNS at SS, 943.4 ps
     - Hold FF and SS
   * - Engine, fifth engine's ``9_swap`` (``build_e6``)
     - 2 of 37,502 swapped (``hold13444``, ``hold13437``, R to SL)
     - -6.4 / -18.4 ps to +5.5 / 0.0 ps
     - 3.3 / 9.9 ps, unchanged
   * - Top, seventh top's ``8_eco`` (``build_t7``), on the engine round's
       views
     - 9 of 43,278 swapped
     - -25.3 / -242.7 ps to -11.0 / -11.0 ps
     - 3.7 / 14.6 ps, unchanged

``signoff run signoff/sce_engine_eco.toml --only timing`` passed at
0.9434 ns (setup +5.5 ps, hold +3.3 ps), and ``--only
equiv,frozen,placement,timing,goals`` passed with 0.0053% of the cells
touched. On the top, ``--only equiv,frozen,placement`` passed (9 cells
resized, nothing added, moved or rerouted), and ``--only timing`` failed
on one port path, ``load_tvalid`` to ``load_tready_reg/D``, at -9.0 ps. That
path is SLVT from end to end, so swaps cannot serve it; sizing alone took
it from -11.0 to -9.7 ps in a trial of round 2 stopped before routing.

Rounds on the make signoff run's bases (build folder ``build_s12``)
--------------------------------------------------------------------

The bases that count are the make signoff run's: the engine's ``9_swap``
and the top's ``8_eco``, built from an empty build folder (flow at
``69fe9c7`` and the fixes after it, ``runs/make_signoff.rst``). Each round
ran by ``make timing-eco`` on a copy of its base, with the SDC read again
once the clocks are propagated and the wires read; the top's round read the
engine round's views. Neither round moved a cell or changed a wire, so the
rounds' SPEF is the base's extraction.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells touched
     - Setup WNS and TNS at SS, 943.4 ps
     - Hold FF and SS
     - Stage time
   * - Engine (4 threads, 2026-12-25 21:42)
     - 9 of 37,684 swapped to SLVT (0.02%): ``_45168_``, ``_45175_``,
       ``_45696_``, ``_46215_`` (OR3x1), ``_45179_`` (AND2x2),
       ``_45408_`` (AO32x1), ``_45645_`` (AO22x1), ``_45733_`` (OA211x2),
       ``hold13490`` (HB4xp67)
     - -19.8 / -53.3 ps to +5.5 / 0.0 ps
     - 4.5 / 8.8 ps, unchanged
     - 6 min 19 s
   * - Top (4 threads, 2026-12-26 00:20)
     - 14 of 43,511 swapped to SLVT (0.03%): ``_26509_`` (OAI21x1),
       ``_26696_``, ``_26856_``, ``_32810_`` (AO21x1), ``_32821_``
       (AO21x2, from L), ``_26986_`` (AO32x1), ``_29111_`` (AO22x1),
       ``_29383_``, ``_29452_`` (OA21x2), ``_37737_`` (OA211x2),
       ``hold19716``, ``hold20503`` (HB4xp67), ``place12762`` (BUFx3,
       from L), ``place14798`` (BUFx5, from L)
     - +1.1 / 0.0 ps to +3.2 / 0.0 ps; one endpoint,
       ``u_unload.u_front_gate.u_icg/ENA``, stays under the round's 5 ps
       target at +3.2 ps
     - 9.6 / 12.5 ps, unchanged
     - 9 min 12 s

The top's base already met 943 ps in its own ECO stage, which now gives
the cells of failing setup paths a faster flavour before its hold repair
(42 cells, ``67c0f27``); the round therefore had little left to do. The
cells touched are listed by the rounds in ``reports/9_eco1_cells.txt``.

Sign-off of the rounds:

- Engine (``make engine-eco-signoff SIGNOFF_FLAGS=--record``, 4 jobs,
  37 min): ``SIGNOFF PASS sce_engine_eco: 29 passed``; setup +5.5 ps at
  943.4 ps, hold +4.5 ps (FF), 0.024% of the cells touched, equivalence
  with the frozen netlist, frozen pins, outline and clock tree, DRC, LVS,
  IR 0.40% and power 39.45 mW (estimates), gate simulation. Its first run
  (FAIL) had the workload at 980.4 ps and no record row; both fixed in
  ``eda5475``.
- Top (``make top-eco-signoff SIGNOFF_FLAGS=--record``, 6 jobs, 1 h 33 min
  beside the base's sign-off): ``SIGNOFF FAIL sce_top_eco: 28 passed;
  failed: ir, slack``. Setup -2.3 ps at 943.4 ps at one endpoint of 15,204,
  ``unload_tready`` to ``u_unload.u_front_gate.u_icg/ENA``, which the
  round's own timing read at +3.2 ps; hold +5.9 ps (shift, FF); DRC, LVS,
  0 router markers, equivalence and the frozen checks pass; ``ir`` failed
  on sign-off's one-node model (4.30%, 4.75%), which had no pending row
  under this configuration's name. Both now stand in ``signoff/pending``:
  ``signoff run signoff/sce_top_eco.toml --only slack,ir`` on the same
  database afterwards reads both as OPEN (``SIGNOFF PARTIAL``, 2026-12-26
  02:33 to 03:00); a whole run with the rows in place was not made.

The top's miss is a port path: ``unload_tready`` takes 45% of the period
outside the block, its nine data cells after the port buffer are SLVT
already, and the clock gate's own setup time is 72.6 ps. Round 1 cannot
reach it; round 2 (``eco/sce_top_2.tcl``: stronger cells, legalized and
rerouted) was not run on this base.

Rounds on the top's ECO stage run again (build_s12, 2026-12-26)
----------------------------------------------------------------

The top's ECO stage ran again at ``7492662`` with the hold margin at
partition outputs (``runs/flat_timing.rst``), so the top's rounds ran again
on its new ``8_eco``, on the engine round's views as before (the engine's
round and its sign-off stand). Round 1's setup target is 11 ps since
``0c65b0f``: sign-off chooses the port budgets' reference register at SS
alone, and the round, with SS and FF loaded, chose one whose late arrival
at SS was 5.6 ps earlier, so the round had read the port path above 5.5 ps
better than sign-off.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells touched
     - Setup WNS and TNS at SS, 943.4 ps (the round's own timing)
     - Hold FF and SS
     - Stage time
   * - Top round 1 (4 threads, 04:31)
     - 26 of 43,653 swapped (0.06%): ``_26509_`` (OAI21x1), ``_26696_``,
       ``_26856_``, ``_29304_``, ``_31548_``, ``_31553_``, ``_32460_``,
       ``_32810_``, ``_47738_`` (AO21x1), ``_30946_`` (AO21x1, from L),
       ``_32821_`` (AO21x2, from L), ``_26986_``, ``_30390_`` (AO32x1),
       ``_29111_`` (AO22x1), ``_29163_``, ``_29383_``, ``_29452_``
       (OA21x2), ``_29229_`` (OA211x2, from L), ``_37737_`` (OA211x2),
       ``_38112_`` (OR3x1), ``hold19716``, ``hold20503`` (HB4xp67),
       ``place12762`` (BUFx3, from L), ``place14798`` (BUFx5, from L),
       ``place9217`` (BUFx6f, from L), all to SLVT; ``_29092_`` (NAND2x1,
       R to L)
     - +1.0 / 0.0 ps to +3.2 / 0.0 ps; ``u_unload.u_front_gate.u_icg/ENA``
       stays at +3.2 ps, under the 11 ps target
     - 9.7 / 23.7 ps, unchanged
     - 7 min 31 s
   * - Top round 2 (6 threads, 04:41)
     - 2 resized (0.005%; 4 counted, since legalization moved both):
       ``_48620_`` OR3x2 to OR3x4, ``_34629_`` INVx4 to INVx5 (both SLVT)
     - +3.2 ps to +11.4 ps on the round's own wires (+10.0 ps before
       routing)
     - 10.1 / 23.8 ps
     - 1 h 27 min, nearly all in the detailed router's first pass over
       the whole top (145, 127, 127, 3, 0 markers)

Sign-off of the top's round 2 (``make top-eco-signoff TOP_ECO_ROUND=2
SIGNOFF_FLAGS=--record``, 7 jobs, 06:52 to 08:11): ``SIGNOFF OPEN
sce_top_eco (not signed off): 29 passed; open: ir``. Setup +12.1 ps at
943.4 ps (``unload_tready`` to ``u_unload.u_front_gate.u_icg/ENA`` is no
longer the worst endpoint), hold +5.8 ps (shift, FF), +10.5 ps (func, FF),
+24.7 ps (SS); 28 cells resized and 2 moved (0.069% of 43,653), nothing
added or removed; equivalence with the frozen netlist, the frozen pins,
outline and clock tree, DRC, LVS and 0 router markers pass; power
225.18 mW and IR 4.30% and 4.75% on sign-off's one-node model (its
``tool:`` row; the own estimate reads 1.14% and 1.40%). A first run of the
same (6 jobs, from 06:21) failed its slack check only on the pending row
of round 1's setup miss, which round 2 had met, and was stopped after
31 minutes; the row was removed (``4e2b979``). Flat timing over both
levels at 943.4 ps passes (setup +5.1 ps on the same port path, which
flat timing measures against the mean arrival of both levels' registers;
hold +11.1 ps SS, +4.5 ps FF). The worst setup paths of that sign-off run
start at ``g_bank[4].u_port.input_role_reg`` (4 of the 5 worst, +12.1 to
+12.6 ps; the fifth at ``u_scatter.job_bank[1]_reg``), the merged set-role
flag; the RTL keeps it merged.

Round 2 changed 2 cells and 10 nets, and its detailed route still swept
the whole top: an ECO stage costs a full detailed route here
(``runs/eco_route.rst``), which is 1 h 27 min on 6 threads and keeps the
1.06 GHz branch of ``make signoff`` over the six hours.

Not run or not checked
----------------------

- ``repair_timing -setup`` stopped with RSZ-0074 on a database read from
  disk with its SPEF, so the rounds use their own search along the paths.
- The base stages' reports read the SDC before the clocks are propagated
  and the SPEF is read, so their port budgets are placed too early: the
  ``load_tready`` path reads +5.3 ps there and -9.0 ps at sign-off. The
  rounds read the SDC again after the SPEF.
- Shift-mode setup is not reported by the rounds: a mode read again in the
  same session keeps function mode's maximum delays.
- ``make signoff`` runs the rounds since ``ebf29ea``; the rounds above
  ran by the same make targets, step by step, not inside one ``make
  signoff``.

Rounds on ``build_s17`` (2026-12-27)
------------------------------------

The engine's round 1 on ``build_s17`` swapped 9 cells (0.02%) and signed off
at 943.4 ps (+5.5 ps; ``runs/sce_engine_signoff.rst``).

The top's base came out of its ECO stage at +0.4 ps at 943 ps on the
engine's final views. Round 1 (``eco/sce_top_1.tcl``)
read it at -11.3 ps at 943.4 ps on the engine's ECO views and swapped 5
cells (0.01%); the path from ``unload_tready`` to
``u_unload.u_front_gate.u_icg/ENA`` stayed at -11.3 ps. It runs from the
input port (its external delay ends 1,015.6 ps after the edge, counted
from the registers' clock arrival of 591.1 ps) through ten SLVT stages,
two of them BUFx12f repair buffers (41 ps), to the clock gate, whose clock
arrives at 386.2 ps and whose setup time is 66.7 ps. Round 2 resized
``_34737_`` (INVx4 to INVx5, -11.0 ps) and ``_43543_``; no other cell of the
path had a master that helped within the hold margin. Its held route came
back with 4 corner-spacing markers from the router's checker, and the held
route's second round, with a keep-out over each, stopped the process with
``[ERROR DRT-0049] initTrackCoords invalid routing direction`` (12:37 UTC),
so round 2 wrote no database and the top's 1.06 GHz sign-off run did not
start.

Round 2 again, with the scripts of ``6e6c195`` and then ``0c90bfc``
(13:57 to 15:03 UTC, 10 threads). The OR3 ``_47999_`` at (37.2, 62.9) um took its input from the
two repair buffers ``place12650`` and ``place12634``, 16 um to the north,
which the AND3 ``_34747_`` at (38.1, 62.1) um drives; they serve six other
loads up there. ``eco/bypass.tcl`` moved ``_47999_/C`` onto the AND3's own
net ``_14111_``: on round 1's wires the path read +28.3 ps, hold through
the pin 117.3 ps, and the AND3's other paths +19.7 ps. No cell was added,
resized or moved, so the stronger-cell search that follows found nothing
under the 11 ps target. The first held route of ``_14111_`` and
``net12634`` left one M2 corner-spacing marker at ``_34747_/Y`` against
the held ``net19774``; the route of the whole top that followed in the
same session ended the process (``runs/eco_route.rst``), and a route from
the guides in a second session came out at -15.2 ps (``fill_data[434]_reg/D``)
and FF hold 3.0 ps on paths the round had not touched, so the round
stopped on its hold check. With the held routes each in a session of their
own, the second session routed ``_14111_``, ``net12634`` and ``net19774``
with no marker at them.

.. list-table::
   :header-rows: 1

   * - Round 2 on ``build_s17``
     - Before (round 1)
     - After, on its own wires
   * - setup WNS / TNS, SS, 943.4 ps (function mode)
     - -11.3 / -11.3 ps
     - +11.5 / 0.0 ps
   * - hold WNS, FF and SS (function mode)
     - 7.7 / 23.4 ps
     - 7.7 / 23.4 ps
   * - hold WNS, FF and SS (shift mode)
     - 13.1 / 28.2 ps
     - 13.1 / 28.2 ps
   * - cells touched
     - 5 swapped (round 1)
     - none; 1 pin moved, 3 nets routed again
   * - time
     -
     - edits 5 min, two held-route sessions 5 min each

The round's stage report reads +13.8 ps on
``g_bank[5].u_port.u_sram.u_ram/wd_in[101]`` with the SDC as first read;
``reports/9_eco2_timing.txt`` reads +11.5 ps with the port budgets counted
after the wires are read (``eco/round.tcl``).
