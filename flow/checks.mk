# Own checks: four-state reset run and scan shift

CHECKS := $(BUILD)/checks

.PHONY: checks fourstate scan-shift scan-shift-final fourstate-bad scan-shift-bad
checks: fourstate scan-shift

fourstate:
	CHECKS_BUILD=$(CHECKS) scripts/fourstate.sh

# The placed databases come from engine-place and top-place, which this does not rebuild.
scan-shift:
	CHECKS_BUILD=$(CHECKS) scripts/scan_shift.sh sce_engine sce_top

# The same run on the final databases of engine-final and top-final
scan-shift-final:
	CHECKS_BUILD=$(CHECKS)/final SCAN_STAGE=7_final scripts/scan_shift.sh sce_engine sce_top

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

# The engine alone, from its own sign-off run
flat-timing-engine:
	FLAT_BUILD=$(BUILD)/flat scripts/flat_timing.sh --engine $(BUILD)/signoff/sce_engine

# Show that the flat run fails on a cut SPEF, an unknown cell and a renamed partition
flat-timing-bad:
	FLAT_BUILD=$(BUILD)/flat scripts/flat_timing.sh --bad $(BUILD)/signoff/sce_engine $(BUILD)/signoff/sce_top
