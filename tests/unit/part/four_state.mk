# Run one bench in the four-state simulator of tools/tools.mk

four-state:
	$(call simulate,$(LIST),$(TOP),$(SEED)) $(ARGS)
