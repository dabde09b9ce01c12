# ============================================================================
# lre_head.mk                Build stages of the head partition
# ============================================================================

BUILD         ?= build
THREADS       ?= 4

HEAD_DIR      := $(BUILD)/lre_head
HEAD_ORFS     := $(abspath $(HEAD_DIR))/orfs
HEAD_RESULTS  := $(HEAD_ORFS)/results/asap7/lre_head/base
HEAD_VT       := LVT RVT SLVT
HEAD_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

HEAD_RTL      := rtl/lre_pkg.sv rtl/lre_sync.sv rtl/lre_clock_gate.sv rtl/lre_sram.sv \
                 $(sort $(wildcard rtl/lre_head*.sv))
HEAD_KIT      := flow/common/kit.tcl flow/common/figures.tcl
HEAD_SDC      := constraints/lre_head_func.sdc

HEAD_ENV      := FLOW_HOME=$(FLOW_HOME) HEAD_DIR=$(HEAD_DIR) \
                 ASAP7_USE_VT="$(HEAD_VT)" KIT_MACROS=fakeram_256x64
HEAD_OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: head-synth head-floorplan head-scan head-grid head-place head-clean head-force

head-synth:     $(HEAD_DIR)/synth/lre_head.v
head-floorplan: $(HEAD_DIR)/floorplan.odb
head-scan:      $(HEAD_DIR)/scan.odb
head-grid:      $(HEAD_DIR)/grid.odb
head-place:     $(HEAD_DIR)/figures.txt

head-clean:
	rm -rf $(HEAD_DIR)

# ---------------------------------------------------------------- input hashes
# A stage's hash file is rewritten only when the content of its inputs or its
# settings change, so a stage reruns on a real change and not on a touch.
# Two makes can share a build folder (make signoff), so each writes its new
# hash to a file of its own and moves it into place.
head-force:

define head_hash
$(HEAD_DIR)/$(1).hash: head-force
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$new && echo '$(3)' >> $$$$new \
	  && { cmp -s $$$$new $$@ && rm -f $$$$new || mv $$$$new $$@; }
endef

$(eval $(call head_hash,synth,$(HEAD_RTL) $(HEAD_SDC) flow/lre_head/config.mk flow/lre_head/synth_figures.tcl $(HEAD_KIT),$(HEAD_VT) $(HEAD_DONT_USE)))
$(eval $(call head_hash,floorplan,flow/lre_head/floorplan.tcl flow/lre_head/pins.tcl $(HEAD_KIT),$(HEAD_VT)))
$(eval $(call head_hash,scan,flow/lre_head/scan.tcl flow/common/scan_swap.tcl $(HEAD_KIT),$(HEAD_VT)))
$(eval $(call head_hash,grid,flow/lre_head/grid.tcl flow/common/checks.tcl $(HEAD_KIT),$(HEAD_VT)))
$(eval $(call head_hash,place,flow/lre_head/place.tcl flow/lre_head/pins.tcl flow/common/spares.tcl flow/common/checks.tcl $(HEAD_SDC) $(HEAD_KIT),$(HEAD_VT)))
$(eval $(call head_hash,timing,flow/lre_head/timing.tcl flow/common/checks.tcl $(HEAD_SDC) $(HEAD_KIT),$(HEAD_VT)))

# ---------------------------------------------------------------- stage runner
# Runs one OpenROAD stage with its log under logs/. On failure the stage's
# output is removed and the end of the log is shown.
define head_stage
	@mkdir -p $(HEAD_DIR)/logs
	@rm -f $@
	@echo "head: $(1)"
	@$(HEAD_ENV) /usr/bin/time -f "head: $(1) took %e s" -o $(HEAD_DIR)/logs/$(1).time \
	  $(HEAD_OPENROAD) flow/lre_head/$(1).tcl > $(HEAD_DIR)/logs/$(1).log 2>&1 \
	  || { rm -f $@; tail -n 30 $(HEAD_DIR)/logs/$(1).log; exit 1; }
	@cat $(HEAD_DIR)/logs/$(1).time
endef

# ---------------------------------------------------------------- synthesis
# ORFS synthesis at the slow corner. The platform overwrites DONT_USE_CELLS,
# so the list goes on make's command line.
HEAD_ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(abspath flow/lre_head/config.mk) \
                  WORK_HOME=$(HEAD_ORFS) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
                  ASAP7_USE_VT="$(HEAD_VT)" DONT_USE_CELLS='$(HEAD_DONT_USE)'

# The netlist is replaced only when its content changes, so that an RTL
# change that synthesis removes (an assertion, a comment) redoes no later
# stage. The stamp records that synthesis ran on the current inputs.
$(HEAD_DIR)/synth/lre_head.v: $(HEAD_DIR)/synth.done
	@:

$(HEAD_DIR)/synth.done: $(HEAD_DIR)/synth.hash
	@mkdir -p $(HEAD_DIR)/synth $(HEAD_DIR)/logs
	@rm -f $@
	@echo "head: synth"
	@$(HEAD_ORFS_MAKE) clean_synth > $(HEAD_DIR)/logs/synth.log 2>&1
	@/usr/bin/time -f "head: synth took %e s" -o $(HEAD_DIR)/logs/synth.time \
	  $(HEAD_ORFS_MAKE) synth >> $(HEAD_DIR)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(HEAD_DIR)/logs/synth.log; exit 1; }
	@cat $(HEAD_DIR)/logs/synth.time
	@cp $(HEAD_ORFS)/reports/asap7/lre_head/base/synth_stat.txt $(HEAD_DIR)/synth/
	@cmp -s $(HEAD_RESULTS)/1_2_yosys.v $(HEAD_DIR)/synth/lre_head.v \
	  || cp $(HEAD_RESULTS)/1_2_yosys.v $(HEAD_DIR)/synth/lre_head.v
	@$(HEAD_ENV) $(HEAD_OPENROAD) flow/lre_head/synth_figures.tcl \
	  > $(HEAD_DIR)/logs/synth_figures.log 2>&1 \
	  || { tail -n 30 $(HEAD_DIR)/logs/synth_figures.log; exit 1; }
	@touch $@

# ---------------------------------------------------------------- own stages
$(HEAD_DIR)/floorplan.odb: $(HEAD_DIR)/synth/lre_head.v $(HEAD_DIR)/floorplan.hash
	$(call head_stage,floorplan)

$(HEAD_DIR)/scan.odb: $(HEAD_DIR)/floorplan.odb $(HEAD_DIR)/scan.hash
	$(call head_stage,scan)

$(HEAD_DIR)/grid.odb: $(HEAD_DIR)/scan.odb $(HEAD_DIR)/grid.hash
	$(call head_stage,grid)

$(HEAD_DIR)/placed.odb: $(HEAD_DIR)/grid.odb $(HEAD_DIR)/place.hash
	$(call head_stage,place)

$(HEAD_DIR)/reports/place_timing.rpt: $(HEAD_DIR)/placed.odb $(HEAD_DIR)/timing.hash
	$(call head_stage,timing)

# One row per figure and one column per stage.
$(HEAD_DIR)/figures.txt: $(HEAD_DIR)/reports/place_timing.rpt
	@awk '{ if (!($$1 in seen)) { seen[$$1] = 1; keys[++count] = $$1 } \
	        value[$$1, FILENAME] = $$2 (NF > 2 ? $$3 $$4 : "") } \
	     END { for (k = 1; k <= count; k++) { line = sprintf("%-18s", keys[k]); \
	           for (f = 1; f < ARGC; f++) line = line sprintf(" %14s", \
	             ((keys[k], ARGV[f]) in value) ? value[keys[k], ARGV[f]] : "-"); \
	           print line } }' $(HEAD_DIR)/figures/*.txt > $@.new
	@mv $@.new $@
	@cat $@

# ============================================================================
# Chains, clock tree, routing and views
# ============================================================================

.PHONY: head-tree head-chains head-cts head-route head-final head-views head-signoff

head-tree:    $(HEAD_DIR)/tree.odb
head-chains:  $(HEAD_DIR)/chains.odb
head-cts:     $(HEAD_DIR)/cts.odb
head-route:   $(HEAD_DIR)/routed.odb
head-final:   $(HEAD_DIR)/final/lre_head.gds
head-views:   $(HEAD_DIR)/views/lre_head.lef
head-signoff: $(BUILD)/signoff/lre_head/report.json

HEAD_SHIFT_SDC := constraints/lre_head_shift.sdc
HEAD_PLATFORM  := $(FLOW_HOME)/platforms/asap7

$(eval $(call head_hash,tree,flow/lre_head/tree.tcl flow/common/checks.tcl flow/common/clock_groups.tcl $(HEAD_SDC) $(HEAD_KIT),$(HEAD_VT)))
$(eval $(call head_hash,chains,flow/lre_head/chains.tcl $(HEAD_KIT),$(HEAD_VT)))
$(eval $(call head_hash,cts,flow/lre_head/cts.tcl flow/common/checks.tcl flow/common/clock_groups.tcl flow/common/hold_profile.tcl $(HEAD_SDC) $(HEAD_KIT),$(HEAD_VT)))
$(eval $(call head_hash,route,flow/lre_head/route.tcl flow/common/checks.tcl $(HEAD_SDC) $(HEAD_KIT),$(HEAD_VT)))
$(eval $(call head_hash,eco,flow/lre_head/eco_extract.tcl flow/lre_head/eco.tcl flow/common/eco_droute.tcl flow/common/eco_stage.sh flow/common/checks.tcl $(HEAD_SDC) $(HEAD_KIT),$(HEAD_VT)))
$(eval $(call head_hash,finish,flow/lre_head/finish.tcl flow/common/checks.tcl $(HEAD_SDC) $(HEAD_KIT),$(HEAD_VT)))
$(eval $(call head_hash,views,flow/lre_head/views.tcl flow/common/checks.tcl $(HEAD_SDC) $(HEAD_SHIFT_SDC) $(HEAD_KIT),$(HEAD_VT)))

# The tree is built before the chains are stitched, so that each chain can
# follow the tree's leaves; timing is repaired once the chains stand.
$(HEAD_DIR)/tree.odb: $(HEAD_DIR)/placed.odb $(HEAD_DIR)/tree.hash
	$(call head_stage,tree)

$(HEAD_DIR)/chains.odb: $(HEAD_DIR)/tree.odb $(HEAD_DIR)/chains.hash
	$(call head_stage,chains)

$(HEAD_DIR)/cts.odb: $(HEAD_DIR)/chains.odb $(HEAD_DIR)/cts.hash
	$(call head_stage,cts)

$(HEAD_DIR)/routed.odb: $(HEAD_DIR)/cts.odb $(HEAD_DIR)/route.hash
	$(call head_stage,route)

# ---------------------------------------------------------------- final database and GDS
# The layout is streamed by the flow's def2stream with the platform's layer
# map. The technology file names its LEFs relative to the DEF's folder, or
# the vias are lost with warnings only. The SRAM has no layout and stays an
# empty cell.
HEAD_FINAL := $(HEAD_DIR)/final
HEAD_LEFS  := $(HEAD_PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(HEAD_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(HEAD_PLATFORM)/lef/fakeram_256x64.lef
HEAD_GDS   := $(foreach vt,L R SL,$(HEAD_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Any other warning fails the stream, such as a via or macro that the
# technology file could not find. The DEF is in 1,000 units a um and the
# kit's layout in 4,000, which KLayout scales with a warning.
HEAD_GDS_KNOWN := GDS_ALLOW_EMPTY\|DEF UNITS does not match reader DBU

$(HEAD_FINAL)/lre_head.odb: $(HEAD_DIR)/routed_eco.odb $(HEAD_DIR)/finish.hash
	$(call head_stage,finish)

# ---------------------------------------------------------------- repair on the routed layout
# Setup, hold and slew repairs on the extracted wires of the routed layout,
# with the extraction in a session of its own.
.PHONY: head-eco
head-eco: $(HEAD_DIR)/routed_eco.odb

$(HEAD_DIR)/eco/routed.spef: $(HEAD_DIR)/routed.odb $(HEAD_DIR)/eco.hash
	$(call head_stage,eco_extract)

# The stage routes again from its database before routing where the router
# stops on a pin without an access point (eco_stage.sh).
HEAD_ECO_ENV := ECO_LEVEL=lre_head ECO_DB_IN=$(HEAD_DIR)/eco/pre_route.odb \
                ECO_DB_OUT=$(HEAD_DIR)/routed_eco.odb ECO_NETS=$(HEAD_DIR)/eco/retry_nets.txt \
                ECO_DRC=$(HEAD_DIR)/reports/eco_drc.rpt ECO_REPORT=$(HEAD_DIR)/reports/eco_timing.rpt \
                ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M2-M6 \
                ECO_FIGURES=$(HEAD_DIR)/figures/9_3_eco.txt ECO_CELLS_FILE=$(HEAD_DIR)/eco/eco_cells.txt

$(HEAD_DIR)/routed_eco.odb: $(HEAD_DIR)/eco/routed.spef
	@$(HEAD_ENV) $(HEAD_ECO_ENV) THREADS=$(THREADS) \
	  flow/common/eco_stage.sh head $(HEAD_DIR)/logs flow/lre_head/eco.tcl

$(HEAD_FINAL)/lre_head.gds: $(HEAD_FINAL)/lre_head.odb
	@rm -f $@
	@echo "head: gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(HEAD_PLATFORM)/KLayout/asap7.lyt --output $(HEAD_FINAL)/klayout.lyt \
	  --lef-files $(HEAD_LEFS) --reference-dir $(HEAD_FINAL)
	@GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz \
	  -rd design_name=lre_head \
	  -rd in_def=$(HEAD_FINAL)/lre_head.def \
	  -rd in_files="$(HEAD_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(HEAD_FINAL)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(HEAD_DIR)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(HEAD_DIR)/logs/gds.log; exit 1; }
	@! grep -i "error\|warning" $(HEAD_DIR)/logs/gds.log | grep -v "$(HEAD_GDS_KNOWN)" \
	  || { rm -f $@; exit 1; }

# ---------------------------------------------------------------- views for the top
# One OpenROAD session a corner. The slow session also writes the abstract.
$(HEAD_DIR)/views/lre_head.lef: $(HEAD_FINAL)/lre_head.odb $(HEAD_DIR)/views.hash
	@mkdir -p $(@D) $(HEAD_DIR)/logs
	@rm -f $@
	@for corner in slow typical fast; do \
	  echo "head: views $$corner"; \
	  $(HEAD_ENV) VIEW_CORNER=$$corner $(HEAD_OPENROAD) flow/lre_head/views.tcl \
	    > $(HEAD_DIR)/logs/views_$$corner.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(HEAD_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	@cp $(HEAD_SDC) $(HEAD_SHIFT_SDC) $(@D)/
	@cp $(HEAD_FINAL)/lre_head.v $(HEAD_FINAL)/lre_head.spef $(@D)/

# ---------------------------------------------------------------- SRAM power view
# Sign-off takes the SRAM's power from the configuration, so it reads a copy
# of the view without internal power.
.PHONY: sram-view
sram-view: $(BUILD)/views/fakeram_256x64.lib

$(BUILD)/views/fakeram_256x64.lib: scripts/sram_power_view.py
	@mkdir -p $(@D)
	@python3 scripts/sram_power_view.py $(HEAD_PLATFORM)/lib/NLDM/fakeram_256x64.lib $@

# ---------------------------------------------------------------- sign-off
$(BUILD)/signoff/lre_head/report.json: $(HEAD_FINAL)/lre_head.gds $(HEAD_DIR)/views/lre_head.lef \
                                       $(BUILD)/views/fakeram_256x64.lib
	signoff run signoff/lre_head.toml --out $(BUILD)/signoff/lre_head -j $(SIGNOFF_JOBS) --record

# ============================================================================
# Revision B
# ============================================================================

# Spare gates are wired into the routed base database and only the touched
# nets are routed again. The revision B netlist for equivalence is
# synthesized from the patched copy that eco-copy makes.
.PHONY: head-revb head-revb-synth
HEAD_REVB := $(HEAD_DIR)/revb

head-revb:       $(HEAD_REVB)/lre_head.gds
head-revb-synth: $(HEAD_REVB)/synth/lre_head.v

$(eval $(call head_hash,revb,flow/lre_head/eco_revb.tcl flow/common/spare_eco.tcl flow/common/spares.tcl flow/common/eco_route.tcl flow/common/eco_finish.tcl $(HEAD_KIT),$(HEAD_VT)))

$(HEAD_REVB)/lre_head.odb: $(HEAD_FINAL)/lre_head.odb $(HEAD_DIR)/revb.hash
	$(call head_stage,eco_revb)

$(HEAD_REVB)/lre_head.gds: $(HEAD_REVB)/lre_head.odb
	@rm -f $@
	@echo "head: revision B gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(HEAD_PLATFORM)/KLayout/asap7.lyt --output $(HEAD_REVB)/klayout.lyt \
	  --lef-files $(HEAD_LEFS) --reference-dir $(HEAD_REVB)
	@GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz \
	  -rd design_name=lre_head \
	  -rd in_def=$(HEAD_REVB)/lre_head.def \
	  -rd in_files="$(HEAD_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(HEAD_REVB)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(HEAD_DIR)/logs/revb_gds.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(HEAD_DIR)/logs/revb_gds.log; exit 1; }
	@! grep -i "error\|warning" $(HEAD_DIR)/logs/revb_gds.log | grep -v "$(HEAD_GDS_KNOWN)" \
	  || { rm -f $@; exit 1; }

HEAD_REVB_RTL = $(patsubst rtl/%,$(abspath $(ECO_DIR))/revision_b/rtl/%,$(HEAD_RTL))

$(HEAD_REVB)/synth/lre_head.v: $(HEAD_RTL) $(wildcard eco/*.patch) flow/lre_head/config.mk
	@mkdir -p $(@D) $(HEAD_DIR)/logs
	@rm -f $@
	@$(MAKE) --no-print-directory eco-copy > $(HEAD_DIR)/logs/revb_synth.log 2>&1
	@python3 eco/revision_b_design.py $(ECO_DIR) >> $(HEAD_DIR)/logs/revb_synth.log
	@echo "head: revision B synth"
	@$(HEAD_ORFS_MAKE) WORK_HOME=$(abspath $(HEAD_REVB))/orfs FLOW_VARIANT=revb \
	  VERILOG_FILES="$(HEAD_REVB_RTL)" synth >> $(HEAD_DIR)/logs/revb_synth.log 2>&1 \
	  || { tail -n 30 $(HEAD_DIR)/logs/revb_synth.log; exit 1; }
	@cp $(HEAD_REVB)/orfs/results/asap7/lre_head/revb/1_2_yosys.v $@

.PHONY: head-revb-signoff
head-revb-signoff: $(BUILD)/signoff/lre_head_revb/report.json

$(BUILD)/signoff/lre_head_revb/report.json: $(HEAD_REVB)/lre_head.gds $(HEAD_REVB)/synth/lre_head.v \
                                            $(BUILD)/views/fakeram_256x64.lib
	signoff run signoff/lre_head_revb.toml -D build=$(BUILD) --out $(BUILD)/signoff/lre_head_revb -j $(SIGNOFF_JOBS) --record
