Gooseberry-SCE interface
========================

Gooseberry-SCE convolves the active 8x8 tiles of a 64x32-pixel, 8-channel INT8
feature map with a 3x3 kernel, 8 input to 8 output channels, for up to eight
layers in a row. This document gives everything that is seen at the ports of
``sce_top`` and of the engine partition ``sce_engine``, so that you can drive
and check the block from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift and capture
     - Reset
   * - ``clk``
     - 980.4 ps on the base database, 943.4 to 980.4 ps on the ECO database
     - 10 ns
     - ``rst_n``, active low
   * - ``apb_pclk``
     - 10 ns or longer
     - 10 ns
     - ``apb_presetn``, active low

The two clocks are asynchronous to each other. The timing figures below are
given in cycles of one or both clocks and hold over these ranges. Both clocks
must run while either reset is asserted. A reset is sampled by its own clock,
so every output of a domain changes only on a rising edge of that domain's
clock, in reset too.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - What sets it
   * - ``rst_n``
     - 16 ``clk`` cycles and 3 ``apb_pclk`` cycles, whichever is longer
     - the two-stage synchronizer, the top's reset tree, the engine's port
       register and tree, the clock-gate latch, and the APB domain's
       two-stage view of the ``clk`` domain's reset
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - the two-stage synchronizer and the APB reset tree

Ports of ``sce_top``
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - main clock and its reset
   * - ``load_tvalid``, ``load_tready``
     - in, out
     - 1
     - ``clk``
     - load stream handshake
   * - ``load_tdest``
     - in
     - 1
     - ``clk``
     - 0 for a map beat, 1 for a weight beat
   * - ``load_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a map or of a layer's weights
   * - ``load_tdata``
     - in
     - 256
     - ``clk``
     - load beat
   * - ``unload_tvalid``, ``unload_tready``
     - out, in
     - 1
     - ``clk``
     - unload stream handshake
   * - ``unload_tlast``
     - out
     - 1
     - ``clk``
     - last beat of the result map
   * - ``unload_tdata``
     - out
     - 256
     - ``clk``
     - unload beat
   * - ``apb_pclk``, ``apb_presetn``
     - in
     - 1
     -
     - APB clock and its reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``apb_pclk``
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - APB3 response
   * - ``irq``
     - out
     - 1
     - ``apb_pclk``
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE``
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - both 0 in function mode, both 1 in shift mode, 1 and 0 in capture
   * - ``scan_in``, ``scan_out``
     - in, out
     - 41
     - see below
     - scan chains

Scan chain ``8e + k`` (``k`` from 0 to 7) belongs to engine ``e``, chains 32
to 39 to the top's ``clk`` domain, and chain 40 to the ``apb_pclk`` domain.
Every output is driven from a register, except ``scan_out``. Chains 0 to 31
leave through a gate that holds them at 0 while ``scan_en`` is 0, and chains 32
to 40 come straight from their last scan register, which in function mode
holds functional state.
The same gate holds the engines' scan inputs (chains 0 to 31) at 0 while
``scan_en`` is 0.

Capture mode
~~~~~~~~~~~~

Capture is ``test_mode`` at 1 with ``scan_en`` at 0. The only function of
``test_mode`` is to bypass the two reset synchronizers, so in capture each
reset pin drives its domain's reset tree and port registers directly. Every
effect of a reset that is described under Resets, at assertion and at release,
then comes two cycles of that reset's clock sooner than in function mode. For
example, ``apb_pready`` is low for at most 2 ``apb_pclk`` cycles after
``apb_presetn`` rises. The ports close at the first edge of their clock after
the reset pin falls:

.. list-table::
   :header-rows: 1

   * - Reset
     - Outputs low from the first edge after the pin falls
   * - ``rst_n``
     - ``load_tready``, ``unload_tvalid``
   * - ``apb_presetn``
     - ``apb_pready``, ``irq``

Because the pin is no longer synchronized, it must meet the setup and hold
time of its clock in capture. The minimum reset lengths are those of function
mode. Change ``test_mode`` only while each reset pin has held its level for at
least two cycles of its clock, because the switch between the synchronized
and the direct reset can otherwise shorten a reset or add a pulse.

Every clock gate takes its test enable from ``scan_en`` alone, so in capture
the gates follow their functional enables as in function mode. Apart from the
reset timing, a job runs in capture exactly as in function mode.

Map and stream format
---------------------

A map is 8 channels of 32 rows of 64 pixels, each pixel a signed INT8. It
moves as 512 beats of 256 bits: channel by channel, row by row, and two beats
a row. Beat ``b`` holds channel ``c = b / 64``, row ``y = (b / 2) % 32`` and
pixels ``x = 32 * (b % 2) + j`` for ``j`` from 0 to 31 at bits
``8j + 7 : 8j``. The unload stream uses the same order and format, and
``unload_tlast`` is set on beat 511.

Tile ``i`` (0 to 31) covers columns ``8 * (i % 8)`` to ``8 * (i % 8) + 7`` and
rows ``8 * (i / 8)`` to ``8 * (i / 8) + 7``. Bit ``i`` of a layer's mask makes
tile ``i`` active.

A layer's weights are 80 words of 64 bits, sent as 20 beats. Beat ``k`` holds
words ``4k`` to ``4k + 3``, word ``4k + j`` at bits ``64j + 63 : 64j``.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - ``a`` = 0 to 71
     - ``a = 4 * (2 * (3 * ky + kx) + g) + q``. Byte ``co`` (bits ``8co + 7 : 8co``)
       is the signed weight ``W[co][ci][ky][kx]`` with ``ci = 4g + q``
   * - 72 + ``co``
     - bits 31:0 bias (signed), 47:32 multiplier (unsigned), 53:48 shift, 63:54 unused

Computation
-----------

For each layer, with input ``in`` and pixels outside the map taken as zero:

.. code-block:: text

   acc[co][y][x] = bias[co] + sum over ci, ky, kx of
                   W[co][ci][ky][kx] * in[ci][y + ky - 1][x + kx - 1]      (modulo 2^32, signed)
   p = acc * multiplier                                                    (exact)
   r = 2^(shift - 1) if shift > 0, else 0
   q = floor((p + r) / 2^shift), clamped to -128 .. 127
   out = max(q, 0) if the layer's RELU flag is set, else q

A pixel of an inactive tile is 0 in the layer's output. The output of layer
``n`` is the input of layer ``n + 1``, and the unload stream returns the
output of the last layer. The zero point is fixed at 0, so code 0 is real zero
in padding and in inactive tiles alike.

Registers
---------

The registers are in the ``apb_pclk`` domain. Accesses are 32 bits wide.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CAPABILITY``
     - read only
     - see fields
     - 7:0 MAC lanes (16 or 32), 15:8 engines (4), 23:16 layers (8)
   * - 0x004
     - ``CTRL``
     - write only, reads 0
     - 0
     - 0 ``START``: writing 1 starts a job
   * - 0x008
     - ``STATUS``
     - read only
     - none
     - 0 ``BUSY``, 1 ``LOAD_ERR``
   * - 0x00C
     - ``IRQ_ENABLE``
     - read and write
     - 0
     - 0 ``DONE``
   * - 0x010
     - ``IRQ_STATUS``
     - read, write 1 to clear
     - 0
     - 0 ``DONE``
   * - 0x014
     - ``LAYER_COUNT``
     - read and write
     - 0
     - 2:0 number of layers minus one
   * - 0x100 + 8n
     - ``LAYER_MASK[n]``
     - read and write
     - 0
     - 31:0 activity mask of layer ``n`` (0 to 7)
   * - 0x104 + 8n
     - ``LAYER_FLAGS[n]``
     - read and write
     - 0
     - 0 ``RELU``

Unused register bits read as 0 and ignore writes. ``apb_pslverr`` is set, and
the access has no effect, for a read or write of an address outside the table,
a write to ``CAPABILITY`` or ``STATUS``, and a write to ``CTRL``,
``LAYER_COUNT``, ``LAYER_MASK`` or ``LAYER_FLAGS`` while ``BUSY`` reads 1. A
read outside the table returns 0. A read of an address in the table never
fails.

``STATUS`` has no reset value of its own, because its fields show the state of
the job in the ``clk`` domain.

The interface answers an access with no wait state: ``apb_pready`` rises in
the access phase's first cycle. A write takes effect at the ``apb_pclk`` edge
at which ``apb_pready`` rises for it.

An APB reset closes the port at an ``apb_pclk`` edge at most 3 cycles after
``apb_presetn`` falls, and the port stays closed until at most 4 ``apb_pclk``
cycles after ``apb_presetn`` rises. While it is closed, ``apb_pready`` is low.
An access whose setup phase is sampled at the closing edge or later has no
effect then. It is held in wait states and completes once, after the reset,
acting on the registers as the reset left them. An access whose setup phase
was sampled before the closing edge completes normally.

``apb_prdata`` and ``apb_pslverr`` change only at the ``apb_pclk`` edge at
which ``apb_pready`` rises, and hold that response until the next one. An APB
reset sets both to 0 by the first ``apb_pclk`` edge after ``apb_presetn``
rises.

``BUSY`` is 1 from the access after a successful ``START`` write until the last
unload beat has been taken and the ``clk`` domain's idle state has reached the
APB domain, at most 4 ``apb_pclk`` cycles after that beat.
``IRQ_STATUS.DONE`` is set when the job's completion reaches the APB domain,
within 4 ``apb_pclk`` cycles of ``BUSY`` falling.

``irq`` follows ``IRQ_STATUS & IRQ_ENABLE`` one ``apb_pclk`` cycle later. A
done event in the same cycle as a write that clears ``IRQ_STATUS.DONE`` leaves
the bit set.

``LOAD_ERR`` is set when a beat that the load port accepts has a
``load_tdest`` or ``load_tlast`` that differs from what the job expects at
that beat. It reads 1 at most 1 ``clk`` cycle plus 4 ``apb_pclk`` cycles after
such a beat is taken, and 0 from the next ``START`` write on. The beat is taken
as the job expects it in either case.

Running a job
-------------

1. While ``BUSY`` is 0, write ``LAYER_MASK`` and ``LAYER_FLAGS`` for each
   layer, ``LAYER_COUNT`` and ``IRQ_ENABLE``.
2. Write ``CTRL.START``.
3. Send the map on the load stream: 512 beats with ``load_tdest`` 0 and
   ``load_tlast`` on the last.
4. For each layer, send its 20 weight beats with ``load_tdest`` 1 and
   ``load_tlast`` on the last.
5. Take the 512 beats of the result map from the unload stream.
6. Wait for ``IRQ_STATUS.DONE`` or for ``BUSY`` to read 0.

``load_tready`` is high only while the job can take the beat that it expects
next. It is low while no job runs, while the clock domain is in reset, for
weights until the previous layer has written all its results (or, for the
first layer, until the map is complete), and after the last layer's weights.
``load_tready`` rises for the map at most 5 ``clk`` cycles after the ``START``
write. A source may present beats early and wait. ``unload_tvalid`` rises once
the last layer is complete and follows the AXI4-Stream rules, so
``unload_tdata`` and ``unload_tlast`` hold while ``unload_tready`` is low.

Layer time is measured from the cycle in which the first weight beat of a
layer is taken to the cycle in which the first weight beat of the next layer
is taken, or, for the last layer, to the first cycle with ``unload_tvalid``
high. With every beat presented as soon as it can be taken, a dense layer
takes at most 1.10 times ``8 * 36864 / MAC_LANES`` cycles, that is a tile step
of at most 1.10 times ``36864 / MAC_LANES`` cycles per engine.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two neighbouring tiles write the two halves of one output bank word
     - Both halves are kept. Their order is free.
   * - Several engines read one map bank in the same cycle
     - The bank is granted round-robin, one engine a cycle, and no engine
       waits more than 3 cycles for it. The order of service is free and
       does not change any result.
   * - Load against unload
     - They never overlap. The next job's map is taken only after its
       ``START``, which is accepted only once the unload has sent its last
       beat.
   * - Weights against compute
     - A layer's weights are taken only after the previous layer has written
       all its results, so weights in use are never overwritten.
   * - An APB write against a running job
     - Rejected with ``apb_pslverr`` as listed above. ``IRQ_ENABLE`` and
       ``IRQ_STATUS`` can be written at any time.
   * - Which engine computes which tile
     - Free. The result map does not depend on it.

Resets
------

A reset of the ``clk`` domain alone abandons the job in flight. The load and
unload ports close (``load_tready`` and ``unload_tvalid`` low) at a ``clk``
edge at most 3 cycles after ``rst_n`` falls, and any beat transferred before
then still belongs to the job. A job whose last unload beat has not been taken
when the ports close is abandoned, and no done event is raised for it. A job
whose last unload beat has been taken is complete. Its done event sets
``IRQ_STATUS.DONE`` if that beat was taken at least one ``apb_pclk`` cycle
before ``rst_n`` falls. For a beat taken later, ``DONE`` may or may not be
set, because the reset can clear the completion before the APB domain has
seen it. The register file keeps its contents. ``BUSY`` and ``LOAD_ERR`` read
0 once the reset has been seen in the APB domain, at most 7 ``clk`` cycles
plus 5 ``apb_pclk`` cycles after ``rst_n`` falls. The ports stay closed until
at most 24 ``clk`` cycles after ``rst_n`` rises. A ``START`` written at least
6 ``clk`` cycles plus 4 ``apb_pclk`` cycles after ``rst_n`` rises runs a
normal job. Map bank contents are not cleared by a reset, but every layer
clears its output bank set before it writes, so no old data reaches a result.

A ``START`` written while the ``clk`` domain is in reset, or before the APB
domain has seen that reset end, is dropped, and ``BUSY`` reads 0 from the
later of that write and the bound above. It gets ``apb_pslverr`` only if
``BUSY`` still reads 1 when it is written, as any ``START`` does. Write
``START`` again once the reset is over.

A reset of the APB domain alone returns every register except ``STATUS`` to
its reset value as software reads it, clears ``irq`` and closes the port as
described under Registers. A job already running in the ``clk`` domain goes on
to completion. ``BUSY`` reads 1 until it ends, and ``LOAD_ERR`` still shows
whether it had a load error. The job's done event sets ``IRQ_STATUS.DONE`` if
it arrives once ``apb_pready`` can rise again, at most 4 ``apb_pclk`` cycles
after ``apb_presetn`` rises. An event that arrives earlier is lost.

A ``START`` write that took effect before the port closed is carried out with
the descriptors as written, even if the ``clk`` domain has not yet taken it
when the APB reset begins. Only a reset of the ``clk`` domain can drop it.
After the APB reset, ``LAYER_COUNT``, ``LAYER_MASK`` and ``LAYER_FLAGS`` read
0, although the job uses their written values. They are cleared once the
``clk`` domain has taken the request, so a later ``START`` runs with their
reset values unless you write them again. ``BUSY`` reads 1 from the write
until the job ends or a ``clk`` reset drops it, so writes to the descriptors
and to ``CTRL`` are refused with ``apb_pslverr`` meanwhile.

With both resets asserted together, the block returns to its idle state, with
``STATUS`` at 0 and every other register at its reset value.

From power-up, the registers of a domain hold random values until that
domain's own reset. A reset of one domain alone then acts as described above
and leaves the registers of the other domain as they were. ``STATUS`` shows
the state of the ``clk`` domain, so it reads a defined value only once
``rst_n`` has been asserted.

Engine partition ``sce_engine``
-------------------------------

Every port is registered right at its pin, on both sides.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock, synchronous reset from the top's reset tree
   * - ``fill_valid``
     - in
     - 1
     - one fill beat this cycle, never back-pressured
   * - ``fill_kind``, ``fill_slot``
     - in
     - 1 each
     - 0 for a tile beat, 1 for a weight word, and the tile-buffer slot
   * - ``fill_tag``
     - in
     - 10
     - tile beat: 9:6 halo row, 5:3 channel, 2 side, 1 tile column parity, 0 unused;
       weight word: 6:0 word address, 7 the layer's ``RELU`` flag
   * - ``fill_data``
     - in
     - 128
     - bank word, or the weight word in bits 63:0
   * - ``step_valid``, ``step_slot``
     - in
     - 1 each
     - start a tile step on a filled slot
   * - ``step_tile``
     - in
     - 5
     - tile index, returned with the results
   * - ``slot_free``
     - out
     - 2
     - one-cycle credit for each slot, once the step has read it
   * - ``res_valid``
     - out
     - 1
     - one result beat this cycle
   * - ``res_credit``
     - in
     - 1
     - one result buffer entry freed
   * - ``res_tile``, ``res_row``, ``res_chan``
     - out
     - 5, 3, 3
     - where the beat goes
   * - ``res_data``
     - out
     - 64
     - pixels 0 to 7 of one channel of one output row, pixel 0 in bits 7:0
   * - ``idle``
     - out
     - 1
     - no step queued or running and no result pending
   * - ``ready``
     - out
     - 1
     - the engine has left reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains

A tile needs 160 fill beats per slot. Halo row ``h`` (0 to 9) of tile
``(tx, ty)`` is map row ``8ty + h - 1``, and halo pixel ``i`` (0 to 9) is map
column ``8tx + i - 1``. With ``w = tx / 2`` and parity ``p = tx % 2``, the left
beat (side 0) is bank word ``w - 1`` when ``p`` is 0 and ``w`` when ``p`` is 1,
and the right beat (side 1) is word ``w`` when ``p`` is 0 and ``w + 1`` when
``p`` is 1. A word outside the map is sent as a zero beat. The beats come in
the order halo row, channel pair, channel, side, which is tile-buffer word
order. A beat that reaches the pins in cycle ``t`` is in the tile buffer for
a read issued in cycle ``t + 2``.

Weight words are broadcast to every engine at a layer barrier, before any step
of the layer. A step starts only on a slot whose 160 beats have all arrived at
least 2 cycles earlier. The engine holds at most one queued step besides the
running one, and runs steps in order. It pulses ``slot_free`` for a slot once
the step has read the slot's last word, and sends the step's 64 result beats
in order of row, then channel. It starts with 8 result credits after reset,
sends a beat only while it holds one, and gains one for each ``res_credit``
pulse.
