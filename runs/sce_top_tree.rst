sce_top: clock tree by design
=============================

The top's tree from the stock builder reached its registers between 460 and
745 ps at SS, put the clock gates near the root and left the stage at
-98.5 ps at 943 ps (runs/sce_top_rebuild.rst). This record follows the
trials that led to the tree of commit ``2519984`` (``flow/top/5_cts.tcl``)
and the tree stage of the top built on it.

All trials ran the tree stage alone (``openroad`` on ``flow/top/5_cts.tcl``,
4 threads) on the top placed on the engine's second views, with parasitics
estimated from placement. Every timing figure rests on the partition's
Liberty view and the SRAMs' typical-only views, so all are estimates. Arrival
figures are the mean clock arrival of a group of sinks at SS, with the SDC's
5% late derate.

How the tree is built
---------------------

1. The SRAMs', partitions' and clock gates' clock pins are taken off the
   clock net. Each gate's output gets a clock of its own while the builder
   runs, so that the builder makes one tree for the ungated registers and one
   below each gate, and no macro tree. The gates' clocks are deleted once the
   latency of each gate's tree is measured.
2. A buffer stands at the clock port, and a trunk of buffers, one every
   60 um, leads to the builder's root (6 buffers).
3. Each gate joins the register tree by a chain of at least one buffer from a
   net driven by the builder's own buffers, the trunk or the port buffer. The
   first buffer stands at the tap's driver, so the tap takes one input pin and
   no wire, and no tap takes more than 8 chains. The tap is the one whose
   arrival comes closest to the registers' mean less the gate's delay (40 ps)
   and its tree's latency, lateness counting three times.
4. Each SRAM gets a copy of its nearest flop's leaf buffer, on the same parent
   net and at the parent's driver.
5. Drivers over 70 ps of sink slew are upsized, and registers still over it
   get a buffer of their own.
6. Every group of sinks (a gate's registers, a leaf's registers, an SRAM) is
   padded at its own input by delay cells to the latest group's arrival, or
   to the furthest partition's reach if that is later: whole stages of
   HB4xp67 (LVT) first, then of BUFx2 (LVT), each pass counting the stage
   delay measured on the chains just laid.
7. Each partition is driven by a chain from the tap that comes closest below
   the registers' mean less the partition's insertion delay (283.7 ps at SS
   in the view), and its pin is padded to that target.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - What it did
     - What it showed
   * - 1
     - Gates on trees of their own; gates joined near the registers' mean
       (their trees' latency read as 0, since the arc through the gate had
       been disabled, which also stopped the gate's own clock); all groups
       padded with BUFx2; partition chains from tree nets
     - groups 731.2 to 753.2 ps, target 751 ps set by the furthest partition
       (reached at 462 ps at the earliest), 1,394 pad cells; the stage ended
       at -49.0 ps (TNS -4.05 ns) at 943 ps, FF hold +7.6 ps, 41,088 cells
   * - 2
     - Port buffer; chain stages every 120 um counted at 45 ps
     - stages of 120 um took about 80 ps (60 um: 35 ps); the sink walk
       stopped at delay cells, so the pass was discarded
   * - 3 to 5
     - A delay at the builder's root, on the path common to all registers;
       chains whose first buffer stood one stage along
     - the gates' chains loaded the upper nets and a delay cell (537 ps of
       slew), and groups came out from 333 to 1,073 ps before padding; one
       buffer at the port drove 310 um to the root with 309 ps of slew, hence
       the trunk
   * - 6
     - Stage delay measured from each group's shift
     - BUFx2 read 4.5 ps, since other arrivals moved too, and a group passed
       the target by 90 ps; the delay is now measured on the pad chains
   * - 7
     - Root delay with the trunk
     - the gates found no tap early enough near them (gated groups up to
       938 ps before padding against 615 ps) and the partitions lost their
       taps to the gates; the root delay was dropped
   * - 8
     - The committed form
     - registers' mean 380.0 ps at SS after the builder, 407.5 ps with the
       trunk; partitions reachable from 270.8 ps, their registers at
       554.5 ps; groups 319.6 to 617.4 ps before padding (the latest an SRAM
       buffer), 594.6 to 638.0 ps after 179 HB4xp67 and 189 BUFx2 stages;
       partitions' registers 589.6 to 608.5 ps against the mean 607.8 ps;
       the stage ended at -45.7 ps (TNS -3.09 ns) at 943 ps, SS hold -4.5 ps
       on one endpoint, FF hold +8.1 ps, 40,625 cells

The top built on the committed tree
-----------------------------------

The top was then built from synthesis (with the gate on the engines'
``scan_in`` bits of the same commit) by ``make top-place`` on 4 threads, on a
copy of the engine's second views, and its tree stage was run on the
committed script.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement, 943 ps, SS
     - -23.9 ps, TNS -1.96 ns, 33,992 cells, utilization 49.8%
   * - Tree: groups after padding
     - 584.2 to 639.4 ps at SS (129 groups)
   * - Tree: partitions' registers
     - 580.6 to 622.3 ps at SS against the registers' mean 600.1 ps (pins at
       296.9 to 338.6 ps)
   * - Tree stage end, 943 ps
     - setup -30.3 ps (TNS -37.2 ps) at SS, +153.9 ps at FF; hold +17.2 ps
       at SS, +7.6 ps at FF; 40,052 cells, SLVT 4.2%
   * - The same stage before (runs/sce_top_rebuild.rst)
     - setup -98.5 ps (TNS -18.3 ns), 2,137 hold buffers

Global route of that top (``make top-groute`` on 4 threads, the same
copy of the engine's second views), 943 ps:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - First global route, before repair
     - setup -154.8 ps (TNS -36.8 ns) at SS; hold -23.7 ps at FF (the
       rebuild before: -252.8 ps, TNS -106.9 ns, stopped as not converging)
   * - After repair on scaled global-route parasitics
     - setup -20.1 ps (TNS -117.3 ps) at SS, +184.2 ps at FF; hold +32.5 ps
       at SS, +20.8 ps at FF, in function mode; 42,956 cells, SLVT 4.9%,
       utilization 50.4%; 46 minutes
   * - Repair's last rows
     - 266 buffers in 146 nets for slew and capacitance, 538 cells resized,
       60 hold buffers; the worst setup endpoint at the end of setup repair
       was the unload stream's clock gate enable
       (``u_unload.u_front_gate.u_icg/ENA``, -20.9 ps)
   * - Shift-mode hold left
     - -92.6 ps at ``u_clk_reset.u_sync.stage1_n_reg/D`` (``rst_n``, which
       shift mode times as a plain input), RSZ-0064

At the sign-off period of 980.4 ps the setup figure above leaves about
17 ps. By ``7b9b241`` (2026-12-23) this top had not been routed in detail:
the engine's views changed under it (its third routed run and its ECO), and
the top was being built again on those views.

Not judged here: the clock-pin slew, port skew and hold at sign-off, which
need the routed top; the effect of the pads' own spread across corners
(HB4xp67 scales from SS to FF by 1.76, the tree's BUFx12f by 1.62, per their
Liberty tables at light load).

Twice, run from make, the stage wrote its database and its last report line
and then ended with a non-zero status, so that make deleted the database; the
same script run directly ended with status 0 and the same figures. The cause
is not known; the database of the top above comes from the direct run, with
its stamp written by make for the same script.

The top on the engine's fourth early views
------------------------------------------

The engine's fourth run (``runs/sce_engine_signoff.rst``, fourth section)
writes early views from its global route (``make engine-early-views``), and
the top is now placed, clocked and routed on those (``ENGINE_IMPL_VIEWS``),
so that it runs beside the engine's detailed route. The top below was built
by make with ``ENGINE_IMPL_VIEWS`` naming a copy of those views in another
folder, content-equal (``cmp``), on 6 threads. Figures at 943 ps, SS, with
the stages' own reports.

Synthesis gave 29,063 cells and 6,711 flops; placement ended at -8.2 ps
(TNS -15.8 ps), 33,981 cells, 49.8% utilization. The early views put the
engine's clock tree path at 221.5 to 234.6 ps at FF, and the engine's clock
pin at 22.4 fF.

Four tree trials followed, each judged at the tree stage or at the first
global route and stopped once its cause was read:

.. list-table::
   :header-rows: 1

   * - Trial (flow)
     - What it showed
   * - A: SRAM buffer at its parent's driver (``f51915a``)
     - Tree stage -31.7 ps (TNS -60.2 ps), FF hold +1.5 ps. The latest
       group before padding was ``g_bank[1]``'s SRAM at 620.9 ps (its buffer
       208 ps behind ``clkbuf_2_1_0_clk`` on the placement estimate), so every
       register group was padded to 620.9 ps (597.3 to 668.0 ps after it).
       First global route: -177.1 ps, TNS -105.0 ns, FF hold -64.8 ps, 1,981
       failing endpoints (980 SRAM write data, 456 ``fill_data``, 237
       ``unload_tdata``, 233 ``u_unload.skid``, 30 ``tile_count``, 28 SRAM
       addresses). A separate OpenSTA session on the global route showed the
       SRAM's clock net at 56.5 fF with 227.3 ps of slew and 90.6 ps of wire
       at the pin, the SRAM clocked about 110 ps before the registers that
       write it. Repair was stopped after 50 minutes.
   * - B: SRAM buffer at the SRAM's pin (working tree)
     - The parent net ``clknet_2_1_0_clk`` then spanned 107 x 76 um with
       148 ps of slew at SS, and ``g_bank[1]`` came out 24 ps after the
       latest register group; stopped in the tree stage.
   * - C: SRAMs joined by chains from the upper tree (``f36f5b7`` less the
       guard)
     - Register groups 589.9 to 658.4 ps after padding, partitions 262.6 to
       295.9 ps. Tree stage -110.3 ps (TNS -165.9 ps, 2 endpoints), FF hold
       +1.6 ps; first global route -121.3 ps, TNS -10.0 ns, FF hold -35.3 ps.
       The two worst endpoints were the enables of the stream gates
       ``u_load.u_beat_gate.u_icg`` (from ``load_tvalid``, -149.5 ps on the
       tree's own estimate) and ``u_unload.u_front_gate.u_icg`` (from
       ``unload_tready``, -74.1 ps). Setup repair had swapped the port
       buffer, the trunk and the gates' chain and pad cells to SLVT (2,373
       SLVT cells against 1,074 in trial A), and the beat gate's registers
       arrived at 498 to 507 ps against the 614.8 ps target, its clock pin at
       353.9 ps; the ICG's setup time there is 79.7 ps at SS with 153 ps of
       slew on the enable.
   * - D: C with every clock driver held from repair (``f36f5b7`` and the
       fix below)
     - The first run stopped in the tree stage: ``global_connect`` skips
       cells with the do-not-touch flag (ODB-0383), and the supply check
       failed. The flag is now let go before legalization and
       ``global_connect`` (``2031fff``). Run again by make on 6 threads
       (1,543 clock drivers held): after the tree and the port budgets
       -228.1 ps on 1,920 endpoints, FF hold -83.2 ps; tree stage -57.3 ps
       (TNS -72.0 ps, worst ``u_unload.u_front_gate.u_icg/ENA``), FF hold
       +1.6 ps, 39,903 cells, SLVT 5.9%, 37 min. First global route
       -104.8 ps (TNS -32.6 ns), FF hold -23.0 ps; after repair -31.5 ps
       (TNS -78.7 ps, worst ``u_scatter.job_data[61]_reg/D``), hold +30.2 ps
       at SS and +17.8 ps at FF, 43,197 cells, SLVT 6.6%, utilization 50.4%,
       no overflow, 70 min. The stream gates' enables are no longer the
       worst endpoints. This top went on to detailed route.
