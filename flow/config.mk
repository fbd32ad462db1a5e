# ============================================================================
# config.mk    Flow settings of urtite_mnt, by stage
# ============================================================================

export DESIGN_NAME     = urtite_mnt
export DESIGN_NICKNAME = urtite_mnt
export PLATFORM        = asap7

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_ROOT       := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ============================================================================
# Synthesis
# ============================================================================

export RTL_FILE_LIST      ?= $(FLOW_ROOT)/rtl/files.f
export SDC_FILE           ?= $(FLOW_ROOT)/constraints/urtite_mnt.sdc
export VERILOG_TOP_PARAMS ?= ENGINES 8

# Synthesis maps at the slow corner. LVT comes first, so it gives the flops,
# ties and clock buffers. SLVT is held to 28% of instances.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# FAx1 is a weak, slow full adder: its sum output took 117 to 207 ps on the
# multipliers' carry-save trees, so adders are built from other cells.
# DFFHQx4 has no scan twin. The platform assigns this list, so it is
# overridden here rather than appended to.
# The weak xp cells stay barred by family, except the HB delay cells: hold
# repair pads about 1,600 scan-in pins, and with BUFx2 and BUFx4 alone its
# cells took 196 um2 (run r22); the delay cells give more delay per area.
XP_FAMILIES = A*xp* FILLERxp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O*xp* XNOR*xp* XOR*xp*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(XP_FAMILIES)) SDF* ICG* DFFHQx4_ASAP7_75t_* FAx1_ASAP7_75t_*

# Macros
MACRO_MASTERS = fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64

export ADDITIONAL_LEFS += $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS += $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# The macros have a typical view only, so it is read at both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan
# ============================================================================

export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export FLOORPLAN_UTILIZATION = 63
export FLOORPLAN_ASPECT      = 1.6
export CORE_MARGIN           = 2.16

# Core of the outline locked at the RTL freeze (die 246.51 x 157.68 um)
export FLOORPLAN_CORE_SIZE   = 242.19 153.36

# Macro rows
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL       = 12.0
export MACRO_CHANNEL_MIN   = 6.0
export SOUTH_BAND          = 4.32

# Keep-out around macros, in rows and sites removed
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Every flop outside the TAP becomes a scan flop once the core is sized.
# The swap reads the constraints again for the new instances.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_SDC_FILE     := $(SDC_FILE)

export TAPCELL_TCL    = $(FLOW_DIR)/taps.tcl
export TAP_DISTANCE   = 25
export TAP_SHORT_ROW  = 14.0

# Pins are placed once the macros are, over the channels they serve.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PIN_LAYER            = M5

export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/bumps.tcl
export BUMP_PITCH   = 50.0
export BUMP_ORIGIN  = 25.0 25.0
export BUMP_PAD     = 20.0

# Signals stay on M1 to M7, and M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.56

# Each statistics bank's wrapper is placed in the channel that its pins
# face, else its wires back to the pins crowd M6 over the row. The regions
# are released before legalization, so that buffers may join the wrappers.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/bank_channels.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/release_channels.tcl

# Each wrapper's clock gate is moved to the registers that it clocks, with
# a copy for every further cluster of at least 8 of them whose box is over
# 40 um wide plus high, so that the gated nets stay short. The tree report
# compares the leaves behind gates with the rest.
export POST_RESIZE_TCL  = $(FLOW_DIR)/clock_gates.tcl
export CLOCK_GATE_CELL  = ICGx1_ASAP7_75t_R
export CLOCK_GATE_SPAN  = 40
export CLOCK_GATE_LEAST = 8
export PRE_RESIZE_TCL        = $(FLOW_DIR)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/grid_check.tcl

# ============================================================================
# Clock tree
# ============================================================================

# LVT buffers, with the clock wires priced on M5, keep the insertion delay
# short without adding to the SLVT share. With three sizes the leaves take
# BUFx6f: on the gated RTL the tree's buffers drew 4.16 mW of internal power
# against 4.66 with BUFx12f alone, at the same switching power, 28.0 ps of
# skew against 24.7 and 16 um2 less area (estimate at the typical corner).
export PRE_CTS_TCL  = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Timing repair after the tree runs in the hook, against the constraints
# read again with the propagated clocks.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CTS_SDC_FILE          := $(SDC_FILE)

# Setup is repaired to 20 ps, so that sign-off's slack stays above 10 ps.
export SETUP_SLACK_MARGIN = 20

# Hold is repaired beyond the 8 ps uncertainty at both corners, after the
# tree and at the global route, only at the ends under the margin
# (pre_grt.tcl). Routing took up to 3 ps of it back: with 10 ps, 239 ends fell
# under the 12 ps of the repair after routing, which then added 249 buffers;
# with 15 ps, 7 ends and 7 buffers (run r23).
export HOLD_SLACK_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl

# ============================================================================
# Routing
# ============================================================================

# Hold is repaired once more on the extracted wires after detailed routing,
# only where an endpoint is under the margin. Sign-off reads hold about 1 ps
# below the flow (run r10), so 12 ps here lands it above the 10 ps target.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco_hold.tcl
export ROUTED_HOLD_MARGIN    = 12

# ============================================================================
# Finishing
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export GDS_ALLOW_EMPTY      = fake.*
