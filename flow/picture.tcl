# ============================================================================
# picture.tcl    Layout picture of a placed or routed DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply straps and their M9 pins would cover the cells, so this session
# drops them.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

save_image -resolution 0.25 $::env(IMAGE_FILE)
