# Own checks: four-state reset run and scan shift

CHECKS := $(BUILD)/checks

.PHONY: checks fourstate scan-shift scan-shift-final scan-shift-final-engine scan-shift-final-top \
	fourstate-bad scan-shift-bad
checks: fourstate scan-shift

fourstate:
	CHECKS_BUILD=$(CHECKS) scripts/fourstate.sh

# The placed databases come from engine-place and top-place, which this does not rebuild.
scan-shift:
	CHECKS_BUILD=$(CHECKS) scripts/scan_shift.sh sce_engine sce_top

# The same run on the final databases of engine-final and top-final
# Both levels' final databases are their ECO stages'.
scan-shift-final: scan-shift-final-engine scan-shift-final-top
scan-shift-final-engine:
	CHECKS_BUILD=$(CHECKS)/final_engine SCAN_STAGE=9_swap scripts/scan_shift.sh sce_engine
scan-shift-final-top:
	CHECKS_BUILD=$(CHECKS)/final_top SCAN_STAGE=8_eco scripts/scan_shift.sh sce_top

# The same on the last ECO round of each level (flow/eco.mk)
.PHONY: scan-shift-eco-engine scan-shift-eco-top
scan-shift-eco-engine:
	CHECKS_BUILD=$(CHECKS)/eco_engine SCAN_STAGE=$(notdir $(ENGINE_ECO)) scripts/scan_shift.sh sce_engine
scan-shift-eco-top:
	CHECKS_BUILD=$(CHECKS)/eco_top SCAN_STAGE=$(notdir $(TOP_ECO)) scripts/scan_shift.sh sce_top

# Show that each check fails on a broken input
# The four-state run gets an APB register file whose IRQ_ENABLE has lost its
# reset, and the shift run an engine netlist with one flop left out of chain 3.
fourstate-bad:
	@mkdir -p $(CHECKS)/bad
	sed 's/^\( *\)irq_enable <= 1.b0;/\1irq_enable <= irq_enable;/' rtl/sce_apb_regs.sv > $(CHECKS)/bad/sce_apb_regs.sv
	! cmp -s rtl/sce_apb_regs.sv $(CHECKS)/bad/sce_apb_regs.sv
	if CHECKS_BUILD=$(CHECKS)/bad scripts/fourstate.sh $(CHECKS)/bad/sce_apb_regs.sv; then \
		echo "FAIL the four-state run passed a register without reset"; exit 1; fi
	@echo "PASS the four-state run failed on a register without reset"

scan-shift-bad:
	if CHECKS_BUILD=$(CHECKS)/bad SCAN_BREAK="3 400" scripts/scan_shift.sh sce_engine; then \
		echo "FAIL the scan shift run passed a broken chain"; exit 1; fi
	@echo "PASS the scan shift run failed on a broken chain"

# Flat timing of sce_top and its four partitions from both levels' sign-off runs
.PHONY: flat-timing flat-timing-engine flat-timing-bad
flat-timing:
	FLAT_BUILD=$(BUILD)/flat scripts/flat_timing.sh $(BUILD)/signoff/sce_engine $(BUILD)/signoff/sce_top

# The same over the ECO databases' sign-off runs, at the ECO period
.PHONY: flat-timing-eco
flat-timing-eco:
	FLAT_BUILD=$(BUILD)/flat_eco FLAT_PERIOD=$(ECO_PERIOD) scripts/flat_timing.sh $(BUILD)/signoff/sce_engine_eco \
		$(BUILD)/signoff/sce_top_eco

# The engine alone, from its own sign-off run
flat-timing-engine:
	FLAT_BUILD=$(BUILD)/flat scripts/flat_timing.sh --engine $(BUILD)/signoff/sce_engine

# Show that the flat run fails on a cut SPEF, an unknown cell and a renamed partition
flat-timing-bad:
	FLAT_BUILD=$(BUILD)/flat scripts/flat_timing.sh --bad $(BUILD)/signoff/sce_engine $(BUILD)/signoff/sce_top

# Static IR drop estimate of the top with each engine spread over its supply pins
# The database is read as it stands and nothing is rebuilt. The power is that of
# the top's and the engine's sign-off runs, so both must have run.
.PHONY: ir-estimate ir-estimate-bad
IR_DATABASE ?= $(BUILD)/sce_top/8_eco.odb
IR_POWER ?= $(BUILD)/signoff/sce_top/power/instances.tsv
IR_ENGINE_MW ?= $(shell sed -n 's/^  "power_mw": \([0-9.]*\),$$/\1/p' $(BUILD)/signoff/sce_engine/report.json)
IR_ENGINE_MODEL ?= spread
ir_estimate = IR_DATABASE=$(IR_DATABASE) IR_POWER=$(IR_POWER) IR_ENGINE_MW=$(IR_ENGINE_MW) \
	IR_ENGINE_MODEL=$(IR_ENGINE_MODEL) IR_WORK=$(1) $(2) \
	openroad -no_init -no_splash -exit -threads 3 scripts/ir_estimate.tcl

ir-estimate:
	$(call ir_estimate,$(CHECKS)/ir) || { echo "make ir-estimate: FAIL, openroad exit status $$?"; exit 1; }

# The same on the top's last ECO round, with the power of the ECO sign-off runs
.PHONY: ir-estimate-eco
ir-estimate-eco:
	$(MAKE) ir-estimate CHECKS=$(CHECKS)/eco IR_DATABASE=$(TOP_ECO).odb \
		IR_POWER=$(BUILD)/signoff/sce_top_eco/power/instances.tsv \
		IR_ENGINE_MW=$$(sed -n 's/^  "power_mw": \([0-9.]*\),$$/\1/p' $(BUILD)/signoff/sce_engine_eco/report.json)

# Show that the estimate fails on a drop limit of 0.01%
ir-estimate-bad:
	@mkdir -p $(CHECKS)/ir_bad
	if $(call ir_estimate,$(CHECKS)/ir_bad,IR_LIMITS=tests/cases/ir_tight_limit.toml) | tee $(CHECKS)/ir_bad/estimate.log; then \
		echo "FAIL the IR estimate passed a limit of 0.01%"; exit 1; fi
	grep -q "^ir_estimate: FAIL .* against " $(CHECKS)/ir_bad/estimate.log
	@echo "PASS the IR estimate failed on a limit of 0.01%"
