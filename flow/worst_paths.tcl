# ============================================================================
# worst_paths.tcl    Ten worst paths of one mode and corner
# ============================================================================

set step $::env(PATHS_STEP)

if {$step ni {setup hold summary}} {
  error "worst_paths.tcl: there is no step $step"
}

set count 10

proc read_text {file} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {file text} {
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

# Parasitics may use another divider than the netlist.
proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}

# ============================================================================
# Timing of one mode at one corner
# ============================================================================

if {$step in {setup hold}} {
  set mode   $::env(PATHS_MODE)
  set corner $::env(PATHS_CORNER)
  set out    $::env(PATHS_OUT)

  # Libraries
  # The kit's clock gate passes no rising edge once ENA or SE is held at 1,
  # as scan_en is in shift, and the macros behind it would go untimed. Its
  # falling arc is read without that condition, from a copy, as sign-off
  # reads it. Sessions that run together write the same copy, so each one
  # writes its own and renames it. The kit's cells also hold timing groups
  # from output pins, which would each give a warning (STA-1212).
  suppress_message STA 1212
  file mkdir $out/liberty
  foreach library $::env(PATHS_LIBS) {
    if {[file extension $library] eq ".lib"} {
      set text [read_text $library]
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$mended} {
        set library $out/liberty/${corner}_[file tail $library]
        write_text $library.[pid] $text
        file rename -force $library.[pid] $library
        puts "paths: $mended clock gate arcs without their condition in $library"
      }
    }
    read_liberty $library
  }

  # Layout and parasitics
  foreach lef $::env(PATHS_LEFS) {
    read_lef $lef
  }
  read_def $::env(PATHS_DEF)
  read_parasitics $::env(PATHS_SPEF)

  # Constraints of the mode, read from the project's root
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set here [pwd]
  cd $::env(PATHS_ROOT)
  source $::env(PATHS_SDC)
  cd $here

  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # The SDC holds the 5% derates. Early and late paths are taken apart, and
  # recovery and clock gating checks count as setup.
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # The SDC asks for clock arrivals before its loads are set, and the timer
  # keeps the reduced nets that it built then. A second read of the
  # parasitics brings the loads in.
  read_parasitics $::env(PATHS_SPEF)

  # Worst paths over every group, one per endpoint
  set side  [dict get {setup max hold min} $step]
  set ends  [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set timed {}
  foreach end $ends {
    if {![$end is_unconstrained]} {
      lappend timed $end
    }
  }
  if {[llength $timed] == 0} {
    error "worst_paths.tcl: mode $mode times no $step path at the $corner corner"
  }
  set timed [lrange $timed 0 [expr {$count - 1}]]

  set rows {}
  set rank 0
  foreach end $timed {
    set launch  [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    set launch  [expr {$launch eq "" ? "-" : [get_name $launch]}]
    set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
    set check   [expr {[$end is_path_delay] ? "max_delay" : [string map {" " _} [$end check_role]]}]
    if {$check eq "max_delay" && $side eq "min"} {
      set check min_delay
    }
    lappend rows [list [incr rank] [format %.1f [get_property $end slack]] $check "$launch>$capture" \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }

  # Table
  set widths {}
  set heading {# Slack_ps Check Clocks Start_point End_point}
  for {set column 0} {$column < [llength $heading]} {incr column} {
    set width [string length [lindex $heading $column]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set lines {}
  foreach row [linsert $rows 0 $heading] {
    set cells {}
    foreach value $row width $widths {
      lappend cells [format "%-*s" $width $value]
    }
    lappend lines [string trimright [join $cells "  "]]
  }

  set title [format "%s %s at the %s corner, %d worst endpoints, worst slack %.1f ps" \
    $mode $step $corner [llength $rows] [get_property [lindex $timed 0] slack]]
  write_text $::env(PATHS_TABLE) "$title\n\n[join $lines \n]\n"
  puts $title
}

# ============================================================================
# Summary of every table
# ============================================================================

if {$step eq "summary"} {
  set worst {}
  foreach table $::env(PATHS_TABLES) {
    if {![file exists $table]} {
      error "worst_paths.tcl: there is no $table"
    }
    if {![regexp {paths_(\w+)_(setup|hold)_(slow|fast)\.txt$} $table -> mode check corner]} {
      error "worst_paths.tcl: $table is not named as a table"
    }
    set rows {}
    foreach line [split [read_text $table] \n] {
      if {[regexp {^(\d+)\s+(-?[0-9.]+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> rank slack role clocks start end]} {
        lappend rows [list $slack $clocks $end]
      }
    }
    if {[llength $rows] == 0} {
      error "worst_paths.tcl: $table holds no path"
    }
    dict set worst $mode $check [concat [lindex $rows 0] [llength $rows]]
  }

  set lines [list [format "%-8s  %-10s  %5s  %10s  %s" Mode Check Paths "Slack (ps)" "Clocks and worst end point"]]
  foreach mode $::env(PATHS_MODES) {
    foreach {check corner} {setup slow hold fast} {
      if {![dict exists $worst $mode $check]} {
        error "worst_paths.tcl: no $check table for mode $mode"
      }
      lassign [dict get $worst $mode $check] slack clocks end paths
      lappend lines [format "%-8s  %-10s  %5d  %10.1f  %s %s" $mode "$check $corner" $paths $slack $clocks $end]
    }
  }

  set hash [lindex [read_text [file dirname $::env(PATHS_TABLE)]/layout.sha256] 0]
  write_text $::env(PATHS_TABLE) "Worst paths of $::env(PATHS_DEF)\nSHA-256 $hash\n\n[join $lines \n]\n"
}
