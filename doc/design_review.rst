Gooseberry-SCE design review
============================

The plan was reviewed against the requirements before design work started.
Each row below is a fault that was shown with a concrete failing case, and the
plan now carries its fix. Cases R1 to R12 come from the first reading and S1
to S5 from a second reading of the revised plan. Severity is one of function,
costs a target, blocks sign-off, blocks integration or minor.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two tiles of one bank word (``tx`` 2 and 3) get fill beats with the same
       row, channel and side, yet need different pixels of that word, so every
       odd tile column gets a wrong halo. Edge tiles also got fewer beats and
       kept the slot's previous tile where their padding should be zero.
     - function
     - The fill tag carries the tile column's parity. The gather sends 160
       beats for every tile, with zero beats and no bank read for words
       outside the map.
     - ``+test=masks``: every tile position, corners included (``tx`` 0 and
       7, ``ty`` 0 and 3), in multi-layer jobs whose slots hold a different
       tile beforehand.
   * - R2
     - A halo tile has 80 channel rows but a tile buffer has 64 words and no
       write mask. Assembling a two-channel word before writing it lands the
       first beat 10 cycles after its grant, over the limit of 8.
     - costs a target
     - A tile-buffer word is one halo row of two channels, and the word
       register is written through to the macro with every beat. Each beat
       lands 6 cycles after its grant.
     - The RTL's assertion of the fixed latency from grant to fill port, in
       every bench run.
   * - R3
     - A ready signal registered at both pins reaches the engine two to four
       cycles late. When neighbouring tiles finish a row together, the
       scatter stalls and up to 6 beats in flight are lost. Ending a layer on
       ``idle`` also swapped the bank sets before a far engine's last beats
       had arrived.
     - function
     - The result port runs on credits (8 per engine, with 8 buffer entries
       for each engine in the scatter). The layer ends once the scatter has
       written 64 beats for every active tile.
     - ``+test=workload`` and ``+test=stalls``: dense layers, where
       neighbouring tiles finish together, with unload back-pressure and
       every result word checked.
   * - R4
     - With a pipelined synchronous reset, the stream handshakes and
       ``apb_pready`` go on completing transfers for the depth of the tree
       after the reset pin falls, and an APB access in the first cycle after
       release is lost. An engine leaves reset after the top, so an early
       weight beat can reach an engine that is still in reset.
     - function
     - Port-open flags close the handshakes as soon as the synchronized reset
       arrives and reopen them after the last tree stage. ``load_tready``
       also waits for the ``ready`` of all engines. The minimum reset lengths
       cover the synchronizer, both trees and the clock-gate latch.
     - ``+test=reset_clk``, ``+test=reset_apb``, ``+test=reset_random``,
       ``+test=sweep_start`` and ``+test=sweep_done``.
   * - R5
     - A clock gate whose enable flop resets to 0 stays closed during reset,
       so the registers behind it keep their random start state (for example
       a false ``res_valid`` after reset).
     - function
     - Each clock gate is held open while its domain is in reset.
     - The project's four-state Icarus run (no unknown control output after
       reset) and sign-off's gate-level runs from random starts.
   * - R6
     - Software writes ``START`` and reads ``STATUS`` in the next access. Busy
       is still in its two-stage synchronizer and reads idle, so a polling
       loop exits at once.
     - function
     - ``BUSY`` reads a start-pending flag in the APB domain ORed with the
       synchronized busy.
     - ``+test=apb`` (``STATUS`` in the first access after ``START``) and
       ``+test=sweep_start`` (a ``clk`` reset in each cycle of a start).
   * - R7
     - After a one-layer job the result lies in the set that the next job's
       map overwrites, so with the unload stalled the next map destroys
       unsent results. Weight beats that arrive during a layer overwrite the
       weights in use, since the fill port has no back-pressure.
     - function
     - The load port takes the next map only after the last unload beat, and
       weights only at a layer barrier.
     - ``+test=stalls``: back-to-back jobs with the unload held and the next
       map and weights offered early.
   * - R8
     - The layer barrier was budgeted at 300 cycles. Drain, weight reload and
       the first gather make it about 450 to 620.
     - minor
     - The barrier is budgeted at about 450 cycles with the clear overlapped.
       The 10% step target still holds (about 5% on a dense layer at 32
       lanes).
     - ``+test=workload``: ``FIGURE step_cycles`` and the sign-off goal on
       the step ratio.
   * - R9
     - A 92 x 184 um partition at 54% leaves about 0.09 um2 a logic cell once
       the named registers, hold buffers and 8 to 24% growth are counted, and
       the L had only 1 to 4 um of slack for growth.
     - costs a target
     - The partition is sized from the first synthesis (about 95 x 190 um),
       the die is about 425 x 430 um, and each leg keeps at least 10 um of
       slack.
     - Floorplan check of utilization and aspect on each partition's routed
       database.
   * - R10
     - Banks turned east in rows of four put six banks' pin edges against the
       back of the next bank, leaving M6 alone to carry 1,602 signals out of
       the field.
     - blocks sign-off
     - The banks stand as face-to-face pairs with a 20 to 25 um logic channel
       inside each pair.
     - Global route of the top without overflow, with its congestion map in
       ``runs/``.
   * - R11
     - The eight banks draw 32 mW on 11,236 um2 (2.85 W/mm2). Scaled from the
       kit's figures, the top's drop over a packed field is about 2.3%, above
       its share, and a partition's own drop is about 0.2% on top of it.
     - costs a target
     - The bank field is spread out, the drop is shared as 1.6% for the top
       and 0.4% for a partition, and feed points sit on the straps under each
       bump of a 50 um grid per rail.
     - Sign-off ``ir`` at both levels with the bump sources.
   * - R12
     - The die was a plain rectangle, so its abstract claims the notch and the
       video decoder overlaps the block at chip level.
     - blocks integration
     - The hand-off LEF declares the L outline with an OVERLAP shape and
       leaves the notch free.
     - Check of the hand-off LEF: OVERLAP outline present and no obstruction
       inside the notch.
   * - S1
     - The output bank set is not cleared for the first layer after a reset,
       nor after a layer with mask 0, because the only clear followed the last
       gather of a layer. Old data then appears in inactive tiles.
     - function
     - Each layer clears its own output set before the scatter writes any
       result of that layer.
     - ``+test=reset_random`` (a dense job aborted by a reset, then mask
       0x00000001, whose tiles 1 to 31 must unload as zero) and
       ``+test=masks`` (a layer with mask 0 between two layers).
   * - S2
     - Padding and inactive tiles use code 0, which is not real zero when the
       layer's zero point is nonzero, so the next layer sees a wrong border.
     - function
     - The zero point is fixed at 0 (symmetric quantization) and removed from
       the requantizer and the parameter words.
     - ``+test=masks``: multi-layer jobs in which each layer's output feeds
       the next layer's padding, against the model.
   * - S3
     - A minimum-length ``rst_n`` that falls between two ``apb_pclk`` edges can
       be missed by the APB domain, and ``BUSY`` then stays set forever.
     - function
     - The ``clk`` domain's in-reset level is synchronized into the APB domain
       and clears the start-pending flag and the start request. The minimum
       length of ``rst_n`` includes 3 ``apb_pclk`` cycles.
     - ``+test=reset_clk`` and ``+test=sweep_start``: a minimum-length
       ``rst_n`` after ``START``, then ``BUSY`` reads 0 and a new job runs.
   * - S4
     - An asynchronously asserted reset changes handshake outputs at any time,
       including inside the neighbour's sampling window.
     - function
     - The reset synchronizers sample assertion too, and port-open flags
       clocked in their own domain close at least one cycle before the logic
       behind them resets.
     - The bench's protocol checks in every run, the reset runs listed under
       R4, and static timing of the flags.
   * - S5
     - The base can use the whole SLVT allowance and all its slack, leaving
       nothing for the 1.06 GHz ECO.
     - costs a target
     - The flow places, builds the tree and repairs at 943 ps while signing
       off at 980 ps, and the base keeps SLVT near 25% of its cells.
     - Placement runs' reports in ``runs/`` and the project's SLVT-share
       check.
