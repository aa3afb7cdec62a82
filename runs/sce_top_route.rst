sce_top: placement around the grown partition, clock tree and routing
=====================================================================

The top was placed again around the partition of 100.66 x 198.72 um, with
the engine's views from its first routed run, and given its clock tree with
``make top-cts`` (commit ``a72af55`` and the working trees before it) on 6
threads. Timing is at SS with placement parasitics and 943 ps, and rests on
the partition's Liberty view and the SRAMs' typical-only views, so every
figure here is an estimate.

Placement
---------

The floorplan derives the die from the partition's LEF::

   floorplan: partition 100.66 x 198.72 um, channel 6.0 um, leg 219.31 x 208.72 um
   floorplan: die 439.02 x 447.66 um, notch from (219.71, 238.94)

Placement now puts a buffer on every port that met a cell directly
(649 ports), and the placed top ends at -5.6 ps (TNS -16.8 ps) with 34,030
cells, against -29.5 ps on the earlier floorplan. The hub is 14.0% full and
the strip 3.9%. The port stages of E2 and E3 all stand in the strip, within
6.8 um of their pins.

Clock tree
----------

The first tree left the partitions' clock pins on the net, so that the tree
builder would start them early by the clock tree delay in their view
(290 ps at SS). It did, but by building the partitions a macro tree of their
own and delaying the register tree to meet it::

   Clock clk     min 552.4 (u_load.beat[41]_reg)   max 861.1 (engine_step_tile[8]_reg)   skew 308.7
   g_engine[0..3].u_engine/clk at 424.8 to 461.3 ps

After repair that tree stood at -76.4 ps. Its worst paths were the stream
ports, whose budgets follow the registers' mean arrival while the stream
registers were clocked up to 190 ps before it.

The tree is now built for the registers alone. The partitions' clock pins
are held off it, like the SRAMs', and each partition is then driven through
a chain of buffers, one every 60 um, from the tree net whose arrival plus
the chain's comes closest to the registers' mean less the view's delay. The
registers' mean fell to 565 ps::

   cts: 6407 sinks on clk, mean arrival 565.4 ps at SS
   cts: partition insertion delay 289.9 ps, pin target 275.5 ps
   cts: g_engine[0].u_engine/clk starts at 328.5 ps, its registers at about 618.4 ps against the mean 565.4 ps
   cts: g_engine[1].u_engine/clk starts at 358.7 ps, its registers at about 648.6 ps against the mean 565.4 ps
   cts: g_engine[2].u_engine/clk starts at 309.3 ps, its registers at about 599.2 ps against the mean 565.4 ps
   cts: g_engine[3].u_engine/clk starts at 374.4 ps, its registers at about 664.3 ps against the mean 565.4 ps

A chain's stage was estimated at 25 ps and came out nearer 35 ps, so the
partitions start 34 to 99 ps later than the target. The registers still
spread from 389 to 654 ps (265 ps), over the whole tree rather than between
gated and free branches: the gated groups alone range from 490 ps (the load
beat registers on the west edge) to 600 ps (the scatter buffers).

.. list-table::
   :header-rows: 1

   * - Tree at 943 ps
     - Partitions on the tree
     - Partitions on chains
   * - Setup WNS, TNS at SS after repair (ps)
     - -76.4, -540.4
     - -40.5, -89.7
   * - Hold WNS at SS, FF after repair (ps)
     - +6.3, +5.1
     - -9.2, +4.2
   * - Registers' arrival at SS (ps)
     - 552 to 861
     - 389 to 654
   * - Cells, SLVT share
     - 38,284, 1.1%
     - 36,886, 2.5%

Open: the chains' delay is still estimated rather than measured while they
are laid, and the register tree's own spread costs the stream ports most of
their margin. Both bear on the 943 ps round.

Global route
------------

The top was routed globally on M2 to M7 at a derating of 0.2 and repaired on
the global route's parasitics (``make top-groute``, 1,545 s on 6 threads).
The route left no overflow. The long wires across the hub cost most of the
tree's margin at first, and the repair won most of it back:

.. list-table::
   :header-rows: 1

   * - Figure at 943 ps, SS
     - After the tree
     - Global route
     - After repair
   * - Setup WNS, TNS (ps)
     - -40.5, -89.7
     - -183.7, -24,657
     - -37.5, -779.0
   * - Hold WNS at SS, FF (ps)
     - -9.2, +4.2
     - +4.6, -21.5
     - +17.6, +3.5
   * - Cells, SLVT share
     - 36,886, 2.5%
     - 36,886, 2.5%
     - 37,907, 3.7%

At the sign-off period of 980.4 ps the repaired route stands near 0 ps, an
estimate that the detailed route and extraction will move.

Detailed route and final database
---------------------------------

The detailed route (``make top-route``, 6 threads) started with 12,496
violations after its first pass and 1,917 after the second, held one M3
spacing marker for several passes, and ended with none::

   [INFO DRT-0267] cpu time = 11:36:14, elapsed time = 02:03:29, memory = 13964.76 (MB), peak = 16687.48 (MB)
   route: 0 violations after detailed routing
   [INFO ANT-0002] Found 0 net violations.

The wire length is 613,681 um, most of it on M3 (207,948 um) and M2
(126,544 um), with 96,606 um on M6 and 22,154 um on M7. The final database
was filled and extracted, and streamed with the partition's GDS from the
engine's second run (``make top-final``, 475 s on 10 threads).

.. list-table::
   :header-rows: 1

   * - Figure at 943 ps, SS
     - Global route after repair
     - Routed and extracted
   * - Setup WNS, TNS (ps)
     - -37.5, -779.0
     - -84.5, -2,767
   * - Hold WNS at SS, FF (ps)
     - +17.6, +3.5
     - +1.1, -10.2
   * - Registers' clock arrival at SS (ps)
     -
     - 323 to 552

Every one of the 20 worst paths ends on a bank's write data. The worst
starts at ``u_scatter.job_high_reg``, which drives about 140 loads through
four buffers (565 ps from its output to the last buffer's), and hold repair
put a 117 ps delay cell (``HB4xp67``) on its output ahead of that tree, where
it lies on the setup path too. At the sign-off period of 980.4 ps this path
misses by about 47 ps. The floorplan check and the SLVT check pass on the
final database (notch empty and blocked on M1 to M9, widest channel 6.0 um,
SLVT 3.7%).

The top was placed and routed against the partition's views from the
engine's first routed run. The second run's abstract has the same pins, but
its obstructions reach 72 nm further east (100.139 um against 100.067 um),
and the GDS merged here is the second run's.
