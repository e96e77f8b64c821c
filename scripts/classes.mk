# Worst setup paths grouped by class: each level at a placed stage, and the
# flat design with the placed top, at the slow corner in operation

PYTHON ?= python3
CLASSES_BUILD := build/checks/path_classes
CLASSES_STAGE ?= 7_detail_place
CLASSES_WIRES ?= placement
CLASSES_PATHS ?= 3000

.PHONY: path-classes path-classes-part path-classes-top path-classes-flat

# $(call path_classes,level,build folder,title[,codes let pass])
define path_classes
	@mkdir -p $(CLASSES_BUILD)
	@echo "== path classes of $(1) at $(CLASSES_STAGE)"
	@CLASSES_LEVEL=$(1) CLASSES_STAGE=$(CLASSES_STAGE) CLASSES_WIRES=$(CLASSES_WIRES) CLASSES_PATHS=$(CLASSES_PATHS) \
	  CLASSES_JSON=$(CLASSES_BUILD)/$(1)_$(CLASSES_STAGE).json \
	  $(call layout,scripts/path_classes.tcl,$(2),$(CLASSES_BUILD)/$(1)_$(CLASSES_STAGE).run.json,$(4)) \
	  > $(CLASSES_BUILD)/$(1)_$(CLASSES_STAGE).log 2>&1 || { tail -5 $(CLASSES_BUILD)/$(1)_$(CLASSES_STAGE).log; exit 1; }
	@$(PYTHON) scripts/path_classes.py $(CLASSES_BUILD)/$(1)_$(CLASSES_STAGE).json --title "$(3)" \
	  > $(CLASSES_BUILD)/$(1)_$(CLASSES_STAGE).rst; status=$$?; head -40 $(CLASSES_BUILD)/$(1)_$(CLASSES_STAGE).rst; exit $$status
endef

path-classes-part:
	$(call path_classes,part,build/srs_part,Partition at $(CLASSES_STAGE) ($(CLASSES_WIRES) wires))

path-classes-top:
	$(call path_classes,top,build/srs_top,Top at $(CLASSES_STAGE) ($(CLASSES_WIRES) wires),$(TOP_LAYOUT_ALLOW))

# The flat design: the project's flat timing of the placed or routed top, with
# its worst setup endpoints written as JSON
path-classes-flat:
	@mkdir -p $(CLASSES_BUILD)
	@$(MAKE) --no-print-directory flat-timing FLAT_PATHS_JSON=$(CURDIR)/$(CLASSES_BUILD)/flat.json || true
	@$(PYTHON) scripts/path_classes.py $(CLASSES_BUILD)/flat.json --depth 2 --title "Flat design, func at the slow corner" \
	  > $(CLASSES_BUILD)/flat.rst; status=$$?; head -40 $(CLASSES_BUILD)/flat.rst; exit $$status

path-classes: path-classes-part path-classes-top path-classes-flat
