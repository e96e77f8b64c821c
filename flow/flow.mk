# Layout flow of the partition and the top

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE part-synth part-floorplan part-pdn part-scan-swap part-global-place \
  part-scan-stitch part-place part-cts part-route part-check part-picture part-views top-synth top-floorplan \
  top-pdn top-scan-swap top-global-place top-scan-stitch top-place top-check top-picture
FORCE:

# Rewrite a stamp only when the content of its files changes, so that a stage
# is redone for new content and never for a new date alone
# $(call content_stamp,stamp,files)
content_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
  { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

# Run one layout stage, show its summary and keep its log
# $(call layout_stage,name,script,build folder[,codes let pass])
define layout_stage
	@echo "== $(1) of $(notdir $(3))"
	@$(call layout,$(2),$(3),$(3)/$(1).json,$(4)) > $(3)/$(1).log 2>&1; status=$$?; \
	  sed -n $(tool_summary) -e '/^$(1):/p' -e '/^\(scan swap\|scan stitch\|macros\):/p' $(3)/$(1).log; exit $$status
endef

FLOW_COMMON := flow/common/platform.tcl flow/common/modes.tcl flow/common/check_macros.tcl flow/common/macro_tracks.tcl flow/common/report_modes.tcl tools/tools.mk tools/layout_checks.tcl
PART_SETTINGS := flow/part/settings.tcl $(FLOW_COMMON)
PART_SDC := constraints/srs_part_func.sdc constraints/srs_part_mbist.sdc constraints/srs_part_shift.sdc \
  constraints/srs_part_ports.sdc constraints/srs_derates.sdc

# Partition
PART_BUILD := build/srs_part
PART_DESIGN := designs/srs_part.json

$(PART_BUILD)/synth/sources.f: $(PART_DESIGN) flow/common/sources.tcl
	@mkdir -p $(dir $@)
	tclsh flow/common/sources.tcl $< > $@

$(PART_BUILD)/synth/inputs.sha: $(PART_BUILD)/synth/sources.f FORCE
	@$(call content_stamp,$@,$< $(shell cat $<) tools/synth.tcl tools/tools.mk $(PART_SDC))

$(PART_BUILD)/synth/srs_part.v: $(PART_BUILD)/synth/inputs.sha
	@echo "== synthesis of srs_part"
	@$(call synthesize,srs_part,$(PART_BUILD)/synth/sources.f,constraints/srs_part_func.sdc,$(PART_BUILD)/synth) \
	  > $(PART_BUILD)/synth/synth.log 2>&1; status=$$?; \
	  sed -n $(tool_summary) $(PART_BUILD)/synth/synth.log; exit $$status

$(PART_BUILD)/2_floorplan.sha: $(PART_BUILD)/synth/srs_part.v FORCE
	@$(call content_stamp,$@,$< flow/part/floorplan.tcl flow/common/scan_cells.tcl $(PART_SETTINGS) $(PART_SDC))

$(PART_BUILD)/2_floorplan.odb: $(PART_BUILD)/2_floorplan.sha
	$(call layout_stage,floorplan,flow/part/floorplan.tcl,$(PART_BUILD))

$(PART_BUILD)/3_pdn.sha: $(PART_BUILD)/2_floorplan.odb FORCE
	@$(call content_stamp,$@,$< flow/part/pdn.tcl $(PART_SETTINGS))

$(PART_BUILD)/3_pdn.odb: $(PART_BUILD)/3_pdn.sha
	$(call layout_stage,pdn,flow/part/pdn.tcl,$(PART_BUILD))

$(PART_BUILD)/4_scan_swap.sha: $(PART_BUILD)/3_pdn.odb FORCE
	@$(call content_stamp,$@,$< flow/part/scan_swap.tcl flow/common/scan_swap.tcl flow/common/scan_cells.tcl $(PART_SETTINGS))

$(PART_BUILD)/4_scan_swap.odb: $(PART_BUILD)/4_scan_swap.sha
	$(call layout_stage,scan_swap,flow/part/scan_swap.tcl,$(PART_BUILD))

$(PART_BUILD)/5_global_place.sha: $(PART_BUILD)/4_scan_swap.odb FORCE
	@$(call content_stamp,$@,$< flow/part/global_place.tcl flow/common/modes.tcl $(PART_SETTINGS) $(PART_SDC))

$(PART_BUILD)/5_global_place.odb: $(PART_BUILD)/5_global_place.sha
	$(call layout_stage,global_place,flow/part/global_place.tcl,$(PART_BUILD))

$(PART_BUILD)/6_scan_stitch.sha: $(PART_BUILD)/5_global_place.odb FORCE
	@$(call content_stamp,$@,$< flow/part/scan_stitch.tcl flow/common/scan_stitch.tcl $(PART_SETTINGS))

$(PART_BUILD)/6_scan_stitch.odb: $(PART_BUILD)/6_scan_stitch.sha
	$(call layout_stage,scan_stitch,flow/part/scan_stitch.tcl,$(PART_BUILD))

$(PART_BUILD)/7_detail_place.sha: $(PART_BUILD)/6_scan_stitch.odb FORCE
	@$(call content_stamp,$@,$< flow/part/detail_place.tcl flow/common/modes.tcl $(PART_SETTINGS) $(PART_SDC))

$(PART_BUILD)/7_detail_place.odb: $(PART_BUILD)/7_detail_place.sha
	$(call layout_stage,detail_place,flow/part/detail_place.tcl,$(PART_BUILD))

$(PART_BUILD)/8_cts.sha: $(PART_BUILD)/7_detail_place.odb FORCE
	@$(call content_stamp,$@,$< flow/part/cts.tcl flow/common/modes.tcl $(PART_SETTINGS) $(PART_SDC))

$(PART_BUILD)/8_cts.odb: $(PART_BUILD)/8_cts.sha
	$(call layout_stage,cts,flow/part/cts.tcl,$(PART_BUILD))

$(PART_BUILD)/9_route.sha: $(PART_BUILD)/8_cts.odb FORCE
	@$(call content_stamp,$@,$< flow/part/route.tcl flow/common/modes.tcl $(PART_SETTINGS) $(PART_SDC))

$(PART_BUILD)/9_route.odb: $(PART_BUILD)/9_route.sha
	$(call layout_stage,route,flow/part/route.tcl,$(PART_BUILD),$(ROUTE_LAYOUT_ALLOW))

part-synth: $(PART_BUILD)/synth/srs_part.v
part-floorplan: $(PART_BUILD)/2_floorplan.odb
part-pdn: $(PART_BUILD)/3_pdn.odb
part-scan-swap: $(PART_BUILD)/4_scan_swap.odb
part-global-place: $(PART_BUILD)/5_global_place.odb
part-scan-stitch: $(PART_BUILD)/6_scan_stitch.odb
part-place: $(PART_BUILD)/7_detail_place.odb
part-cts: $(PART_BUILD)/8_cts.odb
part-route: $(PART_BUILD)/9_route.odb

# Abstract and timing views of the placed partition for the top, each
# corner in a session of its own
PART_VIEWS := $(PART_BUILD)/views/srs_part.lef $(PART_BUILD)/views/srs_part_slow.lib \
  $(PART_BUILD)/views/srs_part_typical.lib $(PART_BUILD)/views/srs_part_fast.lib

$(PART_BUILD)/views/view.sdc: constraints/srs_part_func.sdc
	@mkdir -p $(dir $@)
	grep -v -e set_driving_cell -e set_case_analysis $< > $@

$(PART_BUILD)/views/inputs.sha: $(PART_BUILD)/7_detail_place.odb $(PART_BUILD)/views/view.sdc FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/part/views.tcl $(PART_SETTINGS) $(PART_SDC))

$(PART_BUILD)/views/srs_part_%.lib: $(PART_BUILD)/views/inputs.sha
	@echo "== $* view of srs_part"
	@VIEW_CORNER=$* $(call layout,flow/part/views.tcl,$(PART_BUILD),$(PART_BUILD)/views/$*.json) \
	  > $(PART_BUILD)/views/$*.log 2>&1; status=$$?; sed -n $(tool_summary) $(PART_BUILD)/views/$*.log; exit $$status

$(PART_BUILD)/views/srs_part.lef: $(PART_BUILD)/views/srs_part_slow.lib

part-views: $(PART_VIEWS)

# Hold the placed partition to its floorplan and scan plan
part-check: $(PART_BUILD)/7_detail_place.odb
	@echo "== floorplan check of srs_part"
	tclsh scripts/check_floorplan.tcl flow/part/settings.tcl signoff/srs_part.limits.toml \
	  $(PART_BUILD)/4_scan_swap.def $(PART_BUILD)/7_detail_place.def $(PART_BUILD)/scan_chains.tsv

# Picture of the placed partition for the documents
part-picture: $(PART_BUILD)/7_detail_place.odb
	@echo "== picture of srs_part"
	PICTURE_DEF=$(PART_BUILD)/7_detail_place.def PICTURE_PNG=doc/images/srs_part_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/common/picture.tcl > $(PART_BUILD)/picture.log 2>&1

# Top
TOP_BUILD := build/srs_top
TOP_DESIGN := designs/srs_top.json
TOP_SETTINGS := flow/top/settings.tcl flow/top/partition_views.tcl $(FLOW_COMMON) $(PART_VIEWS)
TOP_SDC := constraints/srs_top_func.sdc constraints/srs_top_mbist.sdc constraints/srs_top_shift.sdc \
  constraints/srs_top_ports.sdc \
  constraints/srs_top_crossings.sdc constraints/srs_derates.sdc

$(TOP_BUILD)/synth/sources.f: $(TOP_DESIGN) flow/common/sources.tcl
	@mkdir -p $(dir $@)
	tclsh flow/common/sources.tcl $< > $@

$(TOP_BUILD)/synth/inputs.sha: $(TOP_BUILD)/synth/sources.f $(PART_BUILD)/views/srs_part_slow.lib FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(shell cat $<) tools/synth.tcl tools/tools.mk $(TOP_SDC))

$(TOP_BUILD)/synth/srs_top.v: $(TOP_BUILD)/synth/inputs.sha
	@echo "== synthesis of srs_top"
	@$(call synthesize,srs_top,$(TOP_BUILD)/synth/sources.f,constraints/srs_top_func.sdc,$(TOP_BUILD)/synth,\
	  srs_part $(PART_BUILD)/views/srs_part_slow.lib) > $(TOP_BUILD)/synth/synth.log 2>&1; status=$$?; \
	  sed -n $(tool_summary) $(TOP_BUILD)/synth/synth.log; exit $$status

$(TOP_BUILD)/2_floorplan.sha: $(TOP_BUILD)/synth/srs_top.v FORCE
	@$(call content_stamp,$@,$< flow/top/floorplan.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.sha
	$(call layout_stage,floorplan,flow/top/floorplan.tcl,$(TOP_BUILD),$(TOP_LAYOUT_ALLOW))

$(TOP_BUILD)/3_pdn.sha: $(TOP_BUILD)/2_floorplan.odb FORCE
	@$(call content_stamp,$@,$< flow/top/pdn.tcl $(TOP_SETTINGS))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.sha
	$(call layout_stage,pdn,flow/top/pdn.tcl,$(TOP_BUILD),$(TOP_LAYOUT_ALLOW))

$(TOP_BUILD)/4_scan_swap.sha: $(TOP_BUILD)/3_pdn.odb FORCE
	@$(call content_stamp,$@,$< flow/top/scan_swap.tcl flow/common/scan_swap.tcl flow/common/scan_cells.tcl $(TOP_SETTINGS))

$(TOP_BUILD)/4_scan_swap.odb: $(TOP_BUILD)/4_scan_swap.sha
	$(call layout_stage,scan_swap,flow/top/scan_swap.tcl,$(TOP_BUILD),$(TOP_LAYOUT_ALLOW))

$(TOP_BUILD)/5_global_place.sha: $(TOP_BUILD)/4_scan_swap.odb FORCE
	@$(call content_stamp,$@,$< flow/top/global_place.tcl flow/common/modes.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(TOP_BUILD)/5_global_place.odb: $(TOP_BUILD)/5_global_place.sha
	$(call layout_stage,global_place,flow/top/global_place.tcl,$(TOP_BUILD),$(TOP_LAYOUT_ALLOW))

$(TOP_BUILD)/6_scan_stitch.sha: $(TOP_BUILD)/5_global_place.odb FORCE
	@$(call content_stamp,$@,$< flow/top/scan_stitch.tcl flow/common/scan_stitch.tcl $(TOP_SETTINGS))

$(TOP_BUILD)/6_scan_stitch.odb: $(TOP_BUILD)/6_scan_stitch.sha
	$(call layout_stage,scan_stitch,flow/top/scan_stitch.tcl,$(TOP_BUILD),$(TOP_LAYOUT_ALLOW))

$(TOP_BUILD)/7_detail_place.sha: $(TOP_BUILD)/6_scan_stitch.odb FORCE
	@$(call content_stamp,$@,$< flow/top/detail_place.tcl flow/common/modes.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(TOP_BUILD)/7_detail_place.odb: $(TOP_BUILD)/7_detail_place.sha
	$(call layout_stage,detail_place,flow/top/detail_place.tcl,$(TOP_BUILD),$(TOP_LAYOUT_ALLOW))

top-synth: $(TOP_BUILD)/synth/srs_top.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan-swap: $(TOP_BUILD)/4_scan_swap.odb
top-global-place: $(TOP_BUILD)/5_global_place.odb
top-scan-stitch: $(TOP_BUILD)/6_scan_stitch.odb
top-place: $(TOP_BUILD)/7_detail_place.odb

top-check: $(TOP_BUILD)/7_detail_place.odb
	@echo "== floorplan check of srs_top"
	tclsh scripts/check_floorplan.tcl flow/top/settings.tcl signoff/srs_top.limits.toml \
	  $(TOP_BUILD)/4_scan_swap.def $(TOP_BUILD)/7_detail_place.def $(TOP_BUILD)/scan_chains.tsv

top-picture: $(TOP_BUILD)/7_detail_place.odb
	@echo "== picture of srs_top"
	PICTURE_BLOCKS=$(PART_BUILD)/views/srs_part.lef PICTURE_DEF=$(TOP_BUILD)/7_detail_place.def \
	  PICTURE_PNG=$(TOP_BUILD)/srs_top_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/common/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
