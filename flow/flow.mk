# ============================================================================
# flow.mk    Stage rules of the physical flow
# ============================================================================

FLOW_MK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_ROOT   := $(patsubst %/,%,$(dir $(FLOW_MK_DIR)))

include $(FLOW_ROOT)/tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 6
FLOW_RTL     ?= $(FLOW_ROOT)/rtl/files.f
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/urtite_mnt.sdc
FLOW_PYTHON  ?= python3

FLOW_RESULTS = $(FLOW_BUILD)/results
FLOW_LOGS    = $(FLOW_BUILD)/logs
FLOW_REPORTS = $(FLOW_BUILD)/reports
FLOW_STAMPS  = $(FLOW_BUILD)/stamps
FLOW_LEFS    = $(FLOW_HOME)/platforms/asap7/lef

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_LOGS) \
	REPORTS_DIR=$(FLOW_REPORTS) \
	OBJECTS_DIR=$(FLOW_BUILD)/objects \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	RTL_FILE_LIST=$(FLOW_RTL) \
	SDC_FILE=$(FLOW_SDC)

# A stage runs with its output in a log, which is shown in part if it fails.
# run_stage: log name, command
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@$(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -n 40 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }
endef

# write_def: database, DEF
define write_def
	@ODB_FILE=$(1) DEF_FILE=$(2) $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; }
endef

# ============================================================================
# Stage stamps
# ============================================================================

# A stamp holds the hash of a stage's inputs and of the stamp before it. Its
# file is rewritten only when the hash changes, so a stage is redone only
# when the content of its inputs changes.
# stamp: input files, earlier stamp
define stamp
	@mkdir -p $(FLOW_STAMPS)
	@cat $(2) /dev/null > $@.next
	@sha256sum $(1) >> $@.next
	@echo "$(FLOW_THREADS) $(OPENROAD_EXE)" >> $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

FLOW_RTL_SOURCES = $(if $(wildcard $(FLOW_RTL)),$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(FLOW_RTL) | grep -v -e '^[[:space:]]*[-+]' -e '^[[:space:]]*$$'))

SYNTH_INPUTS     = $(FLOW_RTL) $(FLOW_RTL_SOURCES) $(FLOW_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_MK) $(FLOW_MK_DIR)/config.mk
FLOORPLAN_INPUTS = $(addprefix $(FLOW_MK_DIR)/,floorplan.tcl macros.tcl pins.tcl taps.tcl pdn.tcl bumps.tcl config.mk)
PLACE_INPUTS     = $(addprefix $(FLOW_MK_DIR)/,grid_check.tcl config.mk)
CTS_INPUTS       = $(addprefix $(FLOW_MK_DIR)/,post_cts.tcl config.mk)
ROUTE_INPUTS     = $(FLOW_MK_DIR)/config.mk
FINAL_INPUTS     = $(addprefix $(FLOW_MK_DIR)/,layer_rc.tcl config.mk)

.PHONY: flow-always
flow-always:

$(FLOW_STAMPS)/synth: flow-always
	$(call stamp,$(SYNTH_INPUTS),)

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/synth flow-always
	$(call stamp,$(FLOORPLAN_INPUTS),$<)

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/floorplan flow-always
	$(call stamp,$(PLACE_INPUTS),$<)

$(FLOW_STAMPS)/cts: $(FLOW_STAMPS)/place flow-always
	$(call stamp,$(CTS_INPUTS),$<)

$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/cts flow-always
	$(call stamp,$(ROUTE_INPUTS),$<)

$(FLOW_STAMPS)/final: $(FLOW_STAMPS)/route flow-always
	$(call stamp,$(FINAL_INPUTS),$<)

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth floorplan place cts route final

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

# Later stages and other tools read the layout as DEF, written beside the
# database of each stage.

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth
	$(call run_stage,1_synthesis,$(ORFS) $(SYNTH_MAKE_ARGS))
	$(call run_stage,1_synth_odb,$(ORFS) do-1_synth)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan | $(FLOW_RESULTS)/1_synth.odb
	$(call run_stage,2_floorplan,$(ORFS) do-floorplan)
	$(call write_def,$@,$(FLOW_RESULTS)/2_floorplan.def)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place | $(FLOW_RESULTS)/2_floorplan.odb
	$(call run_stage,3_place,$(ORFS) do-place)
	$(call write_def,$@,$(FLOW_RESULTS)/3_place.def)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts | $(FLOW_RESULTS)/3_place.odb
	$(call run_stage,4_cts,$(ORFS) do-cts)
	$(call write_def,$@,$(FLOW_RESULTS)/4_cts.def)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route | $(FLOW_RESULTS)/4_cts.odb
	$(call run_stage,5_route,$(ORFS) do-route)
	$(call write_def,$@,$(FLOW_RESULTS)/5_route.def)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final | $(FLOW_RESULTS)/5_route.odb
	$(call run_stage,6_final,$(ORFS) do-finish)
	$(call write_def,$@,$(FLOW_RESULTS)/6_final.def)

# The DEF files are made with their databases.
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb ;

# ============================================================================
# Checks, feed points and pictures
# ============================================================================

.PHONY: check-floorplan vt-share bumps flow-picture

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py \
		--def $(FLOW_RESULTS)/3_place.def \
		--floorplan $(FLOW_RESULTS)/2_floorplan.def \
		--config $(FLOW_MK_DIR)/config.mk \
		--bumps $(FLOW_MK_DIR)/bumps.toml \
		--bumps-built $(FLOW_RESULTS)/bumps.toml

vt-share: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/vt_share.py --limit 28 $(FLOW_RESULTS)/1_synth.v $(FLOW_RESULTS)/3_place.def

# The feed points follow the die and the grid: copy them after a floorplan
# change, and commit the file.
bumps: $(FLOW_RESULTS)/2_floorplan.odb
	cp $(FLOW_RESULTS)/bumps.toml $(FLOW_MK_DIR)/bumps.toml

flow-picture: $(FLOW_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_RESULTS)/3_place.def IMAGE_FILE=$(FLOW_REPORTS)/placed.png \
		LEF_FILES="$(FLOW_LEFS)/asap7_tech_1x_201209.lef $(wildcard $(FLOW_LEFS)/asap7sc7p5t_28_*_1x_220121a.lef) $(FLOW_LEFS)/fakeram7_128x64.lef $(FLOW_LEFS)/fakeram7_256x32.lef $(FLOW_LEFS)/fakeregfile_128x64.lef" \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_MK_DIR)/picture.tcl
