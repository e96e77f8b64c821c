# Hand-off constraints and partition budgets

SHELL := /bin/bash
PYTHON ?= python3

ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif
ifeq ($(filter scripts/checks.mk,$(MAKEFILE_LIST)),)
include scripts/checks.mk
endif

.DELETE_ON_ERROR:
.PHONY: handoff-sdc handoff-sdc-check handoff-top-match budgets budgets-check handoff-force

HANDOFF_LEVELS := srs_part srs_top
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := SS TT FF
HANDOFF_WORK := build/handoff_check

# Liberty view of the partition for each corner
corner_role = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# Run-time copies of the kit's sequential cells without the condition on
# each clock gate's clock arc, as sign-off reads them
HANDOFF_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_LIBERTY := $(HANDOFF_WORK)/liberty
HANDOFF_SEQ_VIEWS := $(patsubst $(HANDOFF_NLDM)/%,$(HANDOFF_LIBERTY)/%,\
  $(foreach vt,RVT LVT SLVT,$(wildcard $(HANDOFF_NLDM)/asap7sc7p5t_SEQ_$(vt)_*_nldm_*.lib)))

$(HANDOFF_LIBERTY)/%.lib: $(HANDOFF_NLDM)/%.lib
	@mkdir -p $(dir $@)
	@awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational_/ { sub(/when : .*/, "") } \
	  { previous = $$0; print }' $< > $@
	@if cmp -s $< $@; then echo "handoff sdc: FAIL, no clock gate condition found in $<"; rm -f $@; exit 1; fi

# The top comes from release 1.1's build or, with ECO=1, from the ECO's,
# whose files are newer. Its folder is written to a file that changes only
# when the folder does, so that after a switch back to 1.1 no result of the
# ECO's top is taken as up to date.
HANDOFF_TOP_SOURCE := $(HANDOFF_WORK)/top_source.txt

$(HANDOFF_TOP_SOURCE): handoff-force
	@mkdir -p $(dir $@)
	@echo $(CHECK_TOP) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# Build folder of a level
level_build = $(if $(filter srs_top,$(1)),$(CHECK_TOP),build/$(1))

# Stand-alone constraints, one file for each level, mode and corner, with
# the clock arrivals that the project's constraints take from the routed
# layout written in as numbers
HANDOFF_SDC_DIR ?= build/handoff_sdc
HANDOFF_SDC_NAMES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
HANDOFF_SDC_FILES := $(HANDOFF_SDC_NAMES:%=$(HANDOFF_SDC_DIR)/%.sdc)
HANDOFF_SDC_SCRIPTS := scripts/handoff_sdc.tcl scripts/netlist_views.tcl constraints/srs_derates.sdc $(HANDOFF_SEQ_VIEWS)

# $(call level_inputs,level,corner)
level_inputs = $(call level_build,$(1))/final/$(1).v $(call level_build,$(1))/final/$(1).spef \
  $(wildcard constraints/$(1)_*.sdc) $(if $(filter srs_top,$(1)),$(HANDOFF_TOP_SOURCE) \
  build/srs_part/views/srs_part_$(call corner_role,$(2)).lib build/srs_part/views/srs_part.lef)

# $(call handoff_sdc_rule,level,mode,corner)
define handoff_sdc_rule
$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).sdc: $(call level_inputs,$(1),$(3)) $(HANDOFF_SDC_SCRIPTS)
	@mkdir -p $$(dir $$@) $(HANDOFF_WORK)/handoff_sdc
	@set -o pipefail; HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SEQ_LIBERTY=$(HANDOFF_LIBERTY) \
	  HANDOFF_NETLIST=$(call level_build,$(1))/final/$(1).v HANDOFF_SPEF=$(call level_build,$(1))/final/$(1).spef \
	  HANDOFF_PART_LIB=build/srs_part/views/srs_part_$(call corner_role,$(3)).lib \
	  HANDOFF_PART_LEF=build/srs_part/views/srs_part.lef HANDOFF_OUTPUT=$$@ BUILD_DIR=$(HANDOFF_WORK)/handoff_sdc \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit scripts/handoff_sdc.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/handoff_sdc/$(1)_$(2)_$(3).log | grep --line-buffered '^handoff sdc:'
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

handoff-sdc: $(HANDOFF_SDC_FILES)
	@echo "== hand-off constraints in $(HANDOFF_SDC_DIR): $(words $(HANDOFF_SDC_FILES)) files, the top from $(CHECK_TOP)"

# Worst setup and hold slack, and the slack at every port, of each level,
# mode and corner, once under the project's constraints and once under the
# hand-off constraints alone, on the hand-off netlists, parasitics and views
HANDOFF_FROM ?= build/handoff
HANDOFF_CHECK_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_PROJECT_FIGURES ?= $(HANDOFF_WORK)/project
HANDOFF_FIGURES ?= $(HANDOFF_WORK)/handoff
HANDOFF_CHECK_NAMES := $(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(level)_$(mode)_$(corner))))

# $(call check_inputs,level,corner)
check_inputs = $(HANDOFF_FROM)/$(1)/$(1).v $(HANDOFF_FROM)/$(1)/$(1).spef \
  $(if $(filter srs_top,$(1)),$(HANDOFF_FROM)/srs_part/srs_part_$(call corner_role,$(2)).lib)

# The project's constraints are read in openroad with the LEF, so that the
# mean clock arrival leaves the blocks' clock pins out, as in sign-off. The
# hand-off session runs in sta, which reads no LEF and sources nothing.
# $(call slack_rule,level,mode,corner,kind,constraints,figures folder,tool,more inputs)
define slack_rule
$(strip $(6))/$(1)_$(2)_$(3).tsv: $(call check_inputs,$(1),$(3)) $(strip $(5)) $(8) \
  scripts/handoff_sdc_check.tcl scripts/netlist_views.tcl $(HANDOFF_SEQ_VIEWS)
	@mkdir -p $$(dir $$@)
	@set -o pipefail; CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_KIND=$(4) CHECK_SDC=$(strip $(5)) \
	  CHECK_NETLIST=$(HANDOFF_FROM)/$(1)/$(1).v CHECK_SPEF=$(HANDOFF_FROM)/$(1)/$(1).spef \
	  CHECK_PART_LIB=$(HANDOFF_FROM)/srs_part/srs_part_$(call corner_role,$(3)).lib \
	  CHECK_PART_LEF=$(HANDOFF_FROM)/srs_part/srs_part.lef CHECK_FIGURES=$$@ BUILD_DIR=$(strip $(6)) \
	  HANDOFF_SEQ_LIBERTY=$(HANDOFF_LIBERTY) \
	  $(strip $(7)) -threads $(TOOL_THREADS) -no_splash -exit scripts/handoff_sdc_check.tcl 2>&1 \
	  | tee $(strip $(6))/$(1)_$(2)_$(3).log | grep --line-buffered '^handoff sdc check:'
endef

$(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(eval $(call slack_rule,$(level),$(mode),$(corner),project,constraints/$(level)_$(mode).sdc,$(HANDOFF_PROJECT_FIGURES),\
    openroad,$(wildcard constraints/$(level)_*.sdc) constraints/srs_derates.sdc $(HANDOFF_FROM)/srs_part/srs_part.lef)) \
  $(eval $(call slack_rule,$(level),$(mode),$(corner),handoff,\
    $(HANDOFF_SDC_DIR)/$(level)_$(mode)_$(corner).sdc,$(HANDOFF_FIGURES),sta)))))

# Stop before timing anything when the gathered top is not the one under
# check, as after make handoff without ECO=1 and a check with it
handoff-top-match:
	@cmp -s $(HANDOFF_FROM)/srs_top/srs_top.v $(CHECK_TOP_NETLIST) || \
	  { echo "handoff sdc check: FAIL, cannot run: $(HANDOFF_FROM)/srs_top/srs_top.v is not $(CHECK_TOP_NETLIST);" \
	    "gather the hand-off again with the same ECO setting"; exit 1; }

handoff-sdc-check: $(if $(filter srs_top,$(HANDOFF_CHECK_LEVELS)),handoff-top-match) \
  $(HANDOFF_CHECK_NAMES:%=$(HANDOFF_PROJECT_FIGURES)/%.tsv) $(HANDOFF_CHECK_NAMES:%=$(HANDOFF_FIGURES)/%.tsv)
	@$(PYTHON) scripts/handoff_sdc_compare.py --project $(HANDOFF_PROJECT_FIGURES) --handoff $(HANDOFF_FIGURES) \
	  --levels $(HANDOFF_CHECK_LEVELS) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CHECK_CORNERS) \
	  --table $(HANDOFF_FIGURES)/table.txt

# Partition port budgets with the worst flat slack through each port group,
# from a flat timing run of its own beside the project's checks
BUDGET_BUILD := $(HANDOFF_WORK)/flat
BUDGET_SLACKS := $(BUDGET_BUILD)/budget_slacks.tsv
BUDGET_GROUPS := $(HANDOFF_WORK)/budget_groups.txt
BUDGET_INPUTS := $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) $(top_spef) $(top_spef) \
  $(part_spef) $(part_spef) $(wildcard constraints/srs_top_*.sdc) \
  constraints/srs_derates.sdc scripts/flat_timing.tcl scripts/budget_slacks.tcl scripts/netlist_views.tcl $(BUDGET_GROUPS) \
  $(HANDOFF_TOP_SOURCE)

# Rewrite the group list only when it changes, so that a change to the
# document's text alone does not time the design again
$(BUDGET_GROUPS): handoff-force
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/budgets.py --groups > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(BUDGET_SLACKS): $(BUDGET_INPUTS)
	@$(call spef_current,$(part_spef)); $(call spef_current,$(top_spef))
	@rm -rf $(BUDGET_BUILD) && mkdir -p $(BUDGET_BUILD)
	@echo "== flat timing for the partition budgets"
	@set -o pipefail; FLAT_WIRES=extracted FLAT_TREE=1 FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  FLAT_TOP_SPEF_SS=$(top_spef) FLAT_TOP_SPEF_FF=$(top_spef) \
	  FLAT_PART_NETLIST=$(CHECK_PART_NETLIST) FLAT_PART_SPEF_SS=$(part_spef) \
	  FLAT_PART_SPEF_FF=$(part_spef) FLAT_BUDGET_SLACKS=$@ \
	  FLAT_BUDGET_GROUPS="$$(cat $(BUDGET_GROUPS))" \
	  $(call layout,scripts/flat_timing.tcl,$(BUDGET_BUILD),$(BUDGET_BUILD)/run.json) 2>&1 \
	  | $(call show_log,$(BUDGET_BUILD)/flat_timing.log)

budgets: $(BUDGET_SLACKS)
	@$(PYTHON) scripts/budgets.py --slacks $(BUDGET_SLACKS)

budgets-check: $(BUDGET_SLACKS)
	@$(PYTHON) scripts/budgets.py --slacks $(BUDGET_SLACKS) --check
