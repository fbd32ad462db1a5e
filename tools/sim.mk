# ============================================================================
# sim.mk    Reset check and bench runs in the house simulator
# ============================================================================

RESET_CHECK_LOG = $(RESET_BUILD)/poppy.log

.PHONY: reset-check

# The bench flags any unknown control output once the resets have acted, and
# any gated reset flop that is unknown or off its reset value at the end of
# each reset. The simulator exits 1 on $error or a failed assertion.
reset-check: $(RESET_FLOPS)
	@mkdir -p $(RESET_BUILD)
	cd $(RESET_TREE) && poppy sim models/icg_cell.sv -f models/files.f -f rtl/files.f tests/reset/reset_xcheck_tb.sv \
		+incdir+$(RESET_BUILD) --top reset_xcheck_tb --threads 2 > $(RESET_CHECK_LOG) 2>&1 || { grep "^RESET" $(RESET_CHECK_LOG); tail -n 20 $(RESET_CHECK_LOG); exit 1; }
	@grep "^RESET CASE" $(RESET_CHECK_LOG)
	grep -q "RESET CHECK PASS" $(RESET_CHECK_LOG)

# ============================================================================
# Core reset around an MBIST_STATUS capture
# ============================================================================

STATUS_TREE    ?= $(ROOT)
STATUS_BUILD   ?= $(STATUS_TREE)/build/bist_status
STATUS_ENGINES  = 8 2

.PHONY: bist-status

# Both engine counts run even after a failure, and the target fails if
# either did. The simulator exits 1 on $error.
bist-status:
	@mkdir -p $(STATUS_BUILD)
	@failed=0; \
	for count in $(STATUS_ENGINES); do \
		log=$(STATUS_BUILD)/engines$$count.log; \
		( cd $(STATUS_TREE) && $(SIM_CMD) models/icg_cell.sv -f models/files.f -f rtl/files.f tests/bist/status_reset_tb.sv \
			--top status_reset_tb -G ENGINES=$$count --seed 1 --threads 2 --build-threads 2 ) > $$log 2>&1; \
		if [ $$? -eq 0 ] && grep -q "^STATUS RESET PASS" $$log; then \
			grep "^STATUS RESET" $$log; \
		else \
			grep "STATUS RESET" $$log | head -n 20; tail -n 5 $$log; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0

# ============================================================================
# Bench runs from a file list
# ============================================================================

SIM_THREADS ?= 4

# sim_bench: top module, file list, plusargs, log
define sim_bench
$(SIM_CMD) -f $(2) --top $(1) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > $(4) 2>&1
endef

# ============================================================================
# Netlist runs of the power windows
# ============================================================================

# Two stimuli run side by side with two threads each. The block runs in two
# states from a random start, as the sign-off activity run starts its flops,
# so that no unknown value reaches the dump.
POWER_SIM_CMD = $(SIM_CMD) --threads 2 --build-threads 2 --timescale 1ns/1ps --two-state=random:1 \
	--two-state-module urtite_mnt
