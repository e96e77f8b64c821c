# Cells that the layout adds, by stage and cause

PYTHON ?= python3
CAUSES_BUILD := build/checks/cell_causes

.PHONY: cell-causes

# Count both levels from synthesis to the final layout. Each total must equal
# sign-off's placed_cells - synth_cells, so run it after the levels' sign-off.
cell-causes:
	@mkdir -p $(CAUSES_BUILD)
	@status=0; for level in srs_part srs_top; do \
	  $(PYTHON) scripts/cell_causes.py $$level --signoff build/signoff/$$level/report.json \
	    --csv $(CAUSES_BUILD)/$$level.csv > $(CAUSES_BUILD)/$$level.rst || status=1; \
	  cat $(CAUSES_BUILD)/$$level.rst; done; exit $$status
