# ============================================================================
# netlist.tcl    Netlist of a stage without its physical cells
# ============================================================================

read_db $::env(ODB_FILE)

# Taps, fillers and other cells without a signal pin carry no logic.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VERILOG_FILE)
