# ============================================================================
# paths.mk    Ten worst paths per mode of a routed layout
# ============================================================================

ifndef PATHS_MK
PATHS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))

PATHS_DEF ?= $(FLOW_RESULTS)/6_final.def
PATHS_OUT ?= $(FLOW_ROOT)/build/paths/release
PATHS_TCL  = $(FLOW_MK_DIR)/worst_paths.tcl

# Sessions run two at a time with two threads each.
PATHS_JOBS    = 2
PATHS_THREADS = 2

PATHS_MODES = $(VIEWS_MODES)
PATHS_SPEF  = $(PATHS_OUT)/$(VIEWS_DESIGN).spef
PATHS_SETUP = $(foreach mode,$(PATHS_MODES),$(PATHS_OUT)/paths_$(mode)_setup_slow.txt)
PATHS_HOLD  = $(foreach mode,$(PATHS_MODES),$(PATHS_OUT)/paths_$(mode)_hold_fast.txt)
PATHS_SUMMARY = $(PATHS_OUT)/paths_summary.txt

# ============================================================================
# Sessions
# ============================================================================

# A failed session leaves no table behind, so that a rerun does not take a
# partial report for a finished one.
# paths_session: log name, file written, variables, script
define paths_session
	@mkdir -p $(PATHS_OUT)
	@echo "paths: $(1)"
	@test -x "$(VIEWS_STA)" || { echo "paths: no stock OpenROAD, set OPENROAD_STOCK_EXE"; exit 1; }
	@SECONDS=0; $(3) $(VIEWS_STA) -exit -no_init -threads $(PATHS_THREADS) $(4) > $(PATHS_OUT)/$(1).log 2>&1 || \
		{ rm -f $(2); tail -n 20 $(PATHS_OUT)/$(1).log; echo "paths: $(1) failed, see $(PATHS_OUT)/$(1).log"; exit 1; }; \
		test -s $(2) || { echo "paths: $(1) wrote no $(2)"; exit 1; }; \
		echo "paths: $(1) took $$SECONDS s"
endef

# The DEF is named by its hash rather than as a prerequisite, so that this
# target never starts a flow stage. The hash file changes only with the DEF.
PATHS_LAYOUT_HASH = $(PATHS_OUT)/layout.sha256

.PHONY: paths-always
paths-always:

$(PATHS_LAYOUT_HASH): paths-always
	@test -f $(PATHS_DEF) || { echo "paths: there is no $(PATHS_DEF)"; exit 1; }
	@mkdir -p $(PATHS_OUT)
	@sha256sum $(PATHS_DEF) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi

# Parasitics come from the views' own extraction step, run on this DEF.
$(PATHS_SPEF): $(PATHS_LAYOUT_HASH) $(VIEWS_TCL)
	$(call paths_session,parasitics,$@,DESIGN_NAME=$(VIEWS_DESIGN) VIEWS_DIR=$(PATHS_OUT) VIEW_STEP=parasitics \
		VIEW_DEF=$(PATHS_DEF) VIEW_LEFS="$(VIEWS_LEFS)" VIEW_RC_RULES=$(VIEWS_RC_RULES) VIEW_RC_TCL=$(VIEWS_RC_TCL) \
		VIEW_SPEF_FILES=$@,$(VIEWS_TCL))

PATHS_LAYOUT = PATHS_DESIGN=$(VIEWS_DESIGN) PATHS_ROOT=$(FLOW_ROOT) PATHS_OUT=$(PATHS_OUT) PATHS_DEF=$(PATHS_DEF) \
	PATHS_LEFS="$(VIEWS_LEFS)" PATHS_SPEF=$(PATHS_SPEF) PATHS_SDC=$(FLOW_SDC)

# Setup at the slow corner and hold at the fast one, each mode and corner in
# a session of its own
$(PATHS_OUT)/paths_%_setup_slow.txt: $(PATHS_SPEF) $(FLOW_SDC) $(PATHS_TCL)
	$(call paths_session,$*_slow,$@,$(PATHS_LAYOUT) PATHS_STEP=setup PATHS_MODE=$* PATHS_CORNER=slow \
		PATHS_LIBS="$(VIEWS_LIBS_slow)" PATHS_TABLE=$@,$(PATHS_TCL))

$(PATHS_OUT)/paths_%_hold_fast.txt: $(PATHS_SPEF) $(FLOW_SDC) $(PATHS_TCL)
	$(call paths_session,$*_fast,$@,$(PATHS_LAYOUT) PATHS_STEP=hold PATHS_MODE=$* PATHS_CORNER=fast \
		PATHS_LIBS="$(VIEWS_LIBS_fast)" PATHS_TABLE=$@,$(PATHS_TCL))

# The summary fails on a missing or empty table.
$(PATHS_SUMMARY): $(PATHS_SETUP) $(PATHS_HOLD) $(PATHS_TCL)
	$(call paths_session,summary,$@,PATHS_STEP=summary PATHS_DEF=$(PATHS_DEF) PATHS_MODES="$(PATHS_MODES)" \
		PATHS_TABLES="$(PATHS_SETUP) $(PATHS_HOLD)" PATHS_TABLE=$@,$(PATHS_TCL))
	@cat $@

# ============================================================================
# Targets
# ============================================================================

.PHONY: worst-paths worst-paths-build

# The recursion holds the sessions to two at a time, whatever -j make was
# given.
worst-paths:
	@$(MAKE) --no-print-directory -j $(PATHS_JOBS) -f $(firstword $(MAKEFILE_LIST)) -f $(PATHS_MK) worst-paths-build

worst-paths-build: $(PATHS_SUMMARY)
endif
