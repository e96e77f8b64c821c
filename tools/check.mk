# Tool presence check

.PHONY: tools-check

# Print each tool's version, and fail where one is missing
tools-check:
	@status=0; \
	for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  if version=$$($$tool --version 2>&1 | head -1); then \
	    echo "found $$version"; \
	  else \
	    echo "missing $$tool"; status=1; \
	  fi; \
	done; \
	exit $$status
