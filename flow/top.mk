# sce_top stages

TOP := $(BUILD)/sce_top
TOP_RTL_LIST ?= flow/top/rtl.f
TOP_SETTINGS := flow/top/settings.tcl
TOP_SDC := constraints/sce_top.sdc
TOP_THREADS ?= 4
ENGINE_VIEWS ?= $(ENGINE)/views
TOP_ENGINE_LEF := $(ENGINE_VIEWS)/sce_engine.lef
export ENGINE_VIEWS

.PHONY: top top-synth top-floorplan top-pdn top-gplace top-place
top: top-place
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-gplace: $(TOP)/4_1_gplace.odb
top-place: $(TOP)/4_place.odb

$(TOP)/1_synth.stamp: FORCE
	@$(STAMP) $@ flow/synth/synth.tcl flow/common/kit.tcl $(TOP_SETTINGS) $(TOP_RTL_LIST) \
		$(call rtl_files,$(TOP_RTL_LIST)) -- CLK_PERIOD=$(CLK_PERIOD)
$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	$(call synthesize,sce_top,$(TOP_RTL_LIST),$(TOP_SETTINGS))

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(TOP_ENGINE_LEF) FORCE
	@$(STAMP) $@ $(TOP)/1_synth.v $(TOP_ENGINE_LEF) flow/top/2_floorplan.tcl flow/top/engine_ports.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) \
		-- CLK_PERIOD=$(CLK_PERIOD)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(call run_stage,sce_top,flow/top/2_floorplan.tcl,$(TOP_SETTINGS),2_floorplan)

$(TOP)/3_pdn.stamp: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/top/3_pdn.tcl flow/top/engine_ports.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) -- CLK_PERIOD=$(CLK_PERIOD)
$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	$(call run_stage,sce_top,flow/top/3_pdn.tcl,$(TOP_SETTINGS),3_pdn)

$(TOP)/4_1_gplace.stamp: $(TOP)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/top/4_1_gplace.tcl flow/top/engine_ports.tcl flow/common/scan.tcl $(COMMON) \
		$(TOP_SETTINGS) $(TOP_SDC) -- CLK_PERIOD=$(CLK_PERIOD)
$(TOP)/4_1_gplace.odb: $(TOP)/4_1_gplace.stamp
	$(call run_stage,sce_top,flow/top/4_1_gplace.tcl,$(TOP_SETTINGS),4_1_gplace)

$(TOP)/4_place.stamp: $(TOP)/4_1_gplace.odb FORCE
	@$(STAMP) $@ $< flow/top/4_place.tcl flow/top/engine_ports.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) \
		-- CLK_PERIOD=$(CLK_PERIOD)
$(TOP)/4_place.odb: $(TOP)/4_place.stamp
	$(call run_stage,sce_top,flow/top/4_place.tcl,$(TOP_SETTINGS),4_place)

# Timing of the placed top in both modes, at the implementation period and at sign-off's
.PHONY: top-report top-picture
top-report: $(TOP)/4_place.odb
	$(call run_stage,sce_top,flow/top/report.tcl,$(TOP_SETTINGS),report_func,SIGNOFF_MODE=func REPORT_SOURCE=4_place.odb)
	$(call run_stage,sce_top,flow/top/report.tcl,$(TOP_SETTINGS),report_shift,SIGNOFF_MODE=shift REPORT_SOURCE=4_place.odb)
	$(call run_stage,sce_top,flow/top/report.tcl,$(TOP_SETTINGS),report_func_signoff,\
		SIGNOFF_MODE=func REPORT_SOURCE=4_place.odb CLK_PERIOD=980.4)

# Picture of the placed top
top-picture: runs/sce_top_placed.png
runs/sce_top_placed.png: $(TOP)/4_place.odb
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/top/picture.tcl

# The top runs beside the engine, so its stages take their own thread count.
$(TOP)/2_floorplan.odb $(TOP)/3_pdn.odb $(TOP)/4_1_gplace.odb $(TOP)/4_place.odb top-report: NUM_THREADS = $(TOP_THREADS)
