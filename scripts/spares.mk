# Spare cell map of both levels

PYTHON ?= python3

.PHONY: spare-map spare-map-check

SPARE_PART_DEF ?= build/srs_part/final/srs_part.def
SPARE_TOP_DEF ?= $(CHECK_TOP)/final/srs_top.def
SPARE_MAP ?= doc/spare_cells.tsv
SPARE_MAP_CHECK := build/handoff_check/spare_cells.tsv

# Read the final DEFs as they stand, without building them, and fail when
# either is missing or holds no spare cell
spare-map:
	@mkdir -p $(dir $(SPARE_MAP))
	$(PYTHON) scripts/spare_map.py --out $(SPARE_MAP) srs_part=$(SPARE_PART_DEF) srs_top=$(SPARE_TOP_DEF)

# The committed map against one written afresh from the final DEFs
spare-map-check:
	@mkdir -p $(dir $(SPARE_MAP_CHECK))
	@$(PYTHON) scripts/spare_map.py --out $(SPARE_MAP_CHECK) srs_part=$(SPARE_PART_DEF) srs_top=$(SPARE_TOP_DEF)
	@if cmp -s $(SPARE_MAP_CHECK) $(SPARE_MAP); then \
	  echo "spare map: PASS, $(SPARE_MAP) is current"; \
	else \
	  echo "spare map: FAIL, $(SPARE_MAP) differs from the final DEFs; run make spare-map and commit it"; exit 1; \
	fi
