# ============================================================================
# ir.tcl    Workload power and static drop from the bump feed points
# ============================================================================

# Runs at the typical corner, as the sign-off drop check does, on the final
# database with its extracted parasitics.
foreach lib $::env(IR_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(IR_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Layer resistances as the final report has them
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl

# ============================================================================
# Power with the workload's activity
# ============================================================================

# Registers, clock gates and macro outputs take the activity of the RTL
# workload run, and the logic between them takes it by propagation.
source $::env(IR_ACTIVITY)
report_power > $::env(REPORTS_DIR)/ir_power.rpt

# Every macro counts its own access power plus the specification's 1.5 mW,
# which over-counts on purpose.
set macros [get_cells -hierarchical -filter "is_memory==1"]
set macro_file $::env(REPORTS_DIR)/ir_macros.json
report_power -instances $macros -format json > $macro_file
set handle [open $macro_file]
set report [read $handle]
close $handle
set count 0
foreach { - name total } [regexp -all -inline {"name": "([^"]+)",[^\}]*?"total": ([-0-9.e+]+)} $report] {
  set_pdnsim_inst_power -inst [string map {\\ {}} $name] -power [expr { $total + $::env(IR_MACRO_W) }]
  incr count
}
if { $count != [llength $macros] } {
  utl::error FLW 961 "Power was found for $count of [llength $macros] macros."
}

# ============================================================================
# Feed points and analysis
# ============================================================================

# The bump list holds each net's feed points on M9 as ["M9", x, y].
set handle [open $::env(IR_BUMPS)]
set bumps [read $handle]
close $handle
foreach net_name {VDD VSS} {
  if { ![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $bumps -> body] } {
    utl::error FLW 960 "$::env(IR_BUMPS) has no feed points for $net_name."
  }
  set volts [expr { $net_name eq "VDD" ? $::env(IR_VOLTAGE) : 0.0 }]
  set source_file $::env(REPORTS_DIR)/ir_$net_name.src
  set handle [open $source_file w]
  foreach { - x y } [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
    puts $handle "$x, $y, $::env(IR_SOURCE_SIZE), $volts"
  }
  close $handle

  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $source_file \
    -error_file $::env(REPORTS_DIR)/ir_$net_name.rpt \
    -voltage_file $::env(REPORTS_DIR)/ir_$net_name.csv
}
