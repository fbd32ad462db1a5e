# ============================================================================
# flow.mk    Stage rules of the physical flow
# ============================================================================

FLOW_MK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_ROOT   := $(patsubst %/,%,$(dir $(FLOW_MK_DIR)))

include $(FLOW_ROOT)/tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 4
# Layout stages run on a pinned thread count of their own, held in the stamps,
# since the router's result may follow it; FLOW_THREADS serves the scripts.
LAYOUT_THREADS ?= 4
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
	NUM_CORES=$(LAYOUT_THREADS) \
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
	@ODB_FILE=$(1) DEF_FILE=$(2) $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; }
endef

# write_netlist: database, Verilog
define write_netlist
	@ODB_FILE=$(1) VERILOG_FILE=$(2) $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(FLOW_MK_DIR)/netlist.tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; }
endef

# ============================================================================
# Stage stamps
# ============================================================================

# A stamp holds the hash of a stage's inputs and of the stamp before it, with
# the inputs named from the project's root, so that a checkout elsewhere reads
# the same stamp. Its file is rewritten only when the hash changes, so a stage
# is redone only when the content of its inputs changes.
# stamp: input files, earlier stamp
define stamp
	@mkdir -p $(FLOW_STAMPS)
	@cat $(2) /dev/null > $@.next
	@cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(1)) >> $@.next
	@echo "$(LAYOUT_THREADS) $(OPENROAD_EXE)" >> $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

FLOW_RTL_SOURCES = $(if $(wildcard $(FLOW_RTL)),$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(FLOW_RTL) | grep -v -e '^[[:space:]]*[-+]' -e '^[[:space:]]*$$'))

SYNTH_INPUTS     = $(FLOW_RTL) $(FLOW_RTL_SOURCES) $(FLOW_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_MK) $(FLOW_MK_DIR)/config.mk
FLOORPLAN_INPUTS = $(addprefix $(FLOW_MK_DIR)/,floorplan.tcl scan_swap.tcl macros.tcl pins.tcl taps.tcl pdn.tcl bumps.tcl config.mk)
PLACE_INPUTS     = $(addprefix $(FLOW_MK_DIR)/,bank_channels.tcl release_channels.tcl clock_gates.tcl scan_stitch.tcl port_buffers.tcl grid_check.tcl config.mk)
CTS_INPUTS       = $(addprefix $(FLOW_MK_DIR)/,pre_cts.tcl post_cts.tcl config.mk)
GRT_INPUTS       = $(addprefix $(FLOW_MK_DIR)/,pre_grt.tcl config.mk)
ROUTE_INPUTS     = $(addprefix $(FLOW_MK_DIR)/,eco_hold.tcl config.mk)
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

$(FLOW_STAMPS)/grt: $(FLOW_STAMPS)/cts flow-always
	$(call stamp,$(GRT_INPUTS),$<)

$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/grt flow-always
	$(call stamp,$(ROUTE_INPUTS),$<)

$(FLOW_STAMPS)/final: $(FLOW_STAMPS)/route flow-always
	$(call stamp,$(FINAL_INPUTS),$<)

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth floorplan place cts grt route final

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# Later stages and other tools read the layout as DEF, written beside the
# database of each stage. The routed stages also leave a netlist without
# the physical cells, for the equivalence proof.

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth
	$(call run_stage,1_synthesis,$(ORFS) $(SYNTH_MAKE_ARGS))
	$(call run_stage,1_synth_odb,$(ORFS) do-1_synth)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan | $(FLOW_RESULTS)/1_synth.odb
	$(call run_stage,2_floorplan,$(ORFS) do-floorplan)
	$(call write_def,$@,$(FLOW_RESULTS)/2_floorplan.def)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place | $(FLOW_RESULTS)/2_floorplan.odb
	$(call run_stage,3_place,$(ORFS) do-place)
	$(call write_def,$@,$(FLOW_RESULTS)/3_place.def)
	$(call write_netlist,$@,$(FLOW_RESULTS)/3_place.v)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts | $(FLOW_RESULTS)/3_place.odb
	$(call run_stage,4_cts,$(ORFS) do-cts)
	$(call write_def,$@,$(FLOW_RESULTS)/4_cts.def)

# The router writes a congestion report only where an edge overflows, so
# the reports of an earlier run are removed first.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt | $(FLOW_RESULTS)/4_cts.odb
	@rm -f $(FLOW_REPORTS)/congestion*.rpt
	$(call run_stage,5_1_grt,$(ORFS) do-5_1_grt)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route | $(FLOW_RESULTS)/5_1_grt.odb
	$(call run_stage,5_2_route,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call write_def,$@,$(FLOW_RESULTS)/5_route.def)
	$(call write_netlist,$@,$(FLOW_RESULTS)/5_route.v)

# The final report writes 6_final.def and 6_final.v itself, after it has
# taken out the routing obstructions.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final | $(FLOW_RESULTS)/5_route.odb
	$(call run_stage,6_final,$(ORFS) do-finish)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(call run_stage,6_gds,$(ORFS) do-gds)

# The DEF files are made with their databases.
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb ;

# ============================================================================
# Workload activity, power and drop
# ============================================================================

# The RTL testbench's workload run gives the activity. A first run finds
# the full-rate window from its FIGURE lines, and a second dumps only that.
# Tracing the testbench's own code stops Verilator 5.046 with an internal
# error in its localize step, which -O0 leaves out.
POWER_BUILD   = $(FLOW_BUILD)/power
POWER_SOURCES = $(FLOW_ROOT)/models/icg_cell.sv -f $(FLOW_ROOT)/models/files.f -f $(FLOW_ROOT)/rtl/files.f \
	-f $(FLOW_ROOT)/tb/files.f $(FLOW_MK_DIR)/power_dump.sv
POWER_INPUTS  = $(FLOW_RTL_SOURCES) $(wildcard $(FLOW_ROOT)/tb/*.sv $(FLOW_ROOT)/models/*.sv) $(FLOW_MK_DIR)/power_dump.sv

# Each macro counts the specification's 1.5 mW (in watts here) beyond its
# access power, and each feed point covers a square as wide as an M9 strap.
IR_MACRO_W     = 0.0015
IR_SOURCE_SIZE = 1.6

.PHONY: ir

$(POWER_BUILD)/obj/bench: $(POWER_INPUTS)
	@mkdir -p $(POWER_BUILD)
	@echo "flow: workload bench"
	@cd $(FLOW_ROOT) && verilator --binary --timing --trace -O0 -j $(FLOW_THREADS) --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --Mdir $(POWER_BUILD)/obj $(POWER_SOURCES) -o bench \
		> $(POWER_BUILD)/build.log 2>&1 || { tail -n 20 $(POWER_BUILD)/build.log; exit 1; }

$(POWER_BUILD)/workload.vcd: $(POWER_BUILD)/obj/bench
	@echo "flow: workload dump"
	@cd $(POWER_BUILD) && ./obj/bench +test=workload > window.log 2>&1 || { tail -n 20 window.log; exit 1; }
	@cd $(POWER_BUILD) && start=$$(awk '/FIGURE workload_start_ns/ { print $$3 }' window.log) && \
	end=$$(awk '/FIGURE workload_end_ns/ { print $$3 }' window.log) && \
	[ -n "$$start" ] && [ -n "$$end" ] || { echo "flow: the workload run printed no window"; exit 1; }; \
	./obj/bench +test=workload +dump_start_ns=$$start +dump_length_ns=$$((end - start)) > workload.log 2>&1 && \
	echo "$$start $$end" > window.txt

$(POWER_BUILD)/activity.tcl: $(POWER_BUILD)/workload.vcd $(FLOW_RESULTS)/6_final.odb $(FLOW_MK_DIR)/activity.py
	@read start end < $(POWER_BUILD)/window.txt && \
	$(FLOW_PYTHON) $(FLOW_MK_DIR)/activity.py --vcd $(POWER_BUILD)/workload.vcd --scope urtite_mnt_tb.dut \
		--start-ns $$start --end-ns $$end --period-ps 740.7 --macro fakeram --macro fakeregfile \
		--netlist $(FLOW_RESULTS)/6_final.v --output $@

ir: $(POWER_BUILD)/activity.tcl $(FLOW_RESULTS)/6_final.odb
	$(call run_stage,7_ir,$(ORFS) -f $(FLOW_MK_DIR)/ir.mk flow-ir IR_ACTIVITY=$(POWER_BUILD)/activity.tcl \
		IR_SDC_FILE=$(FLOW_SDC) IR_BUMPS=$(FLOW_RESULTS)/bumps.toml IR_MACRO_W=$(IR_MACRO_W) IR_SOURCE_SIZE=$(IR_SOURCE_SIZE))
	@grep -h -A 8 "IR report" $(FLOW_LOGS)/7_ir.log | grep -e "Net" -e "Worstcase" -e "Percentage" -e "Average"

# ============================================================================
# Checks, feed points and pictures
# ============================================================================

.PHONY: check-floorplan vt-share bumps flow-picture final-picture

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py \
		--def $(FLOW_RESULTS)/3_place.def \
		--floorplan $(FLOW_RESULTS)/2_floorplan.def \
		--config $(FLOW_MK_DIR)/config.mk \
		--bumps $(FLOW_MK_DIR)/bumps.toml \
		--bumps-built $(FLOW_RESULTS)/bumps.toml

vt-share: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/vt_share.py --limit 28 $(FLOW_RESULTS)/1_synth.v \
		$(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/6_final.def

# The feed points follow the die and the grid: copy them after a floorplan
# change, and commit the file.
bumps: $(FLOW_RESULTS)/2_floorplan.odb
	cp $(FLOW_RESULTS)/bumps.toml $(FLOW_MK_DIR)/bumps.toml

PICTURE_LEFS = $(FLOW_LEFS)/asap7_tech_1x_201209.lef $(wildcard $(FLOW_LEFS)/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_LEFS)/fakeram7_128x64.lef $(FLOW_LEFS)/fakeram7_256x32.lef $(FLOW_LEFS)/fakeregfile_128x64.lef

# picture: DEF, PNG
define picture
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(1) IMAGE_FILE=$(2) LEF_FILES="$(PICTURE_LEFS)" \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_MK_DIR)/picture.tcl
endef

flow-picture: $(FLOW_RESULTS)/3_place.odb
	$(call picture,$(FLOW_RESULTS)/3_place.def,$(FLOW_REPORTS)/placed.png)

final-picture: $(FLOW_RESULTS)/6_final.odb
	$(call picture,$(FLOW_RESULTS)/6_final.def,$(FLOW_REPORTS)/final.png)

# ============================================================================
# Scan
# ============================================================================

include $(FLOW_ROOT)/scripts/scan.mk
include $(FLOW_ROOT)/scripts/bist.mk
