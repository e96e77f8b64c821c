# Port order tables and the top's power feed points

PYTHON ?= python3

ifeq ($(filter scripts/checks.mk,$(MAKEFILE_LIST)),)
include scripts/checks.mk
endif

.PHONY: pin-order pin-order-check pin-order-part-check power-sources-check

# Write the port tables of both levels from their final layouts
pin-order: build/srs_part/10_final.odb build/srs_top/10_final.odb
	@mkdir -p doc/pins
	$(PYTHON) scripts/pin_order.py

# Check both levels' tables, and the mirrored one, against the final layouts;
# with ECO=1 against the ECO's top
pin-order-check: build/srs_part/10_final.odb $(CHECK_TOP)/10_final.odb
	@status=0; \
	  $(PYTHON) scripts/pin_order.py --check srs_part --top-def $(CHECK_TOP)/final/srs_top.def || status=1; \
	  $(PYTHON) scripts/pin_order.py --check srs_top $(CHECK_TOP)/final/srs_top.def || status=1; exit $$status

# The ports are placed by the floorplan and never move, so CI checks the
# partition's table against its placed layout; the mirrored table needs the
# top's layout and is left to pin-order-check
pin-order-part-check: build/srs_part/7_detail_place.odb
	$(PYTHON) scripts/pin_order.py --check srs_part build/srs_part/7_detail_place.def

# Compare the sign-off feed points with those that the top's power grid wrote.
# A metal change leaves the grid as it is, so its top's points are held to
# the same file.
power-sources-check: build/srs_top/3_pdn.odb
	$(PYTHON) scripts/power_sources_check.py --signoff signoff/$(CHECK_TOP_CONFIG).toml \
	  --written build/srs_top/power_sources.toml
