# Spare cell map of both levels

PYTHON ?= python3

.PHONY: spare-map

SPARE_PART_DEF ?= build/srs_part/final/srs_part.def
SPARE_TOP_DEF ?= build/srs_top/final/srs_top.def
SPARE_MAP ?= build/handoff/spare_cells.tsv

# Read the final DEFs as they stand, without building them, and fail when
# either is missing or holds no spare cell
spare-map:
	@mkdir -p $(dir $(SPARE_MAP))
	$(PYTHON) scripts/spare_map.py --out $(SPARE_MAP) srs_part=$(SPARE_PART_DEF) srs_top=$(SPARE_TOP_DEF)
