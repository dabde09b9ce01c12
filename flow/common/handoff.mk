# ============================================================================
# handoff.mk                 Hand-off views of both levels and revisions
# ============================================================================

BUILD           ?= build
THREADS         ?= 4

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_SCRIPTS := flow/common/handoff.tcl flow/common/kit.tcl flow/common/checks.tcl
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

HANDOFF_lre_head_VT     = $(or $(HEAD_VT),LVT RVT SLVT)
HANDOFF_lre_top_VT      = $(or $(TOP_VT),LVT RVT SLVT)
HANDOFF_lre_head_MACROS = fakeram_256x64
HANDOFF_lre_top_MACROS  =

# ---------------------------------------------------------------- databases
# Revision A is each level's final database and revision B the metal-only
# ECO's. The hand-off packs the databases that are there and never starts a
# flow stage, so they are named by path and not as prerequisites.
HANDOFF_lre_head_A_DATABASE ?= $(BUILD)/lre_head/final/lre_head.odb
HANDOFF_lre_head_A_GDS      ?= $(BUILD)/lre_head/final/lre_head.gds
HANDOFF_lre_top_A_DATABASE  ?= $(BUILD)/lre_top/final/lre_top.odb
HANDOFF_lre_top_A_GDS       ?= $(BUILD)/lre_top/final/lre_top.gds
HANDOFF_lre_head_B_DATABASE ?= $(BUILD)/lre_head/revb/lre_head.odb
HANDOFF_lre_head_B_GDS      ?= $(BUILD)/lre_head/revb/lre_head.gds
HANDOFF_lre_top_B_DATABASE  ?= $(BUILD)/lre_top/revb/lre_top.odb
HANDOFF_lre_top_B_GDS       ?= $(BUILD)/lre_top/revb/lre_top.gds

# A part is a level and a revision, such as lre_top/B. The top of a revision
# needs its own database and the partition's.
handoff_level    = $(word 1,$(subst /, ,$(1)))
handoff_revision = $(word 2,$(subst /, ,$(1)))
handoff_inputs   = $(HANDOFF_$(1)_$(2)_DATABASE) $(HANDOFF_$(1)_$(2)_GDS) \
                   $(if $(filter lre_top,$(1)),$(call handoff_inputs,lre_head,$(2)))
handoff_absent   = $(filter-out $(wildcard $(call handoff_inputs,$(1),$(2))),$(call handoff_inputs,$(1),$(2)))

HANDOFF_PARTS   := lre_head/A lre_top/A lre_head/B lre_top/B
HANDOFF_MISSING := $(strip $(foreach part,$(HANDOFF_PARTS),$(if $(call handoff_absent,$(call handoff_level,$(part)),$(call handoff_revision,$(part))),$(part))))
HANDOFF_FOUND   := $(filter-out $(HANDOFF_MISSING),$(HANDOFF_PARTS))

.PHONY: handoff handoff-clean handoff-force

handoff-force:

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# ---------------------------------------------------------------- session runner
# One OpenROAD session of handoff.tcl with its log and time under logs/. On
# failure its outputs are removed and the end of the log is shown.
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/logs
	@rm -f $(4)
	@echo "handoff: $(1) $(2) $(3)"
	@FLOW_HOME=$(FLOW_HOME) ASAP7_USE_VT="$(HANDOFF_$(1)_VT)" KIT_MACROS="$(HANDOFF_$(1)_MACROS)" \
	  HANDOFF_LEVEL=$(1) HANDOFF_DATABASE=$(HANDOFF_$(1)_$(2)_DATABASE) HANDOFF_STEP=$(3) \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(2) HANDOFF_HEAD_VIEWS=$(HANDOFF_DIR)/lre_head/$(2) \
	  /usr/bin/time -f "handoff: $(1) $(2) $(3) took %e s" -o $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).time \
	  $(HANDOFF_OPENROAD) flow/common/handoff.tcl > $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).log 2>&1 \
	  || { rm -f $(4); tail -n 30 $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).log; exit 1; }
	@cat $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).time
endef

# ============================================================================
# One level, one revision
# ============================================================================

# A corner session writes that corner's timing view and parasitics, the slow
# one also the abstract and both netlists. The mode sessions read the slow
# parasitics. A view is listed as file:view:corner or mode.
handoff_corner_files = $(1)_$(2).lib $(1)_$(2).spef $(if $(filter ss,$(2)),$(1).lef $(1).v $(1)_physical.v)
handoff_views        = $(1).gds:gds:- $(1).lef:lef:- \
                       $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib:liberty:$(corner)) \
                       $(1).v:netlist:- $(1)_physical.v:netlist_physical:- \
                       $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef:spef:$(corner)) \
                       $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc:sdc:$(mode))

define handoff_part
# A part is redone when the content of its database, GDS or scripts changes.
$(HANDOFF_DIR)/$(1)/$(2)/inputs.hash: handoff-force
	@mkdir -p $$(@D)
	@sha256sum $(HANDOFF_$(1)_$(2)_DATABASE) $(HANDOFF_$(1)_$(2)_GDS) $(HANDOFF_SCRIPTS) \
	  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc > $$@.new
	@cmp -s $$@.new $$@ || cp $$@.new $$@
	@rm -f $$@.new

$(HANDOFF_DIR)/$(1)/$(2)/$(1).gds: $(HANDOFF_DIR)/$(1)/$(2)/inputs.hash
	@cp $(HANDOFF_$(1)_$(2)_GDS) $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,$(call handoff_corner_files,$(1),$(corner))) &: \
    $(HANDOFF_DIR)/$(1)/$(2)/inputs.hash \
    $(if $(filter lre_top,$(1)),$(HANDOFF_DIR)/lre_head/$(2)/lre_head_$(corner).lib)
	$$(call handoff_session,$(1),$(2),$(corner),$(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,$(call handoff_corner_files,$(1),$(corner))))
)

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(mode).sdc: $(HANDOFF_DIR)/$(1)/$(2)/$(1)_ss.spef
	$$(call handoff_session,$(1),$(2),$(mode),$$@)
)

# One row a file. A file that a session should have written and did not
# stops the manifest.
$(HANDOFF_DIR)/$(1)/$(2)/manifest.txt: \
    $(foreach view,$(call handoff_views,$(1)),$(HANDOFF_DIR)/$(1)/$(2)/$(firstword $(subst :, ,$(view))))
	@cd $$(@D) && { \
	  echo "# $(1) revision $(2), commit $$$$(git -C $(CURDIR) describe --always --dirty)"; \
	  sed -n 's/^/# source /; 1,2p' inputs.hash; \
	  printf "%-24s %-9s %-9s %-17s %-11s %12s  %s\n" file level revision view corner/mode bytes sha256; \
	  for entry in $(call handoff_views,$(1)); do \
	    IFS=: read -r name view setting <<< "$$$$entry"; \
	    test -s $$$$name || { echo "handoff: $(1) $(2): $$$$name was not written" >&2; exit 1; }; \
	    printf "%-24s %-9s %-9s %-17s %-11s %12s  %s\n" $$$$name $(1) $(2) $$$$view $$$$setting \
	      $$$$(stat -c %s $$$$name) $$$$(sha256sum $$$$name | cut -d' ' -f1); \
	  done; } > manifest.txt.new
	@mv $$@.new $$@
	@cat $$@
endef

$(foreach part,$(HANDOFF_PARTS),$(eval $(call handoff_part,$(call handoff_level,$(part)),$(call handoff_revision,$(part)))))

# ============================================================================
# Hand-off
# ============================================================================

# Every part that is there is written first. A missing database is named
# afterwards and fails the target, so an incomplete hand-off never passes.
handoff: $(foreach part,$(HANDOFF_FOUND),$(HANDOFF_DIR)/$(part)/manifest.txt)
	@$(foreach part,$(HANDOFF_MISSING),echo "handoff: $(part) skipped, revision $(call handoff_revision,$(part)) database missing: $(call handoff_absent,$(call handoff_level,$(part)),$(call handoff_revision,$(part)))";)
	@$(if $(HANDOFF_MISSING),exit 1,echo "handoff: $(HANDOFF_FOUND) written to $(HANDOFF_DIR)")
