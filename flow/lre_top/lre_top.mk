# ============================================================================
# lre_top.mk                 Build stages of the top level
# ============================================================================

THREADS       ?= 4
TOP_DIR       := $(BUILD)/lre_top
TOP_ORFS      := $(abspath $(TOP_DIR))/orfs
TOP_RESULTS   := $(TOP_ORFS)/results/asap7/lre_top/base
TOP_VT        := LVT RVT SLVT
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_RTL       := rtl/lre_pkg.sv $(filter-out rtl/lre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC       := constraints/lre_top_func.sdc
TOP_KIT       := flow/common/kit.tcl flow/lre_top/libraries.tcl

# The partition's abstract comes from its own flow once that writes views.
# Until then the top writes one from the partition's grid database.
HEAD_VIEW_LEF ?= $(BUILD)/lre_head/views/lre_head.lef
HEAD_LIB_SLOW ?= $(BUILD)/lre_head/views/lre_head_slow.lib
HEAD_LIB_FAST ?= $(BUILD)/lre_head/views/lre_head_fast.lib
TOP_HEAD_LEF  := $(if $(wildcard $(HEAD_VIEW_LEF)),$(HEAD_VIEW_LEF),$(TOP_DIR)/head/lre_head.lef)
TOP_HEAD_LIBS := $(wildcard $(HEAD_LIB_SLOW) $(HEAD_LIB_FAST))

TOP_ENV       := FLOW_HOME=$(FLOW_HOME) ASAP7_USE_VT="$(TOP_VT)" KIT_MACROS= THREADS=$(THREADS) \
                 HEAD_LEF=$(TOP_HEAD_LEF) HEAD_LIB_SLOW=$(HEAD_LIB_SLOW) HEAD_LIB_FAST=$(HEAD_LIB_FAST) \
                 TOP_SDC=$(TOP_SDC) TOP_NETLIST=$(TOP_DIR)/synth/lre_top.v \
                 TOP_FLOORPLAN=$(TOP_DIR)/floorplan/lre_top.odb \
                 TOP_SCAN_DATABASE=$(TOP_DIR)/scan/lre_top.odb \
                 TOP_OUTLINE=$(TOP_DIR)/floorplan/outline.tcl \
                 TOP_PLACED=$(TOP_DIR)/place/lre_top.odb \
                 TOP_TREE=$(TOP_DIR)/tree/lre_top.odb \
                 TOP_CHAINS=$(TOP_DIR)/chains/lre_top.odb \
                 TOP_CTS=$(TOP_DIR)/cts/lre_top.odb \
                 TOP_ROUTED=$(TOP_DIR)/route/lre_top.odb TOP_REPAIRED=$(TOP_DIR)/eco5/lre_top.odb
TOP_OPENROAD  := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: top-synth top-floorplan top-scan top-place top-clean top-force

top-synth:     $(TOP_DIR)/synth/lre_top.v
top-floorplan: $(TOP_DIR)/floorplan/lre_top.odb
top-scan:      $(TOP_DIR)/scan/lre_top.odb
top-place:     $(TOP_DIR)/place/lre_top.odb

top-clean:
	rm -rf $(TOP_DIR)

# ============================================================================
# Input hashes
# ============================================================================

# A stage's hash file is rewritten only when the content of its inputs or its
# settings change, so a stage reruns on a real change and not on a touch.
# Two makes can share a build folder (make signoff), so each writes its new
# hash to a file of its own and moves it into place.
top-force:

define top_hash
$(TOP_DIR)/$(1).hash: $(2) top-force
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$new && echo '$(3)' >> $$$$new \
	  && { cmp -s $$$$new $$@ && rm -f $$$$new || mv $$$$new $$@; }
endef

$(eval $(call top_hash,synth,$(TOP_RTL) $(TOP_SDC) flow/lre_top/config.mk flow/lre_top/synth_canonicalize.tcl flow/lre_top/synth_report.tcl,$(TOP_VT) $(TOP_DONT_USE)))
$(eval $(call top_hash,floorplan,$(TOP_DIR)/synth/lre_top.v $(TOP_HEAD_LEF) $(TOP_SDC) $(TOP_KIT) \
  flow/lre_top/floorplan.tcl flow/lre_top/pdn.tcl flow/lre_top/regions.tcl flow/lre_top/floorplan_report.tcl,$(TOP_VT)))
$(eval $(call top_hash,scan,$(TOP_DIR)/floorplan/lre_top.odb flow/lre_top/scan.tcl flow/common/scan_swap.tcl,$(TOP_VT)))
$(eval $(call top_hash,place,$(TOP_DIR)/scan/lre_top.odb $(TOP_HEAD_LIBS) $(TOP_SDC) $(TOP_KIT) \
  flow/lre_top/place.tcl flow/lre_top/place_report.tcl flow/common/spares.tcl,$(TOP_VT)))

# ============================================================================
# Stage runner
# ============================================================================

# Runs one OpenROAD stage with its log under logs/. On failure the stage's
# output is removed and the end of the log is shown.
define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/$(1)
	@rm -f $@
	@echo "top: $(1)"
	@$(TOP_ENV) TOP_OUT=$(TOP_DIR)/$(1) /usr/bin/time -f "top: $(1) took %e s" -o $(TOP_DIR)/logs/$(1).time \
	  $(TOP_OPENROAD) flow/lre_top/$(1).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	  || { rm -f $@; tail -n 30 $(TOP_DIR)/logs/$(1).log; exit 1; }
	@cat $(TOP_DIR)/logs/$(1).time
endef

# ============================================================================
# Synthesis
# ============================================================================

# ORFS synthesis at the slow corner with lre_head as a black box. It stops at
# the netlist, because the partition has no view yet that ORFS could link.
# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line.
TOP_ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath flow/lre_top/config.mk) \
                 WORK_HOME=$(TOP_ORFS) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
                 ASAP7_USE_VT="$(TOP_VT)" DONT_USE_CELLS='$(TOP_DONT_USE)'

# As at the partition, the netlist is replaced only when its content
# changes, and the stamp records that synthesis ran on the current inputs.
$(TOP_DIR)/synth/lre_top.v: $(TOP_DIR)/synth.done
	@:

$(TOP_DIR)/synth.done: $(TOP_DIR)/synth.hash
	@mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/logs
	@rm -f $@
	@echo "top: synth"
	@$(TOP_ORFS_MAKE) clean_synth > $(TOP_DIR)/logs/synth.log 2>&1
	@/usr/bin/time -f "top: synth took %e s" -o $(TOP_DIR)/logs/synth.time \
	  $(TOP_ORFS_MAKE) $(TOP_RESULTS)/1_2_yosys.v >> $(TOP_DIR)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/synth.log; exit 1; }
	@cat $(TOP_DIR)/logs/synth.time
	@cp $(TOP_ORFS)/reports/asap7/lre_top/base/synth_stat.txt $(TOP_DIR)/synth/
	@TOP_NETLIST=$(TOP_RESULTS)/1_2_yosys.v TOP_REPORT=$(TOP_DIR)/synth/cells.rpt \
	  yosys -q -c flow/lre_top/synth_report.tcl > $(TOP_DIR)/logs/synth_report.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/synth_report.log; exit 1; }
	@cat $(TOP_DIR)/synth/cells.rpt
	@cmp -s $(TOP_RESULTS)/1_2_yosys.v $(TOP_DIR)/synth/lre_top.v \
	  || cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_DIR)/synth/lre_top.v
	@touch $@

# ============================================================================
# Partition abstract
# ============================================================================

$(TOP_DIR)/head/lre_head.lef: $(BUILD)/lre_head/grid.odb flow/lre_top/head_abstract.tcl
	@mkdir -p $(@D) $(TOP_DIR)/logs
	@echo "top: partition abstract from $<"
	@HEAD_DATABASE=$< HEAD_ABSTRACT=$@ $(TOP_OPENROAD) flow/lre_top/head_abstract.tcl \
	  > $(TOP_DIR)/logs/head_abstract.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(TOP_DIR)/logs/head_abstract.log; exit 1; }

# ============================================================================
# Own stages
# ============================================================================

$(TOP_DIR)/floorplan/lre_top.odb: $(TOP_DIR)/floorplan.hash
	$(call top_stage,floorplan)

$(TOP_DIR)/scan/lre_top.odb: $(TOP_DIR)/scan.hash
	$(call top_stage,scan)

$(TOP_DIR)/place/lre_top.odb: $(TOP_DIR)/place.hash
	$(call top_stage,place)

# ============================================================================
# Chains, clock tree, routing and GDS
# ============================================================================

.PHONY: top-tree top-chains top-cts top-route top-final

top-tree:   $(TOP_DIR)/tree/lre_top.odb
top-chains: $(TOP_DIR)/chains/lre_top.odb
top-cts:    $(TOP_DIR)/cts/lre_top.odb
top-route:  $(TOP_DIR)/route/lre_top.odb
top-final:  $(TOP_DIR)/final/lre_top.gds

# The chains are stitched on the built tree, along its leaves, and the
# timing repair follows them.
$(eval $(call top_hash,tree,$(TOP_DIR)/place/lre_top.odb $(TOP_HEAD_LIBS) $(TOP_SDC) $(TOP_KIT) flow/lre_top/tree.tcl flow/common/checks.tcl,$(TOP_VT)))
$(eval $(call top_hash,chains,$(TOP_DIR)/tree/lre_top.odb $(TOP_HEAD_LIBS) $(TOP_SDC) $(TOP_KIT) flow/lre_top/chains.tcl flow/common/checks.tcl,$(TOP_VT)))
$(eval $(call top_hash,cts,$(TOP_DIR)/chains/lre_top.odb $(TOP_HEAD_LIBS) $(TOP_SDC) $(TOP_KIT) flow/lre_top/cts.tcl flow/lre_top/scan_ports.tcl flow/common/checks.tcl,$(TOP_VT)))

$(TOP_DIR)/tree/lre_top.odb: $(TOP_DIR)/tree.hash
	$(call top_stage,tree)
$(eval $(call top_hash,route,$(TOP_DIR)/cts/lre_top.odb $(TOP_HEAD_LIBS) $(TOP_SDC) $(TOP_KIT) flow/lre_top/route.tcl flow/lre_top/channels.tcl flow/lre_top/scan_ports.tcl flow/common/checks.tcl,$(TOP_VT)))

$(TOP_DIR)/chains/lre_top.odb: $(TOP_DIR)/chains.hash
	$(call top_stage,chains)

$(TOP_DIR)/cts/lre_top.odb: $(TOP_DIR)/cts.hash
	$(call top_stage,cts)

$(TOP_DIR)/route/lre_top.odb: $(TOP_DIR)/route.hash
	$(call top_stage,route)

# ---------------------------------------------------------------- repair on the routed layout
# Slew, setup and hold repairs on the extracted wires, with the extraction
# in a session of its own, as at the partition.
.PHONY: top-eco
top-eco: $(TOP_DIR)/eco/lre_top.odb

$(eval $(call top_hash,eco,$(TOP_DIR)/route/lre_top.odb $(TOP_HEAD_LIBS) $(TOP_SDC) $(TOP_KIT) flow/lre_top/eco_extract.tcl flow/lre_top/eco.tcl flow/lre_top/channels.tcl flow/lre_top/scan_ports.tcl flow/common/eco_droute.tcl flow/common/eco_stage.sh flow/common/checks.tcl,$(TOP_VT)))

# The stage routes again from its database before routing where the router
# stops on a pin without an access point (eco_stage.sh).
TOP_ECO_ENV := ECO_LEVEL=lre_top ECO_DB_IN=$(TOP_DIR)/eco/pre_route.odb \
               ECO_DB_OUT=$(TOP_DIR)/eco/lre_top.odb ECO_NETS=$(TOP_DIR)/eco/retry_nets.txt \
               ECO_DRC=$(TOP_DIR)/eco/eco_drc.rpt ECO_REPORT=$(TOP_DIR)/eco/eco_timing.rpt \
               ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M5-M7

$(TOP_DIR)/eco/lre_top.odb: $(TOP_DIR)/eco.hash
	$(call top_stage,eco_extract)
	@mkdir -p $(TOP_DIR)/eco
	@mv $(TOP_DIR)/eco_extract/routed.spef $(TOP_DIR)/eco/
	@$(TOP_ENV) TOP_OUT=$(TOP_DIR)/eco $(TOP_ECO_ENV) \
	  flow/common/eco_stage.sh top $(TOP_DIR)/logs flow/lre_top/eco.tcl

# A second round reads the repaired layout, extracted again. With nothing
# left to repair it keeps the database as it is; else it repairs what the
# first round's route left, in the same way.
TOP_ECO2_ENV := TOP_ROUTED=$(TOP_DIR)/eco/lre_top.odb ECO_ROUND=2 \
                ECO_LEVEL=lre_top ECO_DB_IN=$(TOP_DIR)/eco2/pre_route.odb \
                ECO_DB_OUT=$(TOP_DIR)/eco2/lre_top.odb ECO_NETS=$(TOP_DIR)/eco2/retry_nets.txt \
                ECO_DRC=$(TOP_DIR)/eco2/eco_drc.rpt ECO_REPORT=$(TOP_DIR)/eco2/eco_timing.rpt \
                ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M5-M7

$(eval $(call top_hash,eco2,$(TOP_DIR)/eco/lre_top.odb $(TOP_HEAD_LIBS) $(TOP_SDC) $(TOP_KIT) flow/lre_top/eco_extract.tcl flow/lre_top/eco.tcl flow/lre_top/channels.tcl flow/lre_top/scan_ports.tcl flow/common/eco_droute.tcl flow/common/eco_stage.sh flow/common/checks.tcl,$(TOP_VT)))

.PHONY: top-eco2
top-eco2: $(TOP_DIR)/eco2/lre_top.odb

$(TOP_DIR)/eco2/lre_top.odb: $(TOP_DIR)/eco2.hash
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/eco2_extract $(TOP_DIR)/eco2
	@echo "top: eco_extract, second round"
	@$(TOP_ENV) $(TOP_ECO2_ENV) TOP_OUT=$(TOP_DIR)/eco2_extract $(TOP_OPENROAD) flow/lre_top/eco_extract.tcl \
	  > $(TOP_DIR)/logs/eco2_extract.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/eco2_extract.log; exit 1; }
	@mv $(TOP_DIR)/eco2_extract/routed.spef $(TOP_DIR)/eco2/
	@mkdir -p $(TOP_DIR)/logs/eco2
	@$(TOP_ENV) TOP_OUT=$(TOP_DIR)/eco2 $(TOP_ECO2_ENV) \
	  flow/common/eco_stage.sh top $(TOP_DIR)/logs/eco2 flow/lre_top/eco.tcl

# A third round, in the same way, reads the second round's layout. The
# repair keeps the HB delay cells for hold alone (eco.tcl).
TOP_ECO3_ENV := TOP_ROUTED=$(TOP_DIR)/eco2/lre_top.odb ECO_ROUND=3 \
                ECO_LEVEL=lre_top ECO_DB_IN=$(TOP_DIR)/eco3/pre_route.odb \
                ECO_DB_OUT=$(TOP_DIR)/eco3/lre_top.odb ECO_NETS=$(TOP_DIR)/eco3/retry_nets.txt \
                ECO_DRC=$(TOP_DIR)/eco3/eco_drc.rpt ECO_REPORT=$(TOP_DIR)/eco3/eco_timing.rpt \
                ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M5-M7

$(eval $(call top_hash,eco3,$(TOP_DIR)/eco2/lre_top.odb $(TOP_HEAD_LIBS) $(TOP_SDC) $(TOP_KIT) flow/lre_top/eco_extract.tcl flow/lre_top/eco.tcl flow/lre_top/channels.tcl flow/lre_top/scan_ports.tcl flow/common/eco_droute.tcl flow/common/eco_stage.sh flow/common/checks.tcl,$(TOP_VT)))

.PHONY: top-eco3
top-eco3: $(TOP_DIR)/eco3/lre_top.odb

$(TOP_DIR)/eco3/lre_top.odb: $(TOP_DIR)/eco3.hash
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/eco3_extract $(TOP_DIR)/eco3
	@echo "top: eco_extract, third round"
	@$(TOP_ENV) $(TOP_ECO3_ENV) TOP_OUT=$(TOP_DIR)/eco3_extract $(TOP_OPENROAD) flow/lre_top/eco_extract.tcl \
	  > $(TOP_DIR)/logs/eco3_extract.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/eco3_extract.log; exit 1; }
	@mv $(TOP_DIR)/eco3_extract/routed.spef $(TOP_DIR)/eco3/
	@mkdir -p $(TOP_DIR)/logs/eco3
	@$(TOP_ENV) TOP_OUT=$(TOP_DIR)/eco3 $(TOP_ECO3_ENV) \
	  flow/common/eco_stage.sh top $(TOP_DIR)/logs/eco3 flow/lre_top/eco.tcl

# A fourth stage gives the SLVT variant of the same cell to each clock gate
# whose enable is short of setup, and to the combinational cells, hold
# cells included, on each path short of setup (eco_gates.tcl).
# repair_timing leaves cells on the clock network as they are, and the
# repair rounds' setup repair does not touch the HB delay cells that their
# hold repair inserted. The VT variants share outline, pins and blockages,
# so nothing is routed again.
TOP_ECO4_ENV := TOP_ROUTED=$(TOP_DIR)/eco3/lre_top.odb

$(eval $(call top_hash,eco4,$(TOP_DIR)/eco3/lre_top.odb $(TOP_HEAD_LIBS) $(TOP_SDC) $(TOP_KIT) flow/lre_top/eco_extract.tcl flow/lre_top/eco_gates.tcl flow/lre_top/vt_swap.tcl flow/lre_top/scan_ports.tcl flow/common/checks.tcl,$(TOP_VT)))

.PHONY: top-eco4
top-eco4: $(TOP_DIR)/eco4/lre_top.odb

$(TOP_DIR)/eco4/lre_top.odb: $(TOP_DIR)/eco4.hash
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/eco4_extract $(TOP_DIR)/eco4
	@rm -f $@
	@echo "top: eco_extract, clock gates"
	@$(TOP_ENV) $(TOP_ECO4_ENV) TOP_OUT=$(TOP_DIR)/eco4_extract $(TOP_OPENROAD) flow/lre_top/eco_extract.tcl \
	  > $(TOP_DIR)/logs/eco4_extract.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/eco4_extract.log; exit 1; }
	@mv $(TOP_DIR)/eco4_extract/routed.spef $(TOP_DIR)/eco4/
	@echo "top: eco_gates"
	@$(TOP_ENV) $(TOP_ECO4_ENV) TOP_OUT=$(TOP_DIR)/eco4 \
	  /usr/bin/time -f "top: eco_gates took %e s" -o $(TOP_DIR)/logs/eco_gates.time \
	  $(TOP_OPENROAD) flow/lre_top/eco_gates.tcl > $(TOP_DIR)/logs/eco_gates.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(TOP_DIR)/logs/eco_gates.log; exit 1; }
	@cat $(TOP_DIR)/logs/eco_gates.time

# A fifth stage builds the scan enable net again as a tree of clusters.
# The slew repairs of the earlier stages buffer it along its Steiner tree
# as a serial chain of over 100 buffers, about 3.5 ns at SS from the port
# to the partitions' pins, against the shift budget of about 0.9 ns.
TOP_ECO5_ENV := TOP_ROUTED=$(TOP_DIR)/eco4/lre_top.odb \
                ECO_LEVEL=lre_top ECO_DB_IN=$(TOP_DIR)/eco5/pre_route.odb \
                ECO_DB_OUT=$(TOP_DIR)/eco5/lre_top.odb ECO_NETS=$(TOP_DIR)/eco5/retry_nets.txt \
                ECO_DRC=$(TOP_DIR)/eco5/eco_drc.rpt ECO_REPORT=$(TOP_DIR)/eco5/eco_timing.rpt \
                ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M5-M7

$(eval $(call top_hash,eco5,$(TOP_DIR)/eco4/lre_top.odb $(TOP_HEAD_LIBS) $(TOP_KIT) flow/lre_top/scan_enable_tree.tcl flow/lre_top/channels.tcl flow/common/eco_droute.tcl flow/common/eco_stage.sh flow/common/checks.tcl,$(TOP_VT)))

.PHONY: top-eco5
top-eco5: $(TOP_DIR)/eco5/lre_top.odb

$(TOP_DIR)/eco5/lre_top.odb: $(TOP_DIR)/eco5.hash
	@mkdir -p $(TOP_DIR)/logs/eco5 $(TOP_DIR)/eco5
	@$(TOP_ENV) TOP_OUT=$(TOP_DIR)/eco5 $(TOP_ECO5_ENV) \
	  flow/common/eco_stage.sh top $(TOP_DIR)/logs/eco5 flow/lre_top/scan_enable_tree.tcl

$(eval $(call top_hash,final,$(TOP_DIR)/eco5/lre_top.odb $(TOP_SDC) $(TOP_KIT) flow/lre_top/finish.tcl flow/common/checks.tcl,$(TOP_VT)))

$(TOP_DIR)/final/lre_top.odb: $(TOP_DIR)/final.hash
	$(call top_stage,finish)
	@mkdir -p $(TOP_DIR)/final
	@mv $(TOP_DIR)/finish/lre_top.* $(TOP_DIR)/finish/final_timing.rpt $(TOP_DIR)/final/

# ---------------------------------------------------------------- GDS
# The partitions' cells come from their own GDS, the SRAMs inside them stay
# empty cells, and any other warning fails the stream.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS     := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(TOP_HEAD_LEF)
TOP_GDS_IN   := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                $(BUILD)/lre_head/final/lre_head.gds
TOP_GDS_KNOWN := GDS_ALLOW_EMPTY\|DEF UNITS does not match reader DBU

$(TOP_DIR)/final/lre_top.gds: $(TOP_DIR)/final/lre_top.odb $(BUILD)/lre_head/final/lre_head.gds
	@rm -f $@
	@echo "top: gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_PLATFORM)/KLayout/asap7.lyt --output $(TOP_DIR)/final/klayout.lyt \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)/final
	@GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz \
	  -rd design_name=lre_top \
	  -rd in_def=$(TOP_DIR)/final/lre_top.def \
	  -rd in_files="$(TOP_GDS_IN)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/final/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(TOP_DIR)/logs/gds.log; exit 1; }
	@! grep -i "error\|warning" $(TOP_DIR)/logs/gds.log | grep -v "$(TOP_GDS_KNOWN)" \
	  || { rm -f $@; exit 1; }

# ---------------------------------------------------------------- sign-off
.PHONY: top-signoff
top-signoff: $(BUILD)/signoff/lre_top/report.json

$(BUILD)/signoff/lre_top/report.json: $(TOP_DIR)/final/lre_top.gds $(BUILD)/signoff/lre_head/report.json \
                                      $(BUILD)/views/fakeram_256x64.lib
	signoff run signoff/lre_top.toml --out $(BUILD)/signoff/lre_top -j $(SIGNOFF_JOBS) --record

# ============================================================================
# Revision B
# ============================================================================

# Spare gates are wired into the routed base database and only the touched
# nets are routed again. The GDS merges the partition's revision B GDS. The
# revision B netlist for equivalence is synthesized from the patched copy
# that eco-copy makes.
.PHONY: top-revb top-revb-synth
TOP_REVB := $(TOP_DIR)/revb

top-revb:       $(TOP_REVB)/lre_top.gds
top-revb-synth: $(TOP_REVB)/synth/lre_top.v

$(eval $(call top_hash,revb,flow/lre_top/eco_revb.tcl flow/common/spare_eco.tcl flow/common/spares.tcl flow/common/eco_route.tcl flow/common/eco_finish.tcl $(TOP_KIT),$(TOP_VT)))

$(TOP_REVB)/lre_top.odb: $(TOP_DIR)/final/lre_top.odb $(TOP_DIR)/revb.hash
	@mkdir -p $(TOP_DIR)/logs $(TOP_REVB)
	@rm -f $@
	@echo "top: eco_revb"
	@$(TOP_ENV) TOP_OUT=$(TOP_REVB) TOP_FINAL=$(TOP_DIR)/final/lre_top.odb \
	  /usr/bin/time -f "top: eco_revb took %e s" -o $(TOP_DIR)/logs/eco_revb.time \
	  $(TOP_OPENROAD) flow/lre_top/eco_revb.tcl > $(TOP_DIR)/logs/eco_revb.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(TOP_DIR)/logs/eco_revb.log; exit 1; }
	@cat $(TOP_DIR)/logs/eco_revb.time

TOP_REVB_GDS_IN := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                   $(BUILD)/lre_head/revb/lre_head.gds

$(TOP_REVB)/lre_top.gds: $(TOP_REVB)/lre_top.odb $(BUILD)/lre_head/revb/lre_head.gds
	@rm -f $@
	@echo "top: revision B gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_PLATFORM)/KLayout/asap7.lyt --output $(TOP_REVB)/klayout.lyt \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_REVB)
	@GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz \
	  -rd design_name=lre_top \
	  -rd in_def=$(TOP_REVB)/lre_top.def \
	  -rd in_files="$(TOP_REVB_GDS_IN)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(TOP_REVB)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/revb_gds.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(TOP_DIR)/logs/revb_gds.log; exit 1; }
	@! grep -i "error\|warning" $(TOP_DIR)/logs/revb_gds.log | grep -v "$(TOP_GDS_KNOWN)" \
	  || { rm -f $@; exit 1; }

TOP_REVB_RTL = $(patsubst rtl/%,$(abspath $(ECO_DIR))/revision_b/rtl/%,$(TOP_RTL))

$(TOP_REVB)/synth/lre_top.v: $(TOP_RTL) $(wildcard eco/*.patch) flow/lre_top/config.mk
	@mkdir -p $(@D) $(TOP_DIR)/logs
	@rm -f $@
	@$(MAKE) --no-print-directory eco-copy > $(TOP_DIR)/logs/revb_synth.log 2>&1
	@python3 eco/revision_b_design.py $(ECO_DIR) >> $(TOP_DIR)/logs/revb_synth.log
	@echo "top: revision B synth"
	@$(TOP_ORFS_MAKE) WORK_HOME=$(abspath $(TOP_REVB))/orfs FLOW_VARIANT=revb \
	  VERILOG_FILES="$(TOP_REVB_RTL)" \
	  $(abspath $(TOP_REVB))/orfs/results/asap7/lre_top/revb/1_2_yosys.v >> $(TOP_DIR)/logs/revb_synth.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/revb_synth.log; exit 1; }
	@cp $(TOP_REVB)/orfs/results/asap7/lre_top/revb/1_2_yosys.v $@

.PHONY: top-revb-signoff
top-revb-signoff: $(BUILD)/signoff/lre_top_revb/report.json

$(BUILD)/signoff/lre_top_revb/report.json: $(TOP_REVB)/lre_top.gds $(TOP_REVB)/synth/lre_top.v \
                                           $(BUILD)/signoff/lre_head_revb/report.json
	signoff run signoff/lre_top_revb.toml -D build=$(BUILD) --out $(BUILD)/signoff/lre_top_revb -j $(SIGNOFF_JOBS) --record
