# ============================================================================
# views.tcl    Hand-off views of the routed block
# ============================================================================

# Each session runs one step, named in VIEW_STEP. Timing steps load only the
# corners named in VIEW_CORNERS, each with its libraries in VIEW_LIBS_<corner>.

set step   $::env(VIEW_STEP)
set design $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)

if {$step ni {layout parasitics liberty constraints replay readback signoff}} {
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

# Outline less the holes, as rectangles: slabs between the holes' edges in
# y, each cut in x where a hole spans it
proc cut_rects {outline holes} {
  lassign $outline left bottom right top
  set edges [list $bottom $top]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole x1 y1 x2 y2
      if {$y1 <= $low && $y2 >= $high} {
        lappend spans [list $x1 $x2]
      }
    }
    set x $left
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend rects [list $x $low $x1 $high]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $right} {
      lappend rects [list $x $low $right $high]
    }
  }
  return $rects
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

  # The writer covers each occupied layer with one rectangle, pins included,
  # and a top-level router then finds no access to them. The pin layer's
  # rectangle is cut around every signal pin, one track pitch wide, so that
  # the pins stay reachable from outside while the rest of the block stays
  # closed.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set openings {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set pitch [[$box getTechLayer] getPitch]
        dict lappend openings $layer [list \
          [expr {max([$box xMin] - $pitch, [$die xMin])}] [expr {max([$box yMin] - $pitch, [$die yMin])}] \
          [expr {min([$box xMax] + $pitch, [$die xMax])}] [expr {min([$box yMax] + $pitch, [$die yMax])}]]
      }
    }
  }
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  # The block's own metal inside an opening, other nets' wires and vias and
  # the pins' own wires beyond the pin shapes, stays obstructed: the top's
  # router would otherwise take that track and short to it.
  set bins {}
  dict for {layer holes} $openings {
    foreach hole $holes {
      for {set bin [expr {[lindex $hole 0] / $units}]} {$bin <= [lindex $hole 2] / $units} {incr bin} {
        dict lappend bins $layer,$bin $hole
      }
    }
  }
  set metal {}
  proc add_metal {layer x1 y1 x2 y2} {
    upvar 1 bins bins metal metal units units
    for {set bin [expr {$x1 / $units}]} {$bin <= $x2 / $units} {incr bin} {
      if {![dict exists $bins $layer,$bin]} {
        continue
      }
      foreach hole [dict get $bins $layer,$bin] {
        lassign $hole hx1 hy1 hx2 hy2
        set left [expr {max($x1, $hx1)}]
        set bottom [expr {max($y1, $hy1)}]
        set right [expr {min($x2, $hx2)}]
        set top [expr {min($y2, $hy2)}]
        if {$left < $right && $bottom < $top} {
          dict set metal $layer [list $left $bottom $right $top] 1
        }
      }
    }
  }

  # via boxes on the opened layers, from the via's lower left corner
  set via_boxes {}
  proc via_metal {via} {
    upvar 1 via_boxes via_boxes openings openings
    if {![dict exists $via_boxes $via]} {
      set bbox [$via getBBox]
      set boxes {}
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[dict exists $openings $layer]} {
          lappend boxes [list $layer [expr {[$box xMin] - [$bbox xMin]}] [expr {[$box yMin] - [$bbox yMin]}] \
            [expr {[$box xMax] - [$bbox xMin]}] [expr {[$box yMax] - [$bbox yMin]}]]
        }
      }
      dict set via_boxes $via $boxes
    }
    return [dict get $via_boxes $via]
  }

  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach item [via_metal $via] {
            lassign $item layer x1 y1 x2 y2
            add_metal $layer [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
              [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]
          }
        } elseif {[dict exists $openings [[$shape getTechLayer] getName]]} {
          add_metal [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          foreach item [via_metal $via] {
            lassign $item layer x1 y1 x2 y2
            add_metal $layer [expr {[$sbox xMin] + $x1}] [expr {[$sbox yMin] + $y1}] \
              [expr {[$sbox xMin] + $x2}] [expr {[$sbox yMin] + $y2}]
          }
        } elseif {[dict exists $openings [[$sbox getTechLayer] getName]]} {
          add_metal [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }

  # pin shapes stay open
  set pin_boxes {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set covers {}
  dict for {layer pieces} $metal {
    foreach piece [dict keys $pieces] {
      lassign $piece x1 y1 x2 y2
      set inside {}
      foreach pin [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}] {
        lassign $pin px1 py1 px2 py2
        set left [expr {max($x1, $px1)}]
        set bottom [expr {max($y1, $py1)}]
        set right [expr {min($x2, $px2)}]
        set top [expr {min($y2, $py2)}]
        if {$left < $right && $bottom < $top} {
          lappend inside [list $left $bottom $right $top]
        }
      }
      foreach rect [cut_rects $piece $inside] {
        dict lappend covers $layer $rect
      }
    }
  }
  dict for {layer rects} $covers {
    puts "views: $layer, [llength $rects] obstructions over the block's metal inside the pin openings"
  }

  set text [read_text $views/$design.lef]
  dict for {layer holes} $openings {
    set rects {}
    set kept [expr {[dict exists $covers $layer] ? [dict get $covers $layer] : {}}]
    foreach rect [concat [cut_rects $outline $holes] $kept] {
      lappend rects "     RECT [join [lmap value $rect {format %.3f [expr {double($value) / $units}]}]] ;"
    }
    set whole [format {(    LAYER %s ;\n)\s*RECT\s+0 0 %s %s ;\n} $layer \
      [format %g [expr {double([$die xMax]) / $units}]] [format %g [expr {double([$die yMax]) / $units}]]]
    if {[regsub $whole $text "\\1[join $rects \n]\n" text] != 1} {
      error "views.tcl: the abstract has no whole-block obstruction on $layer"
    }
  }
  write_text $views/$design.lef $text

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
# Parasitics
# ============================================================================

# The routed DEF is extracted with the platform's rules in sign-off's own
# timer, whose extractor segments the wires as sign-off does. The platform's
# rules hold one process corner, so every corner gets the same file.
if {$step eq "parasitics"} {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(VIEW_DEF)

  # The technology LEF gives the cuts no resistance, and the extractor takes
  # it from the layers. The platform's RC script states it for each cut in
  # the libraries' unit (kohm), and is read here for those lines only.
  proc cut_resistance {args} {
    if {[set via [lsearch $args -via]] < 0} {
      return
    }
    set layer [[ord::get_db_tech] findLayer [lindex $args $via+1]]
    set ohms  [expr {1000.0 * [lindex $args [lsearch $args -resistance]+1]}]
    $layer setResistance $ohms
    puts "views: cut [$layer getName] $ohms ohm"
    incr ::cuts
  }
  set cuts 0
  set reader [interp create]
  interp alias $reader set_layer_rc {} cut_resistance
  interp alias $reader set_wire_rc {} list
  $reader eval [list source $::env(VIEW_RC_TCL)]
  interp delete $reader
  if {$cuts == 0} {
    error "views.tcl: $::env(VIEW_RC_TCL) sets no via resistance"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)

  set files $::env(VIEW_SPEF_FILES)
  write_spef [lindex $files 0]
  foreach file [lrange $files 1 end] {
    file copy -force [lindex $files 0] $file
  }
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

# ============================================================================
# Port figures under sign-off's settings
# ============================================================================

# Sign-off's own timer, libraries, database export, parasitics and variables
# of one mode and corner, read from its script in the timing folder of its
# run. The script cannot run again as it stands, because it writes into that
# folder and names the checkout that it ran from. This session reads the same
# inputs and the committed SDC, and reports each port's worst paths.
if {$step eq "signoff"} {
  set folder $::env(VIEW_SIGNOFF_DIR)
  set script [read_text $folder/timing/$::env(SIGNOFF_MODE)/$::env(VIEW_SIGNOFF_CORNER)/sta.tcl]
  foreach name {here odb spef} {
    if {![regexp "set ::so::$name \"(\[^\"\]*)\"" $script -> found($name)]} {
      error "views.tcl: sign-off's script sets no ::so::$name"
    }
  }
  if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libraries] ||
      ![regexp {set ::so::vars \[list ([^\]]*)\]} $script -> variables]} {
    error "views.tcl: sign-off's script sets no ::so::libs or ::so::vars"
  }

  # Its paths name the folder where it ran.
  set origin [file dirname [file dirname [file dirname $found(here)]]]
  set moved  [list $origin $folder]

  foreach library $libraries {
    read_liberty [string map $moved $library]
  }
  read_db [string map $moved $found(odb)]

  # The parasitics are read before the SDC, which asks for clock arrivals,
  # and again after it, as sign-off does.
  set spef [string map $moved $found(spef)]
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  foreach {name value} $variables {
    set ::$name $value
    set ::env($name) $value
  }
  source $::env(VIEW_SDC)
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  set stream [open $::env(VIEW_FIGURES) w]
  puts $stream "worst max [format %.3f [worst_slack -max]]"
  puts $stream "worst min [format %.3f [worst_slack -min]]"

  # Each clock's period, minimum period, and its early and late arrival at
  # its own port, which the port's driver sets
  foreach clock [all_clocks] {
    set name [sta::get_full_name $clock]
    sta::redirect_string_begin
    report_clock_min_period -clocks $name
    set minimum [sta::redirect_string_end]
    if {![regexp {period_min = ([-0-9.]+)} $minimum -> minimum]} {
      set minimum -
    }
    set registers [all_registers -clock $name]
    sta::redirect_string_begin
    report_checks -from $registers -to $registers -path_delay max -format full_clock_expanded -digits 3
    set path [sta::redirect_string_end]
    set times {}
    foreach line [split $path \n] {
      if {[regexp "^(.*) \[\\^v\] $name \\(in\\)\$" $line -> columns]} {
        lappend times [lindex $columns end]
      }
    }
    if {[llength $times] != 2} {
      error "views.tcl: no register path of $name shows its port"
    }
    set half  [expr {[get_property $clock period] / 2.0}]
    set late  [expr {fmod([lindex $times 0], $half)}]
    set early [expr {fmod([lindex $times 1], $half)}]
    puts $stream [format "clock %s %.3f %s %.3f %.3f" $name [get_property $clock period] $minimum $late $early]
  }

  # Inputs: capturing clock, arrival at the pin and at the register, the
  # clock's delay to the register, the register's own check, the slack and
  # the arrival ahead of the port's driver.
  # Outputs: launching clock, arrival at the pin and slack. Times in ps.
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      lappend sources [sta::get_full_name $pin]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    puts $stream "slew $name [format %.3f [get_property $port slew_max]]"
    if {$name in $sources} {
      continue
    }
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      set end [lindex $ends 0]
      if {$end eq "" || [$end is_unconstrained]} {
        puts $stream "$direction $name $side none"
        continue
      }
      # An input's first point holds its arrival before the port's driver,
      # and the second one the arrival at the first cell inside, after it.
      set points  [get_property $end points]
      set arrival [get_property [lindex $points [expr {$direction eq "input" ? 1 : "end"}]] arrival]
      set slack   [get_property $end slack]
      if {$direction eq "input"} {
        set outside [get_property [lindex $points 0] arrival]
        puts $stream [format "input %s %s %s %.3f %.3f %.3f %.3f %.3f %.3f" $name $side [sta::get_full_name [$end target_clk]] \
          $arrival [expr {[$end data_arrival_time] * 1e12}] [expr {[$end target_clk_delay] * 1e12}] \
          [expr {[$end margin] * 1e12}] $slack $outside]
      } else {
        puts $stream [format "output %s %s %s %.3f %.3f" $name $side [sta::get_full_name [get_property $end startpoint_clock]] \
          $arrival $slack]
      }
    }
  }
  close $stream
}
