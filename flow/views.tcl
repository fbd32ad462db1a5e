# ============================================================================
# views.tcl    Hand-off views of the routed block
# ============================================================================

# Each session runs one step, named in VIEW_STEP. Timing steps load only the
# corners named in VIEW_CORNERS, each with its libraries in VIEW_LIBS_<corner>.

set step   $::env(VIEW_STEP)
set design $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)

if {$step ni {layout parasitics liberty constraints replay readback}} {
  error "views.tcl: there is no step $step"
}

# Port delays count from the registers' clock arrival once the tree is built.
set ::clock_tree_built 1

proc load_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(VIEW_LIBS_$corner) {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(VIEW_ODB)
}

proc read_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
  }
}

# Worst and total negative slack, and the worst paths of each group, at each
# corner, so that two sets of constraints can be compared
proc write_slack {corners file} {
  set stream [open $file w]
  foreach corner $corners {
    puts $stream "corner $corner"
    foreach side {max min} {
      set worst [worst_slack -$side -corner $corner]
      set total [total_negative_slack -$side -corner $corner]
      puts $stream [format "%s %.3f %.3f" $side $worst $total]
    }
    with_output_to_variable paths [list report_checks -path_delay min_max -format end -group_path_count 20 -corner $corner]
    puts $stream $paths
  }
  close $stream
}

# Whole text of a file, and its replacement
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

# ============================================================================
# Abstract and netlists
# ============================================================================

if {$step eq "layout"} {
  read_db $::env(VIEW_ODB)

  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Taps, fillers and decaps have no signal pin and carry no logic.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }

  write_verilog -remove_cells $physical $views/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical $views/${design}_pg.v
}

# ============================================================================
# Parasitics of one corner
# ============================================================================

if {$step eq "parasitics"} {
  set corner $::env(VIEW_CORNERS)
  load_corners $corner

  # The platform's setRC.tcl is left out: sourced here, it would rewrite the
  # via resistances that the database holds and the extraction reads.
  define_process_corner -ext_model_index $::env(VIEW_RC_MODEL) X
  extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
  write_spef $views/${design}_$corner.spef
}

# ============================================================================
# Timing model of one mode at one corner
# ============================================================================

if {$step eq "liberty"} {
  set corner $::env(VIEW_CORNERS)
  set mode   $::env(SIGNOFF_MODE)
  load_corners $corner
  read_parasitics $corner

  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  set library ${design}_${mode}_$corner
  set file    $views/$library.lib
  write_timing_model -corner $corner -library_name $library -cell_name $design $file

  # The model's area is the sum of its cells. The top places the block by
  # its outline, so the cell takes the die's area instead.
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set area  [format "%.4f" [expr {double([$die dx]) * [$die dy] / $units / $units}]]

  set text [read_text $file]
  if {[regsub -all -line {^(\s*area\s*:\s*)[-0-9.eE+]+\s*;} $text "\\1$area;" text] != 1} {
    error "views.tcl: $file does not hold exactly one area"
  }
  write_text $file $text
}

# ============================================================================
# Constraints of one mode
# ============================================================================

# Each mode's constraints are resolved with every corner loaded, so that the
# port delays refer to the register nearest the mean clock arrival at all
# three.
if {$step eq "constraints"} {
  set corners $::env(VIEW_CORNERS)
  load_corners $corners
  read_parasitics $corners

  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  set file $views/${design}_$::env(SIGNOFF_MODE).sdc
  write_sdc -no_timestamp $file

  # Some writers name the first corner's library in every set_driving_cell,
  # which a session of another corner does not have. The name is taken out,
  # so that each reader finds the cell in its own libraries.
  set text [read_text $file]
  regsub -all -line {^set_driving_cell (.*)-library \S+ } $text {set_driving_cell \1} text
  write_text $file "# Mode $::env(SIGNOFF_MODE) of $design, resolved on the routed block\n$text"

  write_slack $corners $::env(VIEW_SLACK)
}

# ============================================================================
# Checks
# ============================================================================

# A written SDC, read back alone, must time the block as the constraints that
# it was written from.
if {$step eq "replay"} {
  set corners $::env(VIEW_CORNERS)
  load_corners $corners
  read_parasitics $corners

  read_sdc $views/${design}_$::env(SIGNOFF_MODE).sdc

  write_slack $corners $::env(VIEW_SLACK)
}

# Every timing model read back, with its area and the pins of its cell
if {$step eq "readback"} {
  set stream [open $::env(VIEW_PINS) w]
  foreach library $::env(VIEW_LIBRARIES) {
    read_liberty $views/$library.lib
    set cell [get_lib_cells $library/$design]
    puts $stream "$library area [get_property $cell area]"
    foreach pin [get_lib_pins $library/$design/*] {
      puts $stream "$library pin [get_property $pin name] [get_property $pin direction]"
    }
  }
  close $stream
}
