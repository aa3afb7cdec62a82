Sizing: MAC lanes from the first synthesis
==========================================

The first synthesis of each level, with the flow's Yosys script at 943 ps
(``make engine-synth`` and the top's synthesis, RVT and LVT, before scan swap,
clock tree and repair), gave these counts:

.. list-table::
   :header-rows: 1

   * - Level
     - MAC lanes
     - Cells
     - Flops
   * - ``sce_engine``
     - 32
     - 34,249
     - 7,049
   * - ``sce_engine``
     - 16
     - 26,708
     - 6,515
   * - ``sce_top`` (without the engines)
     - either
     - 30,144
     - 6,711

Over all levels (four engines and the top) that is 167,140 synthesized cells at
32 lanes and 136,976 at 16. Scan, the clock tree, hold buffers and
repair are expected to add 8 to 24% by the routed database, so 16 lanes gives
about 148,000 to 170,000 placed cells and 32 lanes about 180,000 to 207,000.
16 lanes comes nearest the planned 130,000 placed cells, so ``MAC_LANES`` is
set to 16 in ``rtl/sce_pkg.sv``. A tile step then takes 36,864 / 16 = 2,304
cycles, and the throughput goal scales with it.

The top's own logic is larger than its estimate of 18,000 cells, mostly
because of the crossbar route stages (512 bits to four engines over two route
stages), the scatter's result buffers and the stream skid registers. It stays
within its ceiling of 36,000 cells.

The placed counts that follow are recorded in ``runs/runs.csv``.
