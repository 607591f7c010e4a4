# cells kept without a load: the spares, and the cell of each revision tie pair that the bit is not joined to
set ::loadless_keep {spare_* u_rev_bit*_hi u_rev_bit*_lo}

# every name of the keep list must still match, so that a renamed or lost spare fails rather than passing unseen
proc loadless_kept {inst} {
  foreach pattern $::loadless_keep {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}
proc loadless_keep_check {} {
  set names [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
  foreach pattern $::loadless_keep {
    if {[lsearch -glob $names $pattern] < 0} {
      error "loadless: no cell matches $pattern of the keep list"
    }
  }
}

# standard cells whose outputs drive no pin and no port, such as repair buffers whose loads were moved away
proc loadless_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[loadless_kept $inst]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        set loaded 1
      }
      foreach other [$net getITerms] {
        if {$other ne $iterm && [[$other getMTerm] getIoType] in {INPUT INOUT}} {
          set loaded 1
        }
      }
    }
    if {$outputs && !$loaded} {
      lappend found $inst
    }
  }
  return $found
}

# removes them until none is left, a removed cell's input net can leave its own driver without a load; the
# wires of the nets they read are destroyed, so that the router routes those nets again without the stub
proc remove_loadless_cells {} {
  loadless_keep_check
  set removed {}
  set touched {}

  # the supplies are held against edits, which would also stop a cell from leaving them
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }

  while {[llength [set cells [loadless_cells]]]} {
    foreach inst $cells {
      set outputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          lappend outputs $net
        } else {
          lappend touched [$net getName]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  foreach net $held {
    $net setDoNotTouch 1
  }

  set block [ord::get_db_block]
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $removed
}
