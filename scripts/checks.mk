# ============================================================================
# checks.mk                  Four-state and scan shift simulations
# ============================================================================

BUILD      ?= build
THREADS    ?= 4
CHECKS_DIR := $(BUILD)/checks

.PHONY: four-state four-state-bad scan-shift scan-shift-bad scan-shift-top scan-shift-top-bad sram-view-bad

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

# The top's own chains, 32 on clk and 33 on hclk, with empty partitions.
scan-shift-top: $(BUILD)/lre_top/chains/lre_top.odb
	@SHIFT_LEVEL=lre_top TOP_DIR=$(BUILD)/lre_top THREADS=$(THREADS) bash scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift_top

scan-shift-top-bad: $(BUILD)/lre_top/chains/lre_top.odb
	$(call expect_failure,SHIFT_LEVEL=lre_top TOP_DIR=$(BUILD)/lre_top THREADS=$(THREADS) bash scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift_top_bad 33)

# ---------------------------------------------------------------- SRAM power view
# A view with no internal power to remove must stop the copy.
sram-view-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,python3 scripts/sram_power_view.py tests/cases/sram_view_no_power.lib $(CHECKS_DIR)/sram_view_bad.lib)

# ---------------------------------------------------------------- floorplan, top
# The copy of the placed top has u_head0 moved 5 um to the left, so its
# channel to u_head1 is 17 um. The check must fail on that channel and not
# merely stop.
.PHONY: floorplan-check-top-bad

floorplan-check-top-bad: top-place
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' \
	  'read_db $(TOP_DIR)/place/lre_top.odb' \
	  'set block [ord::get_db_block]' \
	  'set inst [$$block findInst u_head0]' \
	  'lassign [$$inst getLocation] x y' \
	  '$$inst setPlacementStatus PLACED' \
	  '$$inst setLocation [expr {$$x - 5 * [$$block getDbUnitsPerMicron]}] $$y' \
	  '$$inst setPlacementStatus FIRM' \
	  'write_db $(CHECKS_DIR)/lre_top_moved.odb' > $(CHECKS_DIR)/move_partition.tcl
	@$(CHECK_OPENROAD) $(CHECKS_DIR)/move_partition.tcl > $(CHECKS_DIR)/move_partition.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/move_partition.log; exit 1; }
	$(call expect_failure,CHECK_LEVEL=lre_top CHECK_DB=$(CHECKS_DIR)/lre_top_moved.odb CHECK_FLOW=flow/lre_top \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan_top_bad.log 2>&1)
	@grep '^MISS' $(CHECKS_DIR)/floorplan_top_bad.log
	@grep -q '^MISS  channel  *u_head0/u_head1  *17.000 um' $(CHECKS_DIR)/floorplan_top_bad.log \
	  || { echo "$@: the 17 um channel was not reported"; exit 1; }

# ---------------------------------------------------------------- flat timing
# Both levels' routed netlists and parasitics from their sign-off runs. Each
# corner and mode is a session of its own, and the sessions run one after
# another, because each takes about 5 GB.
FLAT_TOP_DIR  ?= $(BUILD)/signoff/lre_top
FLAT_HEAD_DIR ?= $(BUILD)/signoff/lre_head
FLAT_STA      := sta -no_init -no_splash -threads $(THREADS) -exit
FLAT_ENV      := FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_HEAD_DIR=$(FLAT_HEAD_DIR)

.PHONY: flat-timing flat-timing-bad

flat-timing:
	@worst=0; \
	for run in func/SS func/FF shift/SS shift/FF; do \
	  mode=$${run%/*}; corner=$${run#*/}; reports=$(CHECKS_DIR)/flat_timing/$$run; \
	  mkdir -p $$reports; \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$$reports \
	    $(FLAT_STA) scripts/flat_timing.tcl > $$reports/flat_timing.log 2>&1; \
	  status=$$?; \
	  echo "flat-timing $$mode $$corner: status $$status"; \
	  tail -n 15 $$reports/flat_timing.log; \
	  [ $$status -gt $$worst ] && worst=$$status; \
	done; \
	exit $$worst

# The copy of the functional SDC gives clk a 700 ps period, 300 ps short of
# the target, so setup must fail at SS.
flat-timing-bad:
	@rm -rf $(CHECKS_DIR)/flat_timing_bad
	@mkdir -p $(CHECKS_DIR)/flat_timing_bad
	@sed 's/-name clk  -period 1000 /-name clk  -period 700 /' constraints/lre_top_func.sdc \
	  > $(CHECKS_DIR)/flat_timing_bad/lre_top_func.sdc
	@! cmp -s constraints/lre_top_func.sdc $(CHECKS_DIR)/flat_timing_bad/lre_top_func.sdc \
	  || { echo "$@: the clk period was not found"; exit 1; }
	$(call expect_failure,$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_SDC=$(CHECKS_DIR)/flat_timing_bad/lre_top_func.sdc FLAT_REPORTS=$(CHECKS_DIR)/flat_timing_bad \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_bad/flat_timing.log 2>&1)
