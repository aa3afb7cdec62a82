# Timing ECO at 1.06 GHz on the routed base

# Each level's rounds (eco/) run on a copy of its routed base and the base's
# extracted wires, at the sign-off period of the ECO. The engine goes first,
# and the top reads the engine's ECO views. The base databases may come from
# another build folder. The last round of each level is the one that the
# GDS, the views and sign-off take: the engine's round 1 (threshold swaps,
# no wire changes), and the top's round 2 (loads past repair buffers and
# stronger cells, routed again with every other wire held) after its round
# 1. On build_s17 the top's round 1 left unload_tready to
# u_unload.u_front_gate.u_icg/ENA, SLVT from end to end, at -11.3 ps, and
# round 2 took the top to +11.5 ps on its own wires (runs/eco_rounds.rst).
# TOP_ECO_ROUND=1 stops after round 1.
ECO_PERIOD := 943.4
ENGINE_ECO_BASE ?= $(ENGINE)/9_swap.odb
TOP_ECO_BASE ?= $(TOP)/8_eco.odb
ENGINE_ECO_ROUND ?= 1
TOP_ECO_ROUND ?= 2
ENGINE_ECO := $(ENGINE)/9_eco$(ENGINE_ECO_ROUND)
TOP_ECO := $(TOP)/9_eco$(TOP_ECO_ROUND)
ENGINE_ECO_VIEWS ?= $(ENGINE)/views_eco

.PHONY: timing-eco engine-timing-eco top-timing-eco engine-eco-views engine-eco-signoff top-eco-signoff
timing-eco: engine-timing-eco top-timing-eco
engine-timing-eco: $(ENGINE_ECO).gds engine-eco-views
engine-eco-views: $(ENGINE_ECO_VIEWS)/sce_engine.lef
top-timing-eco: $(TOP_ECO).gds

# Copy a base database and its SPEF: $(call copy_base,BASE,TARGET)
define copy_base
@mkdir -p $(dir $(2))
cp $(basename $(1)).spef $(basename $(2)).spef
cp $(1) $(2)
endef

# sce_engine round 1: threshold swaps on the failing paths
$(ENGINE)/9_eco_base.odb: $(ENGINE_ECO_BASE)
	$(call copy_base,$<,$@)
$(ENGINE)/9_eco1.stamp: $(ENGINE)/9_eco_base.odb FORCE
	@$(STAMP) $@ $< $(ENGINE)/9_eco_base.spef eco/sce_engine_1.tcl eco/round.tcl eco/path_cells.tcl \
		flow/common/eco.tcl flow/common/extract.tcl $(COMMON) $(ENGINE_SETTINGS) $(ENGINE_SDC) -- CLK_PERIOD=$(ECO_PERIOD)
$(ENGINE)/9_eco1.odb: $(ENGINE)/9_eco1.stamp
	$(call run_stage,sce_engine,eco/sce_engine_1.tcl,$(ENGINE_SETTINGS),9_eco1,CLK_PERIOD=$(ECO_PERIOD))

# Views of the engine's last round, beside the base's
ENGINE_ECO_VIEW_VARIABLES = SKIP_PORT_DRIVERS=1 CLK_PERIOD=$(ECO_PERIOD) VIEW_SOURCE=$(notdir $(ENGINE_ECO)).odb \
	VIEWS_DIR=$(ENGINE_ECO_VIEWS)
$(ENGINE)/views_eco.stamp: $(ENGINE_ECO).odb FORCE
	@$(STAMP) $@ $< $(ENGINE_ECO).spef flow/engine/views.tcl $(COMMON) $(ENGINE_SETTINGS) $(ENGINE_SDC) \
		-- $(ENGINE_ECO_VIEW_VARIABLES)
$(ENGINE_ECO_VIEWS)/sce_engine.lef: $(ENGINE)/views_eco.stamp
	$(call view_corners,views_eco,$(ENGINE_ECO_VIEW_VARIABLES))

# sce_top round 1: threshold swaps on the failing paths, on the engine's ECO views
TOP_ECO_ENGINE_LIBS = $(foreach corner,ss ff,$(ENGINE_ECO_VIEWS)/sce_engine_$(corner).lib)
$(TOP)/9_eco_base.odb: $(TOP_ECO_BASE)
	$(call copy_base,$<,$@)
$(TOP)/9_eco1.stamp: $(TOP)/9_eco_base.odb $(ENGINE_ECO_VIEWS)/sce_engine.lef FORCE
	@$(STAMP) $@ $< $(TOP)/9_eco_base.spef eco/sce_top_1.tcl eco/round.tcl eco/path_cells.tcl \
		flow/top/engine_ports.tcl flow/common/eco.tcl flow/common/extract.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) \
		$(TOP_ECO_ENGINE_LIBS) -- CLK_PERIOD=$(ECO_PERIOD)
$(TOP)/9_eco1.odb: $(TOP)/9_eco1.stamp
	$(call run_stage,sce_top,eco/sce_top_1.tcl,$(TOP_SETTINGS),9_eco1,CLK_PERIOD=$(ECO_PERIOD) ENGINE_VIEWS=$(ENGINE_ECO_VIEWS))

# sce_top round 2: loads past repair buffers and stronger cells on the paths
# left, legalized and routed again (eco/sce_top_2.sh)
$(TOP)/9_eco2.stamp: $(TOP)/9_eco1.odb FORCE
	@$(STAMP) $@ $< $(TOP)/9_eco1.spef eco/sce_top_2.sh eco/sce_top_2.tcl eco/sce_top_2_route.tcl eco/bypass.tcl \
		flow/common/eco_check.tcl eco/round.tcl eco/path_cells.tcl \
		flow/top/engine_ports.tcl flow/common/eco.tcl flow/common/markers.tcl flow/common/extract.tcl $(COMMON) \
		$(TOP_SETTINGS) $(TOP_SDC) $(TOP_ECO_ENGINE_LIBS) -- CLK_PERIOD=$(ECO_PERIOD)
$(TOP)/9_eco2.odb: $(TOP)/9_eco2.stamp
	@mkdir -p $(TOP)/logs
	@echo "stage: sce_top 9_eco2"
	LEVEL_DIR=$(TOP) SETTINGS=$(TOP_SETTINGS) CLK_PERIOD=$(ECO_PERIOD) ENGINE_VIEWS=$(ENGINE_ECO_VIEWS) \
		NUM_THREADS=$(NUM_THREADS) eco/sce_top_2.sh
$(TOP)/9_eco1.odb $(TOP)/9_eco2.odb: private NUM_THREADS = $(TOP_THREADS)

# Stream the top's last round with the engine's
$(TOP_ECO).gds: $(TOP_ECO).odb $(ENGINE_ECO).gds $(ENGINE_ECO_VIEWS)/sce_engine.lef $(GDS_STAMP)
	@echo "gds: sce_top $(notdir $(TOP_ECO))"
	$(PYTHON_EXE) flow/common/gds.py sce_top $(TOP_ECO).def $@.part \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--lef $(ENGINE_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_256x32.lef $(ENGINE_ECO_VIEWS)/sce_engine.lef \
		--gds $(KIT_GDS) $(ENGINE_ECO).gds \
		--empty fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeram7_256x32 \
		> $(TOP)/logs/$(notdir $(TOP_ECO))_gds.log || { tail -20 $(TOP)/logs/$(notdir $(TOP_ECO))_gds.log; exit 1; }
	mv $@.part $@

# Sign-off of each level's last round against its base
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv.
engine-eco-signoff: $(ENGINE_ECO).gds $(ENGINE_ECO_VIEWS)/sce_engine.lef
	$(SIGNOFF) run signoff/sce_engine_eco.toml -j $(NUM_THREADS) -D build=$(BUILD) -D base=$(ENGINE_ECO_BASE) \
		-D synth=$(dir $(ENGINE_ECO_BASE))1_synth.v -D round=$(ENGINE_ECO_ROUND) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sce_engine_eco
top-eco-signoff: $(TOP_ECO).gds
	$(SIGNOFF) run signoff/sce_top_eco.toml -j $(NUM_THREADS) -D build=$(BUILD) -D base=$(TOP_ECO_BASE) \
		-D synth=$(dir $(TOP_ECO_BASE))1_synth.v -D round=$(TOP_ECO_ROUND) -D engine_round=$(ENGINE_ECO_ROUND) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sce_top_eco
