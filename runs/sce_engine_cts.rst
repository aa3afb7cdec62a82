sce_engine: outline and clock tree
==================================

The engine was taken from its placed database through the clock tree with
``make engine-cts`` at the implementation period of 943 ps, on 8 threads.
Timing is at SS and FF with placement parasitics, and every path through a
fakeram macro rests on its typical-only view, so all slacks here are
estimates.

Outline
-------

The core is derived from the synthesized cell area, the macros and the
expected growth, at 54% utilization (``flow/engine/2_floorplan.tcl``)::

   core = (4,041.3 um2 x (1 + growth) + 5,029.5 um2) / 0.54

The first outline took a growth of 16%, the growth that the placed engine had
reached before its clock tree. The growth after the tree and hold repair was
then measured on trial runs of ``5_cts`` over that placement:

.. list-table::
   :header-rows: 1

   * - Step
     - Cell area (um2)
     - Growth over synthesis
   * - Synthesis
     - 4,041.3
     - 0
   * - Placement with scan and repair
     - 4,713.6
     - +16.6%
   * - Clock tree
     - 4,903.7
     - +21.3%
   * - Setup and hold repair, legalized
     - 5,376.5
     - +33.0%

The tree adds 4.7 points, close to the expected 5, but hold repair adds
11.7 points, far more than the hold buffers on the SRAM inputs alone would
need (see below). ``floorplan_growth`` is therefore 0.33, which gives a core
of 19,267 um2, 98.496 x 196.560 um (aspect 0.50), in a die of
100.656 x 198.720 um. That is 3.5 x 6.5 um more than the first outline.

Clock tree
----------

The tree is built from LVT buffers (BUFx12f at the root, BUFx4 to BUFx12f
below) with sink clusters of 16 flops within 30 um, and its wires are
estimated on M4 and M5, the layers that the tree is routed on, in place of
the kit's default clock wire (51 ohm/um). The four SRAM clock pins are taken
off the net before the tree is built and each is then hung on the leaf net
of the nearest flop that shared its net, so that the macros are clocked with
the registers that drive them instead of on a macro tree of their own.

The first trial used the tree builder's full latency balancing, plain
buffers for hold and a hold margin of 10 ps. After the SDC was read again
with the tree built, its report read::

   == 5_cts_budgets: SS_setup_wns_ps -62.6 tns_ps -15689.8, SS_hold_wns_ps -61.4 tns_ps -11336.2,
      FF_setup_wns_ps 278.6 tns_ps 0.0, FF_hold_wns_ps -42.1 tns_ps -18094.8
   [INFO RSZ-0046] Found 5091 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6597 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Most of the failing endpoints were scan inputs (``SI``) of chain links
between different leaves, the port registers and the SRAM write data. The
builder treats the 33 clock gates as a separate macro tree and delays the
ungated registers with balancing buffers. At full strength it clocked the
port registers at 327 ps at SS while the register chosen as the mean
arrival for the port budgets (a gated flop of ``u_window``) sat at 280 ps, so
every input port register missed hold by about 60 ps. The SRAMs need 50 ps
of hold on their own arcs, and a chain link needs about 30 ps wherever the
two flops' leaves differ.

Three changes followed. The balancing buffers are halved
(``-delay_buffer_derate 0.5``), which brought the median arrivals of the gated and
ungated groups within about 30 ps of each other. The kit's HB delay cells are
allowed during hold repair alone, so that one cell serves where a string of
buffers was needed. The hold margin is 6 ps, the difference between a block
timed alone and in the flat run of both levels. A second hold repair runs
after legalization, which had left -2.6 ps at SS.

Result
------

The run of ``make engine-cts`` from synthesis on the grown outline, with the
placement's ``scan_en`` buffering in (``3513b55``), read::

   == 5_cts_budgets: SS_setup_wns_ps -58.2 tns_ps -19134.7, SS_hold_wns_ps -62.5 tns_ps -11509.8,
      FF_setup_wns_ps 285.3 tns_ps 0.0, FF_hold_wns_ps -51.5 tns_ps -21565.3
   [INFO RSZ-0046] Found 4818 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4829 hold buffers.
   [INFO RSZ-0046] Found 135 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 135 hold buffers.
   == 5_cts: SS_setup_wns_ps -4.4 tns_ps -48.8, SS_hold_wns_ps 7.6 tns_ps 0.0,
      FF_setup_wns_ps 285.2 tns_ps 0.0, FF_hold_wns_ps 3.5 tns_ps 0.0
   slvt: 1880 of 36654 cells, 5.1% against 25%

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Tree built
     - Repaired, legalized
   * - Cells
     - 30,696
     - 31,583
     - 36,654
   * - Cell area (um2), growth
     - 4,839.8, +19.8%
     - 5,018.0, +24.2%
     - 5,536.4, +37.0%
   * - Utilization with taps and macros
     - 51.3%
     - 52.2%
     - 54.9%
   * - Setup WNS, TNS at 943 ps, SS (ps)
     - -15.8, -35.4
     - -58.2, -19,135
     - -4.4, -48.8
   * - Hold WNS at SS, FF (ps)
     - -12.0 (ideal clock)
     - -62.5, -51.5
     - +7.6, +3.5
   * - Clock latency at SS, FF (ps)
     -
     - 253.7 to 351.9, 146.7 to 209.4
     -
   * - SLVT share
     - 4.3%
     - 4.5%
     - 5.1%

The latency range runs from the earliest flop (``bias[160]_reg``) to the
weight memory's clock pin, which lies at the end of a leaf net. The setup
skew that the tool reports (223 ps at SS) is to the clock gates' own clock
pins, which sit near the root, so the gates' enable paths lose that much of
the cycle. Setup repair covered them, and the worst endpoint left at 943 ps
is in the requantizer.

The scan_en buffering that placement now does added 94 um2 before the tree,
so the growth at the tree is 37% and utilization lands at 54.9% against the
54% that the outline was derived for. The outline was not grown again.

Weight memory clock pin
-----------------------

The worst setup paths at global route start at ``u_requant.q3_high[2]_reg``,
whose leaf buffer also drives the weight memory's clock pin. That pin is
25 fF, as much as the leaf's 16 flops together, so the leaf reads 38.7 fF
and 72.9 ps of slew, and its flops are clocked about 45 ps after their
neighbours on other leaves (SS, global-route parasitics)::

   17   38.7   72.9   45.5  223.8 ^ clkbuf_leaf_36_clk_regs/Y (BUFx8_ASAP7_75t_L)
              101.7   24.8  248.6 ^ u_requant.q3_high[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
   ...
                             -32.2   slack (VIOLATED)

The same holds for the three other SRAMs, each on a leaf of its own. Each
SRAM clock pin should get a buffer of its own, driven from the net above its
leaf buffer, so that it is clocked with the leaf's flops without loading
them. That change was not made in this run.

Not checked here
----------------

Setup at 980.4 ps and the shift mode are timed on the final database
(``runs/sce_engine_route.rst``). Hold on the scan inputs rests on the
stitched order of the chains, which was left as it is; ordering each chain
by clock leaf would remove most of the 4,800 hold cells.
