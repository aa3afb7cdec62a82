# Gooseberry-SCE build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
NUM_THREADS ?= 8
CLK_PERIOD ?= 943
export NUM_THREADS CLK_PERIOD

# ABC writes its scratch files under TMPDIR.
export TMPDIR := /tmp

STAMP := flow/common/stamp
COMMON := flow/common/kit.tcl flow/common/open.tcl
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

.PHONY: all engine engine-synth engine-floorplan engine-pdn engine-gplace engine-place engine-views engine-report \
	engine-picture ci-engine FORCE
all: engine

# sce_engine
ENGINE := $(BUILD)/sce_engine
ENGINE_RTL_LIST ?= flow/engine/rtl.f
ENGINE_SETTINGS := flow/engine/settings.tcl
ENGINE_SDC := constraints/sce_engine.sdc
ENGINE_VIEW_SOURCE ?= 4_place.odb

# The views' SDC leaves out the port drivers, since write_timing_model would
# count the clock driver into every arc.
VIEW_VARIABLES = SKIP_PORT_DRIVERS=1 VIEW_SOURCE=$(ENGINE_VIEW_SOURCE)

engine: engine-place
engine-synth: $(ENGINE)/1_synth.v
engine-floorplan: $(ENGINE)/2_floorplan.odb
engine-pdn: $(ENGINE)/3_pdn.odb
engine-gplace: $(ENGINE)/4_1_gplace.odb
engine-place: $(ENGINE)/4_place.odb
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

$(ENGINE)/views.stamp: $(ENGINE)/$(ENGINE_VIEW_SOURCE) FORCE
	@$(STAMP) $@ $< flow/engine/views.tcl $(COMMON) $(ENGINE_SETTINGS) $(ENGINE_SDC)
$(ENGINE)/views/sce_engine.lef: $(ENGINE)/views.stamp
	$(call run_stage,sce_engine,flow/engine/views.tcl,$(ENGINE_SETTINGS),views_FF,$(VIEW_VARIABLES) VIEW_CORNER=FF)
	$(call run_stage,sce_engine,flow/engine/views.tcl,$(ENGINE_SETTINGS),views_SS,$(VIEW_VARIABLES) VIEW_CORNER=SS)

# Timing of the placed engine in both modes at the sign-off period
engine-report: $(ENGINE)/4_place.odb
	$(call run_stage,sce_engine,flow/common/report.tcl,$(ENGINE_SETTINGS),report_func,SIGNOFF_MODE=func CLK_PERIOD=980.4 REPORT_SOURCE=4_place.odb)
	$(call run_stage,sce_engine,flow/common/report.tcl,$(ENGINE_SETTINGS),report_shift,SIGNOFF_MODE=shift CLK_PERIOD=980.4 REPORT_SOURCE=4_place.odb)

# Picture of the placed engine
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
ENGINE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeram7_128x64.lef
engine-picture: runs/sce_engine_placed.png
runs/sce_engine_placed.png: $(ENGINE)/4_place.odb
	$(PYTHON_EXE) flow/common/picture.py $(ENGINE)/4_place.def $@ 600 1200 $(ENGINE_LEFS)

FORCE:

# sce_top
include flow/top.mk

# Continuous integration: the checks that run on every landing
.PHONY: ci
ci:
	scripts/ci.sh
