# ============================================================================
# urtite_mnt.sdc    Timing constraints of urtite_mnt in every mode
# ============================================================================

# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# Tcl variable, else environment
proc setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names the mode in SIGNOFF_MODE. Synthesis and the layout flow leave
# it unset and get the functional clocks with scan_en and scan_mode free, so
# that the repair also sees the shift and reset bypass paths.
set mode [setting SIGNOFF_MODE flow]

if {$mode ni {flow func shift capture bist}} {
    error "urtite_mnt.sdc: there is no mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Shift runs core_clk and reg_clk at 10 ns on the same edge, so the chains
# pass between the two domains as within one clock.
if {$mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period 740.7
}
set reg_period  10000.0
set jtag_period 20000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
create_clock -name jtag_tck -period $jtag_period [get_ports jtag_tck]

# Setup 3% of the period, hold 8 ps
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}]  [get_clocks reg_clk]
set_clock_uncertainty -setup [expr {0.03 * $jtag_period}] [get_clocks jtag_tck]
set_clock_uncertainty -hold  8.0 [get_clocks {core_clk reg_clk jtag_tck}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

switch $mode {
    func {
        # Normal operation: flops take their functional data and the resets
        # pass through their synchronizers.
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    bist {
        # A BIST run is a state of the controller, not a pin, so no constant
        # selects it. The controls stand as in func, and this mode times the
        # March C- controller, the command registers in the wrappers, the BIST
        # multiplexers at the macro pins and the comparators at the core clock,
        # with the functional paths through the same multiplexers.
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Shift: every scanned flop takes its scan input, and the tester drives
        # the resets past the bypassed synchronizers.
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Capture at the core clock: functional data into the flops, with the
        # reset synchronizers still bypassed for the tester.
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The memory macros have a typical view only, so they take 10% each way.
set macros [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

# The block's timing views for the top are written with TIMING_VIEW = 1. They
# carry no port drivers, because the top's own cells drive these pins.
if {![setting TIMING_VIEW 0]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 5.0  [get_ports {tap_valid tap_zone[*] tap_ctx[*] tap_data[*]}]
set_load 10.0 [get_ports {reg_ack reg_rdata[*] jtag_tdo scan_out[*]}]

# ----------------------------------------------------------------------------
# Samples and tap stream (south edge, core_clk)
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers.
set core_edge [at_mean_arrival core_clk]

set samples [get_ports {smp_data[*] smp_dec[*] smp_zone[*] smp_sector}]
set_input_delay {*}$core_edge -max 300.0 $samples
set_input_delay {*}$core_edge -min 0.0   $samples

set tap_inputs  [get_ports tap_ready]
set tap_outputs [get_ports {tap_valid tap_zone[*] tap_ctx[*] tap_data[*]}]
set_input_delay  {*}$core_edge -max 330.0 $tap_inputs
set_input_delay  {*}$core_edge -min 0.0   $tap_inputs
set_output_delay {*}$core_edge -max 330.0 $tap_outputs
set_output_delay {*}$core_edge -min 0.0   $tap_outputs

# ----------------------------------------------------------------------------
# Register port (north edge, reg_clk)
# ----------------------------------------------------------------------------

set reg_edge [at_mean_arrival reg_clk]

set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_edge -max 4500.0 $reg_inputs
set_input_delay  {*}$reg_edge -min 0.0    $reg_inputs
set_output_delay {*}$reg_edge -max 4500.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0    $reg_outputs

# ----------------------------------------------------------------------------
# TAP (north edge, jtag_tck)
# ----------------------------------------------------------------------------

set jtag_edge [at_mean_arrival jtag_tck]

# jtag_tdo leaves a falling-edge register and is taken outside on the next
# rising edge, so its budget leaves the block half a period.
set jtag_inputs  [get_ports {jtag_tms jtag_tdi}]
set jtag_outputs [get_ports jtag_tdo]
set_input_delay  {*}$jtag_edge -max 8000.0 $jtag_inputs
set_input_delay  {*}$jtag_edge -min 0.0    $jtag_inputs
set_output_delay {*}$jtag_edge -max 8000.0 $jtag_outputs
set_output_delay {*}$jtag_edge -min 0.0    $jtag_outputs

# ----------------------------------------------------------------------------
# Scan (north edge, core_clk)
# ----------------------------------------------------------------------------

# The flow times the scan pins against the functional core clock, where the
# 5 ns shift budget cannot fit. They get the whole period instead, which is
# stricter than shifting needs and lets the repair fix their hold paths.
if {$mode eq "flow"} {
    set scan_budget 0.0
} else {
    set scan_budget 5000.0
}

set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]
set_input_delay  {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay  {*}$core_edge -min 0.0          $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $scan_outputs
set_output_delay {*}$core_edge -min 0.0          $scan_outputs

# The scan flops and chains exist once the flow has swapped and stitched them.
set stitched [llength [get_pins -quiet */SI]]

# The kit's scan flops time the scan input whatever scan_en holds, so the chain
# ends would be timed against the core clock here. The tester uses scan_in and
# scan_out only while shifting. Every chain starts and ends on a core_clk flop,
# so these cuts stay within one clock.
if {$stitched && $mode in {func capture bist}} {
    set_false_path -from [get_ports scan_in[*]]
    set_false_path -to [get_ports scan_out[*]]
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The three clocks are asynchronous. Every path between two of them is held to
# one period of the capturing clock, counted without clock latency, and has no
# hold check. A clock group or a false path would leave it unbounded.
proc bound_crossing {from to period} {
    set_max_delay -ignore_clock_latency $period -from $from -to $to
    set_false_path -hold -from $from -to $to
}

# Register port: request level into the core's synchronizer
bound_crossing [get_cells u_regs.u_port.request_level*] \
    [get_pins u_regs.u_core.u_sync_request.stage1*/D] $core_period

# Register port: address, data and write flag, held from before the request
# until the acknowledge, and copied once the synchronized request is seen
bound_crossing [get_cells u_regs.u_port.hold_*] \
    [get_pins u_regs.u_core.access_*/D] $core_period

# Register port: acknowledge level into the register side's synchronizer
bound_crossing [get_cells u_regs.u_core.acknowledge_level*] \
    [get_pins u_regs.u_port.u_sync_acknowledge.stage1*/D] $reg_period

# Register port: core out of reset, into the register side's synchronizer
bound_crossing [get_cells u_regs.u_core.core_alive*] \
    [get_pins u_regs.u_port.u_sync_core_ready.stage1*/D] $reg_period

# Register port: read word, held from before the acknowledge until the next
# access, and copied once the synchronized acknowledge is seen
bound_crossing [get_cells u_regs.u_core.hold_rdata*] \
    [get_pins u_regs.u_port.reg_rdata*/D] $reg_period

# BIST: run level from the TAP into the core's synchronizer
bound_crossing [get_cells u_jtag.run_level*] \
    [get_pins u_bist.u_sync_run.stage1*/D] $core_period

# BIST: done into the TAP's synchronizer
bound_crossing [get_cells u_bist.done*] \
    [get_pins u_jtag.u_sync_done.stage1*/D] $jtag_period

# BIST: pass and fail map, held from done on, and captured into the status
# register only while the synchronized done is high
bound_crossing [get_cells {u_bist.pass* u_bist.fail_held*}] \
    [get_pins u_jtag.dr_shift*/D] $jtag_period

# Scan chains pass between core_clk and reg_clk flops through lockup latches,
# each clocked by the flop before it. Outside shift the two clocks are
# asynchronous and those steps carry nothing, so they are bounded as crossings.
set core_lockups [all_registers -clock core_clk -level_sensitive -cells]
set reg_lockups  [all_registers -clock reg_clk -level_sensitive -cells]

if {$mode ne "shift" && [llength $reg_lockups]} {
    bound_crossing $reg_lockups [get_clocks core_clk] $core_period
}

if {$mode ne "shift" && [llength $core_lockups]} {
    bound_crossing $core_lockups [get_clocks reg_clk] $reg_period
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The reset ports are asynchronous. Each reaches the first stage of its own
# domain's synchronizer, and in scan mode, which bypasses the synchronizers,
# the domain's reset logic. The input delay only gives the timer a launch.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock reg_clk  [get_ports reg_rst_n]
set_input_delay 0.0 -clock jtag_tck [get_ports jtag_trst_n]

# Each reset is bounded to one period of its own clock, without hold check.
bound_crossing [get_ports core_rst_n]  [get_clocks core_clk] $core_period
bound_crossing [get_ports reg_rst_n]   [get_clocks reg_clk]  $reg_period
bound_crossing [get_ports jtag_trst_n] [get_clocks jtag_tck] $jtag_period

# In the flow, scan_en and scan_mode are free and reach flops of all three
# clocks. They change only between test steps, so they are bounded like the
# resets. Sign-off holds them by case analysis in every mode.
if {$mode eq "flow"} {
    set controls [get_ports {scan_en scan_mode}]
    bound_crossing $controls [get_clocks core_clk] $core_period
    bound_crossing $controls [get_clocks reg_clk]  $reg_period
    bound_crossing $controls [get_clocks jtag_tck] $jtag_period
}
