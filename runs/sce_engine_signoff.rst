sce_engine: sign-off
====================

The engine's sign-off is ``signoff run signoff/sce_engine.toml -j 8 --out
build/signoff/sce_engine`` on ``build/sce_engine/1_synth.v``,
``7_final.odb`` and ``7_final.gds``.

State of the run
----------------

Sign-off has not been run. The final database and the GDS do not exist yet,
because the detailed route of the engine was still in its second pass
(``runs/sce_engine_route.rst``). A run now would fail every layout, deck and
timing check on the missing files and say nothing about the design.
