# ============================================================================
# eco.mk    Release 1.1 as an ECO on release 1.0's routed database
# ============================================================================

# Included by the Makefile after flow/flow.mk. Release 1.0's sources and
# stages are never written here: the patched sources, their synthesis, the
# netlist patch and the ECO layout each have a folder under build/eco.
ECO_TREE    = build/eco/src
ECO_BUILD   = $(FLOW_ROOT)/build/eco
ECO_SRC     = $(FLOW_ROOT)/$(ECO_TREE)
ECO_STAMPS  = $(ECO_BUILD)/stamps
ECO_FLOW    = $(ECO_BUILD)/flow
ECO_PATCH   = $(ECO_BUILD)/patch
ECO_LAYOUT  = $(ECO_BUILD)/layout
ECO_CONFIG  = signoff/urtite_mnt_eco.toml
ECO_PATCHES = $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))

# Make passes no -o to a recursive make, so the stamps that CI holds are
# also given by name in HELD_STAMPS and held again in each recursion.
HELD_STAMPS ?=
ECO_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(addprefix -o ,$(HELD_STAMPS))

# eco_stamp: input files
define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(1) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

# ============================================================================
# Patched sources
# ============================================================================

# The scripts and models are copied too, because the netlist simulations
# read their benches and models from the tree that holds the script.
ECO_COPIED = rtl tb tests models scripts
ECO_INPUTS = $(shell cd $(FLOW_ROOT) && find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*' | sort)

$(ECO_STAMPS)/source: flow-always
	$(call eco_stamp,$(ECO_PATCHES) $(addprefix $(FLOW_ROOT)/,$(ECO_INPUTS)))

# A hunk applies only where its context matches exactly: fuzz and reversed
# patches fail, and so does the whole copy. Synthesis and the simulator read
# the RTL and bench lists from the project's root, so those two lists are
# rewritten to the copy. The model list stays relative to the copy, where
# the netlist scripts read it.
$(ECO_SRC)/patch.log: $(ECO_STAMPS)/source
	@echo "eco: sources patched by $(notdir $(ECO_PATCHES))"
	@rm -rf $(ECO_SRC).next
	@mkdir -p $(ECO_SRC).next
	@cd $(FLOW_ROOT) && cp --parents $(ECO_INPUTS) $(ECO_SRC).next/
	@for patch in $(ECO_PATCHES); do \
		echo "patch -p1 < eco/$$(basename $$patch)" >> $(ECO_SRC).next/patch.log; \
		patch -d $(ECO_SRC).next -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			-i $$patch >> $(ECO_SRC).next/patch.log 2>&1 || \
			{ cat $(ECO_SRC).next/patch.log; echo "eco: eco/$$(basename $$patch) does not apply"; exit 1; }; \
	done
	@sed -i -e 's@^\(rtl\|tb\)/@$(ECO_TREE)/\1/@' $(ECO_SRC).next/rtl/files.f $(ECO_SRC).next/tb/files.f
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).next $(ECO_SRC)

# ============================================================================
# Synthesis and netlist patch
# ============================================================================

.PHONY: eco-source eco-synth eco-patch eco

eco-source: $(ECO_SRC)/patch.log

# The flow's own synthesis step, with stamps of its own under build/eco/flow
eco-synth: $(ECO_SRC)/patch.log
	@$(ECO_MAKE) synth FLOW_BUILD=$(ECO_FLOW) FLOW_RTL=$(ECO_TREE)/rtl/files.f

ECO_PATCH_INPUTS = $(addprefix $(FLOW_RESULTS)/,6_final.v 6_final.def) $(ECO_FLOW)/results/1_synth.v \
	$(FLOW_MK_DIR)/eco_patch.py

$(ECO_STAMPS)/patch: $(FLOW_RESULTS)/6_final.odb eco-synth flow-always
	$(call eco_stamp,$(ECO_PATCH_INPUTS))

$(ECO_PATCH)/edit.tcl: $(ECO_STAMPS)/patch
	@mkdir -p $(ECO_PATCH)
	@rm -f $@
	@echo "eco: netlist patch"
	@$(FLOW_PYTHON) $(FLOW_MK_DIR)/eco_patch.py --release $(FLOW_RESULTS)/6_final.v --patched $(ECO_FLOW)/results/1_synth.v \
		--def $(FLOW_RESULTS)/6_final.def --liberty $$($(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //') \
		--out $(ECO_PATCH) > $(ECO_PATCH)/eco_patch.log 2>&1 || \
		{ rm -f $@; tail -n 30 $(ECO_PATCH)/eco_patch.log; echo "eco: the netlist patch failed, see $(ECO_PATCH)/eco_patch.log"; exit 1; }
	@test -s $@ || { echo "eco: the netlist patch wrote no $@"; exit 1; }

eco-patch: $(ECO_PATCH)/edit.tcl

# ============================================================================
# Layout
# ============================================================================

# The physical ECO works on a copy of release 1.0's routed database and
# leaves its layout in build/eco/layout. It must never be written to the
# flow's results folder, where flow.mk's stage rules would rebuild the flow.
ECO_LAYOUT_DIR  = $(ECO_LAYOUT)
ECO_LAYOUT_EDIT = $(ECO_PATCH)/edit.tcl

include $(FLOW_MK_DIR)/eco_layout.mk

eco: $(ECO_LAYOUT)/6_final.gds

# ============================================================================
# Checks of the ECO
# ============================================================================

.PHONY: eco-function eco-reset-check eco-floorplan-check eco-vt-share equiv-eco

eco-function: $(ECO_SRC)/patch.log
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/eco-function

# The four-state reset check of the patched RTL, with the bench of the copy
ECO_RESET_BUILD = $(ECO_BUILD)/reset_check

eco-reset-check: $(ECO_SRC)/patch.log
	@mkdir -p $(ECO_RESET_BUILD)
	@printf '%s\n' models/icg_cell.sv "-f models/files.f" "-f $(ECO_TREE)/rtl/files.f" \
		$(ECO_TREE)/tests/reset/reset_xcheck_tb.sv > $(ECO_RESET_BUILD)/files.f
	$(call sim_bench,reset_xcheck_tb,$(ECO_RESET_BUILD)/files.f,,$(ECO_RESET_BUILD)/sim.log) || \
		{ tail -n 20 $(ECO_RESET_BUILD)/sim.log; exit 1; }
	grep -q "RESET CHECK PASS" $(ECO_RESET_BUILD)/sim.log

# The ECO keeps release 1.0's floorplan, grid and feed points, so the
# floorplan targets are read from that release's floorplan and the rest
# from the ECO layout.
eco-floorplan-check: $(ECO_LAYOUT)/6_final.odb
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --def $(ECO_LAYOUT)/6_final.def \
		--floorplan $(FLOW_RESULTS)/2_floorplan.def --config $(FLOW_MK_DIR)/config.mk \
		--bumps $(FLOW_MK_DIR)/bumps.toml --bumps-built $(FLOW_RESULTS)/bumps.toml

eco-vt-share: $(ECO_LAYOUT)/6_final.odb
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/vt_share.py --limit 28 $(ECO_FLOW)/results/1_synth.v $(ECO_LAYOUT)/6_final.def

# The ECO layout's netlist against the patched RTL, with the patched
# synthesis stages as the guide
ECO_RTL_SOURCES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(ECO_SRC)/rtl/files.f | grep -v -e '^[[:space:]]*[-+]' -e '^[[:space:]]*$$')

# The ECO netlist is proved in two steps: the patched RTL's synthesized
# netlist against the patched RTL, and the ECO netlist against that netlist.
# The ECO netlist is the release's netlist with the edit, so a direct search
# against the RTL finds no relation for its unchanged registers and ends
# without an answer.
equiv-eco: $(ECO_LAYOUT)/6_final.odb $(ECO_SRC)/patch.log
	@$(ECO_MAKE) equiv EQUIV_NETLISTS=$(ECO_FLOW)/results/1_synth.v EQUIV_STAGES=$(ECO_FLOW)/results/1_synth_stages \
		EQUIV_SOURCES="$(addprefix $(FLOW_ROOT)/,$(ECO_RTL_SOURCES))" EQUIV_FOLDER=$(ECO_BUILD)/equiv-synth
	@$(ECO_MAKE) equiv EQUIV_NETLISTS=$(ECO_LAYOUT)/6_final.v EQUIV_GOLDEN=$(ECO_FLOW)/results/1_synth.v \
		EQUIV_SOURCES="$(addprefix $(FLOW_ROOT)/,$(ECO_RTL_SOURCES))" EQUIV_FOLDER=$(ECO_BUILD)/equiv

# Scan, BIST and flow checks of the ECO layout: the same targets, given the
# ECO's layout, build folders and patched tree
ECO_CHECK_VARIABLES = \
	SCAN_STAGE=6_final SCAN_RESULTS=$(ECO_LAYOUT) SCAN_BUILD=$(ECO_BUILD)/scan/6_final SCAN_TREE=$(ECO_SRC) \
	BIST_STAGE=6_final BIST_RESULTS=$(ECO_LAYOUT) BIST_BUILD=$(ECO_BUILD)/bist/6_final \
	BIST_NETLIST=$(ECO_BUILD)/scan/6_final/6_final.v BIST_TREE=$(ECO_SRC) BIST_RELEASE=1.1 \
	FLOW_CHECK_BUILD=$(ECO_LAYOUT) FLOW_CHECK_LAYOUT=$(ECO_LAYOUT)/6_final.gds FLOW_CHECK_FLAGS=--eco

ECO_LAYOUT_CHECKS = eco-check-scan eco-scan-view eco-scan-shift eco-scan-capture eco-bist-netlist eco-flow-check

.PHONY: $(ECO_LAYOUT_CHECKS) eco-check-bist-sequence

$(ECO_LAYOUT_CHECKS) eco-check-bist-sequence: $(ECO_SRC)/patch.log
	@$(ECO_MAKE) $(patsubst eco-%,%,$@) $(ECO_CHECK_VARIABLES)

# Picture of the ECO layout as it stands; it starts no stage.
.PHONY: eco-picture

eco-picture:
	$(call picture,$(ECO_LAYOUT)/6_final.def,$(ECO_LAYOUT)/eco_routed.png)
