Flat timing over both levels
============================

Sign-off times each level alone, and the top reads ``sce_engine`` through
its Liberty view, so no sign-off run times a path across the partition
boundary with the wires of both levels. ``scripts/flat_timing.sh`` does. It
links the two sign-off netlists (``layout/final.v`` of the engine's and the
top's ``signoff run`` folders), reads the top's ``parasitics/CORNER.spef`` and
the engine's once for each of ``g_engine[0..3].u_engine`` under its instance
path, and reads ``constraints/sce_top.sdc`` with the tree built and every
clock propagated, at 980.4 ps. The kit's R, L and SL cells and the four
fakeram views are read for the corner, and the engine comes in as its
netlist, never as its Liberty view. One OpenSTA session runs for each of
``func`` and ``shift`` at SS and FF, two at a time on one thread each.

Running it
----------

Run the check on the two sign-off folders (these are the defaults)::

   scripts/flat_timing.sh build/signoff/sce_engine build/signoff/sce_top

``--engine`` times the engine alone with ``constraints/sce_engine.sdc``, and
``--bad`` runs the broken inputs below. Reports go to ``build/flat/LEVEL/MODE_CORNER/``
(``sta.log``, ``setup.rpt``, ``hold.rpt`` and one report for each boundary
direction). Each mode and corner prints lines such as::

   flat: func SS parasitics unannotated 424 (424 without loads) partial 0
   flat: func SS setup wns_ps -53.8 tns_ps -879.9 endpoints 77
     func SS setup 1 slack_ps -53.8 from issue_group[0]_reg/QN to operand[3]_reg/D
   flat: func SS setup top_to_engine slack_ps ... from ... to ...
   flat: func SS setup engine_to_top slack_ps ... from ... to ...

and the last line is ``flat: PASS`` or ``flat: FAIL (reasons)``, with a
nonzero exit code on FAIL. Setup is judged at SS and hold at SS and FF. The
run fails on any negative slack, and also when a file is missing, a link
leaves a black box or an empty partition, a SPEF read warns, a driver with
loads has no parasitics, the SDC errors or warns, ``check_setup`` is not
clean, a session crashes or runs past ``FLAT_TIMEOUT`` (1800 s), or fewer
than both modes at both corners were timed. Paths that start or end on an
SRAM are marked as estimates, since the fakeram views are typical only.

Tool traps met
--------------

The first shift run of the engine alone reported 5,462 unconstrained
endpoints, every register behind a clock gate. With SE held at 1, OpenSTA
disables the ICG's CLK to GCLK arc set whose condition is
``(ENA) + (!ENA * SE)``, and the gated registers lose their clock. The script
now writes run-time copies of the kit's sequential Liberty into
``build/flat/lib`` with that condition removed (40 gate arcs in each file),
and checks that it was found and removed. Shift figures then equal
sign-off's (table below).

Make exports ``CLK_PERIOD=943``, and the SDC takes the Tcl variable before the
environment, so the session sets ``::CLK_PERIOD`` to 980.4. It also unsets
``SKIP_PORT_DRIVERS``, which is meant only for the hand-off views.

The port budgets count from the mean clock arrival (``/opt/signoff/sdc.tcl``).
In a plain ``sta`` session that helper has no database to name the macros, so
the SRAM clock pins count in the mean, and in a flat run the engines' 26,076
registers count beside the top's 6,720. Port paths can therefore read a
little apart from each level's own sign-off (0.2 to 0.3 ps on the engine).

The engine alone
----------------

The engine's routed sign-off folder (``build/signoff/sce_engine``, made on
the engine's earlier layout) was timed with ``--engine`` to prove the reading,
the annotation check and the reports. The four sessions took 103 s.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff run``
     - Flat run
   * - func SS setup
     - -53.8 ps, 77 endpoints, -0.88 ns in all
     - -53.8 ps, 77 endpoints, -879.9 ps
   * - func SS hold
     - 3.6 ps
     - 3.8 ps (``scan_in[6]``, a port path)
   * - func FF hold
     - -6.4 ps, 17 endpoints
     - -6.4 ps, 17 endpoints, -32.7 ps
   * - shift SS setup
     - 5166.8 ps
     - 5167.1 ps (``step_tile[3]``, a port path)
   * - shift FF hold
     - -6.4 ps
     - -6.4 ps

All 424 unannotated drivers reach no load (the tree's dummy loads, unused
SRAM outputs and ``test_mode``).

Development tops
----------------

The top's sign-off folder did not exist yet, so two development netlists
were written from the top's databases with ``write_verilog``, the same call
that sign-off's export makes, with SPEF estimated from placement. Their
figures are not results. The placed top (no tree) ran all four sessions in
881 s at about 2.8 GB a session, linked 179,612 leaf cells, found the four
partitions, read every boundary net (0 partially annotated) and reported
paths across the boundary in both directions.

The netlist written from the top's ``5_cts.odb`` failed in every session::

   flat-fault: func SS read_spef .../SS.spef: 334 warnings, first: Warning 1655: ... load_tdata[44] not connected to net port_net_275.
   flat-fault: func SS check_setup is not clean: Warning: There are 306 combinational loops in the design.

The cause is ``buffer_bare_ports`` in ``flow/common/open.tcl``. It moves each
port to a new net ``port_net_N`` and leaves the port's name on the old net.
Verilog joins a net to the port of the same name, so the written netlist
shorts each port buffer. An output reads ``BUFx2_ASAP7_75t_R port_buffer_590
(.A(unload_tdata[47]), .Y(port_net_590))`` with ``assign unload_tdata[47] =
port_net_590``, a loop with two drivers on the port. An input buffer drives
its own port (``port_buffer_275`` has ``.Y(load_tdata[44])``), and
``port_net_275``, which the port should drive, has no driver. The database
itself is consistent, so sign-off's timing on the database does not show it.
The top's sign-off netlist is written by the same call, so the flat run is
expected to fail the same way on it until the port's own net keeps the
port's name. The top's later ``6_1_groute.odb`` still has 649 ports on
``port_net_N`` nets, 640 of them beside an old net of the port's name.

On a copy of ``5_cts.odb`` with each port's net given the port's name, and the
old net renamed ``port_core_N``, the written netlist read cleanly: no SPEF
warning, no partially annotated driver and ``check_setup`` clean. Its
function-mode figures follow. They rest on placement estimates of the top's
wires and on the engine's earlier layout, so they only show what the run
reports. In shift mode the boundary paths read the same at FF, and the worst
hold paths are the reset synchronizers' first stages (-37.4 ps at SS from
``rst_n``, -14.9 ps at FF from ``apb_presetn``).

.. list-table::
   :header-rows: 1

   * - Check
     - Worst path
     - Top to engine
     - Engine to top
   * - func SS setup
     - -212.9 ps, ``scan_in[10]`` to ``g_engine[1].u_engine/u_requant.q4_product[37]_reg/SI``
     - 138.5 ps
     - 236.1 ps
   * - func SS hold
     - -11.2 ps, ``scan_in[34]`` to ``u_unload.skid[431]_reg/SI``
     - 141.9 ps
     - 2.3 ps
   * - func FF hold
     - -6.4 ps, ``u_window.g_word[8].word[102]_reg`` inside each engine, as alone
     - -0.5 ps (``g_engine[1].u_route.engine_res_credit_reg`` to ``res_credit_q_reg``)
     - 5.4 ps

Broken inputs
-------------

``scripts/flat_timing.sh --bad`` runs each ``tests/cases/flat_*.sh``, which
builds a broken copy of a sign-off folder and passes only when the flat run
fails for the expected reason.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Result
   * - ``flat_engine_truncated_spef``
     - the engine's SS SPEF stops after 18,611 of its 37,223 nets
     - FAIL: 18,612 driven nets without parasitics
   * - ``flat_engine_missing_cell``
     - one scan flop's master renamed to ``SDFHx1_ASAP7_75t_MISSING``
     - FAIL: the link stops on Warning 199
   * - ``flat_top_renamed_engine``
     - ``g_engine[3].u_engine`` renamed in the top's netlist
     - FAIL: 496 SPEF warnings, 510 driven nets without parasitics
       (247 partially annotated)

All three failed as they must in one ``--bad`` run on the engine's sign-off
folder and, for the top case, the development netlist from ``5_cts.odb`` with
the port nets renamed, since no top sign-off folder existed.

First run over both levels
--------------------------

The flat run has timed both levels once, from the engine's second sign-off
folder (flow at ``ced0524``) and the top's first sign-off folder, the top that
was placed and routed on the engine's first views (flow at ``29bb26f``)::

   FLAT_BUILD=/var/cache/gooseberry/flat_r2 scripts/flat_timing.sh build/signoff/sce_engine build/signoff/sce_top

Its netlists and SPEF are the two routed levels, so only the partition's
abstract differs from what the top was built with (its obstructions end
72 nm short of the current ones). The four sessions took about 12 minutes
together, and the run ends ``flat: FAIL``::

   flat: func SS setup wns_ps -86.0 tns_ps -4143.1 endpoints 266
     func SS setup 1 slack_ps -86.0 from g_engine[0].u_engine/u_mac.accumulator[1026]_reg/QN to scan_out[2]
     func SS setup 2 slack_ps -58.9 from scan_in[1] to g_engine[0].u_engine/u_mac.sum[113]_reg/SI
     func SS setup 4 slack_ps -52.6 from unload_tready to u_unload.u_front_gate.u_icg/ENA
     func SS setup 5 slack_ps -47.1 from u_scatter.job_high_reg/QN to g_bank[7].u_port.u_sram.u_ram/wd_in[121] (SRAM view, estimate)
   flat: func FF hold wns_ps -10.2 tns_ps -68.8 endpoints 19
   flat: func FF hold top_to_engine slack_ps -9.6 from engine_fill_data[126]_reg/QN to g_engine[0].u_engine/fill_data_q[126]_reg/D
   flat: shift SS hold wns_ps -14.9 tns_ps -14.9 endpoints 1
   flat: shift FF hold wns_ps -14.3 tns_ps -83.0 endpoints 20
     shift FF hold 1 slack_ps -14.3 from apb_presetn to u_apb_reset.u_sync.stage1_n_reg/D

.. list-table::
   :header-rows: 1

   * - Figure (980.4 ps)
     - Flat
     - Top sign-off (views)
     - Engine sign-off
   * - Setup, func SS
     - -86.0 ps, 266 endpoints
     - -47.1 ps (register paths), -147.3 ps (``scan_out``)
     - -12.4 ps
   * - Hold, func FF
     - -10.2 ps, 19 endpoints
     - see ``runs/sce_top_signoff.rst``
     - +2.1 ps
   * - Setup across the boundary, func SS
     - +214.7 ps into, +263.6 ps out of the partitions
     - (not timed flat)
     - (not timed flat)
   * - Hold across the boundary, FF
     - -9.6 ps into, +37.0 ps out of the partitions
     - (not timed flat)
     - (not timed flat)

Three findings stand out. The engines' chain ends reach the top's
``scan_out`` ports 86 ps late in function mode, where they carry no data;
commit ``92f5ef6`` gates them with ``scan_en``, which removes the path, and
the same holds for ``scan_in`` into the engines' first scan inputs, whose
setup check stays in function mode (-58.9 ps). The paths into the
partitions' fill registers miss hold by up to 9.6 ps at FF, which neither
sign-off run sees, since the top reads the engine's view and the engine
reads its own input budget. The worst setup inside the top, from
``unload_tready`` to the unload stream's clock gate, is the port budget
counted from the registers' mean against a gate clocked near the root of the
tree.

Not yet run
-----------

The flat run has not timed a top built on the engine's current views, since
the top rebuilt on them had not been routed by ``59aefcf`` (2026-12-23, see
the fourth pass below).

Fourth pass
-----------

``make flat-timing`` on the sign-off folders of the fourth engine and of the
fourth top (flow at ``060e84e``; the top's run was still in its DRC deck, and
its netlist and SPEF were complete), both modes, SS and FF, 10 min 25 s. The
script failed, as it must, on the top's SPEF: 5,577 warnings on read, the
first at a pin of ``g_bank[0].u_port.u_sram.u_ram_clkbuf_5_p1_pad_3``, one of
the tree stage's delay cells whose output net bears the cell's own name
(``signoff/pending``, ``sce_top:parasitics``). The figures it printed with
those nets unextracted:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - -1.7 ps on 1 endpoint (as the top's sign-off)
     - -58.9 ps on 214 endpoints
   * - func FF
     -
     - -40.4 ps on 120 endpoints
   * - shift SS, FF
     - met
     - -58.9 ps, -40.4 ps

Every hold miss is a partition output into the top's registers, worst
``g_engine[2].u_engine/res_row[0]_reg`` to ``g_engine[2].u_route.res_row[0]_reg``;
paths from the top into the partitions hold by +3.1 ps at FF and +111.5 ps
at SS, and setup across the boundary has 215.7 ps (into) and 313.3 ps (out
of the partitions) at SS. The top's own sign-off, on the partition's Liberty
view, read -23.8 ps on these paths at SS; flat timing reads them 35.1 ps
worse. The cause (the view's output arcs against the partition's own
extracted clock and data paths) has not been read.

Fifth pass
----------

``make flat-timing`` on the sign-off folders of the engine (the fourth
engine, views re-made at ``2c2b547``) and of the fifth top (built at
``2c2b547`` on the engine's final views; its sign-off run was still in its
DRC deck, with its netlist and SPEF complete), both modes, SS and FF, four
sessions in 853 s. The top's SPEF now reads without warnings; 2,141 nets
without loads carry no parasitics. The script fails on hold:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +15.8 ps (``u_unload.read_bank[1]_reg`` to ``unload_tdata[22]_reg``)
     - -18.4 ps on 52 endpoints (TNS -405.1 ps)
   * - func FF
     -
     - -4.0 ps on 14 endpoints (TNS -23.9 ps)
   * - shift SS, FF
     - met
     - -18.4 ps, -4.0 ps (the same paths)

The SS hold misses are partition outputs into the top's registers, worst
``g_engine[1].u_engine/res_tile[4]_reg`` to ``g_engine[1].u_route.res_tile[4]_reg``
(-18.4 ps; the top's sign-off on the view reads -8.5 ps on this path, so
flat timing reads it 9.9 ps worse, against 35.1 ps in the fourth pass). At
FF, engine to top is -2.0 ps (``g_engine[2]`` ``res_row[0]``) and the worst
is the top's own SRAM address path of its sign-off (-4.0 ps). Paths from
the top into the partitions hold by +5.2 ps at FF and +117.2 ps at SS;
setup across the boundary has 217.3 ps (into) and 303.8 ps (out of the
partitions) at SS.


Sixth pass
----------

``make flat-timing`` on the fourth engine's sign-off run and the sixth
top's (its ECO stage at ``f5cf7e6``), both modes, SS and FF, four sessions
in 920 s. The script passes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +15.3 ps (``u_unload.read_bank[1]_reg`` to ``unload_tdata[22]_reg``)
     - +1.3 ps (``g_engine[1]`` ``res_data[60]``, a partition output)
   * - func FF
     -
     - +1.4 ps (inside ``g_engine[0]``, a shift path into ``u_mac``)
   * - shift SS, FF
     - met
     - +1.3 ps, +1.4 ps

Partition outputs into the top's registers now hold by +1.3 ps at SS and
+2.3 ps at FF, against -18.4 ps before the top's ECO stage. The stage
repaired them on the partition's view to a 12 ps margin, and the top's
sign-off on that view reads its worst SS hold at +6.9 ps; the per-path
difference between flat and view was not compared this time. Paths from the top into the partitions hold by
+5.5 ps at FF, and setup across the boundary has 216.8 ps (into) and
305.8 ps (out of the partitions) at SS. The margin is thin: the top's next
build should repair the partition outputs from placement on, which its
stages can now see.

Seventh top on the swapped engine
---------------------------------

``make flat-timing`` on the engine's sign-off run of ``9_swap`` and the
seventh top's sign-off run (flow at ``e9837cd``), four sessions in
13 min 41 s: ``flat: FAIL (hold slack -1.5 ps at 1 endpoints (func FF,
shift FF))``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Result
   * - func SS
     - setup +1.0 ps, hold +2.2 ps (``g_engine[1].u_engine/res_data[61]_reg``
       to ``g_engine[1].u_route.res_data[61]_reg/D``)
   * - func FF, shift FF
     - hold -1.5 ps at 1 endpoint, ``engine_fill_tag[30]_reg/QN`` to
       ``g_engine[3].u_engine/fill_tag_q[0]_reg/D``; +16.3 ps engine to top
   * - shift SS
     - setup +631.7 ps, hold +2.2 ps

2,141 nets were unannotated in each session, all without loads. The same
boundary path reads +11.2 ps of hold at the top's sign-off on the
partition's Liberty view, so the view overstates the hold margin into the
partition by about 13 ps here; the next top ECO round needs that margin at
the partitions' inputs. Figures through an SRAM are estimates.

Why the views read partition inputs 17.6 ps better
--------------------------------------------------

The failing endpoint was timed on 2026-12-25 in three ways: flat (the run
above), on the top's sign-off netlist with the partition's FF view (the top's
sign-off run of ``e9837cd``, the same SPEF and SDC), and in the engine alone
with its own SDC. The top's sign-off table gives that pin +16.1 ps (the
+11.2 ps above is the worst pin of the run). Seen from the partition's clock
pin, flat timing needs the data 130.6 ps after the clock; the view's hold
arc asks 113.0 ps.

.. list-table::
   :header-rows: 1

   * - Part
     - Flat
     - View
   * - Clock at the partition's pin (after the top's last chain buffer)
     - 28.1 ps of wire, 85.6 ps of slew at FF
     - the same wire, no slew in the arc
   * - Hold arc at ``fill_tag[0]`` (data falling)
     - 130.6 ps implied
     - 113.0 ps
   * - The same arc timed in the engine alone, with the SDC's derates
     - 125.3 ps
     -

Two causes account for it. ``write_timing_model`` leaves the SDC's OCV
derates out of the check arcs: the engine's internal clock path (187.0 ps,
derated late) and data path (65.4 ps, derated early) give exactly 113.0 ps
without their derates and 125.3 ps with them, and the top cannot derate a
check arc. The other 5.3 ps is the partition's clock slew: the top's chain
buffer stood 58 um from ``g_engine[3]``'s pin (and ``g_engine[1]``'s), so the
partition's first clock buffer saw 85.6 ps of slew, where the view assumes a
sharp clock.

Since ``4e74e9e`` ``flow/engine/views.tcl`` times every input check again
with the derates and no uncertainty and raises the arc to that figure (632
of 632 values at FF, by 11.1 to 14.8 ps; at SS by up to 26.9 ps). Read with
the raised FF view, the same pin gives +3.7 ps on the seventh top. Since
``e0bc776`` the top's tree puts one more chain buffer beside each partition's
clock pin. Neither has yet run in a full build with flat timing.

The make signoff run (build folder ``build_s12``, 2026-12-26)
-------------------------------------------------------------

``make flat-timing`` on the engine's sign-off run (at ``4db09ea``) and the
top's (at ``67c0f27``), both on the databases that the make signoff run
built from an empty build folder, 10 min 45 s. It fails on hold:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS, TNS, endpoints
   * - func SS
     - +16.2 ps (``load_tvalid`` to ``_48934_/D``)
     - -6.9 ps, -27.8 ps, 8
   * - func FF
     -
     - -1.6 ps, -8.8 ps, 8
   * - shift SS
     - +678.2 ps
     - -6.9 ps, -27.8 ps, 8
   * - shift FF
     -
     - -1.6 ps, -8.8 ps, 8

Every failing endpoint is a partition output into the top's result
register, ``g_engine[N].u_engine/res_data*`` or ``res_tile*`` to
``g_engine[N].u_route.res_data*_reg/D`` (worst at SS
``g_engine[1]...res_data[26]``, at FF ``g_engine[3]...res_data[22]``). The
top's sign-off on the partition's Liberty view reads hold +12.5 ps (SS) and
+9.6 ps (FF) on the same database, so the view is 19.4 ps (SS) and 11.2 ps
(FF) optimistic on these paths. Setup agrees with the views (+16.2 ps both
ways), and the partition inputs, fixed since the seventh pass (derated
check arcs, ``flow/engine/views.tcl``), now pass flat with 38.4 ps at FF.

On the worst SS path the flat analysis reaches the partition's ``clk`` pin
at about 221 ps and the output ``res_data[26]`` at 597.3 ps, early
derated: 376.1 ps inside the partition, 395.9 ps without the 5% early
derate. The view's clock-to-output arc at that load is about 410 ps, which
the top derates early to about 390 ps, 14 ps above the flat path. A probe
that wrote the SS view again with the derates set to 1.0 gave the same arc
values (405.06 ps at its first index), so the arc does not carry the
derates twice; what else makes it 14 ps later than the routed path (the
input slew that the model assumes at ``clk``, its output load) was not
found. The fix the issue names stays open: either the views' clock-to-output
arcs are made to match the routed paths at the early corner, or the top's
hold repair keeps a margin of about 20 ps at the partitions' outputs. Neither
has run.

Why the views read partition outputs 19.4 ps better
---------------------------------------------------

The engine's routed database (``9_swap``, build_s12) was timed alone in
``sta`` at SS with its own SDC, the port drivers left out as for the views,
and the source latency at 0, on the flow's SPEF and on sign-off's
(``parasitics/SS.spef``); both gave the same figures. With the derates
unset, ``res_data[26]`` arrives after ``clk``:

.. list-table::
   :header-rows: 1

   * - Output edge
     - Early analysis
     - Late analysis
     - SS view's arc at 10.2 fF
   * - rise
     - 412.8 ps
     - 434.9 ps
     - about 434 ps
   * - fall
     - 406.7 ps
     - 428.7 ps
     - about 428 ps

The view's tables are the late analysis without derates. The early one is
22 ps shorter on the same cells and wires: OpenSTA takes each pin's smaller
capacitance and the slews that follow from it for the early analysis (the
clock pin loads 15.1 fF early and 16.2 fF late; the leaf buffer's net
22.3 fF and 26.2 fF), and the clock reaches ``res_data[26]_reg`` 257.9 ps
after ``clk`` early and 272.4 ps late. A Liberty timing model has one table
for both, so the top reads hold from a partition output on the late delay
less the early derate: about 406 ps, where the early path with its derate
is 386.4 ps (SS), which is the 19.4 ps that flat timing found. The earlier
probe with the derates at 1.0 changed nothing because the tables never held
them.

The fix is in the top's ECO stage (``flow/top/hold.tcl``,
``mend_partition_output_hold``, since ``7492662``): every endpoint on a path
from a partition output takes delay cells at its own pin until the views
give it 20 ps more than the stage's hold margin (12 ps), sized from the
measured 19.4 ps. Tried on the build_s12 top's ECO database, 144 endpoints
took one ``HB4xp67`` each (the rest were already above 32 ps); their setup
slack was above 600 ps at 980.4 ps.

At 943.4 ps, ``make flat-timing-eco`` on the two ECO sign-off runs (10 min
40 s) fails as well: setup -2.4 ps at one endpoint, the top's
``unload_tready`` to ``u_unload.u_front_gate.u_icg/ENA`` (-2.3 ps in the
top's own ECO sign-off), and the same 8 hold misses at the partition
outputs (-6.9 ps SS, -1.6 ps FF); the rounds changed no cell on those paths.

The top's ECO stage again with the partition-output margin (build_s12, 2026-12-26)
-----------------------------------------------------------------------------------

The top's ECO stage ran again at ``7492662`` on the same build folder
(``make build/sce_top/8_eco.odb``, 14 threads, 03:31 to 04:22 UTC): 42
setup swaps, 10 slew buffers, 181 hold buffers from the resizer, then 142
delay cells at partition-output endpoints (``mend_partition_output_hold``,
margin 32 ps on the views), 334 cells added in all (0.77%), full reroute
(1,838, 322, 294, 3, 0 markers). Every earlier stage was held as built
(``make -o`` on the engine's route stamp and the top's tree and
global-route stamps, whose inputs changed only by the shared mending loop
of ``flow/top/hold.tcl``). The top's sign-off on it read ``SIGNOFF OPEN
sce_top`` (only the IR ``tool:`` row), and ``make flat-timing`` on the
engine's and this top's sign-off runs (11 min 56 s) passes:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - Partition outputs (engine to top), hold
   * - func SS
     - +15.5 ps
     - +11.1 ps
     - +37.8 ps (``g_engine[2]...res_data[30]``)
   * - func FF
     -
     - +4.5 ps (inside each engine, ``fill_data_q[8]_reg`` to the weight
       memory's ``wd_in[8]``, an estimate through the SRAM view; +4.5 ps
       in the engine's own sign-off)
     - +17.6 ps
   * - shift SS
     - +678.2 ps
     - +11.1 ps
     - +37.8 ps
   * - shift FF
     -
     - +4.5 ps
     - +17.6 ps


At 943.4 ps, ``make flat-timing-eco`` on the engine's ECO sign-off run and
the top's round 2 sign-off run (10 min 9 s) passes: setup +5.1 ps
(``unload_tready`` to ``u_unload.u_front_gate.u_icg/ENA``; the top's own
sign-off reads +12.1 ps, since flat timing's port budgets count from the
mean clock arrival of both levels' registers), hold +11.1 ps (SS) and
+4.5 ps (FF) in both modes, partition outputs +37.0 ps (SS) and +16.7 ps
(FF).
