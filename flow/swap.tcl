# ------------------------------------------------------------------------------
# swap.tcl    Cell swaps on failing paths and slow nets
# ------------------------------------------------------------------------------

# The flavours of a cell share one footprint and the same pin shapes, so a
# swap moves no cell and leaves every wire as it is.
set swaps {}

# Pins over the slew limit at the slow corner
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set report [sta::redirect_string_end]
  set_max_transition $::trim_slew_limit [current_design]
  set pins {}
  foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      error "slew: unparsed line of the slew report: $line"
    }
    lappend pins $name
  }
  return $pins
}

# The next stronger drive of a combinational master in its own flavour, or
# NULL. Drives of one function share the name up to the drive (BUFx5 and
# BUFx6f, NAND2xp5 and NAND2x1) and have the same pins.
proc stronger_master {master} {
  set name [$master getName]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* $name]} {
    return NULL
  }
  if {![regexp {^(.+?)x(p?[0-9][0-9p]*f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive flavour]} {
    return NULL
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set other [$candidate getName]
      if {![regexp {^(.+?)x(p?[0-9][0-9p]*f?)_ASAP7_75t_(R|L|SL)$} $other -> other_function other_drive other_flavour]} continue
      if {$other_function ne $function || $other_flavour ne $flavour} continue
      if {[$candidate getWidth] <= [$master getWidth]} continue
      if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
      set cell [lindex [get_lib_cells -quiet */$other] 0]
      if {$cell eq "" || [get_property $cell dont_use]} continue
      if {$best eq "NULL" || [$candidate getWidth] < [$best getWidth]} {
        set best $candidate
      }
    }
  }
  return $best
}

# Output pins that drive the given pins or ports
proc pin_drivers {names} {
  set drivers {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
    } else {
      set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  return $drivers
}

# The next faster flavour of a master, or NULL
proc faster_master {master} {
  set name [$master getName]
  foreach {from to} {_R _L _L _SL} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

proc swap_cell {inst master} {
  if {![dict exists $::swaps [$inst getName]]} {
    dict set ::swaps [$inst getName] [[$inst getMaster] getName]
  }
  replace_cell [$inst getName] [$master getName]
}

# Combinational cells that drive data on a timing path, from its endpoint back
# to its startpoint, the first register or macro on the way
proc path_drivers {path_end} {
  set drivers {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} break
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} break
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lappend drivers $inst $pin
  }
  return $drivers
}

# Each round swaps every cell on the paths below the target whose hold slack
# leaves room for a faster cell. Setup is read with the test pins held at
# their functional values.
proc swap_setup {target} {
  for {set round 1} {$round <= $::swap_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -sort_by_slack \
      -slack_max $target -group_path_count $::swap_paths -endpoint_path_count 1]
    if {![llength $ends]} break

    # Path ends stay valid only until the next timing query, so the drivers of
    # every path are collected before any hold slack is read.
    set drivers {}
    foreach path_end $ends {
      foreach {inst pin} [path_drivers $path_end] {
        dict set drivers [$inst getName] [list $inst [get_full_name $pin]]
      }
    }
    # The guard reads hold slack over every mode, with the test pins free.
    hold_test_pins 0
    set picks {}
    dict for {name driver} $drivers {
      lassign $driver inst pin
      if {[get_property [get_pins $pin] slack_min] < $::swap_hold_guard} continue
      set master [faster_master [$inst getMaster]]
      if {$master ne "NULL"} {
        dict set picks $name [list $inst $master]
      }
    }
    hold_test_pins 1
    if {![dict size $picks]} {
      puts "swap: round $round, no cell left to swap on [llength $ends] paths"
      break
    }
    dict for {name pick} $picks {
      swap_cell {*}$pick
    }
    puts [format "swap: round %d, %d paths under %+.0f ps, %d cells swapped, setup now %.1f ps" \
      $round [llength $ends] $target [dict size $picks] [worst_slack -max -corner slow]]
  }
}

# A swapped cell on a hold path under the floor goes back to its old master.
proc swap_revert_hold {floor} {
  set ends [find_timing_paths -path_delay min -corner fast -sort_by_slack \
    -slack_max $floor -group_path_count $::swap_paths -endpoint_path_count 1]
  set names {}
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        dict set names [[$iterm getInst] getName] 1
      }
    }
  }
  set reverted 0
  foreach name [dict keys $names] {
    if {[dict exists $::swaps $name]} {
      replace_cell $name [dict get $::swaps $name]
      dict unset ::swaps $name
      incr reverted
    }
  }
  return $reverted
}
