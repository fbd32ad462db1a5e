# ============================================================================
# power_breakdown.tcl    Instance power of a layout under net activities
# ============================================================================

# Runs in OpenROAD at the typical corner. No clock is defined, so every pin
# takes the activity of its net from the simulation, and the slews come from
# the input drivers through the extracted wires.

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
if {$::env(POWER_ODB) ne ""} {
  read_db $::env(POWER_ODB)
} else {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)
}

# Escaped names hold dots, so the divider is the one the file states.
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

# ============================================================================
# Ports, as the constraints give them
# ============================================================================

set_cmd_units -time ns -capacitance fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0  [get_ports {tap_valid tap_zone[*] tap_ctx[*] tap_data[*]}]
set_load 10.0 [get_ports {reg_ack reg_rdata[*] jtag_tdo scan_out[*]}]

# ============================================================================
# Activity and power of each stimulus
# ============================================================================

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Register pins other than the clock. Zeroing their toggles leaves each
# register's clock-pin power, at the same state probabilities.
set registers [get_cells -filter {ref_name =~ SDFH* || ref_name =~ DFF* || ref_name =~ DLL*}]
set data_pins {}
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_property $pin lib_pin_name] ne "CLK"} {
      lappend data_pins $pin [plain $net]
    }
  }
}
puts "power: [llength $registers] registers, [expr {[llength $data_pins] / 2}] register pins besides the clock"

proc write_instances {file cells} {
  set handle [open $file w]
  puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach cell $cells {
    puts $handle [join [list [plain $cell] [get_property $cell ref_name] {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
  }
  close $handle
}

foreach {name activity_file folder} $::env(POWER_RUNS) {
  file mkdir $folder

  # net <tab> toggles per ns <tab> duty
  set activity [dict create]
  set handle [open $activity_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] net density duty
    dict set activity $net [list $density $duty]
  }
  close $handle

  set annotated 0
  set missing {}
  foreach net [get_nets *] {
    set key [plain $net]
    set pins [get_pins -quiet -of_objects $net]
    if {![dict exists $activity $key]} {
      if {[llength $pins]} {
        lappend missing $key
      }
      continue
    }
    lassign [dict get $activity $key] density duty
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
      incr annotated [llength $pins]
    }
    set ports [get_ports -quiet -of_objects $net]
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
    }
  }
  set handle [open $folder/unannotated.txt w]
  puts $handle [join $missing \n]
  close $handle
  puts "power: $name: $annotated pins annotated, [llength $missing] nets with pins have no activity"

  report_power -digits 4 > $folder/report_power.txt
  write_instances $folder/instances.tsv [get_cells *]

  # Clock pins alone. The duty is taken from the file, because reading a
  # pin's activity back makes the tool propagate every activity again.
  foreach {pin net} $data_pins {
    set_power_activity -pins $pin -density 0.0 -duty [lindex [dict get $activity $net] 1]
  }
  write_instances $folder/registers_clock.tsv $registers
  puts "power: $name: done"
}
