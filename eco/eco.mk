# ECO of the released top: a patched copy of the sources

# An ECO needs eco/rtl.patch (and eco/tb.patch for the bench); without one
# every ECO target says so and runs nothing
ECO_TARGETS := eco-src eco-synth eco-spares-bad eco-edits eco-edit eco-route eco-finish eco-gds eco-views eco-masks eco-picture \
  eco-except-check eco-bench eco-bench-old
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
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
ECO_MACRO_LIBERTY = $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
  $(PART_BUILD)/views/srs_part_slow.lib
export ECO_START := $(TOP_BUILD)/10_final.odb


$(ECO_TOP)/eco_edits.sha: $(TOP_BUILD)/10_final.odb $(ECO_SYNTH)/srs_top.v eco/spares.tsv scripts/eco_spares.py \
  scripts/eco_diff.py FORCE
	@mkdir -p $(ECO_TOP)
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_BUILD)/final/srs_top.v $(TOP_BUILD)/final/srs_top.def \
	  $(ECO_MACRO_LIBERTY))

# The spare wiring of eco/spares.tsv, checked against the patched RTL's
# netlist before it becomes the layout edit
ECO_SPARES_CHECK = $(PYTHON) scripts/eco_spares.py --routed $(TOP_BUILD)/final/srs_top.v \
  --synthesized $(ECO_SYNTH)/srs_top.v --def $(TOP_BUILD)/final/srs_top.def \
  --exact-scope u_spine.u_ring_node. u_spine.u_report. --liberty $(ECO_LIBERTY) --macro-liberty $(ECO_MACRO_LIBERTY)

$(ECO_TOP)/eco_edits.tcl: $(ECO_TOP)/eco_edits.sha
	@echo "== ECO edits of srs_top on its spare cells"
	@set -o pipefail; $(ECO_SPARES_CHECK) --edits eco/spares.tsv --tcl $@.new --report $(ECO_TOP)/eco_edits.json \
	  | tee $(ECO_TOP)/eco_edits.log | grep -v ' at [0-9]'; mv $@.new $@

# A wiring with one net of the wrong polarity, which the check must refuse
eco-spares-bad: $(ECO_SYNTH)/srs_top.v
	@echo "== spare wiring check on a wrong wiring (tests/eco/spares_wrong_polarity.tsv)"
	@if $(ECO_SPARES_CHECK) --edits tests/eco/spares_wrong_polarity.tsv > $(ECO_BUILD)/spares_bad.log 2>&1; then \
	  echo "FAIL, the check passed a wrong wiring"; exit 1; fi; \
	  grep -q 'FAIL, 1 endpoints differ .*ring_out\[0\]/D' $(ECO_BUILD)/spares_bad.log && \
	  echo "PASS, the check refused it: $$(grep FAIL $(ECO_BUILD)/spares_bad.log)"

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

# Parasitics of the ECO's final layout, extracted as sign-off extracts them
$(ECO_TOP)/final/srs_top.spef: $(ECO_TOP)/10_final.odb $(PART_BUILD)/views/srs_part.lef flow/common/extract.tcl
	$(call extract,$(ECO_TOP)/final/srs_top.def,$@,$(PLATFORM_LEFS) $(PART_BUILD)/views/srs_part.lef)

# The spare flops stay out of the chains, so the chains and their map stay the release's
$(ECO_TOP)/scan_chains.tsv: $(TOP_BUILD)/scan_chains.tsv $(ECO_TOP)/10_final.odb
	cp $< $@

$(ECO_TOP)/final/srs_top.gds: $(ECO_TOP)/10_final.odb $(PART_BUILD)/final/srs_part.gds flow/common/gds_merge.py
	$(call stream,$(ECO_TOP)/final/srs_top.def,$@,$(PLATFORM_LEFS) $(PART_BUILD)/views/srs_part.lef,srs_part=$(PART_BUILD)/final/srs_part.gds)

ECO_VIEWS := $(ECO_TOP)/views/srs_top.lef $(ECO_TOP)/views/srs_top_slow.lib \
  $(ECO_TOP)/views/srs_top_typical.lib $(ECO_TOP)/views/srs_top_fast.lib

$(ECO_TOP)/views/view.sdc: constraints/srs_top_func.sdc
	@mkdir -p $(dir $@)
	grep -v -e set_driving_cell -e set_case_analysis $< > $@

$(ECO_TOP)/views/inputs.sha: $(ECO_TOP)/10_final.odb $(ECO_TOP)/final/srs_top.spef $(ECO_TOP)/views/view.sdc FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(ECO_TOP)/final/srs_top.spef flow/top/views.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(ECO_TOP)/views/srs_top_%.lib: $(ECO_TOP)/views/inputs.sha
	@echo "== $* view of the ECO's srs_top"
	@VIEW_CORNER=$* $(call layout,flow/top/views.tcl,$(ECO_TOP),$(ECO_TOP)/views/$*.json,$(TOP_VIEW_LAYOUT_ALLOW)) \
	  > $(ECO_TOP)/views/$*.log 2>&1; status=$$?; sed -n $(tool_summary) $(ECO_TOP)/views/$*.log; exit $$status

$(ECO_TOP)/views/srs_top.lef: $(ECO_TOP)/views/srs_top_slow.lib ;

eco-edits: $(ECO_TOP)/eco_edits.tcl
eco-edit: $(ECO_TOP)/11_eco_edit.odb
eco-route: $(ECO_TOP)/12_eco_route.odb
eco-finish: $(ECO_TOP)/10_final.odb $(ECO_TOP)/final/srs_top.spef $(ECO_TOP)/scan_chains.tsv
eco-gds: $(ECO_TOP)/final/srs_top.gds
eco-views: $(ECO_VIEWS)

# Picture of the ECO's wired spares and rerouted nets around the report queue
# and the ring node, with every other wire left out
eco-picture: $(ECO_TOP)/final/srs_top.gds
	@echo "== picture of the ECO's wiring"
	PICTURE_DEF=$(ECO_TOP)/final/srs_top.def PICTURE_BLOCKS=$(PART_BUILD)/views/srs_part.lef \
	  PICTURE_NETS=$(ECO_TOP)/eco_rerouted.txt PICTURE_AREA="122 134 148 180" PICTURE_PNG=doc/images/srs_top_eco.png \
	  PICTURE_ONLY="spare_* u_spine.u_ring_node.ring_out* u_spine.u_report.count* u_spine.u_report.tail_held*" \
	  PICTURE_HIDE="M1 M6 M7 M8 M9 V5 V6 V7 V8" QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOOL_THREADS) -exit -no_splash flow/common/picture.tcl > $(ECO_TOP)/picture.log 2>&1

# The masks that the ECO changed, layer by layer against the released top's
# GDS, with the cells' places; V5 and every mask above it must not change
ECO_HELD_MASKS := V5 M6 V6 M7 V7 M8 V8 M9
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

eco-masks: $(ECO_TOP)/final/srs_top.gds $(TOP_BUILD)/final/srs_top.gds
	@$(KLAYOUT_PYTHON) scripts/mask_diff.py --before $(TOP_BUILD)/final/srs_top.gds --after $(ECO_TOP)/final/srs_top.gds \
	  --top srs_top --lyt $(PLATFORM)/KLayout/asap7.lyt --blocks srs_part fakeram_256x128 fakeregfile_128x64 \
	  --held $(ECO_HELD_MASKS) --table $(ECO_TOP)/masks.rst > $(ECO_TOP)/masks.log 2>&1; status=$$?; \
	  grep -v ' 0 shapes differ' $(ECO_TOP)/masks.log; exit $$status

# The new clock sinks that the ECO's sign-off configuration excepts
eco-except-check: $(ECO_TOP)/eco_edits.tcl
	@$(PYTHON) scripts/eco_except.py

endif
