Gooseberry-SCE plan
===================

Gooseberry-SCE is a sparse gather-scatter convolution engine. It convolves the
active 8x8 tiles of a 64x32-pixel, 8-channel INT8 feature map with a 3x3
kernel, 8 input to 8 output channels, for up to eight layers in a row. The
design is one top level, ``sce_top``, that holds four copies of one hardened
partition, ``sce_engine``, in ASAP7. The top contains the map banks, the tile
list, the gather and scatter units, the stream ports and the APB register
file. Each engine holds the tile buffers, weight memory, MAC array (16
lanes as configured) and requantizer. The main clock runs at 1.02 GHz (980 ps) for the base database
and at 1.06 GHz (943 ps) after the timing ECO.

The ports, registers and the behaviour seen at them are specified in
*Gooseberry-SCE interface*. This document explains how the design meets that
specification and derives its sizes, budgets and margins. Where a figure rests
on the kit's typical-only SRAM views it is an estimate, and where it comes
from a placement or a sign-off run, the run is recorded under ``runs/``.

Data flow
---------

Job sequence
~~~~~~~~~~~~

A job starts with a ``START`` write. You then send the input map on the load
stream, and for each layer that layer's 20 weight beats. The top computes the
layers in place and returns the output of the last layer on the unload stream.
After the last unload beat, ``BUSY`` falls and the done event is raised.

The load port decides what each beat is from the job state. The
``load_tdest`` and ``load_tlast`` bits are only compared with that state and
set ``LOAD_ERR`` on a mismatch. The port takes weight beats only at a layer
barrier, when all engines have finished with the weights in use, and it takes
the next job's map only after the unload has sent its last beat. Load and
unload therefore do not compete for a bank, and weights in use cannot be
overwritten.

Map layout and bank mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight banks (256 words of 128 bits) form two bank sets of four. Set A is banks
0 to 3 and set B is banks 4 to 7. Layer ``n`` reads set A when ``n`` is even and
writes set B, and the roles swap at each layer, so the output of one layer is
the input of the next. The map is loaded into set A.

A bank word holds 16 pixels of one channel of one row. The word for channel
``c``, row ``y`` and word column ``xw`` (0 to 3) lies in bank ``(xw + y) mod 4``
of the set, at address ``32c + y``, with pixel ``16xw + k`` in bits ``8k + 7 : 8k``.
A set holds one map (8 x 32 x 4 = 1,024 words). A stream beat carries
two neighbouring words of one row (``xw`` even, then odd), which always lie in
different banks, so the load and unload streams move one beat per cycle. The
diagonal mapping also spreads the halo reads of neighbouring tiles and rows
over all four banks.

Tile list and dispatch
~~~~~~~~~~~~~~~~~~~~~~

After ``START`` the mask reducer turns each layer's 32-bit mask into a list of
active tile indices in the tile-list memory (256x32, eight layers of 32
entries at address ``32n + k``). It writes one index per cycle, so all eight
lists are ready within 256 cycles, well inside the 512-cycle map load.

The dispatcher hands list entries to engines. Each engine has two tile-buffer
slots, and the dispatcher holds one credit for each free slot. It spends a
credit when it starts a slot's gather and gets it back when the engine pulses
``slot_free`` after its step has read the slot's last word. Which engine takes
which tile is free, because the result does not depend on it.

Gather
~~~~~~

The gather unit runs one halo address generator for each engine. A halo tile
is 10 rows by 10 pixels by 8 channels, and a halo row of one channel always spans
two bank words (left and right side). The generator always issues 160
fill beats per tile in tile-buffer word order (halo row, channel pair, channel,
side). A word that lies outside the map is sent as a zero beat without a bank
read, so padding is written like any other data and nothing of a slot's
previous tile survives. Each beat carries a tag with the halo row, the channel,
the side and the tile column's parity, which together tell the engine which
pixels of the 16-pixel word belong to the tile.

Each bank has a round-robin arbiter among the requesting engines. The
grant drives the bank's address and enable pins in the same cycle, and the
requests come straight from registers. With four engines, no engine waits
more than 3 cycles for a bank. The 8-to-1 crossbar then moves one 128-bit word
a cycle to each engine.

The path from grant to tile-buffer write is fixed at 6 cycles for all beats
and engines, whether the beat carries bank data or zeros.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - grant, bank address and enable
   * - 1
     - bank read, 8-to-1 crossbar select into the crossbar register
   * - 2, 3
     - two route stages
   * - 4
     - engine input register
   * - 5
     - halo extraction, merge into the word register, write through to the
       tile buffer

The near and far engines have the same number of stages. The dispatcher
counts 8 cycles after a slot's last grant before it issues ``step_valid``, so
all beats of the slot are in the tile buffer when the step reads it.

Engine tile step
~~~~~~~~~~~~~~~~

A tile-buffer word holds one halo row of two channels (10 pixels by 2
channels, 160 of its 256 bits), so a halo tile takes 40 of the slot's 64
words, at address ``4h + c/2``. The fill logic keeps the word under assembly in
a register and writes the whole word through to the tile buffer with each
beat. A beat is therefore in the tile buffer one cycle after it reaches the
engine, and no read-modify-write is needed on a macro that has no write mask.

The step walks the 8 output rows. For each row it walks the 9 taps and the
input channel groups, and for each of those it walks the 8 output pixels, one
pixel a cycle. The window register file holds the three halo rows under the
current output row (3 x 10 pixels x 8 channels) and refills the next row from
the active slot one row ahead. Weights come from an active register and a
shadow register that the weight memory refills, and they change every 8
cycles. The 8 pixel accumulators (8 x 8 x INT32) start from the bias. Each
accumulator is touched every 8 cycles, so the 4-stage MAC pipeline (operand
select, multiply, adder tree, accumulate) has no hazard.

Partial sums and requantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Finished rows go to the partial-sum memory (64 words of 8 x INT32, one word a
pixel, address ``8 * row + pixel``). The MAC array's row writes have priority
and the requantizer reads in the gaps. A step stalls at a row boundary while
the row it would overwrite has not been read yet. The memory decouples the MAC
array from the requantizer and from the scatter's back-pressure.

The requantizer computes ``floor((acc * multiplier + r) / 2^shift)`` with
``r = 2^(shift - 1)`` for a nonzero shift, clamps it to -128..127 and applies
ReLU when the layer's flag is set. The sum needs 49 bits, and the 32x16
multiply is pipelined over three stages. There is no zero point. Quantization
is symmetric, so code 0 is real zero and padding, inactive tiles and cleared
words all mean zero to the next layer. The requantizer takes one value a cycle
(512 cycles a tile), and a transpose register sends the 8 pixels of one channel
of one row as one 64-bit result beat.

Scatter and clear
~~~~~~~~~~~~~~~~~

The output word for tile ``(tx, ty)``, row ``r`` and channel ``c`` is the bank
word of channel ``c``, row ``8ty + r`` and word column ``tx / 2``, and the tile
owns its low half when ``tx`` is even. Each output word is therefore shared
by two neighbouring tiles. The scatter writes a beat by read-modify-write,
reading the word in one cycle and writing the merged word in the next, and it
runs one read-modify-write at a time, so two halves written close together are
both kept.

The result port is paced by credits, because a ready signal registered at
both pins would arrive a round trip late. The scatter keeps 8 buffer entries
for each engine, and the engine starts with 8 credits, sends a beat only while
it holds one and gets one back with each ``res_credit`` pulse. A
read-modify-write takes 2 cycles, so the scatter takes up to 0.5 beats a
cycle, more than twice the 0.22 beats a cycle that four engines produce at 32
lanes (4 x 64 beats every 1,152 cycles).

Each layer clears its output set to zero before the scatter writes any
result of that layer. The clear writes 1,024 words, four banks in parallel, in
256 cycles. For layer 0 it runs during the map load, which writes the other
set, and for later layers it starts at the layer start. Old data from an
aborted job, from the layer before last or from before a reset therefore
cannot reach a result, and inactive tiles read as zero. A layer with mask 0
still takes its weights, clears its output set and ends.

Layer barrier
~~~~~~~~~~~~~

A layer ends when the scatter has written 64 result beats for each active
tile. The engines' ``idle`` outputs are not used for this, because a far
engine's last beats are still in flight when it turns idle. The bank sets then
swap, the load port opens for the next layer's weights, and each weight word
is broadcast to all four engines as a fill beat, one word a cycle. The first
gather of the new layer follows.

Sizing
------

A tile step performs 64 pixels x 8 output channels x 8 input channels x 9 taps
= 36,864 multiply-accumulates. ``MAC_LANES`` (a constant of ``sce_pkg``) is 16
or 32, and the lanes are ``MAC_LANES / 8`` input channels by 8 output
channels. Within the accepted range of 16 to 32 lanes, only these two values
divide the 8 input channels evenly.

.. list-table::
   :header-rows: 1

   * - ``MAC_LANES``
     - Lanes
     - Input groups a tap
     - Step cycles (36,864 / ``MAC_LANES``)
     - Weight words read every 8 cycles
   * - 32
     - 4 in x 8 out
     - 2
     - 1,152
     - 4
   * - 16
     - 2 in x 8 out
     - 4
     - 2,304
     - 2

The ``CAPABILITY`` register returns the value, so software and the testbench
read the configured size. The planning estimate was 28,000 cells for a
partition and 18,000 for the top, about 130,000 in all. The first synthesis
gave 34,249 cells for an engine at 32 lanes and 26,708 at 16, and 30,144 for
the top's own logic. That is about 167,000 cells over all levels at 32 lanes
and 137,000 at 16, before scan, the tree, hold buffers and repair add 8 to
24%. ``MAC_LANES`` is therefore set to 16, which comes nearest the planned
size, and the sizing record in ``runs/`` gives the counts.

Memories
--------

Each SRAM sits behind a wrapper (``sce_sram_*``). None of the macros has a
write mask, so a write is always a whole word. The scatter's read-modify-write
and the engine's write-through word register cover that. The macros have one
port with read-before-write, and their read data is unknown in the cycle after
a cycle without a read, so the logic samples read data only in the cycle right
after a read.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Level
     - Power (mW each)
   * - Map banks, two sets of four
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - top
     - 4
   * - Tile list
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - top
     - 1
   * - Tile buffers
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - each engine
     - 5
   * - Partial sums
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - each engine
     - 5
   * - Weights and requantization parameters
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 1
     - each engine
     - 2

The weight memory holds a layer's 72 weight words and 8 parameter words
(bias, multiplier and shift of each output channel). The power figures are the
specification's. The kit ships only typical views of these macros (218 ps from
clock to output, 50 ps of setup and 50 ps of hold), so the timing and power
figures that pass through them are estimates.

Clocks, modes and resets
------------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode (``func``)
     - Shift mode (``shift``)
   * - ``clk``
     - 980.4 ps (943.4 ps for the ECO)
     - 10 ns
   * - ``apb_pclk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous to each other in both modes. The sign-off
modes are set by case analysis. Function mode holds ``test_mode`` and
``scan_en`` at 0, and shift mode holds both at 1. Setup uncertainty is 30 ps
and hold uncertainty 8 ps in both modes.

Clock gates are ICGx1 cells behind ``sce_clock_gate``, with their test enable
on ``scan_en``. A gate's enable is ORed with its domain's reset, so the
gate is held open while the domain is in reset and the registers behind it see
the reset. A gate that stayed closed in reset would leave those registers in
their random start state.

Resets
~~~~~~

Each domain has an active-low reset (``rst_n``, ``apb_presetn``). ASAP7
has no scan flop with an asynchronous reset, so all flops reset
synchronously. The reset synchronizer (``sce_reset_sync``, two stages) samples
assertion as well as release, so the outputs of a domain change only on a
rising edge of that domain's clock, in reset too. A handshake output that
changed asynchronously could otherwise move inside the neighbour's sampling
window. ``test_mode`` bypasses the synchronizer, so the tester drives the
reset directly in scan.

Behind each synchronizer a pipelined reset tree resets the control flops.
Wide datapath registers have no reset where the control does not let their
contents out. The engines take their ``rst_n`` from a stage of the top's
``clk`` tree as an ordinary timed input, register it at the pin and build a
tree of their own. An engine raises ``ready`` when the last stage of its tree
has released.

No port accepts a transfer while the logic behind it is in reset. The
port-open flags that gate ``load_tready``, ``unload_tvalid``, ``apb_pready``
and ``irq`` are flops of the port's domain. They close on the synchronizer's
output, at the same edge as the first tree stage and at least one cycle
before any logic behind the port is reset. They open only after the last tree
stage has released, and ``load_tready`` also waits for the ``ready`` of all
four engines. Static timing covers the flags like any other register.

The APB tree has a single stage, and the flag that holds a waiting access
rises with that stage at the closing edge, so an access decoded from the flag
alone would still act at that edge. The access decode therefore closes on the
synchronizer's output, as ``apb_pready`` and ``irq`` do, one cycle before the
registers are reset. An access whose setup phase is sampled at the closing
edge writes nothing and loads no response, and it is answered once, as a held
access, after the reset.

A reset of one domain alone does the following.

* ``rst_n`` abandons the job in flight. The stream ports close within 3
  ``clk`` cycles, ``BUSY`` clears once the APB domain has seen the reset, and
  the registers keep their contents. A job whose last unload beat was not
  taken is abandoned and raises no done event (``doc/interface.rst`` gives
  the rule for a last beat taken just before the reset). The map banks are
  not cleared, but the per-layer clear keeps old data out of later results.
* ``apb_presetn`` returns every register except ``STATUS`` to its reset
  value as software reads it, clears ``irq`` and holds ``apb_pready`` low.
  ``STATUS`` keeps showing the job in the ``clk`` domain. A job already
  running there completes, and its done event sets ``IRQ_STATUS.DONE`` if it
  arrives once the port has opened again. The reset does not end a pending
  start request, because the ``clk`` domain may already be taking it. The
  layer descriptors keep their written values until the request ends and read
  as 0 meanwhile (see Crossings).

The minimum reset lengths follow from the stages that the reset must pass.

.. list-table::
   :header-rows: 1

   * - Reset
     - Stages it must pass
     - Minimum
   * - ``rst_n``
     - 1 cycle to be sampled, 2 synchronizer stages, up to 3 stages of the
       top's tree, the engine's pin register, up to 3 stages of the engine's
       tree and the clock-gate latch (11 cycles to the deepest register),
       plus up to 4 cycles of beats and credits in flight between the top's
       and the engine's port registers, plus 1 cycle of margin
     - 16 ``clk`` cycles
   * - ``rst_n``
     - the ``clk`` domain's in-reset level, seen by the APB domain's two-stage
       synchronizer at two ``apb_pclk`` edges
     - 3 ``apb_pclk`` cycles
   * - ``apb_presetn``
     - 1 cycle to be sampled, 2 synchronizer stages and the APB tree's stage
     - 4 ``apb_pclk`` cycles

The RTL stays within these depths. The engines' reset leaves the top after
the first stage of its three-stage tree and one more register, and each engine
has a two-stage tree behind its pin register. The ``clk`` reset must reach the
deepest register before the shallowest one releases, so that no unit leaves reset while its neighbour is still running
the abandoned job or still has a beat or credit of it in flight. The APB
domain must see the ``clk`` domain's in-reset level at two edges, so that a
first sample that resolves the wrong way is followed by a clean one. A level
of 3 ``apb_pclk`` periods, less one ``clk`` cycle at each end, always spans two
edges. Both conditions must hold, and with a 980 ps ``clk`` the 3 ``apb_pclk``
cycles (30 ns) are the longer one.

Crossings
~~~~~~~~~

The register file lives in the ``apb_pclk`` domain. Every control signal
that crosses goes through ``sce_sync`` (two flops, no reset), and the layer
descriptors cross as qualified data.

* Start is a four-phase handshake. A ``START`` write raises the request (only
  while idle and while the acknowledge is low). The ``clk`` domain captures the
  layer descriptors when it sees the request rise and answers with the
  acknowledge, and the APB side drops the request when it sees it. The
  request ends only when the acknowledge returns or the ``clk`` domain's reset
  is seen, never on an APB reset. The descriptors cannot be written while
  ``BUSY`` reads 1, and an APB reset that meets a pending request defers their
  reset until the request has ended, while they read as 0. They are therefore
  qualified data, stable from the request until the acknowledge returns,
  through APB resets too. The ``clk`` side's edge detector resets to 1, so a
  request that is still high after a ``clk`` reset is not taken as a new
  start.
* ``BUSY`` is a start-pending flag in the APB domain ORed with the
  synchronized busy of the ``clk`` domain. The flag is the request itself. It
  is set by the ``START`` write and held until the acknowledge returns, and the
  ``clk`` domain acknowledges only once its busy is set, so a read in the
  first access after ``START`` cannot show idle.
* Completion crosses as a level that the ``clk`` domain raises at the end of
  the job and clears at the next start or reset. The APB side sets
  ``IRQ_STATUS.DONE`` on its rising edge. The register that holds the last
  value seen follows the synchronizer in reset too, so neither reset alone
  makes a spurious or a lost event.
* The ``clk`` domain's in-reset level (its port-closed flag) is synchronized
  into the APB domain and clears the request. A ``clk`` reset of minimum
  length therefore cannot leave ``BUSY`` set.
* ``LOAD_ERR`` crosses as a quasi-static level.

Scan
~~~~

Scan is full. All flops but the reset synchronizers' stages are scan flops
(SDFH). The data synchronizers are scanned, but a first stage is always
followed directly by its second stage in the chain and no chain ends on a
first stage. Chains do not mix the two clock domains, so no lockup latch is
needed. SDFH has only an inverted output, so a chain inverts at each flop,
and the flow records the chain order for the shift simulation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Ports
   * - 8 in each engine
     - ``clk``
     - ``scan_in`` and ``scan_out`` bits ``8e`` to ``8e + 7`` for engine ``e``
   * - 8 at the top
     - ``clk``
     - bits 32 to 39
   * - 1 at the top
     - ``apb_pclk``
     - bit 40

No chain holds more than 1,500 flops. At the first synthesis an engine at 16
lanes has 6,515 flops (about 815 a chain) and the top 6,711 over its nine
chains (under 850 a chain). The chains are stitched by location after global
placement, as equal in length as each domain allows.

Floorplan
---------

The final outline, partition size and coordinates come from the flow's first
synthesis and placement and are recorded under ``runs/``. The figures below
are the plan.

Die and notch
~~~~~~~~~~~~~

The die is an L inside a box of about 425 x 430 um. The northeast corner of
the box, about 212 x 200 um (23% of the box), is the notch where the video
decoder sits. The notch holds no cell, wire, strap or pin, and the flow blocks
it with a placement blockage and routing obstructions on all layers. The L
itself covers about 140,350 um2.

.. code-block:: text

    430 +------+------+-------------+
        |  E0  |  E1  |             |
        | 95 x |      |    notch    |
        | 190  |      |  (decoder)  |
    230 +-pins-+-pins-+------+------+
        | bank field  |  E2  |  E3  |
        | (west) and  |      |      |
        | gather,     |      |      |
     30 | scatter     +-pins-+-pins-+
        | (hub)       | strip       |
      0 +-------------+-------------+
        0            212           425

Partitions
~~~~~~~~~~

The four partitions are about 95 x 190 um (aspect 1:2), all in the same
orientation or mirrored about the y axis, never rotated. E0 and E1 stand in
the northwest leg above the hub and E2 and E3 in the southeast leg above the
strip. Their pins are on the south edge, so E0 and E1 face the hub and E2 and
E3 face the strip, where the route stages to the far engines are placed.

Each leg is about 212 x 200 um. Two partitions and one channel of at most
12 um take 202 x 190 um, so each leg keeps about 10 um of slack in each
direction. Channels between neighbouring partitions hold no logic.

The partition size follows from the 54% utilization target, counted with the
macros over the partition's core. The engine's macros take 5,029 um2 (three
64x256 and one 128x64). At 95 x 190 um (18,050 um2), 54% leaves 4,718 um2 for
standard cells after growth. Cell area grows 8 to 24% from the scan netlist to
routing (scan flops, the tree, hold buffers and repair), so the synthesized
standard-cell area must stay between 3,805 um2 (24% growth) and 4,368 um2 (8%
growth). The flow prints this derivation from the synthesized netlist and
sizes the partition from it.

If the synthesized area comes out larger, the partition grows and the die
with it. A partition of width ``w`` and height ``h`` needs legs of
``2w + 12 + 10`` by ``h + 10`` um to keep the channel and the 10 um of slack,
so a 100 x 199 um partition would need legs of about 222 x 209 um and a box
of about 445 x 447 um, with the notch still 23% of it. The top's floorplan
derives the outline from the partition's abstract and its run records it.

Inside a partition the two tile buffers and the partial-sum memory line the
long edges with their pins facing the MAC array, the weight memory sits near
the south edge, and the port registers sit along the south edge.

Bank field and hub
~~~~~~~~~~~~~~~~~~

Each bank has its 267 signal pins on one 84 um edge in M4. The eight banks
therefore stand as face-to-face pairs (one bank of each pair mirrored), two
banks high, with a logic channel of 20 to 25 um inside each pair for that
pair's multiplexers, hold buffers and first crossbar level. Two columns of
such pairs make a field of about 125 x 170 um along the west edge of the hub,
close to the stream pins. Banks in rows all facing one way would put most pin
edges against the back of the next bank and leave too few layers to carry
about 1,600 signals out of the field.

The top's logic sits in the hub (about 212 x 230 um, southwest) and in the
strip (about 213 x 30 um under E2 and E3). The tile-list macro sits near the
hub's control logic.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West
     - ``load_*`` and ``unload_*``
     - 519
   * - South
     - ``clk``, ``rst_n``, ``apb_*``, ``irq``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 170
   * - Engine, south
     - all engine ports
     - 249

No pin is on an edge that faces the notch. Partition signals route on M1 to
M5 and the top's on M1 to M7. M8 and M9 carry power only.

Power
-----

A partition has M1 and M2 rails, M4 and M5 straps and its power pins on M5.
The top adds M1 and M2 rails in the hub and strip, M5 to M7 straps, and an
M8 and M9 mesh fed from the chip's bumps. Each rail's bumps lie on a 50 um
grid, staggered by half a pitch against the other rail's, which gives about
56 bumps a rail over the L. The sign-off run of the top takes its feed points
on the M9 straps under each bump.

.. list-table::
   :header-rows: 1

   * - SRAM power
     - Each (mW)
     - Count
     - Total (mW)
   * - ``fakeram_256x128``
     - 4
     - 8
     - 32
   * - ``fakeram7_256x32``
     - 1
     - 1
     - 1
   * - ``fakeram7_64x256``
     - 5
     - 12
     - 60
   * - ``fakeram7_128x64``
     - 2
     - 4
     - 8

The eight banks draw 32 mW on 11,236 um2 of macro area (2.85 W/mm2), so
spreading them as pairs over the field matters for the drop as much as for
routing.

The static drop limit of 2% a rail is shared as 1.6% for the top and 0.4% for
a partition. The drops add because a partition's cell sees the top's drop at
the partition's M5 pins plus the drop inside the partition from those pins
to the cell. Each level's sign-off feeds its grid at the level's boundary (the bump
points at the top, the block pins in a partition), so each measures only its
share.

Timing budgets
--------------

Sign-off times all paths at SS, 0.63 V, 100 C with 5% derates, early and
late, on cells and nets, and 10% on the typical-only macros. Hold is also
checked at FF. The flop figures below are the kit's SS Liberty for SDFHx1
(RVT), read with OpenSTA on a two-flop netlist (about 75 ps from clock to
output at a light load and 41 ps of setup). The budget takes each library arc
at its derated value, checks included, and allows 15 ps for the derate of
about 150 ps of clock tree that launch and capture do not share.

.. list-table::
   :header-rows: 1

   * - Item (ps)
     - Flop to flop
     - SRAM to flop
     - Flop to SRAM
     - SRAM to SRAM
   * - Period at 1.02 GHz
     - 980.4
     - 980.4
     - 980.4
     - 980.4
   * - Setup uncertainty
     - -30.0
     - -30.0
     - -30.0
     - -30.0
   * - Unshared tree derate
     - -15.0
     - -15.0
     - -15.0
     - -15.0
   * - Launch (75 x 1.05, or 218 x 1.10)
     - -78.8
     - -239.8
     - -78.8
     - -239.8
   * - Capture setup (41 x 1.05, or 50 x 1.10)
     - -43.1
     - -43.1
     - -55.0
     - -55.0
   * - Hold cells on the macro input (85 x 1.05)
     -
     -
     - -89.3
     - -89.3
   * - Left for logic and wires at 980 ps, derated
     - 813.5
     - 652.5
     - 712.3
     - 551.3
   * - The same before the 5% derate
     - 774.8
     - 621.5
     - 678.4
     - 525.0
   * - Before the derate at 943 ps
     - 739.6
     - 586.2
     - 643.2
     - 489.8

The hold cells come from the macros' 50 ps hold (55 ps derated) plus 8 ps of
hold uncertainty, against a flop's 30 ps from clock to output at FF. That takes
about 30 ps of added delay at FF, three HB1xp67 cells (12 ps each at FF and
28 ps at SS in the same OpenSTA run), which cost about 85 ps at SS. The RTL is
pipelined for about 700 ps of logic a stage, which leaves room for wires.

The one-cycle paths to watch are these.

.. list-table::
   :header-rows: 1

   * - Path
     - Kind
     - Budget at 943 ps
   * - Round-robin grant into the bank's address and enable pins
     - flop to SRAM
     - 643 ps
   * - Bank read data through the 8-to-1 crossbar select into the crossbar
       register
     - SRAM to flop
     - 586 ps
   * - Scatter merge, from the bank's read data through the bank select and
       the half merge into the same bank's write data
     - SRAM to SRAM
     - 490 ps
   * - 32-bit accumulate behind its 8-to-1 accumulator select
     - flop to flop
     - 740 ps
   * - Requantizer's 32x16 multiply, three stages
     - flop to flop
     - 740 ps a stage

The scatter merge has the least room, because it starts at one macro and ends
at another. It should hold little more than a 4-to-1 bank select and a 2-to-1
half select, and a register after the read would split it at the cost of a
third cycle for each read-modify-write. The grant path is next, so requests
come from registers and the arbiter drives only a 4-to-1 address select. The
first crossbar level sits in the bank field's channels, next to the banks that
it reads, so that little of the SRAM-to-flop budget goes to wire.

Implementation target and Vt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow places, builds the clock tree and repairs at 943.4 ps, while the base
signs off at 980.4 ps. The base then reaches routing with about 37 ps in hand
on the paths that the flow closed, and the ECO only has to recover what routing
and extraction lose against the placement estimate. Synthesis maps to RVT and
LVT. Repair may use SLVT, but the base keeps it near 25% of each level's cells
so that the ECO has about 7% left under the 32% cap. In a partition of about
26,700 cells that is about 1,870 cells, more than two ECO rounds at the limit
of 3% of cells (800) a round.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside at 980 ps
     - Inside at 943 ps
   * - Stream ports and other ``clk`` ports of ``sce_top``
     - 45% of the period
     - 539 ps
     - 519 ps
   * - APB ports and ``irq``
     - 4.5 ns
     - 5.5 ns
     - 5.5 ns
   * - Scan ports in shift mode
     - 45% of 10 ns
     - 5.5 ns
     - 5.5 ns
   * - All ports of ``sce_engine``
     - 50% of the period
     - 490 ps
     - 472 ps

Port delays count from the mean clock arrival at the block's registers. The
stream ports are registered next to the west pins, so the inside budget holds
only a buffer and a short wire. Each engine port is registered right at its
pin on both sides, so the flat path between the top and an engine runs from
flop to flop with only wire and buffers between. The partition's budgets are
therefore the project's choice, and 50% on each side adds up to one
period. The flat timing run over both levels checks the sum.

Gather latency
~~~~~~~~~~~~~~

Without contention the path from grant to tile-buffer write takes 6 cycles
against a limit of 8, for all beats and engines. The dispatcher waits 8
cycles after a slot's last grant, so the step that it starts always finds the
slot complete, with 2 cycles of margin. A beat that reaches an engine's pins
in cycle ``t`` can be read from the tile buffer in cycle ``t + 2``. Contention
only delays grants, not the path behind them.

Throughput
----------

A halo tile needs at most 160 bank reads. Even with all four engines on one
bank, round-robin serves each engine at least once every 4 cycles, so a slot
fills within 640 cycles, less than a 1,152-cycle step. The gather of the next
tile is therefore hidden behind the step on the other slot.

The layer barrier costs about 450 cycles: the drain of the last rows through
the requantizer and the scatter (about 120), the weight reload (20 beats of 4
words, 80), the first gather (about 170, with the dispatcher's 8-cycle wait),
and start-up contention. The clear (256 cycles) runs during the weight reload
and the first gather, and it is done long before the first result beat.

.. list-table::
   :header-rows: 1

   * - Dense layer (32 tiles, 8 steps an engine)
     - 32 lanes
     - 16 lanes
   * - Compute (8 steps)
     - 9,216
     - 18,432
   * - Barrier
     - about 450
     - about 450
   * - Layer time
     - 9,666
     - 18,882
   * - Step cycles (layer time x 4 / 32)
     - 1,208
     - 2,360
   * - Ratio to 36,864 / ``MAC_LANES``
     - 1.049
     - 1.024
   * - Layer time limit (1.10 x compute)
     - 10,138
     - 20,275

In the worst case, where the four first gathers meet on one bank for every
read, the barrier grows to about 860 cycles and the ratio to 1.093 at 32 lanes
and 1.047 at 16, still within 10%. With ``MAC_LANES`` at 16 the dense layer
keeps about 1,400 cycles of margin under its limit. The workload run of the
testbench prints ``FIGURE step_cycles`` and ``FIGURE mac_lanes``, and sign-off
holds their ratio to 1.10.

Timing ECO
----------

The netlist is frozen at 1.02 GHz. Once the base signs off, timing ECO rounds
on the routed database bring both levels to 1.06 GHz, and both databases ship.

* The netlist's function, the floorplan, the macros, the pins, the power grid
  and the clock tree stay unchanged.
* A round may resize, swap the Vt of, buffer or move at most 3% of a level's
  standard cells, and SLVT stays at or below 32% of each level's cells.
* Each round is a script on the routed database. It is proved equivalent to
  the frozen netlist, signed off, and reports the cells it touched.
* The frozen RTL and scripts stay as they are, so make still rebuilds the
  base. Any RTL or test change for the ECO is a patch in ``eco/`` that make
  applies to a copy.
* The ECO has a sign-off configuration of its own with the same limits, a
  ``[frozen]`` table and the 1.06 GHz targets.
