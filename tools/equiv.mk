# Equivalence checks

# Read the flow's folders and stage rules, unless the including makefile has
ifeq ($(filter flow/flow.mk,$(MAKEFILE_LIST)),)
include flow/flow.mk
endif

.PHONY: part-equiv top-equiv

# Prove the partition at the last layout stage that CI runs, and give each
# job a wall budget in seconds
PART_EQUIV_STAGE ?= 7_detail_place
EQUIV_WALL_S ?= 600

# Slow corner as synthesis reads it, macros last
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
  $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# Fill in a job template
# $(call equiv_job,template,job file[,further libraries])
equiv_job = libs=$$(printf "'%s', " $(EQUIV_LIBS) $(3)); \
  sed -e "s|@LIBERTY@|$${libs%, }|" -e 's|@STAGE@|$(PART_EQUIV_STAGE)|' \
  -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' $(1) > $(2)

# Write the reference of a design from its RTL
# $(call equiv_reference,top,build folder,further options)
define equiv_reference
	@echo "== reference of $(1)"
	@mkdir -p $(2)/equiv
	@$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(3) --findings $(2)/equiv/ref.findings \
	  -o $(2)/equiv/ref.v -f $(2)/synth/sources.f > $(2)/equiv/ref.log 2>&1; status=$$?; \
	  sed -n $(tool_summary) $(2)/equiv/ref.log; exit $$status
endef

# Run a job in the real folder. The checker refuses an input whose path
# passes through a link, and build is one. Pass on exit 0 with a verdict of
# equivalence alone, so exit 2 (no answer) fails too.
# $(call equiv_run,top,build folder)
define equiv_run
	@echo "== equivalence of $(1), at most $(EQUIV_WALL_S) s"
	@cd -P $(2) && rm -f equiv/report.json equiv/eqcheck.log && start=$$(date +%s) && \
	  $(call prove,equiv/job.yaml) > equiv/eqcheck.out 2>&1; status=$$?; \
	  cat equiv/eqcheck.out; \
	  if [ $$status -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT (exit 0)' equiv/eqcheck.out; then \
	    echo "== equivalence of $(1): exit 0 without a verdict of equivalence"; status=1; \
	  fi; \
	  echo "== equivalence of $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status
endef

# Partition
PART_EQUIV := $(PART_BUILD)/equiv
PART_EQUIV_NETLIST := $(PART_EQUIV)/$(PART_EQUIV_STAGE).v
PART_EQUIV_NO_SCAN := $(PART_EQUIV)/$(PART_EQUIV_STAGE)_no_scan_out.v

$(PART_EQUIV_NETLIST) $(PART_EQUIV_NO_SCAN) &: $(PART_BUILD)/$(PART_EQUIV_STAGE).odb tools/equiv_netlist.tcl
	@echo "== netlist of srs_part at $(PART_EQUIV_STAGE)"
	@mkdir -p $(PART_EQUIV)
	@EQUIV_DB=$< EQUIV_NETLIST=$(PART_EQUIV_NETLIST) EQUIV_NETLIST_NO_SCAN=$(PART_EQUIV_NO_SCAN) \
	  $(LAYOUT_TOOL) -threads $(TOOL_THREADS) --no-guess -exit tools/equiv_netlist.tcl > $(PART_EQUIV)/netlist.log 2>&1; \
	  status=$$?; sed -n $(tool_summary) -e '/^equivalence netlist:/p' $(PART_EQUIV)/netlist.log; exit $$status

$(PART_EQUIV)/ref.v: $(PART_BUILD)/synth/srs_part.v tools/equiv.mk
	$(call equiv_reference,srs_part,$(PART_BUILD),--remove-port scan_out)

part-equiv: $(PART_EQUIV)/ref.v $(PART_EQUIV_NO_SCAN)
	@$(call equiv_job,tools/equiv_part.yaml,$(PART_EQUIV)/job.yaml)
	$(call equiv_run,srs_part,$(PART_BUILD))

# Top, with the partitions as boxes. Their pins come from the slow view
# that the top's synthesis reads, the placed one where the flow makes it.
TOP_EQUIV := $(TOP_BUILD)/equiv
PART_SLOW_VIEW := $(or $(PART_PLACED_VIEW),$(PART_BUILD)/views/srs_part_slow.lib)

$(TOP_EQUIV)/ref.v: $(TOP_BUILD)/synth/srs_top.v tools/equiv.mk
	$(call equiv_reference,srs_top,$(TOP_BUILD),--blackbox srs_part)

top-equiv: $(TOP_EQUIV)/ref.v $(PART_SLOW_VIEW)
	@$(call equiv_job,tools/equiv_top.yaml,$(TOP_EQUIV)/job.yaml,$(realpath $(PART_SLOW_VIEW)))
	$(call equiv_run,srs_top,$(TOP_BUILD))
