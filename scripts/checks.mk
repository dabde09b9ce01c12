# ============================================================================
# checks.mk                  Four-state and scan shift simulations
# ============================================================================

BUILD      ?= build
THREADS    ?= 4
CHECKS_DIR := $(BUILD)/checks

.PHONY: four-state four-state-bad scan-shift scan-shift-bad sram-view-bad

# A bad-input target passes only when its check fails on the defect
# (exit status 1), not when the check cannot run (status 2).
define expect_failure
	@$(1); status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: the check failed, as expected"; \
	else echo "$@: expected the check to fail with status 1, got $$status"; exit 1; fi
endef

# ---------------------------------------------------------------- four-state reset
four-state:
	@bash scripts/four_state/run.sh rtl $(CHECKS_DIR)/four_state

# The copy loses the reset of CTRL.ENABLE.
four-state-bad:
	@rm -rf $(CHECKS_DIR)/four_state_bad
	@mkdir -p $(CHECKS_DIR)/four_state_bad
	@cp -r rtl $(CHECKS_DIR)/four_state_bad/rtl
	@sed -i "/if (!hresetn) begin/{n;/ctrl_enable <= 1'b0;/d}" \
	  $(CHECKS_DIR)/four_state_bad/rtl/lre_top_registers.sv
	@! cmp -s rtl/lre_top_registers.sv $(CHECKS_DIR)/four_state_bad/rtl/lre_top_registers.sv \
	  || { echo "$@: the reset of ctrl_enable was not found"; exit 1; }
	$(call expect_failure,bash scripts/four_state/run.sh $(CHECKS_DIR)/four_state_bad/rtl $(CHECKS_DIR)/four_state_bad/sim)

# ---------------------------------------------------------------- scan shift
scan-shift: $(BUILD)/lre_head/chains.odb
	@HEAD_DIR=$(BUILD)/lre_head THREADS=$(THREADS) bash scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift

# The copy of the netlist has chain 1 cut in the middle.
scan-shift-bad: $(BUILD)/lre_head/chains.odb
	$(call expect_failure,HEAD_DIR=$(BUILD)/lre_head THREADS=$(THREADS) bash scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift_bad 1)

# ---------------------------------------------------------------- SRAM power view
# A view with no internal power to remove must stop the copy.
sram-view-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,python3 scripts/sram_power_view.py tests/cases/sram_view_no_power.lib $(CHECKS_DIR)/sram_view_bad.lib)
