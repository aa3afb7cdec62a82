sce_engine: routing and final database
======================================

The engine was routed from its clock-tree database with ``make engine-final``
(global route, antenna check, detailed route, fill, final database and the
GDS) on 8 threads, on M2 to M5 with the clock on M4 and M5.

Global route
------------

The first global route, at the kit flow's derating of 0.25 on every layer,
did not finish. After ten minutes it was still in the router's extra
iterations, dropping the clock tree's non-default rule one net at a time::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_window.g_word\[1\].u_gate.gclk

It was stopped, and the same route with three extra iterations and
congestion allowed gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              371272         71022           19.13%             2 /  0 /  9
   M3              516791        198727           38.45%             0 /  4 / 188
   M4              391918         47204           12.04%             3 /  1 / 30
   M5              376922         81172           21.54%             0 /  2 / 98
   Total          1656903        398125           24.03%             5 /  7 / 325

The block used a quarter of its tracks, and the 227 overflowing gcells sat
in two places: along the west (pin) edge of the partial-sum memory between
x = 60 and 70 um, at its ends near y = 75 and 120 um, and along the east edge
of the tile buffers near x = 35 to 40 um. Each of these edges carries the
macro's 256 data inputs and 256 data outputs in M4, and the inputs now have
a hold cell each placed close to the pin. The derated capacity there is 20
or 21 tracks a gcell, one to three short of the demand. The derating was
lowered to 0.1, which leaves 12 to 17% of every layer in reserve and gave::

   Total          1908809        397540           20.83%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 287896 um

The congestion map of the routed engine is ``runs/sce_engine_congestion.png``.

Detailed route
--------------

With the derating at 0.1 the global route finished in 59 s without
overflow, and ``check_antennas`` found nothing, since the kit's technology
LEF carries no antenna rules (``ANT-0002 Found 0 net violations``). No
diode was inserted.

The first detailed route stopped at once on an option that this OpenROAD
no longer takes::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come from ``set_routing_layers`` alone. Pin access then took
3 min 38 s on 8 threads (28 min 53 s of CPU).

The router's first pass took 21 min 44 s on 8 threads and left 11,260
violations, most of them end-of-line keep-outs, recheck markers and shorts
on M2 and M3::

   [INFO DRT-0199]   Number of violations = 11260.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    204      0    348      0
   EOL                  0      0    374      0    231      0     93      0     19
   Metal Spacing       46      0    240      0    676      0    182      0    296
   Recheck              3      0   1180      0    781      0    268      0     66
   Short                0      1    825     67    805     25    151     32    200
   eolKeepOut           0      0   2817      0    737      0    514      0     78
   Total wire length = 229475 um.
   Total number of vias = 372073.

The second pass was at 60% after 15 min with 6,390 violations, so the count
is falling, but each pass takes over 20 minutes. The stage log is written in
8 kB blocks and showed none of this while the router ran; the figures above
were read from the running process's log buffer.
