# ============================================================================
# synth.tcl    Synthesis of urtite_mnt with gatesyn
# ============================================================================

# Runs inside the flow's make, which exports the platform's and the design's
# variables (LIB_FILES holds the slow corner with the macros last).

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# ============================================================================
# Libraries and technology
# ============================================================================

read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES)

read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set_tie_cells -per_port -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# ============================================================================
# Sources
# ============================================================================

# The file list holds one source a line, with // or # comments and
# +incdir+ or -I entries. Paths count from the project's root.
set sources {}
set options {-ignore_assertions}
set list [open $::env(RTL_FILE_LIST)]
foreach line [split [read $list] \n] {
  set word [string trim [regsub {(//|#).*$} $line {}]]
  if { $word eq "" } {
    continue
  }
  if { [regexp {^\+incdir\+(.+?)\+?$} $word -> folder] || [regexp {^-I\s*(.+)$} $word -> folder] } {
    lappend options -include $folder
  } elseif { [regexp {^\+define\+(.+?)\+?$} $word -> macro] } {
    lappend options -define $macro
  } elseif { [string match -* $word] || [string match +* $word] } {
    error "$::env(RTL_FILE_LIST): the entry '$word' is not understood."
  } else {
    lappend sources $word
  }
}
close $list

foreach { name value } [string map {= " "} $::env(VERILOG_TOP_PARAMS)] {
  lappend options -parameter $name=$value
}

read_rtl -top $::env(DESIGN_NAME) {*}$options {*}$sources

# ============================================================================
# Design rules
# ============================================================================

# Registers keep their RTL names and are neither merged nor inverted, so that
# the sign-off RTL check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the sign-off command's procedures for port delays.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ============================================================================
# Synthesis and results
# ============================================================================

# The inner stages guide the equivalence proof of the flow's netlists.
synthesize -stages $results/1_synth_stages

write_netlist $results/1_2_yosys.v
file copy -force $results/1_2_yosys.v $results/1_synth.v
file copy -force $::env(SDC_FILE) $results/1_2_yosys.sdc

report_cell_usage -flat > $reports/synth_stat.txt
report_design_area > $reports/synth_area.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_check.txt
report_wns > $reports/synth_wns.txt
report_tns > $reports/synth_tns.txt
