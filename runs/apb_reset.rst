APB reset against an access and a START
=======================================

Two faults of the register file under ``apb_presetn`` could be reached with
legal input at the rated clocks. Both are mended in ``rtl/sce_apb_regs.sv``
(``d0e728e``), and two bench runs cover them (``bb7de65``).

Access at the closing edge
--------------------------

An access whose setup phase was sampled at the edge where the APB reset
synchronizer asserts acted at once: the start request rose and
``apb_prdata`` loaded the read data, while ``apb_pready`` stayed low. The
access term gated on the port flag alone, and in the APB domain, whose tree
has one stage, that flag rises together with the tree stage, one edge after
the synchronizer's output that clears ``apb_pready``. The held access phase
was then taken a second time after the reset. A held START came back with
``apb_pslverr``, since the job it had already started held ``BUSY`` at 1,
and in capture it started a second job. The access term now also gates on
``rst_early``, so the port closes on the synchronizer's output, a cycle
before the registers are reset.

START before an APB reset
-------------------------

The reset cleared the layer descriptors and the start request whether or
not the ``clk`` domain had taken the request, and ``sce_start_cdc`` loads
the descriptors two to three ``clk`` cycles after the request reaches it.
With both clocks at 10 ns (capture), the reset cleared the masks 20 ns after
the request and the ``clk`` domain loaded them 3 ns later, so the job ran
one layer with mask 0 and took the second layer's weights as the next
job's map. In function mode it held only by the clock ratio. The request
now ends only on the acknowledge or on the ``clk`` domain's in-reset level,
and the descriptors' reset waits until it has ended (``clear_due``). Until
then they read 0, and writes to them are refused because ``BUSY`` reads 1.

Bench runs
----------

``reset_apb_access`` sweeps a ``CTRL.START`` write and a ``CAPABILITY`` read
over the setup edges E1 to E5 after ``apb_presetn`` falls (low for 4, 5 or
6 cycles), in function mode (``clk`` 980 ps, closing edge E3) and in
capture (both clocks 10 ns, closing edge E1). ``reset_apb_start`` starts a
two-layer job (masks 0x00000303 and 0x00000606) one edge before the reset
falls, in function mode, with ``clk`` at 7 ns over its phase, and in
capture at three phases, and accepts a job with the descriptors as written
(552 load beats, the bench model's two-layer result) or a dropped START.
Both check that every register but ``STATUS`` reads its reset value after
the reset. Runs of ``tb/run.sh`` on 2026-12-26:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of ``ef1ef0c`` (before the mend)
     - RTL of ``d0e728e``
   * - ``reset_apb_access``
     - FAIL, 18 errors (1.4 s)
     - PASS (1.0 s)
   * - ``reset_apb_start``
     - FAIL, 36 errors (1.9 s)
     - PASS (2.9 s)
   * - the ten runs before
     - PASS
     - PASS

Lines of the runs before the mend::

   function, clk 0.98 ns, START set up at E3: START completed at E11 with apb_pslverr
   function, clk 0.98 ns, START set up at E3: load_tready rose 4.0 ns after the setup edge, before apb_pready rose at E10 for the held START
   apb_prdata 0x00000000 to 0x00080410, apb_pslverr 0 to 0 at an apb_pclk edge with apb_pready low (apb_presetn 0)
   capture, clk 10.00 ns, START set up at E1: load_tready rose 43.5 ns after the setup edge, before apb_pready rose at E6 for the held START
   case deep (bench model): result sent after 532 load beats, expected 552

With the mend, sign-off's function checks on the top's sources (``signoff
run signoff/sce_top.toml --only design,bench,coverage,mutants``, signoff
1.6d, twelve bench runs) passed: coverage 3 of 3 items, bench 16 of 16,
mutants 29 of 30 (96.7%) and 19 of 20 in control (95%), with the two
survivors of the runs before (``bench-weight-slot``, ``bench-psum-hold`` in
``signoff/pending``).

What the runs leave out
-----------------------

- The dropped branch of ``reset_apb_start`` has never run: neither RTL
  drops such a START.
- At 980 ps the ``clk`` phase against ``apb_pclk`` is not swept, and at 7 ns
  only setup at E2 is swept over it. ``reset_apb_access`` tries one phase in
  capture.
- The watch on ``apb_prdata`` and ``apb_pslverr`` is armed only in these two
  runs.
- A START held through the reset runs with the reset values (one layer,
  mask 0), so its result is all zeros and exercises no data.
- ``apb_pclk`` is fixed at 10 ns in the bench, so the interface's range of
  10 ns or longer has not been simulated.
