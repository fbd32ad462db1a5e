# ============================================================================
# scan_swap.tcl    Scan flops in place of the plain ones
# ============================================================================

# Every flop outside the jtag_tck domain becomes its scan twin, which keeps
# the QN output and its polarity and adds SE and SI. The chains are stitched
# after global placement, so SI stays open until then.

set block [ord::get_db_block]

# clock_port: the port that clocks a net, through clock gates and buffers
proc clock_port { net } {
  while { $net ne "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] } {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|CKINV|INV)} $master] } {
      set net [[$cell getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ============================================================================
# Flops to swap
# ============================================================================

set scan_clocks {core_clk reg_clk}
set swaps {}
set kept 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF|DHL|DLL)} $master] } {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if { $clock eq "jtag_tck" } {
    incr kept
    continue
  }
  if { $clock ni $scan_clocks } {
    utl::error FLW 970 "[$inst getName] ($master) has no known clock, so it cannot be scanned."
  }
  if { ![regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master {SDFH\1} twin] } {
    utl::error FLW 971 "[$inst getName] ($master) on $clock has no scan twin."
  }
  lappend swaps $inst $twin $clock
}

# ============================================================================
# Swap
# ============================================================================

# The twin has more pins than the plain flop, so the instance is made again
# under its own name rather than given a new master.
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set count 0
foreach { inst twin clock } $swaps {
  set name [$inst getName]
  set master [$db findMaster $twin]
  if { $master eq "NULL" } {
    utl::error FLW 972 "The scan flop $twin is in no library."
  }

  set scan [odb::dbInst_create $block $master "${name}_scan"]
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name

  [$scan findITerm SE] connect $scan_en
  odb::dbStringProperty_create $scan scan_clock $clock
  incr count
}

utl::info FLW 973 "Swapped $count flops for scan flops, kept $kept on jtag_tck."

# ============================================================================
# Constraints
# ============================================================================

# Exceptions that named the old instances' pins were dropped with them, so
# the constraints are read again for the new ones.
source $::env(SCAN_SDC_FILE)
