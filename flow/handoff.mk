# sce_top hand-off views and bump feed points

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS ?= 3
TOP_VIEWS ?= $(TOP)/views
TOP_VIEW_SOURCE ?= 8_eco.odb
TOP_VIEW_ENGINE_LIBS = $(foreach corner,ss ff tt,$(ENGINE_VIEWS)/sce_engine_$(corner).lib)

# The views carry the base's sign-off period (1.02 GHz), not the tighter one
# that the flow implements at.
TOP_VIEW_PERIOD ?= 980.4
TOP_VIEW_VARIABLES = CLK_PERIOD=$(TOP_VIEW_PERIOD) VIEW_SOURCE=$(TOP_VIEW_SOURCE) VIEWS_DIR=$(TOP_VIEWS) \
	ABSTRACT_LEF=$(TOP)/views_abstract.lef

.PHONY: top-views handoff handoff-bad bump-sources bump-sources-check
top-views: $(TOP_VIEWS)/sce_top.lef

# Write each corner in a session of its own, the slow one first
# The slow session also writes the netlist and the clipped abstract, and the
# two constraint sessions read its SPEF and keep the port drivers. The chain
# order goes along for the tester.
$(TOP)/views.stamp: $(TOP)/$(TOP_VIEW_SOURCE) FORCE
	@$(STAMP) $@ $< $(TOP)/scan_chains.txt flow/top/views.tcl flow/top/outline.py flow/top/engine_ports.tcl \
		flow/common/extract.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) $(TOP_ENGINE_LEF) $(TOP_VIEW_ENGINE_LIBS) \
		-- $(TOP_VIEW_VARIABLES)
# $(call top_view_sessions,LOG,VARIABLES,VIEWS_DIR)
define top_view_sessions
$(call run_stage,sce_top,flow/top/views.tcl,$(TOP_SETTINGS),$(1)_ss,$(2) SKIP_PORT_DRIVERS=1 VIEW_CORNER=SS)
$(call run_stage,sce_top,flow/top/views.tcl,$(TOP_SETTINGS),$(1)_ff,$(2) SKIP_PORT_DRIVERS=1 VIEW_CORNER=FF)
$(call run_stage,sce_top,flow/top/views.tcl,$(TOP_SETTINGS),$(1)_tt,$(2) SKIP_PORT_DRIVERS=1 VIEW_CORNER=TT)
$(call run_stage,sce_top,flow/top/views.tcl,$(TOP_SETTINGS),$(1)_func,$(2) VIEW_CORNER=SS VIEW_MODE=func SIGNOFF_MODE=func)
$(call run_stage,sce_top,flow/top/views.tcl,$(TOP_SETTINGS),$(1)_shift,$(2) VIEW_CORNER=SS VIEW_MODE=shift SIGNOFF_MODE=shift)
cp $(TOP)/scan_chains.txt $(3)/sce_top_scan_chains.txt
endef
$(TOP_VIEWS)/sce_top.lef: $(TOP)/views.stamp
	$(call top_view_sessions,views,$(TOP_VIEW_VARIABLES),$(TOP_VIEWS))
$(TOP_VIEWS)/sce_top.lef: private NUM_THREADS = $(HANDOFF_THREADS)

# Everything that chip integration receives
# The sign-off feed points must still sit on the final database's straps.
handoff: top-views engine-views $(TOP)/8_eco.gds $(ENGINE)/9_swap.gds
	$(BUMP_CHECK) $(TOP)/8_eco.odb
	@ls -l $(TOP_VIEWS) $(ENGINE_VIEWS) $(TOP)/8_eco.gds $(ENGINE)/9_swap.gds

# Rewrite the feed points of signoff/sce_top.toml from the floorplan settings
bump-sources:
	python3 scripts/bump_sources.py write

# Hold the feed points to the power grid's M9 straps
BUMP_DATABASE ?= $(TOP)/3_pdn.odb
BUMP_CHECK := openroad -python -no_init -no_splash -exit scripts/bump_sources.py check
bump-sources-check: $(BUMP_DATABASE)
	$(BUMP_CHECK) $(BUMP_DATABASE)

# Pass only when a command fails with the given message: $(call expect_failure,COMMAND,MESSAGE,LOG)
define expect_failure
@if $(1) > $(3) 2>&1; then cat $(3); echo "FAIL passed: $(1)"; exit 1; fi
@grep -q -F '$(2)' $(3) || { cat $(3); echo "FAIL failed without '$(2)': $(1)"; exit 1; }
@echo "PASS failed as expected: $(2)"
endef

# Show that the abstract check and the feed point check fail on broken inputs
# The LEF cases are drawn on the current floorplan's die and notch, and the
# raw abstract must pass once clipped. The feed point case needs only a
# database with the grid, so it does not rebuild one.
CASE_NOTCH := --notch 219.71 238.94 439.02 447.66
OUTLINE := python3 flow/top/outline.py
handoff-bad:
	@mkdir -p $(HANDOFF)
	$(call expect_failure,$(OUTLINE) check tests/cases/handoff_raw.lef $(CASE_NOTCH),obstruction on M9 lies in the notch,$(HANDOFF)/raw.log)
	$(call expect_failure,$(OUTLINE) check tests/cases/handoff_notch_pin.lef $(CASE_NOTCH),pin irq on M5 lies in the notch,$(HANDOFF)/notch_pin.log)
	$(call expect_failure,$(OUTLINE) check tests/cases/handoff_full_outline.lef $(CASE_NOTCH),OVERLAP RECT reaches outside the L,$(HANDOFF)/full_outline.log)
	$(OUTLINE) clip tests/cases/handoff_raw.lef $(HANDOFF)/raw_clipped.lef $(CASE_NOTCH)
	$(OUTLINE) check $(HANDOFF)/raw_clipped.lef $(CASE_NOTCH)
	$(call expect_failure,$(BUMP_CHECK) $(BUMP_DATABASE) --config tests/cases/handoff_bad_sources.toml,is off every VDD M9 wire,$(HANDOFF)/bad_sources.log)

# Hand-off sets of the base and the ECO database
# For each level and each database: GDS, abstract LEF, Liberty at SS, TT
# and FF (each corner written in a session of its own, without the port
# driver in the arcs), netlist without fill and taps, SPEF, and the SDC of
# each mode at that database's period. The engine's netlist and SDC come
# from flow/engine/handoff.tcl, the top's from its views; the base top's
# views read the engine's base views, the ECO top's the engine's ECO views.
# make handoff-sets copies them into build/handoff/base/ and
# build/handoff/eco/, one folder a level.
.PHONY: handoff-sets handoff-base handoff-eco engine-handoff engine-eco-handoff top-eco-views
handoff-sets: handoff-base handoff-eco

# The engine's SDC of both modes and its netlist: $(call engine_handoff,VIEWS_DIR,SOURCE,PERIOD,NAME)
define engine_handoff
$(ENGINE)/$(4).stamp: $(ENGINE)/$(2) FORCE
	@$$(STAMP) $$@ $$< $(ENGINE)/$(basename $(2)).spef flow/engine/handoff.tcl $$(COMMON) $$(ENGINE_SETTINGS) \
		$$(ENGINE_SDC) -- $(1) $(3)
$(1)/sce_engine_func.sdc: $(ENGINE)/$(4).stamp
	$$(call run_stage,sce_engine,flow/engine/handoff.tcl,$$(ENGINE_SETTINGS),$(4)_func,VIEW_SOURCE=$(2) VIEWS_DIR=$(1) CLK_PERIOD=$(3) SIGNOFF_MODE=func)
	$$(call run_stage,sce_engine,flow/engine/handoff.tcl,$$(ENGINE_SETTINGS),$(4)_shift,VIEW_SOURCE=$(2) VIEWS_DIR=$(1) CLK_PERIOD=$(3) SIGNOFF_MODE=shift)
$(1)/sce_engine_func.sdc: private NUM_THREADS = 2
endef
$(eval $(call engine_handoff,$(ENGINE_VIEWS),$(ENGINE_VIEW_SOURCE),980.4,handoff))
$(eval $(call engine_handoff,$(ENGINE_ECO_VIEWS),$(notdir $(ENGINE_ECO)).odb,$(ECO_PERIOD),handoff_eco))
engine-handoff: $(ENGINE_VIEWS)/sce_engine_func.sdc
engine-eco-handoff: $(ENGINE_ECO_VIEWS)/sce_engine_func.sdc

# The top's views of its last ECO round, at the ECO period, on the engine's ECO views
TOP_ECO_VIEWS ?= $(TOP)/views_eco
TOP_ECO_VIEW_VARIABLES = CLK_PERIOD=$(ECO_PERIOD) VIEW_SOURCE=$(notdir $(TOP_ECO)).odb VIEWS_DIR=$(TOP_ECO_VIEWS) \
	ABSTRACT_LEF=$(TOP)/views_eco_abstract.lef ENGINE_VIEWS=$(ENGINE_ECO_VIEWS)
TOP_ECO_VIEW_ENGINE_LIBS = $(foreach corner,ss ff tt,$(ENGINE_ECO_VIEWS)/sce_engine_$(corner).lib)
top-eco-views: $(TOP_ECO_VIEWS)/sce_top.lef
$(TOP)/views_eco.stamp: $(TOP_ECO).odb $(ENGINE_ECO_VIEWS)/sce_engine.lef FORCE
	@$(STAMP) $@ $< $(TOP_ECO).spef $(TOP)/scan_chains.txt flow/top/views.tcl flow/top/outline.py flow/top/engine_ports.tcl \
		flow/common/extract.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) $(ENGINE_ECO_VIEWS)/sce_engine.lef \
		$(TOP_ECO_VIEW_ENGINE_LIBS) -- $(TOP_ECO_VIEW_VARIABLES)
$(TOP_ECO_VIEWS)/sce_top.lef: $(TOP)/views_eco.stamp
	$(call top_view_sessions,views_eco,$(TOP_ECO_VIEW_VARIABLES),$(TOP_ECO_VIEWS))
$(TOP_ECO_VIEWS)/sce_top.lef: private NUM_THREADS = $(HANDOFF_THREADS)

# Copy one set: $(call handoff_set,FOLDER,ENGINE_GDS,ENGINE_VIEWS,ENGINE_SPEF,TOP_GDS,TOP_VIEWS)
define handoff_set
rm -rf $(1)
mkdir -p $(1)/sce_engine $(1)/sce_top
cp $(2) $(1)/sce_engine/sce_engine.gds
cp $(3)/sce_engine.lef $(3)/sce_engine_ss.lib $(3)/sce_engine_tt.lib $(3)/sce_engine_ff.lib $(3)/sce_engine.v \
	$(3)/sce_engine_func.sdc $(3)/sce_engine_shift.sdc $(1)/sce_engine/
cp $(4) $(1)/sce_engine/sce_engine.spef
cp $(5) $(1)/sce_top/sce_top.gds
cp $(6)/sce_top.lef $(6)/sce_top_ss.lib $(6)/sce_top_tt.lib $(6)/sce_top_ff.lib $(6)/sce_top.v \
	$(6)/sce_top_ss.spef $(6)/sce_top_func.sdc $(6)/sce_top_shift.sdc $(6)/sce_top_scan_chains.txt $(1)/sce_top/
mv $(1)/sce_top/sce_top_ss.spef $(1)/sce_top/sce_top.spef
ls -l $(1)/sce_engine $(1)/sce_top
endef
handoff-base: handoff engine-handoff
	$(call handoff_set,$(HANDOFF)/base,$(ENGINE)/9_swap.gds,$(ENGINE_VIEWS),$(ENGINE)/9_swap.spef,$(TOP)/8_eco.gds,$(TOP_VIEWS))
handoff-eco: engine-eco-views engine-eco-handoff top-eco-views $(ENGINE_ECO).gds $(TOP_ECO).gds
	$(call handoff_set,$(HANDOFF)/eco,$(ENGINE_ECO).gds,$(ENGINE_ECO_VIEWS),$(ENGINE_ECO).spef,$(TOP_ECO).gds,$(TOP_ECO_VIEWS))
