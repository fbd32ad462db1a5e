# ============================================================================
# bank_channels.tcl    Statistics bank wrappers held in their channels
# ============================================================================

# The two banks of a pair face one channel with their pins. The placer drew
# the wrappers' input multiplexers and BIST registers towards the middle of
# the row, and their wires back to the pins then crossed the banks on M6,
# the only horizontal layer over the row. Each wrapper, with the logic that
# serves its macro alone, is placed in its pair's channel through a region.
# The placer keeps every other cell out of a region, so the rest of the
# design packs a little tighter (density 0.65 in place of 0.60), and the
# regions are released before legalization (release_channels.tcl).

set block [ord::get_db_block]

# ============================================================================
# Banks and their wrappers
# ============================================================================

set banks {}
set wrappers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^(u_stats\.gen_bank\[(\d+)\]\.u_bank\.)u_macro$} $name -> prefix index] } {
    dict set banks $index $inst
    dict set prefixes $prefix $index
  }
}
if { [dict size $banks] != 16 } {
  utl::error FLW 960 "Found [dict size $banks] statistics bank macros, expected 16."
}

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^(u_stats\.gen_bank\[\d+\]\.u_bank\.)} $name -> prefix] && ![[$inst getMaster] isBlock] } {
    dict lappend wrappers [dict get $prefixes $prefix] $inst
  }
}

# ============================================================================
# Logic that serves one macro alone
# ============================================================================

# exclusive: the combinational cells whose every load lies in the held set,
# walked back from the held cells' inputs; returns the cells added
proc exclusive { held_list } {
  set held {}
  foreach inst $held_list {
    dict set held $inst 1
  }
  set added {}
  set frontier $held_list
  while { [llength $frontier] } {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0 } {
          continue
        }
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          continue
        }
        set candidate [$driver getInst]
        set master [$candidate getMaster]
        if { [dict exists $held $candidate] || [$master isBlock] || [$master isSequential] } {
          continue
        }
        set only 1
        foreach output [$candidate getITerms] {
          if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
            continue
          }
          if { [[$output getNet] getBTermCount] > 0 } {
            set only 0
          }
          foreach load [[$output getNet] getITerms] {
            if { [$load isInputSignal] && ![dict exists $held [$load getInst]] } {
              set only 0
            }
          }
        }
        if { $only } {
          dict set held $candidate 1
          lappend added $candidate
          lappend next $candidate
        }
      }
    }
    set frontier $next
  }
  return $added
}

# ============================================================================
# One region for each channel
# ============================================================================

# Bank 2k is the mirrored west bank of pair k, so the channel runs from its
# east edge to the west edge of bank 2k + 1, over the height of the row.
set core [$block getCoreArea]
set total 0

for { set pair 0 } { $pair < 8 } { incr pair } {
  set west [dict get $banks [expr { 2 * $pair }]]
  set east [dict get $banks [expr { 2 * $pair + 1 }]]
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  set y0 [expr { min([[$west getBBox] yMin], [[$east getBBox] yMin]) }]
  set y1 [$core yMax]

  set region [odb::dbRegion_create $block "statistics_channel_$pair"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "statistics_channel_$pair"]

  set counts {}
  foreach bank [list [expr { 2 * $pair }] [expr { 2 * $pair + 1 }]] {
    set held [concat [dict get $wrappers $bank] [list [dict get $banks $bank]]]
    set members [concat [dict get $wrappers $bank] [exclusive $held]]
    foreach inst $members {
      $group addInst $inst
    }
    lappend counts [llength $members]
    incr total [llength $members]
  }
  utl::info FLW 961 [format "Channel %d (%.2f to %.2f um) holds %d and %d cells of banks %d and %d." $pair \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] {*}$counts [expr { 2 * $pair }] [expr { 2 * $pair + 1 }]]
}

utl::info FLW 962 "$total wrapper cells held in the 8 statistics channels."
