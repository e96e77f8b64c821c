# ECO of the released top: a patched copy of the sources

# An ECO needs eco/rtl.patch (and eco/tb.patch for the bench); without one
# every ECO target says so and runs nothing
ECO_TARGETS := eco-src eco-synth eco-edits eco-edit eco-route eco-finish eco-gds eco-views eco-except-check eco-bench
.PHONY: $(ECO_TARGETS)

ifeq ($(wildcard eco/rtl.patch),)

$(ECO_TARGETS):
	@echo "eco: eco/ holds no patch (eco/rtl.patch), so there is no ECO to run"

else

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)


# Copy the release's RTL and bench and apply the ECO's patches to the copy
$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(ECO_SRC)
	@$(call content_stamp,$@,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*/*.sv)))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	@echo "== patched copy of the sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

eco-src: $(ECO_SRC)/applied

# Synthesize the patched top exactly as the release's top, against the same
# placed view of the partition
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_DESIGN := designs/srs_top_eco.json

$(ECO_SYNTH)/sources.f: $(ECO_DESIGN) flow/common/sources.tcl
	@mkdir -p $(dir $@)
	tclsh flow/common/sources.tcl $< > $@

$(ECO_SYNTH)/inputs.sha: $(ECO_SYNTH)/sources.f $(ECO_SRC)/applied $(PART_PLACED_VIEW) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE $(ECO_SRC)/applied,$^) $(shell cat $<) tools/synth.tcl tools/tools.mk $(TOP_SDC))

$(ECO_SYNTH)/srs_top.v: $(ECO_SYNTH)/inputs.sha
	@echo "== synthesis of the patched srs_top"
	@$(call synthesize,srs_top,$(ECO_SYNTH)/sources.f,constraints/srs_top_func.sdc,$(ECO_SYNTH),\
	  srs_part $(PART_PLACED_VIEW)) > $(ECO_SYNTH)/synth.log 2>&1; status=$$?; \
	  sed -n $(tool_summary) $(ECO_SYNTH)/synth.log; exit $$status

eco-synth: $(ECO_SYNTH)/srs_top.v

# The ECO on the release's routed top: the edits that the patched netlist
# asks of the routed one, then edit and place, route and finish as stages
ECO_TOP := build/srs_top_eco
ECO_LIBERTY = $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
ECO_MACRO_LIBERTY = $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
  $(PART_BUILD)/views/srs_part_slow.lib
export ECO_START := $(TOP_BUILD)/10_final.odb


$(ECO_TOP)/eco_edits.sha: $(TOP_BUILD)/10_final.odb $(ECO_SYNTH)/srs_top.v scripts/eco_diff.py FORCE
	@mkdir -p $(ECO_TOP)
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_BUILD)/final/srs_top.v $(TOP_BUILD)/final/srs_top.def \
	  $(ECO_MACRO_LIBERTY))

$(ECO_TOP)/eco_edits.tcl: $(ECO_TOP)/eco_edits.sha
	@echo "== ECO edits of srs_top"
	@set -o pipefail; $(PYTHON) scripts/eco_diff.py --routed $(TOP_BUILD)/final/srs_top.v \
	  --synthesized $(ECO_SYNTH)/srs_top.v --def $(TOP_BUILD)/final/srs_top.def --exact-scope u_spine.u_regs. \
	  --liberty $(ECO_LIBERTY) --macro-liberty $(ECO_MACRO_LIBERTY) --tcl $@.new --report $(ECO_TOP)/eco_edits.json \
	  | tee $(ECO_TOP)/eco_edits.log | grep -v '^eco:   '; mv $@.new $@

$(ECO_TOP)/11_eco_edit.sha: $(ECO_TOP)/eco_edits.tcl FORCE
	@$(call content_stamp,$@,$< $(ECO_START) flow/top/eco_edit.tcl flow/common/modes.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(ECO_TOP)/11_eco_edit.odb: $(ECO_TOP)/11_eco_edit.sha
	$(call layout_stage,eco_edit,flow/top/eco_edit.tcl,$(ECO_TOP),$(TOP_LAYOUT_ALLOW))

$(ECO_TOP)/12_eco_route.sha: $(ECO_TOP)/11_eco_edit.odb FORCE
	@$(call content_stamp,$@,$< flow/top/eco_route.tcl flow/common/modes.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(ECO_TOP)/12_eco_route.odb: $(ECO_TOP)/12_eco_route.sha
	$(call layout_stage,eco_route,flow/top/eco_route.tcl,$(ECO_TOP),$(TOP_LAYOUT_ALLOW) $(ROUTE_LAYOUT_ALLOW))

$(ECO_TOP)/10_final.sha: $(ECO_TOP)/12_eco_route.odb FORCE
	@$(call content_stamp,$@,$< flow/top/eco_finish.tcl flow/common/modes.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(ECO_TOP)/10_final.odb: $(ECO_TOP)/10_final.sha
	$(call layout_stage,eco_finish,flow/top/eco_finish.tcl,$(ECO_TOP),$(TOP_LAYOUT_ALLOW) $(FINISH_LAYOUT_ALLOW))

# No register is added, so the chains and their map stay the release's
$(ECO_TOP)/scan_chains.tsv: $(TOP_BUILD)/scan_chains.tsv $(ECO_TOP)/10_final.odb
	cp $< $@

$(ECO_TOP)/final/srs_top.gds: $(ECO_TOP)/10_final.odb $(PART_BUILD)/final/srs_part.gds flow/common/gds_merge.py
	$(call stream,$(ECO_TOP)/final/srs_top.def,$@,$(PLATFORM_LEFS) $(PART_BUILD)/views/srs_part.lef,srs_part=$(PART_BUILD)/final/srs_part.gds)

ECO_VIEWS := $(ECO_TOP)/views/srs_top.lef $(ECO_TOP)/views/srs_top_slow.lib \
  $(ECO_TOP)/views/srs_top_typical.lib $(ECO_TOP)/views/srs_top_fast.lib

$(ECO_TOP)/views/view.sdc: constraints/srs_top_func.sdc
	@mkdir -p $(dir $@)
	grep -v -e set_driving_cell -e set_case_analysis $< > $@

$(ECO_TOP)/views/inputs.sha: $(ECO_TOP)/10_final.odb $(ECO_TOP)/views/view.sdc FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(ECO_TOP)/final/srs_top.spef flow/top/views.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(ECO_TOP)/views/srs_top_%.lib: $(ECO_TOP)/views/inputs.sha
	@echo "== $* view of the ECO's srs_top"
	@VIEW_CORNER=$* $(call layout,flow/top/views.tcl,$(ECO_TOP),$(ECO_TOP)/views/$*.json,$(TOP_VIEW_LAYOUT_ALLOW)) \
	  > $(ECO_TOP)/views/$*.log 2>&1; status=$$?; sed -n $(tool_summary) $(ECO_TOP)/views/$*.log; exit $$status

$(ECO_TOP)/views/srs_top.lef: $(ECO_TOP)/views/srs_top_slow.lib ;

eco-edits: $(ECO_TOP)/eco_edits.tcl
eco-edit: $(ECO_TOP)/11_eco_edit.odb
eco-route: $(ECO_TOP)/12_eco_route.odb
eco-finish: $(ECO_TOP)/10_final.odb $(ECO_TOP)/scan_chains.tsv
eco-gds: $(ECO_TOP)/final/srs_top.gds
eco-views: $(ECO_VIEWS)

# The removed gates that the ECO's sign-off configuration excepts
eco-except-check: $(ECO_TOP)/eco_edits.tcl
	@$(PYTHON) scripts/eco_except.py --check

endif
