# Project checks of what sign-off does not measure

SHELL := /bin/bash
PYTHON ?= python3

# Tool commands, unless the including makefile has read them, and the
# checks' own tool settings
ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif
include tools/checks.mk

.PHONY: checks flat-timing scan-shift targets idle-power grade-power clock-pins

CHECKS_BUILD := build/checks
CHECK_PART := build/srs_part
CHECK_PART_NETLIST := $(CHECK_PART)/final/srs_part.v
CHECK_PART_MAP := $(CHECK_PART)/scan_chains.tsv

# Top under check: the grade's top, signed off as srs_top_1228, or with
# ECO=1 a metal change's top, which keeps the top's file names in a folder
# of its own and is signed off as srs_top_1228_eco
CHECK_ECO := $(filter 1,$(ECO))
CHECK_TOP_LEVEL := $(if $(CHECK_ECO),srs_top_eco,srs_top)
CHECK_TOP := build/$(CHECK_TOP_LEVEL)
CHECK_PART_CONFIG := srs_part_1228
CHECK_TOP_CONFIG := $(if $(CHECK_ECO),srs_top_1228_eco,srs_top_1228)
CHECK_TOP_SIGNOFF := build/signoff/$(CHECK_TOP_CONFIG)
CHECK_TOP_DESIGN := designs/$(CHECK_TOP_LEVEL).json
CHECK_TOP_NETLIST := $(CHECK_TOP)/final/srs_top.v
CHECK_TOP_MAP := $(CHECK_TOP)/scan_chains.tsv

# Parasitics of each level: the final layout's, extracted as sign-off does,
# one file for every corner. The extraction records the SHA-256 of the DEF
# that it read, and a check refuses parasitics that are missing or whose DEF
# has changed since.
part_spef = $(CHECK_PART)/final/srs_part.spef
top_spef = $(CHECK_TOP)/final/srs_top.spef
# $(call spef_current,spef file)
spef_current = { [ -f $(1) ] && [ -f $(1).def.sha256 ] && sha256sum --status -c $(1).def.sha256; } || \
  { echo "FAIL, cannot run: $(1) is missing or was not extracted from the current final DEF"; exit 1; }

# Show a tool's progress, verdicts and figures while the whole log is kept
# $(call show_log,log file)
show_log = tee $(1) | sed -u -n $(tool_summary) -e '/^\(flat timing:\|idle power:\|PASS\|FAIL\|FIGURE\|[0-9]* passed\)/p'

# Run every check, and fail at the end if one failed
checks:
	@failed=""; \
	for check in flat-timing scan-shift targets idle-power grade-power clock-pins; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed"

# Flat timing of the routed top with each partition's netlist and wires, in
# every mode at both corners. Until the top is routed, its placed database
# gives the netlist and wires estimated from the placement. The ECO's top has
# no placed stage, so it is always timed as routed.
FLAT_BUILD := $(CHECKS_BUILD)/flat_timing
FLAT_PLACED ?= $(if $(or $(wildcard $(CHECK_TOP_NETLIST)),$(CHECK_ECO)),,1)
FLAT_PLACED_STAGE ?=

flat-timing: $(if $(FLAT_PLACED),,$(part_spef) $(top_spef))
	@rm -rf $(FLAT_BUILD) && mkdir -p $(FLAT_BUILD)
ifeq ($(FLAT_PLACED),)
	@$(call spef_current,$(part_spef)); $(call spef_current,$(top_spef)); \
	set -o pipefail; FLAT_WIRES=extracted FLAT_TREE=1 FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  FLAT_TOP_SPEF_SS=$(top_spef) FLAT_TOP_SPEF_FF=$(top_spef) \
	  FLAT_PART_NETLIST=$(CHECK_PART_NETLIST) FLAT_PART_SPEF_SS=$(part_spef) \
	  FLAT_PART_SPEF_FF=$(part_spef) \
	  $(call layout,scripts/flat_timing.tcl,$(FLAT_BUILD),$(FLAT_BUILD)/run.json) 2>&1 | $(call show_log,$(FLAT_BUILD)/flat_timing.log)
else
	@$(call spef_current,$(part_spef)); set -o pipefail; stage=$(FLAT_PLACED_STAGE); \
	for placed in 8_cts 7_detail_place; do [ -z "$$stage" ] && [ -f $(CHECK_TOP)/$$placed.odb ] && stage=$$placed; done; \
	if [ -z "$$stage" ]; then echo "flat timing: FAIL, cannot run: the top is not placed"; exit 1; fi; \
	echo "flat timing: no routed top, so the netlist and estimated wires of $$stage"; \
	FLAT_PLACED_STAGE=$$stage FLAT_PLACED_DIR=$(FLAT_BUILD)/placed \
	  $(call layout,scripts/flat_timing_placed.tcl,$(CHECK_TOP),$(FLAT_BUILD)/placed.json,$(TOP_LAYOUT_ALLOW)) \
	  > $(FLAT_BUILD)/placed.log 2>&1 || { tail -5 $(FLAT_BUILD)/placed.log; exit 1; }; \
	tree=$$([ $$stage = 8_cts ] && echo 1 || echo 0); \
	FLAT_WIRES=estimated FLAT_TREE=$$tree FLAT_TOP_NETLIST=$(FLAT_BUILD)/placed/srs_top.v \
	  FLAT_TOP_SPEF_SS=$(FLAT_BUILD)/placed/srs_top.spef FLAT_TOP_SPEF_FF=$(FLAT_BUILD)/placed/srs_top.spef \
	  FLAT_PART_NETLIST=$(CHECK_PART_NETLIST) FLAT_PART_SPEF_SS=$(part_spef) \
	  FLAT_PART_SPEF_FF=$(part_spef) \
	  $(call layout,scripts/flat_timing.tcl,$(FLAT_BUILD),$(FLAT_BUILD)/run.json,$(PLACED_TIMING_ALLOW)) 2>&1 \
	  | $(call show_log,$(FLAT_BUILD)/flat_timing.log)
endif

# Scan shift through every chain of the final netlists, from the top's ports
SCAN_BUILD := $(CHECKS_BUILD)/scan_shift

scan-shift:
	@$(PYTHON) scripts/scan_shift.py --build $(SCAN_BUILD) --top-netlist $(CHECK_TOP_NETLIST) \
	  --part-netlist $(CHECK_PART_NETLIST) --top-map $(CHECK_TOP_MAP) --part-map $(CHECK_PART_MAP) \
	  --simulator "$(call simulate,$(SCAN_BUILD)/files.f,scan_shift_tb,1)"

# Floorplan, structure and supply targets of the placed and routed levels
targets:
	@$(PYTHON) scripts/check_targets.py --part-start-def $(CHECK_PART)/4_scan_swap.def \
	  --part-def $(CHECK_PART)/final/srs_part.def --top-def $(CHECK_TOP)/final/srs_top.def \
	  --part-netlist $(CHECK_PART_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
	  --part-lef $(CHECK_PART)/views/srs_part.lef --part-map $(CHECK_PART_MAP) --top-map $(CHECK_TOP_MAP) \
	  --part-report build/signoff/$(CHECK_PART_CONFIG)/report.json --top-report $(CHECK_TOP_SIGNOFF)/report.json

# Standard-cell power of an idle window against the workload's full load.
# Until the top is routed, the routed partition alone, with its activity in
# the RTL top. The ECO's top runs its own bench from the patched copy of the
# sources (make eco-src).
POWER_BUILD := $(CHECKS_BUILD)/idle_power
POWER_MODE ?= $(if $(or $(wildcard $(CHECK_TOP_NETLIST)),$(CHECK_ECO)),top,partition)

idle-power: $(part_spef) $(if $(filter top,$(POWER_MODE)),$(top_spef))
	@$(call spef_current,$(part_spef)); $(if $(filter top,$(POWER_MODE)),$(call spef_current,$(top_spef));) \
	$(PYTHON) scripts/power_activity.py --build $(POWER_BUILD) --mode $(POWER_MODE) --threads $(TOOL_THREADS) \
	  --design $(CHECK_TOP_DESIGN) \
	  --part-netlist $(CHECK_PART_NETLIST) --part-spef $(part_spef) \
	  $(if $(filter top,$(POWER_MODE)),--top-netlist $(CHECK_TOP_NETLIST) --top-spef $(top_spef))
	@set -o pipefail; POWER_MODE=$(POWER_MODE) POWER_INPUTS=$(POWER_BUILD)/inputs POWER_WINDOWS=$(POWER_BUILD)/windows \
	  $(call layout,scripts/idle_power.tcl,$(POWER_BUILD),$(POWER_BUILD)/run.json) 2>&1 | $(call show_log,$(POWER_BUILD)/idle_power.log)

# Each level's standard-cell power and leakage at the grade's clock against
# the release's goals, from sign-off's power run of the level, whose workload
# runs clk at the locked bench's 0.904 ns; run it after both sign-offs
grade-power:
	@status=0; \
	$(PYTHON) scripts/grade_power.py --level srs_part --instances build/signoff/$(CHECK_PART_CONFIG)/power/instances.tsv \
	  --bench-period 0.904 --target-period 0.8138 --power-max 7.06 --leakage-max 0.0307 || status=1; \
	$(PYTHON) scripts/grade_power.py --level srs_top --instances $(CHECK_TOP_SIGNOFF)/power/instances.tsv \
	  --bench-period 0.904 --target-period 0.8138 --power-max 3.68 --leakage-max 0.0349 || status=1; \
	exit $$status

# Clock arrival at the four partition pins of the routed top, one corner a
# session, within CLOCK_PINS_SPREAD_PS of each other
CLOCK_PINS_BUILD := $(CHECKS_BUILD)/clock_pins
CLOCK_PINS_SPREAD_PS ?= 5

clock-pins: $(top_spef)
	@rm -rf $(CLOCK_PINS_BUILD) && mkdir -p $(CLOCK_PINS_BUILD)
	@$(call spef_current,$(top_spef)); set -o pipefail; status=0; for corner in SS FF; do \
	  PINS_CORNER=$$corner PINS_SPREAD_PS=$(CLOCK_PINS_SPREAD_PS) PINS_DB=$(CHECK_TOP)/10_final.odb \
	  PINS_SPEF=$(top_spef) \
	  $(call layout,scripts/clock_pins.tcl,$(CLOCK_PINS_BUILD),$(CLOCK_PINS_BUILD)/$$corner.json,$(TOP_LAYOUT_ALLOW)) 2>&1 \
	  | tee $(CLOCK_PINS_BUILD)/$$corner.log | sed -u -n -e '/^\(clock pins:\|PASS\|FAIL\)/p' || status=1; \
	done; exit $$status
