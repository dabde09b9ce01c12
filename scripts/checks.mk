# ============================================================================
# checks.mk                  Four-state and scan shift simulations
# ============================================================================

BUILD      ?= build
THREADS    ?= 4
CHECKS_DIR := $(BUILD)/checks

.PHONY: four-state four-state-bad sram-view-bad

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

# ---------------------------------------------------------------- scan shift, final databases
# Each level and revision is shifted on the database that is signed off and
# handed off, because hold repair, the slew split of scan_en and the
# revision B rewiring all come after the chains stage. Every trace is held
# to the order file of that stage.
SHIFT_HEAD_ENV := HEAD_DIR=$(BUILD)/lre_head THREADS=$(THREADS)
SHIFT_TOP_ENV  := SHIFT_LEVEL=lre_top TOP_DIR=$(BUILD)/lre_top SHIFT_HEAD_ORDER=$(BUILD)/lre_head/chains.txt \
                  THREADS=$(THREADS)

.PHONY: scan-shift-final scan-shift-final-bad scan-shift-revb scan-shift-revb-bad
.PHONY: scan-shift-top-final scan-shift-top-final-bad scan-shift-top-revb scan-shift-top-revb-bad

# A bad case must fail on the named chain in the named way, and not merely
# fail.
define scan_shift_bad
	@rm -rf $(1) $(1).log
	@mkdir -p $(dir $(1))
	$(call expect_failure,$(2) bash scripts/scan_shift/run.sh $(1) $(3) $(4) > $(1).log 2>&1)
	@grep -E '^scan_shift: (defect|MISS|chain [0-9]+ first mismatch|verdict)' $(1).log
	@grep -qE '$(5)' $(1).log || { echo "$@: no line matches '$(5)'"; exit 1; }
endef

scan-shift-final: $(BUILD)/lre_head/final/lre_head.odb
	@$(SHIFT_HEAD_ENV) SHIFT_DB=$< bash scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift_final

# The copy has an inverter before the middle flop of chain 1.
scan-shift-final-bad: $(BUILD)/lre_head/final/lre_head.odb
	$(call scan_shift_bad,$(CHECKS_DIR)/scan_shift_final_bad,$(SHIFT_HEAD_ENV) SHIFT_DB=$<,1,invert,^scan_shift: chain 1 first mismatch)

scan-shift-revb: $(BUILD)/lre_head/revb/lre_head.odb
	@$(SHIFT_HEAD_ENV) SHIFT_DB=$< bash scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift_revb

# The copy has the middle flop of chain 2 and the one after it swapped.
scan-shift-revb-bad: $(BUILD)/lre_head/revb/lre_head.odb
	$(call scan_shift_bad,$(CHECKS_DIR)/scan_shift_revb_bad,$(SHIFT_HEAD_ENV) SHIFT_DB=$<,2,swap,^scan_shift: MISS chain 2: order differs)

scan-shift-top-final: $(BUILD)/lre_top/final/lre_top.odb
	@$(SHIFT_TOP_ENV) SHIFT_DB=$< bash scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift_top_final

# The copy has the scan input of u_head1's chain 1 (top chain 5) on a net
# with no driver.
scan-shift-top-final-bad: $(BUILD)/lre_top/final/lre_top.odb
	$(call scan_shift_bad,$(CHECKS_DIR)/scan_shift_top_final_bad,$(SHIFT_TOP_ENV) SHIFT_DB=$<,5,cut,^scan_shift: chain 5 first mismatch)

scan-shift-top-revb: $(BUILD)/lre_top/revb/lre_top.odb
	@$(SHIFT_TOP_ENV) SHIFT_DB=$< bash scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift_top_revb

# The copy has an inverter before the middle flop of the hclk chain (33).
scan-shift-top-revb-bad: $(BUILD)/lre_top/revb/lre_top.odb
	$(call scan_shift_bad,$(CHECKS_DIR)/scan_shift_top_revb_bad,$(SHIFT_TOP_ENV) SHIFT_DB=$<,33,invert,^scan_shift: chain 33 first mismatch)

# ---------------------------------------------------------------- scan shift, chains stage
# An early check of the chain stitching alone, for work on the chains
# stages. It is not part of make signoff.
.PHONY: scan-shift scan-shift-bad scan-shift-top scan-shift-top-bad scan-shift-top-lockup-bad

scan-shift: $(BUILD)/lre_head/chains.odb
	@$(SHIFT_HEAD_ENV) bash scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift

# The copy of the netlist has chain 1 cut in the middle.
scan-shift-bad: $(BUILD)/lre_head/chains.odb
	$(call expect_failure,$(SHIFT_HEAD_ENV) bash scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift_bad 1)

# The top's 34 chains: 0 to 31 through the partitions, 32 on clk and 33 on
# hclk.
scan-shift-top: $(BUILD)/lre_top/chains/lre_top.odb
	@$(SHIFT_TOP_ENV) bash scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift_top

scan-shift-top-bad: $(BUILD)/lre_top/chains/lre_top.odb
	$(call expect_failure,$(SHIFT_TOP_ENV) bash scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift_top_bad 33)

# The copy of the netlist has the middle lockup latch of chain 32 with its
# data input tied low.
scan-shift-top-lockup-bad: $(BUILD)/lre_top/chains/lre_top.odb
	$(call expect_failure,$(SHIFT_TOP_ENV) bash scripts/scan_shift/run.sh $(CHECKS_DIR)/scan_shift_top_lockup_bad 32 lockup)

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

# ---------------------------------------------------------------- floorplan, outline
# The copy of the placed partition has its die 0.432 um wider than the
# frozen outline. The check must name the outline among its misses.
.PHONY: floorplan-check-outline-bad

floorplan-check-outline-bad: head-place
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' \
	  'read_db $(HEAD_DIR)/placed.odb' \
	  'set block [ord::get_db_block]' \
	  'set die [$$block getDieArea]' \
	  'set wider [odb::Rect]' \
	  '$$wider init [$$die xMin] [$$die yMin] [expr {[$$die xMax] + 432}] [$$die yMax]' \
	  '$$block setDieArea $$wider' \
	  'write_db $(CHECKS_DIR)/lre_head_wider.odb' > $(CHECKS_DIR)/widen_outline.tcl
	@$(CHECK_OPENROAD) $(CHECKS_DIR)/widen_outline.tcl > $(CHECKS_DIR)/widen_outline.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/widen_outline.log; exit 1; }
	$(call expect_failure,CHECK_LEVEL=lre_head CHECK_DB=$(CHECKS_DIR)/lre_head_wider.odb CHECK_FLOW=flow/lre_head \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan_outline_bad.log 2>&1)
	@grep '^MISS' $(CHECKS_DIR)/floorplan_outline_bad.log
	@grep -q '^MISS  frozen_outline  *box 119.664 x 184.140' $(CHECKS_DIR)/floorplan_outline_bad.log \
	  || { echo "$@: the moved outline was not reported"; exit 1; }

# ---------------------------------------------------------------- layer comparison
# Base against revision B GDS of both levels, or one pair given as
# LAYER_BASE and LAYER_REVISION. The GDS files are not rebuilt here.
COMPARE_LAYERS := $(PYTHON_EXE) scripts/compare_layers.py --threads $(THREADS)
LAYER_PAIRS    := $(if $(LAYER_BASE),$(LAYER_BASE):$(LAYER_REVISION), \
                    $(BUILD)/lre_head/final/lre_head.gds:$(BUILD)/lre_head/revb/lre_head.gds \
                    $(BUILD)/lre_top/final/lre_top.gds:$(BUILD)/lre_top/revb/lre_top.gds)

.PHONY: layer-compare layer-compare-bad

layer-compare:
	@worst=0; \
	for pair in $(LAYER_PAIRS); do \
	  $(COMPARE_LAYERS) $${pair%%:*} $${pair#*:}; status=$$?; \
	  echo "layer-compare $${pair#*:}: status $$status"; \
	  [ $$status -gt $$worst ] && worst=$$status; \
	done; \
	exit $$worst

# The copy of the partition's base GDS has its lowest NAND2x1 moved right
# by one placement site of the kit (0.054 um).
LAYER_BAD_BASE ?= $(BUILD)/lre_head/final/lre_head.gds
LAYER_BAD_DIR  := $(CHECKS_DIR)/layer_compare_bad

layer-compare-bad:
	@rm -rf $(LAYER_BAD_DIR)
	@mkdir -p $(LAYER_BAD_DIR)
	@printf '%s\n' \
	  'import klayout.db as db' \
	  'layout = db.Layout()' \
	  'layout.read("$(LAYER_BAD_BASE)")' \
	  'nands = [inst for inst in layout.top_cell().each_inst() if inst.cell.name.startswith("NAND2x1_")]' \
	  'inst = min(nands, key=lambda inst: (inst.dcplx_trans.disp.y, inst.dcplx_trans.disp.x))' \
	  'print("moved", inst.cell.name, "at", inst.dcplx_trans.disp, "by 0.054 um")' \
	  'inst.transform(db.DTrans(0.054, 0.0))' \
	  'layout.write("$(LAYER_BAD_DIR)/moved.gds")' > $(LAYER_BAD_DIR)/move_cell.py
	@$(PYTHON_EXE) $(LAYER_BAD_DIR)/move_cell.py > $(LAYER_BAD_DIR)/move_cell.log 2>&1 \
	  || { tail -n 20 $(LAYER_BAD_DIR)/move_cell.log; exit 1; }
	@cat $(LAYER_BAD_DIR)/move_cell.log
	$(call expect_failure,$(COMPARE_LAYERS) $(LAYER_BAD_BASE) $(LAYER_BAD_DIR)/moved.gds > $(LAYER_BAD_DIR)/compare.log 2>&1)
	@grep '^FAIL' $(LAYER_BAD_DIR)/compare.log
	@grep -qE '^FAIL  base layers differ: [0-9]+/[0-9]+ ' $(LAYER_BAD_DIR)/compare.log \
	  || { echo "$@: no base layer was named"; exit 1; }

# ---------------------------------------------------------------- spare map
# The map reads the database after the chain stage or later. The list of
# spares that revision B uses lies beside the revision B database.
SPARE_HEAD_DB   ?= $(BUILD)/lre_head/final/lre_head.odb
SPARE_TOP_DB    ?= $(BUILD)/lre_top/final/lre_top.odb
SPARE_HEAD_USED ?= $(BUILD)/lre_head/revb/spares_used.txt
SPARE_TOP_USED  ?= $(BUILD)/lre_top/revb/spares_used.txt
SPARE_MAP_DIR   ?= runs
spare_map = SPARE_LEVEL=$(1) SPARE_DB=$(2) SPARE_USED=$(3) SPARE_OUT=$(4) \
            $(CHECK_OPENROAD) scripts/spare_map.tcl

.PHONY: spare-map spare-map-bad

spare-map:
	@mkdir -p $(SPARE_MAP_DIR)
	@$(call spare_map,lre_head,$(SPARE_HEAD_DB),$(SPARE_HEAD_USED),$(SPARE_MAP_DIR)/spare_map_lre_head.rst); \
	head=$$?; \
	$(call spare_map,lre_top,$(SPARE_TOP_DB),$(SPARE_TOP_USED),$(SPARE_MAP_DIR)/spare_map_lre_top.rst); \
	top=$$?; \
	echo "spare-map: lre_head status $$head, lre_top status $$top"; \
	exit $$(( head > top ? head : top ))

# The copy of the partition's database loses every spare cluster within
# 20 um of the centre of update lane 0, with the scan chain closed over each
# deleted flop. The clusters lie about 8 um apart, so the loss of the nearest
# one alone still leaves every cell of the lane within 15 um of a spare.
SPARE_BAD_DIR := $(CHECKS_DIR)/spare_map_bad

spare-map-bad:
	@rm -rf $(SPARE_BAD_DIR)
	@mkdir -p $(SPARE_BAD_DIR)
	@printf '%s\n' \
	  'read_db $(SPARE_HEAD_DB)' \
	  'set block [ord::get_db_block]' \
	  'set sum_x 0.0' \
	  'set sum_y 0.0' \
	  'set count 0' \
	  'foreach inst [$$block getInsts] {' \
	  '  if {![regexp {^g_lane\\?\[0\\?\]\.u_update/} [$$inst getName]]} continue' \
	  '  set box [$$inst getBBox]' \
	  '  set sum_x [expr {$$sum_x + ([$$box xMin] + [$$box xMax]) / 2}]' \
	  '  set sum_y [expr {$$sum_y + ([$$box yMin] + [$$box yMax]) / 2}]' \
	  '  incr count' \
	  '}' \
	  'set radius [expr {20 * [$$block getDbUnitsPerMicron]}]' \
	  'set clusters {}' \
	  'foreach inst [$$block getInsts] {' \
	  '  if {![regexp {^(spare_\d+)_nand$$} [$$inst getName] -> cluster]} continue' \
	  '  lassign [$$inst getLocation] x y' \
	  '  if {hypot($$x - $$sum_x / $$count, $$y - $$sum_y / $$count) < $$radius} { lappend clusters $$cluster }' \
	  '}' \
	  'foreach cluster $$clusters {' \
	  '  [$$block findNet $${cluster}_low] setDoNotTouch 0' \
	  '  set flop [$$block findInst $${cluster}_flop]' \
	  '  set chain [[$$flop findITerm SI] getNet]' \
	  '  foreach iterm [[[$$flop findITerm QN] getNet] getITerms] {' \
	  '    if {[$$iterm isInputSignal]} { $$iterm disconnect; $$iterm connect $$chain }' \
	  '  }' \
	  '  foreach kind {inverter nand nor xor mux flop tie} {' \
	  '    set inst [$$block findInst $${cluster}_$$kind]' \
	  '    $$inst setDoNotTouch 0' \
	  '    odb::dbInst_destroy $$inst' \
	  '  }' \
	  '  odb::dbNet_destroy [$$block findNet $${cluster}_low]' \
	  '}' \
	  'puts "deleted [llength $$clusters] clusters: $$clusters"' \
	  'write_db $(SPARE_BAD_DIR)/lre_head.odb' > $(SPARE_BAD_DIR)/delete_clusters.tcl
	@$(CHECK_OPENROAD) $(SPARE_BAD_DIR)/delete_clusters.tcl > $(SPARE_BAD_DIR)/delete_clusters.log 2>&1 \
	  || { tail -n 20 $(SPARE_BAD_DIR)/delete_clusters.log; exit 1; }
	@grep '^deleted' $(SPARE_BAD_DIR)/delete_clusters.log
	$(call expect_failure,$(call spare_map,lre_head,$(SPARE_BAD_DIR)/lre_head.odb,,$(SPARE_BAD_DIR)/spare_map_lre_head.rst) > $(SPARE_BAD_DIR)/spare_map.log 2>&1)
	@grep '^MISS' $(SPARE_BAD_DIR)/spare_map.log
	@grep -q '^MISS  g_lane\[0\]\.u_update has no ' $(SPARE_BAD_DIR)/spare_map.log \
	  || { echo "$@: update lane 0 was not reported"; exit 1; }

# ---------------------------------------------------------------- IR drop of both levels
# The drops of the two levels add, so their sum is held to the 3% of the
# requirements. The bad case replaces the top's report with one at 2.7%.
.PHONY: ir-budget ir-budget-bad

ir-budget:
	python3 scripts/ir_budget.py $(BUILD)/signoff/lre_head/report.json $(BUILD)/signoff/lre_top/report.json

ir-budget-bad:
	$(call expect_failure,python3 scripts/ir_budget.py $(BUILD)/signoff/lre_head/report.json tests/cases/ir_report_high.json)
