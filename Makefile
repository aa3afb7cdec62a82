# Gooseberry-SCE build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
NUM_THREADS ?= 8
CLK_PERIOD ?= 943
export NUM_THREADS CLK_PERIOD

# Sign-off runs without the implementation period: the SDC signs off at
# 980.4 ps unless CLK_PERIOD is set, and make exports 943 ps for the flow.
SIGNOFF := env -u CLK_PERIOD signoff

# ABC writes its scratch files under TMPDIR.
export TMPDIR := /tmp

STAMP := flow/common/stamp
COMMON := flow/common/kit.tcl flow/common/open.tcl flow/common/slvt.tcl
rtl_files = $(wildcard $(shell grep -v '^\s*\#' $(1)))

# Synthesis of one level: $(call synthesize,LEVEL,RTL_LIST,SETTINGS)
define synthesize
@mkdir -p $(BUILD)/$(1)/logs
@echo "synth: $(1)"
LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SYNTH_LIB_DIR=$(BUILD)/synth/lib RTL_LIST=$(2) SETTINGS=$(3) \
	yosys -q -l $(BUILD)/$(1)/logs/1_synth.log -c flow/synth/synth.tcl
endef

# One OpenROAD stage: $(call run_stage,LEVEL,SCRIPT,SETTINGS,LOG[,VARIABLES])
define run_stage
@mkdir -p $(BUILD)/$(1)/logs
@echo "stage: $(1) $(4)"
$(5) LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SETTINGS=$(3) \
	openroad -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(BUILD)/$(1)/logs/$(4).log $(2) \
	> /dev/null || { tail -20 $(BUILD)/$(1)/logs/$(4).log; exit 1; }
endef

.PHONY: all engine engine-synth engine-floorplan engine-pdn engine-gplace engine-place engine-cts engine-groute engine-route \
	engine-final engine-views engine-signoff engine-report engine-picture ci-engine FORCE
all: engine

# sce_engine
ENGINE := $(BUILD)/sce_engine
ENGINE_RTL_LIST ?= flow/engine/rtl.f
ENGINE_SETTINGS := flow/engine/settings.tcl
ENGINE_SDC := constraints/sce_engine.sdc
ENGINE_VIEW_SOURCE ?= 9_swap.odb

# The views' SDC leaves out the port drivers, since write_timing_model would
# count the clock driver into every arc.
VIEW_VARIABLES = SKIP_PORT_DRIVERS=1 VIEW_SOURCE=$(ENGINE_VIEW_SOURCE)

engine: engine-final engine-views
engine-synth: $(ENGINE)/1_synth.v
engine-floorplan: $(ENGINE)/2_floorplan.odb
engine-pdn: $(ENGINE)/3_pdn.odb
engine-gplace: $(ENGINE)/4_1_gplace.odb
engine-place: $(ENGINE)/4_place.odb
engine-cts: $(ENGINE)/5_cts.odb
engine-groute: $(ENGINE)/6_1_groute.odb
engine-route: $(ENGINE)/6_route.odb
engine-final: $(ENGINE)/9_swap.gds
engine-views: $(ENGINE)/views/sce_engine.lef
ci-engine: engine-gplace

$(ENGINE)/1_synth.stamp: FORCE
	@$(STAMP) $@ flow/synth/synth.tcl flow/common/kit.tcl $(ENGINE_SETTINGS) $(ENGINE_RTL_LIST) \
		$(call rtl_files,$(ENGINE_RTL_LIST)) -- CLK_PERIOD=$(CLK_PERIOD)
$(ENGINE)/1_synth.v: $(ENGINE)/1_synth.stamp
	$(call synthesize,sce_engine,$(ENGINE_RTL_LIST),$(ENGINE_SETTINGS))

$(ENGINE)/2_floorplan.stamp: $(ENGINE)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/engine/2_floorplan.tcl $(COMMON) $(ENGINE_SETTINGS) $(ENGINE_SDC) -- CLK_PERIOD=$(CLK_PERIOD)
$(ENGINE)/2_floorplan.odb: $(ENGINE)/2_floorplan.stamp
	$(call run_stage,sce_engine,flow/engine/2_floorplan.tcl,$(ENGINE_SETTINGS),2_floorplan)

$(ENGINE)/3_pdn.stamp: $(ENGINE)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/engine/3_pdn.tcl $(COMMON) $(ENGINE_SETTINGS) $(ENGINE_SDC) -- CLK_PERIOD=$(CLK_PERIOD)
$(ENGINE)/3_pdn.odb: $(ENGINE)/3_pdn.stamp
	$(call run_stage,sce_engine,flow/engine/3_pdn.tcl,$(ENGINE_SETTINGS),3_pdn)

$(ENGINE)/4_1_gplace.stamp: $(ENGINE)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/engine/4_1_gplace.tcl flow/common/scan.tcl $(COMMON) $(ENGINE_SETTINGS) $(ENGINE_SDC) \
		-- CLK_PERIOD=$(CLK_PERIOD)
$(ENGINE)/4_1_gplace.odb: $(ENGINE)/4_1_gplace.stamp
	$(call run_stage,sce_engine,flow/engine/4_1_gplace.tcl,$(ENGINE_SETTINGS),4_1_gplace)

$(ENGINE)/4_place.stamp: $(ENGINE)/4_1_gplace.odb FORCE
	@$(STAMP) $@ $< flow/engine/4_place.tcl $(COMMON) $(ENGINE_SETTINGS) $(ENGINE_SDC) -- CLK_PERIOD=$(CLK_PERIOD)
$(ENGINE)/4_place.odb: $(ENGINE)/4_place.stamp
	$(call run_stage,sce_engine,flow/engine/4_place.tcl,$(ENGINE_SETTINGS),4_place)

$(ENGINE)/5_cts.stamp: $(ENGINE)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/engine/5_cts.tcl $(COMMON) $(ENGINE_SETTINGS) $(ENGINE_SDC) -- CLK_PERIOD=$(CLK_PERIOD)
$(ENGINE)/5_cts.odb: $(ENGINE)/5_cts.stamp
	$(call run_stage,sce_engine,flow/engine/5_cts.tcl,$(ENGINE_SETTINGS),5_cts)

$(ENGINE)/6_1_groute.stamp: $(ENGINE)/5_cts.odb FORCE
	@$(STAMP) $@ $< flow/engine/6_1_groute.tcl $(COMMON) $(ENGINE_SETTINGS) $(ENGINE_SDC) -- CLK_PERIOD=$(CLK_PERIOD)
$(ENGINE)/6_1_groute.odb: $(ENGINE)/6_1_groute.stamp
	$(call run_stage,sce_engine,flow/engine/6_1_groute.tcl,$(ENGINE_SETTINGS),6_1_groute)

$(ENGINE)/6_route.stamp: $(ENGINE)/6_1_groute.odb FORCE
	@$(STAMP) $@ $< flow/engine/6_route.tcl flow/common/markers.tcl flow/common/eco.tcl $(COMMON) \
		$(ENGINE_SETTINGS) $(ENGINE_SDC) -- CLK_PERIOD=$(CLK_PERIOD)
$(ENGINE)/6_route.odb: $(ENGINE)/6_route.stamp
	$(call run_stage,sce_engine,flow/engine/6_route.tcl,$(ENGINE_SETTINGS),6_route)

$(ENGINE)/7_final.stamp: $(ENGINE)/6_route.odb FORCE
	@$(STAMP) $@ $< flow/engine/7_final.tcl flow/common/extract.tcl flow/common/ports.tcl flow/common/eco.tcl $(COMMON) $(ENGINE_SETTINGS) $(ENGINE_SDC) -- CLK_PERIOD=$(CLK_PERIOD)
$(ENGINE)/7_final.odb: $(ENGINE)/7_final.stamp
	$(call run_stage,sce_engine,flow/engine/7_final.tcl,$(ENGINE_SETTINGS),7_final)

# ECO on the routed database: clock drivers of slow leaves
$(ENGINE)/8_eco.stamp: $(ENGINE)/7_final.odb FORCE
	@$(STAMP) $@ $< $(ENGINE)/7_final.spef flow/engine/8_eco.tcl flow/common/eco.tcl flow/common/eco_check.tcl flow/common/swap.tcl flow/common/markers.tcl \
		flow/common/extract.tcl $(COMMON) $(ENGINE_SETTINGS) $(ENGINE_SDC) -- CLK_PERIOD=$(CLK_PERIOD)
$(ENGINE)/8_eco.odb: $(ENGINE)/8_eco.stamp
	$(call run_stage,sce_engine,flow/engine/8_eco.tcl,$(ENGINE_SETTINGS),8_eco)

# Threshold swap on the ECO database: drivers of data nets still slow at SS
# on extracted wires; no cell moves, so nothing is routed again. Its
# database is the engine's final one.
$(ENGINE)/9_swap.stamp: $(ENGINE)/8_eco.odb FORCE
	@$(STAMP) $@ $< $(ENGINE)/8_eco.spef flow/engine/9_swap.tcl flow/common/swap.tcl flow/common/extract.tcl $(COMMON) \
		$(ENGINE_SETTINGS) $(ENGINE_SDC) -- CLK_PERIOD=$(CLK_PERIOD)
$(ENGINE)/9_swap.odb: $(ENGINE)/9_swap.stamp
	$(call run_stage,sce_engine,flow/engine/9_swap.tcl,$(ENGINE_SETTINGS),9_swap)

# Stream a final DEF with the kit's layer map and cell layouts, read in place
# The fakeram macros have no layout in the kit and stay empty black boxes.
# Each GDS follows the content of flow/common/gds.py through a stamp, not
# its date, which a new checkout renews: on 2026-12-27 a new checkout
# streamed the engine's ECO GDS again, and the top's sign-off run then
# failed its levels check, since no engine run had judged the new file.
GDS_STAMP := $(BUILD)/gds.stamp
$(GDS_STAMP): FORCE
	@$(STAMP) $@ flow/common/gds.py
KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(ENGINE)/%.gds: $(ENGINE)/%.odb $(GDS_STAMP)
	@echo "gds: sce_engine $*"
	$(PYTHON_EXE) flow/common/gds.py sce_engine $(ENGINE)/$*.def $@.part \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(ENGINE_LEFS) --gds $(KIT_GDS) \
		--empty fakeram7_64x256 fakeram7_128x64 > $(ENGINE)/logs/$*_gds.log || { tail -20 $(ENGINE)/logs/$*_gds.log; exit 1; }
	mv $@.part $@

# The three corners of a view set, side by side, each in a session of its own
# $(call view_corners,LOG,VARIABLES)
define view_corners
@mkdir -p $(ENGINE)/logs
@echo "views: sce_engine $(1) at FF, TT and SS"
for corner in ff tt ss; do \
	$(2) VIEW_CORNER=$${corner^^} LEVEL=sce_engine LEVEL_DIR=$(ENGINE) SETTINGS=$(ENGINE_SETTINGS) \
	openroad -no_init -no_splash -exit -threads 2 -log $(ENGINE)/logs/$(1)_$$corner.log flow/engine/views.tcl \
	> /dev/null & \
done; \
failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
if [ $$failed -ne 0 ]; then tail -n 20 $(ENGINE)/logs/$(1)_*.log; exit 1; fi
endef

$(ENGINE)/views.stamp: $(ENGINE)/$(ENGINE_VIEW_SOURCE) FORCE
	@$(STAMP) $@ $< $(ENGINE)/$(basename $(ENGINE_VIEW_SOURCE)).spef flow/engine/views.tcl $(COMMON) \
		$(ENGINE_SETTINGS) $(ENGINE_SDC)
$(ENGINE)/views/sce_engine.lef: $(ENGINE)/views.stamp
	$(call view_corners,views,$(VIEW_VARIABLES))

# Early views from the engine's global-route stage
# The top is placed, clocked and routed on them while the engine is routed
# in detail, and its ECO stage repairs it on the final views. The abstract
# is the final one, since each obstruction covers the outline; the timing
# views rest on placement parasitics (flow/engine/views.tcl). Views from the
# tree stage, before that stage's repairs, had input hold arcs 38 to 43 ps
# above the final ones at FF and 77 to 95 ps at SS.
ENGINE_EARLY_VIEWS := $(ENGINE)/views_early
EARLY_VIEW_VARIABLES = SKIP_PORT_DRIVERS=1 VIEW_SOURCE=6_1_groute.odb VIEWS_DIR=$(ENGINE_EARLY_VIEWS)
$(ENGINE)/views_early.stamp: $(ENGINE)/6_1_groute.odb FORCE
	@$(STAMP) $@ $< flow/engine/views.tcl $(COMMON) $(ENGINE_SETTINGS) $(ENGINE_SDC)
$(ENGINE_EARLY_VIEWS)/sce_engine.lef: $(ENGINE)/views_early.stamp
	$(call view_corners,views_early,$(EARLY_VIEW_VARIABLES))
.PHONY: engine-early-views
engine-early-views: $(ENGINE_EARLY_VIEWS)/sce_engine.lef

# Sign-off of the final engine
engine-signoff: $(ENGINE)/9_swap.gds $(ENGINE)/views/sce_engine.lef
	$(SIGNOFF) run signoff/sce_engine.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sce_engine

# Timing of the placed engine in both modes at the sign-off period
engine-report: $(ENGINE)/4_place.odb
	$(call run_stage,sce_engine,flow/common/report.tcl,$(ENGINE_SETTINGS),report_func,SIGNOFF_MODE=func CLK_PERIOD=980.4 REPORT_SOURCE=4_place.odb)
	$(call run_stage,sce_engine,flow/common/report.tcl,$(ENGINE_SETTINGS),report_shift,SIGNOFF_MODE=shift CLK_PERIOD=980.4 REPORT_SOURCE=4_place.odb)

# Timing of the engine with its tree and after routing, at the sign-off period
CTS_REPORT = CLOCK_TREE_BUILT=1 CLOCK_WIRE_LAYERS="M4 M5" CLK_PERIOD=980.4 REPORT_SOURCE=5_cts.odb
FINAL_REPORT = CLOCK_TREE_BUILT=1 EXTRACT=1 CLK_PERIOD=980.4 REPORT_SOURCE=7_final.odb
.PHONY: engine-report-cts engine-report-final
engine-report-cts: $(ENGINE)/5_cts.odb
	$(call run_stage,sce_engine,flow/common/report.tcl,$(ENGINE_SETTINGS),report_cts_func,$(CTS_REPORT) SIGNOFF_MODE=func)
	$(call run_stage,sce_engine,flow/common/report.tcl,$(ENGINE_SETTINGS),report_cts_shift,$(CTS_REPORT) SIGNOFF_MODE=shift)
engine-report-final: $(ENGINE)/7_final.odb
	$(call run_stage,sce_engine,flow/common/report.tcl,$(ENGINE_SETTINGS),report_final_func,$(FINAL_REPORT) SIGNOFF_MODE=func)
	$(call run_stage,sce_engine,flow/common/report.tcl,$(ENGINE_SETTINGS),report_final_shift,$(FINAL_REPORT) SIGNOFF_MODE=shift)

# Picture of the placed engine
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
ENGINE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeram7_128x64.lef
engine-picture: runs/sce_engine_placed.png runs/sce_engine_routed.png runs/sce_engine_congestion.png
runs/sce_engine_placed.png: $(ENGINE)/4_place.odb
	$(PYTHON_EXE) flow/common/picture.py $(ENGINE)/4_place.def $@ 600 1200 $(ENGINE_LEFS)

# Pictures of the routed engine and of its global route's congestion
runs/sce_engine_routed.png: $(ENGINE)/9_swap.gds
	$(PYTHON_EXE) flow/common/routed_picture.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@ 600 1200 \
		20/0 30/0 40/0 50/0
runs/sce_engine_congestion.png: $(ENGINE)/5_cts.odb
	LEVEL=sce_engine LEVEL_DIR=$(ENGINE) SETTINGS=$(ENGINE_SETTINGS) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -no_splash -threads $(NUM_THREADS) -log $(ENGINE)/logs/congestion.log \
		flow/common/congestion.tcl > /dev/null

FORCE:

# sce_top
include flow/top.mk
include flow/eco.mk
include flow/handoff.mk

# Sign-off of the final top, and the whole build with every sign-off run
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv.
.PHONY: top-signoff signoff
top-signoff: $(TOP)/8_eco.gds
	$(SIGNOFF) run signoff/sce_top.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sce_top
signoff:
	scripts/signoff.sh

# Continuous integration: the checks that run on every landing
.PHONY: ci
ci:
	scripts/ci.sh
include flow/checks.mk
