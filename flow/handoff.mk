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
$(TOP_VIEWS)/sce_top.lef: $(TOP)/views.stamp
	$(call run_stage,sce_top,flow/top/views.tcl,$(TOP_SETTINGS),views_ss,$(TOP_VIEW_VARIABLES) SKIP_PORT_DRIVERS=1 VIEW_CORNER=SS)
	$(call run_stage,sce_top,flow/top/views.tcl,$(TOP_SETTINGS),views_ff,$(TOP_VIEW_VARIABLES) SKIP_PORT_DRIVERS=1 VIEW_CORNER=FF)
	$(call run_stage,sce_top,flow/top/views.tcl,$(TOP_SETTINGS),views_tt,$(TOP_VIEW_VARIABLES) SKIP_PORT_DRIVERS=1 VIEW_CORNER=TT)
	$(call run_stage,sce_top,flow/top/views.tcl,$(TOP_SETTINGS),views_func,$(TOP_VIEW_VARIABLES) VIEW_CORNER=SS VIEW_MODE=func SIGNOFF_MODE=func)
	$(call run_stage,sce_top,flow/top/views.tcl,$(TOP_SETTINGS),views_shift,$(TOP_VIEW_VARIABLES) VIEW_CORNER=SS VIEW_MODE=shift SIGNOFF_MODE=shift)
	cp $(TOP)/scan_chains.txt $(TOP_VIEWS)/sce_top_scan_chains.txt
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
