# ============================================================================
# views.mk    Hand-off views of the routed block
# ============================================================================

# The routed layout by default. Another layout's views go into a folder of
# their own, with its own work folder and scan build.
VIEWS_DESIGN = urtite_mnt
VIEWS_TARGET ?= views
VIEWS_DIR    ?= $(FLOW_ROOT)/build/views
VIEWS_WORK   ?= $(FLOW_BUILD)/views
VIEWS_ODB    ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS    ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_DEF     = $(VIEWS_ODB:.odb=.def)
VIEWS_TCL    = $(FLOW_MK_DIR)/views.tcl
VIEWS_CHECK  = $(FLOW_ROOT)/scripts/check_views.py

# Sign-off's report of the run that judged this layout, and the timer that it
# ran, which also extracts the views' parasitics. The figures generated from
# both go into the integration documents.
VIEWS_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/full/report.json
VIEWS_STA     ?= $(OPENROAD_STOCK_EXE)
VIEWS_FIGURES ?= $(FLOW_ROOT)/doc/views_figures.rst

VIEWS_CORNERS = slow typical fast
VIEWS_MODES   = func shift capture bist

# Sign-off's names of the same corners
VIEWS_SIGNOFF_CORNER_slow    = SS
VIEWS_SIGNOFF_CORNER_typical = TT
VIEWS_SIGNOFF_CORNER_fast    = FF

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

# The routed DEF is read with the flow's LEFs, and extracted with the
# platform's rules and its via resistances.
VIEWS_LEFS     = $(call flow_values,TECH_LEF SC_LEF ADDITIONAL_LEFS)
VIEWS_RC_RULES = $(call flow_values,RCX_RULES)
VIEWS_RC_TCL   = $(call flow_values,SET_RC_TCL)

# A written SDC is read back alone at this corner, whose libraries differ
# from the first corner's that the writer saw.
VIEWS_REPLAY_CORNER = fast

# ============================================================================
# Sessions
# ============================================================================

# A failed session leaves none of its files behind, so that the next run
# does not take a partial view for a finished one.
# view_session: log name, files written, variables of the step, and the
# program if not the router
define view_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: $(1)"
	@SECONDS=0; DESIGN_NAME=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_DIR) VIEW_ODB=$(VIEWS_ODB) VIEW_SDC=$(FLOW_SDC) $(3) \
		$(or $(4),$(OPENROAD_EXE)) -exit -no_init -threads $(VIEWS_THREADS) $(VIEWS_TCL) > $(VIEWS_WORK)/$(1).log 2>&1 || \
		{ rm -f $(2); tail -n 20 $(VIEWS_WORK)/$(1).log; echo "views: $(1) failed, see $(VIEWS_WORK)/$(1).log"; exit 1; }; \
		echo "views: $(1) took $$SECONDS s"
endef

# Steps that must match sign-off run in its timer, never in the router.
views_sta = @test -x "$(VIEWS_STA)" || { echo "views: no stock OpenROAD, set OPENROAD_STOCK_EXE"; exit 1; }

VIEWS_LAYOUT    = $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN),.lef .v _pg.v)
VIEWS_SCAN      = $(VIEWS_DIR)/$(VIEWS_DESIGN).scan
VIEWS_SPEF      = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).spef)
VIEWS_LIBRARIES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DESIGN)_$(mode)_$(corner)))
VIEWS_LIB       = $(foreach library,$(VIEWS_LIBRARIES),$(VIEWS_DIR)/$(library).lib)
VIEWS_SDC       = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(mode).sdc)
VIEWS_REPLAY    = $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/$(mode).replay)
VIEWS_PORTS     = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/signoff_$(mode)_$(corner).txt))
VIEWS_MANIFEST  = $(VIEWS_DIR)/MANIFEST

$(VIEWS_DIR)/$(VIEWS_DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.next
	@mv $@.next $@

# The scan view of the routed layout, as the shift simulation reads it.
# HELD_STAMPS is held again in the recursion, because make passes it no -o.
VIEWS_SCAN_VARIABLES ?= SCAN_STAGE=6_final
VIEWS_SCAN_BUILD     ?= $(FLOW_BUILD)/scan/6_final

$(VIEWS_SCAN): $(VIEWS_ODB) $(FLOW_SDC) $(FLOW_ROOT)/scripts/scan_view.py $(FLOW_ROOT)/scripts/check_scan.py
	@mkdir -p $(VIEWS_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(addprefix -o ,$(HELD_STAMPS)) scan-view $(VIEWS_SCAN_VARIABLES)
	cp $(VIEWS_SCAN_BUILD)/$(VIEWS_DESIGN).scan $@.next
	@mv $@.next $@

$(VIEWS_LAYOUT) &: $(VIEWS_ODB) $(VIEWS_TCL)
	$(call view_session,layout,$(VIEWS_LAYOUT),VIEW_STEP=layout)

# The parasitics are extracted in sign-off's timer rather than the router,
# whose extractor segments long wires otherwise: on the port nets of the
# north edge the models written from its SPEF were up to 25 ps slower than
# sign-off.
$(VIEWS_SPEF) &: $(VIEWS_DEF) $(VIEWS_TCL)
	$(views_sta)
	$(call view_session,parasitics,$(VIEWS_SPEF),VIEW_STEP=parasitics VIEW_DEF=$(VIEWS_DEF) VIEW_LEFS="$(VIEWS_LEFS)" \
		VIEW_RC_RULES=$(VIEWS_RC_RULES) VIEW_RC_TCL=$(VIEWS_RC_TCL) VIEW_SPEF_FILES="$(VIEWS_SPEF)",$(VIEWS_STA))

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

# Port figures of one mode and corner, under sign-off's settings
# view_ports: mode
define view_ports
$(VIEWS_WORK)/signoff_$(1)_%.txt: $(VIEWS_SIGNOFF) $(FLOW_SDC) $(VIEWS_TCL)
	$$(views_sta)
	$$(call view_session,signoff_$(1)_$$*,$$@,VIEW_STEP=signoff SIGNOFF_MODE=$(1) VIEW_FIGURES=$$@ \
		VIEW_SIGNOFF_DIR=$(dir $(abspath $(VIEWS_SIGNOFF))) VIEW_SIGNOFF_CORNER=$$(VIEWS_SIGNOFF_CORNER_$$*),$(VIEWS_STA))
endef

$(foreach mode,$(VIEWS_MODES),$(eval $(call view_ports,$(mode))))

# The routed database, layout and constraints that the views were written
# from, the checkout, and every view, each with its SHA-256
VIEWS_FILES = $(VIEWS_DIR)/$(VIEWS_DESIGN).gds $(VIEWS_LAYOUT) $(VIEWS_SCAN) $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC)

$(VIEWS_MANIFEST): $(VIEWS_FILES) $(VIEWS_ODB) $(VIEWS_DEF)
	@{ echo "# Hand-off views of $(VIEWS_DESIGN), written by make $(VIEWS_TARGET)"; \
	  echo "date     $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo "commit   $$(git -C $(FLOW_ROOT) rev-parse HEAD)"; \
	  changed=$$(git -C $(FLOW_ROOT) status --porcelain --untracked-files=no | wc -l); \
	  if [ $$changed -eq 0 ]; then echo "tree     clean"; else echo "tree     $$changed tracked files modified"; fi; \
	  for pair in database:$(VIEWS_ODB) def:$(VIEWS_DEF) gds:$(VIEWS_GDS) sdc:$(FLOW_SDC); do \
	    echo "input    $${pair%%:*} $$(sha256sum $${pair#*:} | cut -d' ' -f1) $$(readlink -f $${pair#*:})"; \
	  done; \
	  cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_FILES)) | awk '{print "view     " $$1 " " $$2}'; \
	} > $@.next
	@mv $@.next $@

# Every piece of the block's metal on the pin layer lies under the
# abstract's obstruction or its own pin, read from the DEF by a parser of
# its own rather than the database that wrote the abstract
VIEWS_OPENINGS_CHECK = $(FLOW_ROOT)/scripts/check_pin_openings.py
VIEWS_TECH_LEF       = $(call flow_values,TECH_LEF)

$(VIEWS_WORK)/openings.log: $(VIEWS_DIR)/$(VIEWS_DESIGN).lef $(VIEWS_DEF) $(VIEWS_OPENINGS_CHECK)
	@mkdir -p $(VIEWS_WORK)
	@$(FLOW_PYTHON) $(VIEWS_OPENINGS_CHECK) --def $(VIEWS_DEF) --lef $< --tech-lef $(VIEWS_TECH_LEF) > $@.next || { cat $@.next; exit 1; }
	@cat $@.next
	@mv $@.next $@

$(VIEWS_WORK)/readback.txt: $(VIEWS_LIB) $(VIEWS_TCL)
	$(call view_session,readback,$@,VIEW_STEP=readback VIEW_LIBRARIES="$(VIEWS_LIBRARIES)" VIEW_PINS=$@)

$(VIEWS_WORK)/check.log: $(VIEWS_DIR)/$(VIEWS_DESIGN).gds $(VIEWS_LAYOUT) $(VIEWS_SCAN) $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC) \
		$(VIEWS_REPLAY) $(VIEWS_WORK)/readback.txt $(VIEWS_WORK)/openings.log $(VIEWS_PORTS) $(VIEWS_MANIFEST) $(VIEWS_DEF) $(VIEWS_CHECK)
	@$(FLOW_PYTHON) $(VIEWS_CHECK) --views $(VIEWS_DIR) --checks $(VIEWS_WORK) --def $(VIEWS_DEF) \
		--design $(VIEWS_DESIGN) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
		--signoff $(VIEWS_SIGNOFF) $(foreach corner,$(VIEWS_CORNERS),--signoff-corner $(corner)=$(VIEWS_SIGNOFF_CORNER_$(corner))) \
		--figures $(VIEWS_FIGURES) > $@.next || { cat $@.next; exit 1; }
	@cat $@.next
	@mv $@.next $@

# ============================================================================
# Targets
# ============================================================================

.PHONY: views views-build pin-order

# The pin order tables of the hand-off, which the floorplan check holds the
# placed pins to
VIEWS_PIN_ORDER ?= $(FLOW_ROOT)/doc/pin_order.rst

pin-order: $(VIEWS_DEF)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/pin_order.py --def $(VIEWS_DEF) --output $(VIEWS_PIN_ORDER)

# The recursion holds the sessions to two at a time, whatever -j make was
# given.
views:
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) -f $(firstword $(MAKEFILE_LIST)) views-build

views-build: $(VIEWS_WORK)/check.log
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_DIR)/$(VIEWS_DESIGN).gds $(VIEWS_LAYOUT) $(VIEWS_SCAN) $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC))

# ============================================================================
# Comparison with the previous release
# ============================================================================

# The previous release's views are written from its own checkout; their
# folder is given in VIEWS_REFERENCE_DIR.
VIEWS_REFERENCE_DIR ?= $(FLOW_ROOT)/build/views-reference
VIEWS_COMPARE        = $(FLOW_ROOT)/scripts/compare_views.py

.PHONY: views-compare

views-compare:
	@mkdir -p $(VIEWS_WORK)
	@$(FLOW_PYTHON) $(VIEWS_COMPARE) --reference $(VIEWS_REFERENCE_DIR) --revised $(VIEWS_DIR) --design $(VIEWS_DESIGN) \
		--corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) --listing $(VIEWS_WORK)/compare_liberty.txt \
		> $(VIEWS_WORK)/compare.log.next || { cat $(VIEWS_WORK)/compare.log.next; exit 1; }
	@cat $(VIEWS_WORK)/compare.log.next
	@mv $(VIEWS_WORK)/compare.log.next $(VIEWS_WORK)/compare.log
