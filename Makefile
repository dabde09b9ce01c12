# ============================================================================
# Makefile                   LRE state engine build and sign-off
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 4
export THREADS

.PHONY: all test lint model bench signoff clean

all: test

include $(wildcard flow/lre_head/lre_head.mk)
include $(wildcard flow/lre_top/lre_top.mk)
include $(wildcard eco/eco.mk)
include $(wildcard scripts/checks.mk)
include $(wildcard flow/common/handoff.mk)

# ---------------------------------------------------------------- landing checks
test:
	bash scripts/ci_checks.sh

model:
	python3 -m unittest discover -s model -v

# ---------------------------------------------------------------- sign-off of every level
# Rebuilds both levels and both revisions to GDS, runs the sign-off command
# on each configuration with --record, then the project's own checks. Every
# step runs even after a failure, and the list of failed steps ends the run.
SIGNOFF_STEPS := head-signoff top-signoff head-revb-signoff top-revb-signoff \
                 four-state four-state-bad scan-shift scan-shift-bad scan-shift-top scan-shift-top-bad scan-shift-top-lockup-bad \
                 flat-timing flat-timing-bad floorplan-check floorplan-check-bad floorplan-check-top \
                 floorplan-check-top-bad floorplan-check-outline-bad spare-map spare-map-bad \
                 layer-compare layer-compare-bad ir-budget ir-budget-bad

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# ---------------------------------------------------------------- floorplan and scan targets
# The check reads the placed database. Run on the floorplan database, before
# the scan swap, it must report misses (make floorplan-check-bad).
CHECK_OPENROAD := openroad -no_init -no_splash -exit

floorplan-check: head-place
	CHECK_LEVEL=lre_head CHECK_DB=$(BUILD)/lre_head/placed.odb CHECK_FLOW=flow/lre_head \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl

floorplan-check-bad: head-place
	! CHECK_LEVEL=lre_head CHECK_DB=$(BUILD)/lre_head/floorplan.odb CHECK_FLOW=flow/lre_head \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl

floorplan-check-top: top-place
	CHECK_LEVEL=lre_top CHECK_DB=$(BUILD)/lre_top/place/lre_top.odb CHECK_FLOW=flow/lre_top \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# ---------------------------------------------------------------- pictures for runs/
# Generated from the placed and final layouts; the PNG files in runs/ are
# committed with the text summaries beside them.
KIT_LEF_DIR   := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS  := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef,$(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef,$(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef,$(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef,$(KIT_LEF_DIR)/fakeram_256x64.lef

.PHONY: pictures
pictures: runs/lre_head_routed.png runs/lre_top_routed.png runs/lre_top_congestion.png \
          runs/lre_top_placed.png runs/lre_head_placed.png

runs/lre_head_routed.png: $(BUILD)/lre_head/final/lre_head.odb scripts/layout_picture.py scripts/placement_map.py
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/lre_head/final/lre_head.def \
	  -rd lefs=$(PICTURE_LEFS) -rd out=$@ -rd width=900 -rd layers=M5,M6 -rd blocks=fakeram_256x64

runs/lre_top_routed.png: $(BUILD)/lre_top/final/lre_top.odb scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/lre_top/final/lre_top.def \
	  -rd lefs=$(PICTURE_LEFS),$(BUILD)/lre_head/views/lre_head.lef -rd out=$@ -rd width=900 \
	  -rd layers=OUTLINE,M4,M5,M6,M7 -rd blocks=lre_head

runs/lre_top_congestion.png: $(BUILD)/lre_top/final/lre_top.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(BUILD)/lre_top/final/lre_top.def \
	  $(BUILD)/lre_head/views/lre_head.lef $@ > runs/lre_top_congestion.txt

# Cells coloured by unit, with the spine enlarged in two halves below the top
runs/lre_top_placed.png: $(BUILD)/lre_top/place/lre_top.odb scripts/placement_map.py
	python3 scripts/placement_map.py $(BUILD)/lre_top/place/lre_top.def $@ \
	  --lef $(PICTURE_LEFS),$(TOP_HEAD_LEF) --width 1000 --title "lre_top placed" \
	  --zoom 0,190,358,210 --zoom 358,190,716.15,210 > $(@:.png=.txt)

# The partition flow writes no DEF before its final stage
runs/lre_head_placed.png: $(BUILD)/lre_head/final/lre_head.odb scripts/placement_map.py
	python3 scripts/placement_map.py $(BUILD)/lre_head/final/lre_head.def $@ \
	  --lef $(PICTURE_LEFS) --width 520 --title "lre_head routed" > $(@:.png=.txt)
