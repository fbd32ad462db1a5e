# ============================================================================
# reset.mk    Gated reset flops for the four-state reset check
# ============================================================================

# RESET_TREE is the checkout whose RTL, models and bench are simulated, so a
# patched copy can be checked with its own build folder.
RESET_TREE    ?= $(ROOT)
RESET_BUILD   ?= $(RESET_TREE)/build/reset_check
RESET_FLOPS    = $(RESET_BUILD)/gated_flops.svh
RESET_LISTING  = $(RESET_BUILD)/gated_flops.txt

# The list is made from the RTL at every change of it, never by hand.
$(RESET_FLOPS): $(RESET_TREE)/rtl/files.f $(wildcard $(RESET_TREE)/rtl/*.sv $(RESET_TREE)/models/*) $(ROOT)/scripts/gated_resets.py
	$(PYTHON) $(ROOT)/scripts/gated_resets.py --root $(RESET_TREE) --build $(RESET_BUILD) \
		--include $@ --listing $(RESET_LISTING)
