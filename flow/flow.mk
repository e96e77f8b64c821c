# Layout flow of the partition and the top

include tools/tools.mk

# Kit views for streaming; the macros have no layout in the kit
PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
PLATFORM_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
EMPTY_MACROS := ^fake(ram_256x128|regfile_128x64)$$

.DELETE_ON_ERROR:
.PHONY: FORCE part-synth part-floorplan part-pdn part-scan-swap part-global-place part-finish part-gds \
  part-scan-stitch part-place part-cts part-route part-recover part-check part-picture part-spares-picture part-reads-picture part-views top-synth top-floorplan \
  top-pdn top-scan-swap top-global-place top-scan-stitch top-place top-cts top-route top-recover top-finish top-gds \
  top-check top-picture top-views handoff signoff
FORCE:

# Rewrite a stamp only when the content of its files changes, so that a stage
# is redone for new content and never for a new date alone
# $(call content_stamp,stamp,files)
content_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
  { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

# Stream a DEF into GDS with the cells' layouts, keeping them as instances
# $(call stream,def,gds,lef files[,block=gds ...])
define stream
	@echo "== GDS of $(basename $(notdir $(2)))"
	@klayout -zz -r flow/common/gds_merge.py -rd def_file=$(1) -rd gds_file=$(2) -rd lefs="$(3)" \
	  -rd cell_gds="$(PLATFORM_GDS)" -rd empty_cells='$(EMPTY_MACROS)' -rd block_gds="$(4)" \
	  > $(2).log 2>&1; status=$$?; grep '^gds merge' $(2).log; exit $$status
endef

# Extract a final DEF as sign-off does, with the open timer's extractor
# $(call extract,def,spef,lef files)
define extract
	@echo "== parasitics of $(basename $(notdir $(2)))"
	@EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) EXTRACT_LEFS="$(3)" EXTRACT_RULES=$(PLATFORM)/rcx_patterns.rules \
	  openroad -threads $(TOOL_THREADS) -exit -no_splash flow/common/extract.tcl > $(2).log 2>&1; status=$$?; \
	  grep '^extract:' $(2).log; [ $$status -eq 0 ] && grep -q '^extract:' $(2).log
endef

# Run one layout stage, show its summary and keep its log
# $(call layout_stage,name,script,build folder[,codes let pass])
define layout_stage
	@echo "== $(1) of $(notdir $(3))"
	@$(call layout,$(2),$(3),$(3)/$(1).json,$(4)) > $(3)/$(1).log 2>&1; status=$$?; \
	  sed -n $(tool_summary) -e '/^$(1):/p' -e '/^\(scan swap\|scan stitch\|macros\):/p' $(3)/$(1).log; exit $$status
endef

# Sign-off configurations of the grade that the flow builds: 1,228.8 MHz
PART_CONFIG := srs_part_1228
TOP_CONFIG := srs_top_1228

FLOW_COMMON := flow/common/platform.tcl flow/common/modes.tcl flow/common/check_macros.tcl flow/common/macro_tracks.tcl flow/common/report_modes.tcl tools/tools.mk tools/layout_checks.tcl tools/repair_hooks.tcl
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
	@$(call content_stamp,$@,$< $(shell cat $<) tools/synth.tcl tools/tools.mk constraints/srs_part_synth.sdc $(PART_SDC))

$(PART_BUILD)/synth/srs_part.v: $(PART_BUILD)/synth/inputs.sha
	@echo "== synthesis of srs_part"
	@$(call synthesize,srs_part,$(PART_BUILD)/synth/sources.f,constraints/srs_part_synth.sdc,$(PART_BUILD)/synth) \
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
	@$(call content_stamp,$@,$< flow/part/global_place.tcl flow/common/read_regions.tcl flow/common/spares.tcl flow/common/modes.tcl $(PART_SETTINGS) $(PART_SDC))

$(PART_BUILD)/5_global_place.odb: $(PART_BUILD)/5_global_place.sha
	$(call layout_stage,global_place,flow/part/global_place.tcl,$(PART_BUILD))

$(PART_BUILD)/6_scan_stitch.sha: $(PART_BUILD)/5_global_place.odb FORCE
	@$(call content_stamp,$@,$< flow/part/scan_stitch.tcl flow/common/scan_stitch.tcl $(PART_SETTINGS))

$(PART_BUILD)/6_scan_stitch.odb: $(PART_BUILD)/6_scan_stitch.sha
	$(call layout_stage,scan_stitch,flow/part/scan_stitch.tcl,$(PART_BUILD))

$(PART_BUILD)/7_detail_place.sha: $(PART_BUILD)/6_scan_stitch.odb FORCE
	@$(call content_stamp,$@,$< flow/part/detail_place.tcl flow/common/macro_ties.tcl flow/common/hold_test_trees.tcl flow/common/modes.tcl $(PART_SETTINGS) $(PART_SDC))

$(PART_BUILD)/7_detail_place.odb: $(PART_BUILD)/7_detail_place.sha
	$(call layout_stage,detail_place,flow/part/detail_place.tcl,$(PART_BUILD))

$(PART_BUILD)/8_cts.sha: $(PART_BUILD)/7_detail_place.odb FORCE
	@$(call content_stamp,$@,$< flow/part/cts.tcl flow/common/modes.tcl flow/common/hold_test_trees.tcl \
	  flow/common/repair_test_trees.tcl $(PART_SETTINGS) $(PART_SDC))

$(PART_BUILD)/8_cts.odb: $(PART_BUILD)/8_cts.sha
	$(call layout_stage,cts,flow/part/cts.tcl,$(PART_BUILD))

$(PART_BUILD)/9_route.sha: $(PART_BUILD)/8_cts.odb FORCE
	@$(call content_stamp,$@,$< flow/part/route.tcl flow/common/macro_pin_access.tcl flow/common/modes.tcl $(PART_SETTINGS) $(PART_SDC))

$(PART_BUILD)/9_route.odb: $(PART_BUILD)/9_route.sha
	$(call layout_stage,route,flow/part/route.tcl,$(PART_BUILD),$(ROUTE_LAYOUT_ALLOW))

$(PART_BUILD)/9_recover.sha: $(PART_BUILD)/9_route.odb FORCE
	@$(call content_stamp,$@,$< flow/part/recover.tcl flow/common/recover_power.tcl flow/common/modes.tcl $(PART_SETTINGS) $(PART_SDC))

$(PART_BUILD)/9_recover.odb: $(PART_BUILD)/9_recover.sha
	$(call layout_stage,recover,flow/part/recover.tcl,$(PART_BUILD),$(ROUTE_LAYOUT_ALLOW) $(RECOVER_LAYOUT_ALLOW))

$(PART_BUILD)/10_final.sha: $(PART_BUILD)/9_recover.odb FORCE
	@$(call content_stamp,$@,$< flow/part/finish.tcl flow/common/modes.tcl $(PART_SETTINGS) $(PART_SDC))

$(PART_BUILD)/10_final.odb: $(PART_BUILD)/10_final.sha
	$(call layout_stage,finish,flow/part/finish.tcl,$(PART_BUILD),$(FINISH_LAYOUT_ALLOW))

# Stream the final layout with the kit's cells; the macros have no layout
$(PART_BUILD)/final/srs_part.gds: $(PART_BUILD)/10_final.odb flow/common/gds_merge.py
	$(call stream,$(PART_BUILD)/final/srs_part.def,$@,$(PLATFORM_LEFS))

# Parasitics of the final layout for the views, the hand-off and the checks
$(PART_BUILD)/final/srs_part.spef: $(PART_BUILD)/10_final.odb flow/common/extract.tcl
	$(call extract,$(PART_BUILD)/final/srs_part.def,$@,$(PLATFORM_LEFS))

part-synth: $(PART_BUILD)/synth/srs_part.v
part-floorplan: $(PART_BUILD)/2_floorplan.odb
part-pdn: $(PART_BUILD)/3_pdn.odb
part-scan-swap: $(PART_BUILD)/4_scan_swap.odb
part-global-place: $(PART_BUILD)/5_global_place.odb
part-scan-stitch: $(PART_BUILD)/6_scan_stitch.odb
part-place: $(PART_BUILD)/7_detail_place.odb
part-cts: $(PART_BUILD)/8_cts.odb
part-route: $(PART_BUILD)/9_route.odb
part-recover: $(PART_BUILD)/9_recover.odb
part-finish: $(PART_BUILD)/10_final.odb
part-gds: $(PART_BUILD)/final/srs_part.gds part-views

# Abstract and timing views of the final partition for the top, each corner
# in a session of its own, and a slow view of the placed partition, which
# lets the top's synthesis start before the partition is routed
PART_VIEWS := $(PART_BUILD)/views/srs_part.lef $(PART_BUILD)/views/srs_part_slow.lib \
  $(PART_BUILD)/views/srs_part_typical.lib $(PART_BUILD)/views/srs_part_fast.lib
PART_PLACED_VIEW := $(PART_BUILD)/placed_views/srs_part_slow.lib

$(PART_BUILD)/views/view.sdc $(PART_BUILD)/placed_views/view.sdc: constraints/srs_part_func.sdc
	@mkdir -p $(dir $@)
	grep -v -e set_driving_cell -e set_case_analysis $< > $@

$(PART_BUILD)/views/inputs.sha: $(PART_BUILD)/10_final.odb $(PART_BUILD)/final/srs_part.spef $(PART_BUILD)/views/view.sdc FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/part/views.tcl $(PART_SETTINGS) $(PART_SDC))

$(PART_BUILD)/placed_views/inputs.sha: $(PART_BUILD)/7_detail_place.odb $(PART_BUILD)/placed_views/view.sdc FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/part/views.tcl $(PART_SETTINGS) $(PART_SDC))

# $(call part_view,folder,corner)
define part_view
	@echo "== $(2) view of srs_part ($(1))"
	@VIEW_CORNER=$(2) VIEW_FOLDER=$(1) $(call layout,flow/part/views.tcl,$(PART_BUILD),$(PART_BUILD)/$(1)/$(2).json) \
	  > $(PART_BUILD)/$(1)/$(2).log 2>&1; status=$$?; sed -n $(tool_summary) $(PART_BUILD)/$(1)/$(2).log; exit $$status
endef

$(PART_BUILD)/views/srs_part_%.lib: $(PART_BUILD)/views/inputs.sha
	$(call part_view,views,$*)

$(PART_BUILD)/placed_views/srs_part_%.lib: $(PART_BUILD)/placed_views/inputs.sha
	$(call part_view,placed_views,$*)

$(PART_BUILD)/views/srs_part.lef: $(PART_BUILD)/views/srs_part_slow.lib ;

part-views: $(PART_VIEWS)

# Hold the placed partition to its floorplan and scan plan
part-check: $(PART_BUILD)/7_detail_place.odb
	@echo "== floorplan check of srs_part"
	tclsh scripts/check_floorplan.tcl flow/part/settings.tcl signoff/$(PART_CONFIG).limits.toml \
	  $(PART_BUILD)/4_scan_swap.def $(PART_BUILD)/7_detail_place.def $(PART_BUILD)/scan_chains.tsv

# Picture of the final partition for the documents, with the M5 and M6
# wires and straps hidden
part-picture: $(PART_BUILD)/final/srs_part.gds
	@echo "== picture of srs_part"
	PICTURE_DEF=$(PART_BUILD)/final/srs_part.def PICTURE_PNG=doc/images/srs_part_routed.png PICTURE_HIDE="M5 M6" \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -exit -no_splash flow/common/picture.tcl \
	  > $(PART_BUILD)/picture.log 2>&1

# Picture of the final partition's spare cells among its macros, with the
# other cells and every wire left out
part-spares-picture: $(PART_BUILD)/final/srs_part.gds
	@echo "== picture of the spare cells of srs_part"
	PICTURE_DEF=$(PART_BUILD)/final/srs_part.def PICTURE_PNG=doc/images/srs_part_spares.png PICTURE_ONLY="spare_*" \
	  PICTURE_HIDE="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOOL_THREADS) -exit -no_splash flow/common/picture.tcl > $(PART_BUILD)/spares_picture.log 2>&1

# Picture of the final partition's SRAM read and bank select registers and
# their clock gates beside the macros, with the spare cells, other cells and
# every wire left out
PICTURE_READS := u_accum.read_* u_accum.u_read_gate.* u_ring.read_* u_ring.u_read_gate.* u_fft.u_store.read_word* \
  u_fft.u_store.select_bank*
part-reads-picture: $(PART_BUILD)/final/srs_part.gds
	@echo "== picture of the read registers and spare cells of srs_part"
	PICTURE_DEF=$(PART_BUILD)/final/srs_part.def PICTURE_PNG=doc/images/srs_part_reads.png \
	  PICTURE_ONLY="spare_* $(PICTURE_READS)" PICTURE_HIDE="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -exit -no_splash flow/common/picture.tcl \
	  > $(PART_BUILD)/reads_picture.log 2>&1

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

$(TOP_BUILD)/synth/inputs.sha: $(TOP_BUILD)/synth/sources.f $(PART_PLACED_VIEW) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(shell cat $<) tools/synth.tcl tools/tools.mk $(TOP_SDC))

$(TOP_BUILD)/synth/srs_top.v: $(TOP_BUILD)/synth/inputs.sha
	@echo "== synthesis of srs_top"
	@$(call synthesize,srs_top,$(TOP_BUILD)/synth/sources.f,constraints/srs_top_func.sdc,$(TOP_BUILD)/synth,\
	  srs_part $(PART_PLACED_VIEW)) > $(TOP_BUILD)/synth/synth.log 2>&1; status=$$?; \
	  sed -n $(tool_summary) $(TOP_BUILD)/synth/synth.log; exit $$status

# The top's stages read the final partition's views, so build them first
$(TOP_BUILD)/2_floorplan.sha: $(TOP_BUILD)/synth/srs_top.v $(PART_VIEWS) FORCE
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
	@$(call content_stamp,$@,$< flow/top/global_place.tcl flow/common/spares.tcl flow/common/modes.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(TOP_BUILD)/5_global_place.odb: $(TOP_BUILD)/5_global_place.sha
	$(call layout_stage,global_place,flow/top/global_place.tcl,$(TOP_BUILD),$(TOP_LAYOUT_ALLOW))

$(TOP_BUILD)/6_scan_stitch.sha: $(TOP_BUILD)/5_global_place.odb FORCE
	@$(call content_stamp,$@,$< flow/top/scan_stitch.tcl flow/common/scan_stitch.tcl $(TOP_SETTINGS))

$(TOP_BUILD)/6_scan_stitch.odb: $(TOP_BUILD)/6_scan_stitch.sha
	$(call layout_stage,scan_stitch,flow/top/scan_stitch.tcl,$(TOP_BUILD),$(TOP_LAYOUT_ALLOW))

$(TOP_BUILD)/7_detail_place.sha: $(TOP_BUILD)/6_scan_stitch.odb FORCE
	@$(call content_stamp,$@,$< flow/top/detail_place.tcl flow/common/hold_test_trees.tcl flow/common/modes.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(TOP_BUILD)/7_detail_place.odb: $(TOP_BUILD)/7_detail_place.sha
	$(call layout_stage,detail_place,flow/top/detail_place.tcl,$(TOP_BUILD),$(TOP_LAYOUT_ALLOW))

$(TOP_BUILD)/8_cts.sha: $(TOP_BUILD)/7_detail_place.odb FORCE
	@$(call content_stamp,$@,$< flow/top/cts.tcl flow/common/modes.tcl flow/common/hold_test_trees.tcl \
	  flow/common/repair_test_trees.tcl tools/trunk_hooks.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(TOP_BUILD)/8_cts.odb: $(TOP_BUILD)/8_cts.sha
	$(call layout_stage,cts,flow/top/cts.tcl,$(TOP_BUILD),$(TOP_LAYOUT_ALLOW))

$(TOP_BUILD)/9_route.sha: $(TOP_BUILD)/8_cts.odb FORCE
	@$(call content_stamp,$@,$< flow/top/route.tcl flow/common/modes.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(TOP_BUILD)/9_route.odb: $(TOP_BUILD)/9_route.sha
	$(call layout_stage,route,flow/top/route.tcl,$(TOP_BUILD),$(TOP_LAYOUT_ALLOW) $(ROUTE_LAYOUT_ALLOW))

$(TOP_BUILD)/9_recover.sha: $(TOP_BUILD)/9_route.odb FORCE
	@$(call content_stamp,$@,$< flow/top/recover.tcl flow/common/recover_power.tcl flow/common/modes.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(TOP_BUILD)/9_recover.odb: $(TOP_BUILD)/9_recover.sha
	$(call layout_stage,recover,flow/top/recover.tcl,$(TOP_BUILD),$(TOP_LAYOUT_ALLOW) $(ROUTE_LAYOUT_ALLOW) $(RECOVER_LAYOUT_ALLOW))

$(TOP_BUILD)/10_final.sha: $(TOP_BUILD)/9_recover.odb FORCE
	@$(call content_stamp,$@,$< flow/top/finish.tcl flow/common/modes.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(TOP_BUILD)/10_final.odb: $(TOP_BUILD)/10_final.sha
	$(call layout_stage,finish,flow/top/finish.tcl,$(TOP_BUILD),$(TOP_LAYOUT_ALLOW) $(FINISH_LAYOUT_ALLOW))

# Stream the top with the partition's own GDS in each of its four places
$(TOP_BUILD)/final/srs_top.gds: $(TOP_BUILD)/10_final.odb $(PART_BUILD)/final/srs_part.gds flow/common/gds_merge.py
	$(call stream,$(TOP_BUILD)/final/srs_top.def,$@,$(PLATFORM_LEFS) $(PART_BUILD)/views/srs_part.lef,srs_part=$(PART_BUILD)/final/srs_part.gds)

$(TOP_BUILD)/final/srs_top.spef: $(TOP_BUILD)/10_final.odb $(PART_BUILD)/views/srs_part.lef flow/common/extract.tcl
	$(call extract,$(TOP_BUILD)/final/srs_top.def,$@,$(PLATFORM_LEFS) $(PART_BUILD)/views/srs_part.lef)

top-synth: $(TOP_BUILD)/synth/srs_top.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan-swap: $(TOP_BUILD)/4_scan_swap.odb
top-global-place: $(TOP_BUILD)/5_global_place.odb
top-scan-stitch: $(TOP_BUILD)/6_scan_stitch.odb
top-place: $(TOP_BUILD)/7_detail_place.odb
top-cts: $(TOP_BUILD)/8_cts.odb
top-route: $(TOP_BUILD)/9_route.odb
top-recover: $(TOP_BUILD)/9_recover.odb
top-finish: $(TOP_BUILD)/10_final.odb
top-gds: $(TOP_BUILD)/final/srs_top.gds

top-check: $(TOP_BUILD)/7_detail_place.odb
	@echo "== floorplan check of srs_top"
	tclsh scripts/check_floorplan.tcl flow/top/settings.tcl signoff/$(TOP_CONFIG).limits.toml \
	  $(TOP_BUILD)/4_scan_swap.def $(TOP_BUILD)/7_detail_place.def $(TOP_BUILD)/scan_chains.tsv

# Picture of the final top, the partitions as their abstracts, with the
# wires and straps from M5 up hidden
top-picture: $(TOP_BUILD)/final/srs_top.gds
	@echo "== picture of srs_top"
	PICTURE_BLOCKS=$(PART_BUILD)/views/srs_part.lef PICTURE_DEF=$(TOP_BUILD)/final/srs_top.def \
	  PICTURE_PNG=doc/images/srs_top_routed.png PICTURE_HIDE="M5 M6 M7 M8 M9" QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOOL_THREADS) -exit -no_splash flow/common/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# Abstract and timing views of the routed top for chip integration, each
# corner in a session of its own
TOP_VIEWS := $(TOP_BUILD)/views/srs_top.lef $(TOP_BUILD)/views/srs_top_slow.lib \
  $(TOP_BUILD)/views/srs_top_typical.lib $(TOP_BUILD)/views/srs_top_fast.lib

$(TOP_BUILD)/views/view.sdc: constraints/srs_top_func.sdc
	@mkdir -p $(dir $@)
	grep -v -e set_driving_cell -e set_case_analysis $< > $@

$(TOP_BUILD)/views/inputs.sha: $(TOP_BUILD)/10_final.odb $(TOP_BUILD)/final/srs_top.spef $(TOP_BUILD)/views/view.sdc FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/top/views.tcl $(TOP_SETTINGS) $(TOP_SDC))

$(TOP_BUILD)/views/srs_top_%.lib: $(TOP_BUILD)/views/inputs.sha
	@echo "== $* view of srs_top"
	@VIEW_CORNER=$* $(call layout,flow/top/views.tcl,$(TOP_BUILD),$(TOP_BUILD)/views/$*.json,$(TOP_VIEW_LAYOUT_ALLOW)) \
	  > $(TOP_BUILD)/views/$*.log 2>&1; status=$$?; sed -n $(tool_summary) $(TOP_BUILD)/views/$*.log; exit $$status

$(TOP_BUILD)/views/srs_top.lef: $(TOP_BUILD)/views/srs_top_slow.lib ;

top-views: $(TOP_VIEWS)

# Hand-off views of both levels, gathered in one folder a level: GDS, LEF,
# Liberty of each corner, netlist, parasitics, constraints by mode (the
# project's and the stand-alone ones of each corner), the scan chain map,
# the MBIST map, the partition budgets, the port order tables and the spare
# cell map. With ECO=1
# the top's views are those of the ECO's top (CHECK_TOP in
# scripts/checks.mk), which keeps the top's file names.
HANDOFF := build/handoff
HANDOFF_TOP_VIEWS = $(addprefix $(CHECK_TOP)/views/,srs_top.lef srs_top_slow.lib srs_top_typical.lib srs_top_fast.lib)

handoff: part-gds $(if $(filter 1,$(ECO)),eco-finish eco-gds eco-views,top-gds top-views)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/srs_part $(HANDOFF)/srs_top
	@$(MAKE) --no-print-directory pin-order-check
	@$(MAKE) --no-print-directory spare-map-check
	@cp $(PART_BUILD)/final/srs_part.gds $(PART_BUILD)/final/srs_part.v $(PART_BUILD)/final/srs_part.spef \
	  $(PART_VIEWS) $(PART_SDC) $(PART_BUILD)/scan_chains.tsv doc/pins/srs_part_pins.tsv \
	  doc/pins/srs_part_pins_mirrored.tsv $(HANDOFF)/srs_part/
	@cp $(CHECK_TOP)/final/srs_top.gds $(CHECK_TOP)/final/srs_top.v $(CHECK_TOP)/final/srs_top.spef \
	  $(HANDOFF_TOP_VIEWS) $(TOP_SDC) $(CHECK_TOP)/scan_chains.tsv doc/pins/srs_top_pins.tsv $(HANDOFF)/srs_top/
	@for level in srs_part srs_top; do cp doc/mbist_map.rst doc/budgets.rst doc/spare_cells.tsv $(HANDOFF)/$$level/; done
	@$(MAKE) --no-print-directory handoff-sdc && \
	  for level in srs_part srs_top; do cp $(HANDOFF_SDC_DIR)/$${level}_*.sdc $(HANDOFF)/$$level/; done
	@cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@echo "== hand-off views in $(HANDOFF): $$(ls $(HANDOFF)/srs_part | wc -l) files of srs_part, $$(ls $(HANDOFF)/srs_top | wc -l) of srs_top from $(CHECK_TOP)"

# Whole sign-off of the partition, then of the top, whose check of the levels
# reads the partition's run, then the project's own checks; all run even if
# one fails
# SIGNOFF_FLAGS passes options to both levels' sign-off, such as --release
SIGNOFF_FLAGS ?=

# With ECO=1 and a patch in eco/, the partition and then the released top
# are rebuilt to GDS and views first, in that order, since the top's stages
# read the partition's views and the ECO starts from the top's final
# database. The released top is signed off as it stands, and then
# srs_top_eco, whose own checks follow; the hashes of the released top's
# DEF and GDS show that it rebuilt unchanged, and the layer comparison
# lists the masks that the ECO changed.
ifeq ($(ECO)$(wildcard eco/rtl.patch),1)
$(error eco: ECO=1 asks for an ECO, but eco/ holds no patch (eco/rtl.patch); nothing is run)
endif
signoff: $(if $(filter 1,$(ECO)),part-gds top-gds top-views eco-src) handoff
	@echo "== sign-off of $(PART_CONFIG)"
	@status=0; signoff run signoff/$(PART_CONFIG).toml $(SIGNOFF_FLAGS) || status=1; \
	  $(if $(filter 1,$(ECO)),echo "== sign-off of $(TOP_CONFIG)"; signoff run signoff/$(TOP_CONFIG).toml $(SIGNOFF_FLAGS) || status=1;) \
	  echo "== power feed points of $(CHECK_TOP_CONFIG)"; $(MAKE) --no-print-directory power-sources-check || status=1; \
	  echo "== sign-off of $(CHECK_TOP_CONFIG)"; signoff run signoff/$(CHECK_TOP_CONFIG).toml $(SIGNOFF_FLAGS) || status=1; \
	  $(if $(filter 1,$(ECO)),echo "== clock sinks excepted in the ECO's sign-off"; \
	    $(MAKE) --no-print-directory eco-except-check || status=1; \
	    echo "== masks changed by the ECO"; $(MAKE) --no-print-directory eco-masks || status=1;) \
	  echo "== own checks"; $(MAKE) --no-print-directory checks || status=1; \
	  echo "== hand-off constraints against the project's"; $(MAKE) --no-print-directory handoff-sdc-check || status=1; \
	  echo "== partition budgets"; $(MAKE) --no-print-directory budgets-check || status=1; \
	  echo "== SHA-256 of the final layouts"; sha256sum $(PART_BUILD)/final/srs_part.def $(PART_BUILD)/final/srs_part.gds \
	    $(if $(filter 1,$(ECO)),$(TOP_BUILD)/final/srs_top.def $(TOP_BUILD)/final/srs_top.gds) \
	    $(CHECK_TOP)/final/srs_top.def $(CHECK_TOP)/final/srs_top.gds \
	    || status=1; exit $$status
