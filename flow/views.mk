# ============================================================================
# views.mk    Hand-off views of the routed block
# ============================================================================

VIEWS_DESIGN = urtite_mnt
VIEWS_DIR    = $(FLOW_ROOT)/build/views
VIEWS_WORK   = $(FLOW_BUILD)/views
VIEWS_ODB   ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS   ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_DEF    = $(VIEWS_ODB:.odb=.def)
VIEWS_TCL    = $(FLOW_MK_DIR)/views.tcl
VIEWS_CHECK  = $(FLOW_ROOT)/scripts/check_views.py

VIEWS_CORNERS = slow typical fast
VIEWS_MODES   = func shift capture bist

# Sessions run two at a time with two threads each, the flow's four in all.
VIEWS_JOBS    = 2
VIEWS_THREADS = 2

# ============================================================================
# Corners
# ============================================================================

# flow_values: names of the flow's variables; their values, joined
flow_values = $(shell $(ORFS) $(addprefix print-,$(1)) | sed 's/^[A-Z_]*: //')

# Every corner reads the macros' Liberty, which has a typical view only.
VIEWS_LIBS_slow    = $(call flow_values,SLOW_LIB_FILES)
VIEWS_LIBS_typical = $(call flow_values,TC_NLDM_LIB_FILES ADDITIONAL_LIBS)
VIEWS_LIBS_fast    = $(call flow_values,FAST_LIB_FILES)

# The platform's extraction rules hold one model, so the three corners get
# the same parasitics, as in the flow and in sign-off.
VIEWS_RC_RULES         = $(call flow_values,RCX_RULES)
VIEWS_RC_MODEL_slow    = 0
VIEWS_RC_MODEL_typical = 0
VIEWS_RC_MODEL_fast    = 0

# A written SDC is read back alone at this corner, whose libraries differ
# from the first corner's that the writer saw.
VIEWS_REPLAY_CORNER = fast

# ============================================================================
# Sessions
# ============================================================================

# A failed session leaves none of its files behind, so that the next run
# does not take a partial view for a finished one.
# view_session: log name, files written, variables of the step
define view_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: $(1)"
	@SECONDS=0; DESIGN_NAME=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_DIR) VIEW_ODB=$(VIEWS_ODB) VIEW_SDC=$(FLOW_SDC) $(3) \
		$(OPENROAD_EXE) -exit -no_init -threads $(VIEWS_THREADS) $(VIEWS_TCL) > $(VIEWS_WORK)/$(1).log 2>&1 || \
		{ rm -f $(2); tail -n 20 $(VIEWS_WORK)/$(1).log; echo "views: $(1) failed, see $(VIEWS_WORK)/$(1).log"; exit 1; }; \
		echo "views: $(1) took $$SECONDS s"
endef

VIEWS_LAYOUT    = $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN),.lef .v _pg.v)
VIEWS_SPEF      = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).spef)
VIEWS_LIBRARIES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DESIGN)_$(mode)_$(corner)))
VIEWS_LIB       = $(foreach library,$(VIEWS_LIBRARIES),$(VIEWS_DIR)/$(library).lib)
VIEWS_SDC       = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(mode).sdc)
VIEWS_REPLAY    = $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/$(mode).replay)

$(VIEWS_DIR)/$(VIEWS_DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.next
	@mv $@.next $@

$(VIEWS_LAYOUT) &: $(VIEWS_ODB) $(VIEWS_TCL)
	$(call view_session,layout,$(VIEWS_LAYOUT),VIEW_STEP=layout)

$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.spef: $(VIEWS_ODB) $(VIEWS_TCL)
	$(call view_session,parasitics_$*,$@,VIEW_STEP=parasitics VIEW_CORNERS=$* VIEW_LIBS_$*="$(VIEWS_LIBS_$*)" \
		VIEW_RC_RULES=$(VIEWS_RC_RULES) VIEW_RC_MODEL=$(VIEWS_RC_MODEL_$*))

# Each timing model has a session of its own: with several corners loaded,
# the fast model takes the slow corner's clock-to-output delays. The model
# is written without input drivers (TIMING_VIEW), because a driver would
# count into every arc and the top's own cells drive these pins.
# view_liberty: mode
define view_liberty
$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1)_%.lib: $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.spef $(FLOW_SDC) $(VIEWS_TCL)
	$$(call view_session,liberty_$(1)_$$*,$$@,VIEW_STEP=liberty VIEW_CORNERS=$$* VIEW_LIBS_$$*="$$(VIEWS_LIBS_$$*)" \
		SIGNOFF_MODE=$(1) TIMING_VIEW=1)
endef

$(foreach mode,$(VIEWS_MODES),$(eval $(call view_liberty,$(mode))))

VIEWS_CONSTRAINTS_STEP = VIEW_STEP=constraints VIEW_CORNERS="$(VIEWS_CORNERS)" SIGNOFF_MODE=$* \
	VIEW_SLACK=$(VIEWS_WORK)/$*.slack $(foreach corner,$(VIEWS_CORNERS),VIEW_LIBS_$(corner)="$(VIEWS_LIBS_$(corner))")

$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.sdc $(VIEWS_WORK)/%.slack: $(VIEWS_SPEF) $(FLOW_SDC) $(VIEWS_TCL)
	$(call view_session,constraints_$*,$(VIEWS_DIR)/$(VIEWS_DESIGN)_$*.sdc $(VIEWS_WORK)/$*.slack,$(VIEWS_CONSTRAINTS_STEP))

# ============================================================================
# Checks
# ============================================================================

VIEWS_REPLAY_STEP = VIEW_STEP=replay VIEW_CORNERS=$(VIEWS_REPLAY_CORNER) SIGNOFF_MODE=$* VIEW_SLACK=$@ \
	VIEW_LIBS_$(VIEWS_REPLAY_CORNER)="$(VIEWS_LIBS_$(VIEWS_REPLAY_CORNER))"

$(VIEWS_WORK)/%.replay: $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.sdc $(VIEWS_TCL)
	$(call view_session,replay_$*,$@,$(VIEWS_REPLAY_STEP))

$(VIEWS_WORK)/readback.txt: $(VIEWS_LIB) $(VIEWS_TCL)
	$(call view_session,readback,$@,VIEW_STEP=readback VIEW_LIBRARIES="$(VIEWS_LIBRARIES)" VIEW_PINS=$@)

$(VIEWS_WORK)/check.log: $(VIEWS_DIR)/$(VIEWS_DESIGN).gds $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC) \
		$(VIEWS_REPLAY) $(VIEWS_WORK)/readback.txt $(VIEWS_DEF) $(VIEWS_CHECK)
	@$(FLOW_PYTHON) $(VIEWS_CHECK) --views $(VIEWS_DIR) --checks $(VIEWS_WORK) --def $(VIEWS_DEF) \
		--design $(VIEWS_DESIGN) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) > $@.next || { cat $@.next; exit 1; }
	@cat $@.next
	@mv $@.next $@

# ============================================================================
# Targets
# ============================================================================

.PHONY: views views-build

# The recursion holds the sessions to two at a time, whatever -j make was
# given.
views:
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) -f $(firstword $(MAKEFILE_LIST)) views-build

views-build: $(VIEWS_WORK)/check.log
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_DIR)/$(VIEWS_DESIGN).gds $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC))
