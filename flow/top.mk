# sce_top stages

TOP := $(BUILD)/sce_top
TOP_RTL_LIST ?= flow/top/rtl.f
TOP_SETTINGS := flow/top/settings.tcl
TOP_SDC := constraints/sce_top.sdc
TOP_THREADS ?= 4
ENGINE_VIEWS ?= $(ENGINE)/views
export ENGINE_VIEWS

# The top is placed, clocked and routed on the engine's early views, while
# the engine is routed in detail, and its ECO stage repairs it on the final
# views, the ones its sign-off reads. The early views rest on placement
# parasitics (flow/engine/views.tcl).
ENGINE_IMPL_VIEWS ?= $(ENGINE_EARLY_VIEWS)
TOP_ENGINE_LEF := $(ENGINE_IMPL_VIEWS)/sce_engine.lef

.PHONY: top top-synth top-floorplan top-pdn top-gplace top-place top-cts top-groute top-route top-final top-eco
top: top-final
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-gplace: $(TOP)/4_1_gplace.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_cts.odb
top-groute: $(TOP)/6_1_groute.odb
top-route: $(TOP)/6_route.odb
top-eco: $(TOP)/8_eco.odb
top-final: $(TOP)/8_eco.gds

$(TOP)/1_synth.stamp: FORCE
	@$(STAMP) $@ flow/synth/synth.tcl flow/common/kit.tcl $(TOP_SETTINGS) $(TOP_RTL_LIST) \
		$(call rtl_files,$(TOP_RTL_LIST)) -- CLK_PERIOD=$(CLK_PERIOD)
$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	$(call synthesize,sce_top,$(TOP_RTL_LIST),$(TOP_SETTINGS))

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(TOP_ENGINE_LEF) FORCE
	@$(STAMP) $@ $(TOP)/1_synth.v $(TOP_ENGINE_LEF) flow/top/2_floorplan.tcl flow/top/engine_ports.tcl $(TOP_ENGINE_LIBS) $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) \
		-- CLK_PERIOD=$(CLK_PERIOD)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(call run_stage,sce_top,flow/top/2_floorplan.tcl,$(TOP_SETTINGS),2_floorplan)

$(TOP)/3_pdn.stamp: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/top/3_pdn.tcl flow/top/engine_ports.tcl $(TOP_ENGINE_LIBS) $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) -- CLK_PERIOD=$(CLK_PERIOD)
$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	$(call run_stage,sce_top,flow/top/3_pdn.tcl,$(TOP_SETTINGS),3_pdn)

$(TOP)/4_1_gplace.stamp: $(TOP)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/top/4_1_gplace.tcl flow/top/engine_ports.tcl $(TOP_ENGINE_LIBS) flow/common/scan.tcl $(COMMON) \
		$(TOP_SETTINGS) $(TOP_SDC) -- CLK_PERIOD=$(CLK_PERIOD)
$(TOP)/4_1_gplace.odb: $(TOP)/4_1_gplace.stamp
	$(call run_stage,sce_top,flow/top/4_1_gplace.tcl,$(TOP_SETTINGS),4_1_gplace)

$(TOP)/4_place.stamp: $(TOP)/4_1_gplace.odb FORCE
	@$(STAMP) $@ $< flow/top/4_place.tcl flow/top/engine_ports.tcl $(TOP_ENGINE_LIBS) $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) \
		-- CLK_PERIOD=$(CLK_PERIOD)
$(TOP)/4_place.odb: $(TOP)/4_place.stamp
	$(call run_stage,sce_top,flow/top/4_place.tcl,$(TOP_SETTINGS),4_place)

# Clock tree, routing and finishing, one stage a checkpoint
define top_stage
$(TOP)/$(1).stamp: $(TOP)/$(2).odb FORCE
	@$$(STAMP) $$@ $$< flow/top/$(1).tcl flow/top/engine_ports.tcl $(3) $$(COMMON) $$(TOP_SETTINGS) $$(TOP_SDC) \
		$$(TOP_ENGINE_LIBS) -- CLK_PERIOD=$$(CLK_PERIOD)
$(TOP)/$(1).odb: $(TOP)/$(1).stamp
	$$(call run_stage,sce_top,flow/top/$(1).tcl,$$(TOP_SETTINGS),$(1))
endef
TOP_ENGINE_LIBS = $(foreach corner,ss ff,$(ENGINE_IMPL_VIEWS)/sce_engine_$(corner).lib)
$(eval $(call top_stage,5_cts,4_place,flow/top/hold.tcl))
$(eval $(call top_stage,6_1_groute,5_cts,flow/top/hold.tcl))
$(eval $(call top_stage,6_route,6_1_groute,flow/common/markers.tcl flow/common/eco.tcl))
$(eval $(call top_stage,7_final,6_route,flow/common/extract.tcl flow/common/ports.tcl flow/common/eco.tcl))

# The ECO stage reads the engine's final views
TOP_FINAL_ENGINE_LIBS = $(foreach corner,ss ff,$(ENGINE_VIEWS)/sce_engine_$(corner).lib)
$(TOP)/8_eco.stamp: $(TOP)/7_final.odb $(ENGINE_VIEWS)/sce_engine.lef FORCE
	@$(STAMP) $@ $< $(TOP)/7_final.spef flow/top/8_eco.tcl flow/top/8_eco_route.tcl flow/top/route_eco.sh \
		flow/top/access.tcl flow/top/engine_ports.tcl flow/top/hold.tcl eco/round.tcl eco/path_cells.tcl flow/common/markers.tcl flow/common/extract.tcl flow/common/eco.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) \
		$(TOP_FINAL_ENGINE_LIBS) -- CLK_PERIOD=$(CLK_PERIOD)
# Its changes and global route run in one session, and its detailed route,
# fill and extraction in another, run again past DRT-1231 (flow/top/route_eco.sh).
$(TOP)/8_eco.odb: $(TOP)/8_eco.stamp
	$(call run_stage,sce_top,flow/top/8_eco.tcl,$(TOP_SETTINGS),8_eco)
	@echo "stage: sce_top 8_eco_route"
	LEVEL_DIR=$(TOP) SETTINGS=$(TOP_SETTINGS) NUM_THREADS=$(NUM_THREADS) flow/top/route_eco.sh

# Stream the top with the partition's own layout
# The top's final database is its ECO stage's (flow/top/8_eco.tcl).
ENGINE_GDS ?= $(ENGINE)/9_swap.gds
TOP_LEFS := $(ENGINE_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_256x32.lef $(ENGINE_VIEWS)/sce_engine.lef
$(TOP)/8_eco.gds: $(TOP)/8_eco.odb $(ENGINE_GDS) $(ENGINE_VIEWS)/sce_engine.lef $(GDS_STAMP)
	@echo "gds: sce_top"
	$(PYTHON_EXE) flow/common/gds.py sce_top $(TOP)/8_eco.def $@.part \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(KIT_GDS) $(ENGINE_GDS) \
		--empty fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeram7_256x32 \
		> $(TOP)/logs/8_gds.log || { tail -20 $(TOP)/logs/8_gds.log; exit 1; }
	mv $@.part $@

# Timing of the placed top in both modes, at the implementation period and at sign-off's
.PHONY: top-report top-picture
top-report: $(TOP)/4_place.odb
	$(call run_stage,sce_top,flow/top/report.tcl,$(TOP_SETTINGS),report_func,SIGNOFF_MODE=func REPORT_SOURCE=4_place.odb)
	$(call run_stage,sce_top,flow/top/report.tcl,$(TOP_SETTINGS),report_shift,SIGNOFF_MODE=shift REPORT_SOURCE=4_place.odb)
	$(call run_stage,sce_top,flow/top/report.tcl,$(TOP_SETTINGS),report_func_signoff,\
		SIGNOFF_MODE=func REPORT_SOURCE=4_place.odb CLK_PERIOD=980.4)

# Pictures of the placed and routed top and of its global route's congestion
top-picture: runs/sce_top_placed.png runs/sce_top_routed.png runs/sce_top_routed_small.png runs/sce_top_congestion.png
runs/sce_top_routed.png: $(TOP)/8_eco.gds
	$(PYTHON_EXE) flow/common/routed_picture.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@ 1200 1200 \
		20/0 30/0 40/0 50/0 60/0 70/0
# The README's small picture of the routed top
runs/sce_top_routed_small.png: $(TOP)/8_eco.gds
	$(PYTHON_EXE) flow/common/routed_picture.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@ 480 480 \
		20/0 30/0 40/0 50/0 60/0 70/0
runs/sce_top_congestion.png: $(TOP)/5_cts.odb
	LEVEL=sce_top LEVEL_DIR=$(TOP) SETTINGS=$(TOP_SETTINGS) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -no_splash -threads $(TOP_THREADS) -log $(TOP)/logs/congestion.log \
		flow/common/congestion.tcl > /dev/null
runs/sce_top_placed.png: $(TOP)/4_place.odb
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/top/picture.tcl

# The top runs beside the engine, so its stages take their own thread count,
# and every stage before the ECO stage reads the early views.
$(foreach stage,2_floorplan 3_pdn 4_1_gplace 4_place 5_cts 6_1_groute 6_route 7_final 8_eco,$(TOP)/$(stage).odb) top-report: \
	NUM_THREADS = $(TOP_THREADS)
$(foreach stage,2_floorplan 3_pdn 4_1_gplace 4_place 5_cts 6_1_groute 6_route 7_final,$(TOP)/$(stage).odb) top-report: \
	ENGINE_VIEWS = $(ENGINE_IMPL_VIEWS)
