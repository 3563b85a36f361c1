# ------------------------------------------------------------------------------
# trim.tcl    Threshold swaps on the routed database
# ------------------------------------------------------------------------------

# The last setup and slew misses after the ECO are removed by swapping cells
# to a faster threshold flavour. The flavours of a cell share one footprint
# and the same pin shapes, so the wires stay as routed and the extracted
# parasitics stay valid. The session reads the ECO's SPEF and never extracts,
# because extraction drops the router's patches from the database.
set from_database 1
source flow/setup.tcl
source flow/checks.tcl
source flow/digest.tcl

read_db $build/eco.odb
apply_dont_use
apply_parasitics

# Parasitics ahead of the constraints, as in the ECO stage
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}

set ::clock_tree_built 1
read_constraints constraints/flow.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
source flow/swap.tcl

# ------------------------------------------------------------------------------
# Modes and masters
# ------------------------------------------------------------------------------

# Case analysis of the sign-off modes: test_mode and scan_en
set trim_modes {func {0 0} shift {1 1} capture {1 0}}

proc set_mode {mode} {
  lassign [dict get $::trim_modes $mode] test_mode scan_en
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis $scan_en   [get_ports scan_en]
}

proc hold_text {hold} {
  return [join [lmap {mode slack} $hold {format "%s %.1f ps" $mode $slack}] ", "]
}

proc hold_by_mode {} {
  set result {}
  foreach mode [dict keys $::trim_modes] {
    set_mode $mode
    dict set result $mode [worst_slack -min -corner fast]
  }
  set_mode func
  return $result
}

# Register clock pins over the limit at the slow corner, and their drivers
proc clock_slew_pins {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------

set_mode func
set setup_before [worst_slack -max -corner slow]
set tns_before   [total_negative_slack -max -corner slow]
set hold_before  [hold_by_mode]
set slew_before  [llength [slew_violators $trim_slew_limit]]
set clock_before [llength [clock_slew_pins $trim_clock_slew]]
set trim_first [format "trim: before, setup %.1f ps, TNS %.1f ps at SS in func, hold at FF %s, %d pins over %d ps slew at SS, %d clock pins over %d ps at SS" \
  $setup_before $tns_before [hold_text $hold_before] $slew_before $trim_slew_limit $clock_before $trim_clock_slew]
puts $trim_first

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

# The tree stage delays the whole mclk tree at its root until the port-path
# registers' mean arrival at SS is insertion_target, on placement parasitics.
# Its first delay buffer drives the trunk's wire and may overshoot, and no
# later stage takes a delay out. Here the cells of the trunk, from the mclk
# port down to the first cell that drives more than one load, get a faster
# flavour one at a time, delay buffers first, while that mean lies above the
# target. The trunk is common to every register of the tree, so paths between
# registers keep their timing and only the port paths move; a swap that takes
# a mode's hold at FF below the worse of zero and its slack before goes back.

# Arrival of mclk's rising edge at a pin at the slow corner in ps, midway
# between the early and the late arrival, as the tree stage and the clock
# report take it
proc insertion_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ mclk \^ \(clock prop\)} [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc insertion_mean {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [insertion_arrival $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    error "insertion: no port-path register has an mclk arrival"
  }
  return [expr {$sum / $count}]
}

# Clock pins of the registers on the subchannel and mesh-stop port paths
proc port_clock_pins {} {
  set names {}
  foreach pin [get_fanout -from [get_ports {sc0_* sc1_* ms_*} -filter "direction == input"] \
                 -flat -endpoints_only -trace_arcs all] {
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [get_ports {sc0_* sc1_* ms_*} -filter "direction == output"] \
                 -flat -startpoints_only -trace_arcs all] {
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  set pins {}
  foreach name [dict keys $names] {
    set pin [sta::find_pin $name/CLK]
    if {$pin ne "NULL" && ![string match ICG* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Cells of the trunk below a clock port, from the root down
proc trunk_cells {port} {
  set net [[$::block findBTerm $port] getNet]
  set cells {}
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} break
    set inst   [[lindex $sinks 0] getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} break
    lappend cells $inst
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  return $cells
}

set port_pins [port_clock_pins]
set insertion_before [insertion_mean $port_pins]
set trunk [trunk_cells mclk]
set ordered [concat \
  [lmap inst $trunk {expr {[string match clk_delay* [$inst getName]] ? $inst : [continue]}}] \
  [lmap inst $trunk {expr {[string match clk_delay* [$inst getName]] ? [continue] : $inst}}]]
set insertion_now $insertion_before
set insertion_swaps {}
foreach inst $ordered {
  if {$insertion_now <= $insertion_target} break
  set old    [$inst getMaster]
  set master [faster_master $old]
  if {$master eq "NULL"} continue
  set had [dict exists $swaps [$inst getName]]
  swap_cell $inst $master
  set hold_now [hold_by_mode]
  set worse {}
  foreach mode [dict keys $trim_modes] {
    if {[dict get $hold_now $mode] < min([dict get $hold_before $mode], 0.0)} {
      lappend worse $mode
    }
  }
  if {[llength $worse]} {
    replace_cell [$inst getName] [$old getName]
    if {!$had} {
      dict unset swaps [$inst getName]
    }
    puts [format "trim: insertion, %s back to %s, hold at FF %s" [$inst getName] [$old getName] [hold_text $hold_now]]
    break
  }
  set insertion_now [insertion_mean $port_pins]
  lappend insertion_swaps "[$inst getName] [$old getName] [$master getName]"
  puts [format "trim: insertion, %s %s to %s, port-path registers %.1f ps" [$inst getName] [$old getName] [$master getName] $insertion_now]
}
set insertion_line [format "trim: insertion at SS in func, %d port-path registers, %.1f ps before, %.1f ps after (target %.0f ps), %d of %d trunk cells swapped" \
  [llength $port_pins] $insertion_before $insertion_now $insertion_target [llength $insertion_swaps] [llength $trunk]]
puts $insertion_line

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

# The leaf driver of a register clock pin over the limit gets a faster
# flavour. Its registers then clock a few ps earlier, which the setup swaps
# and the hold check below see.
set clock_drivers {}
foreach pin [clock_slew_pins $trim_clock_slew] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set clock_swaps 0
dict for {name inst} $clock_drivers {
  set master [faster_master [$inst getMaster]]
  if {$master ne "NULL"} {
    swap_cell $inst $master
    incr clock_swaps
  }
}
puts [format "trim: %d clock pins over %d ps at SS, %d leaf drivers swapped" $clock_before $trim_clock_slew $clock_swaps]

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

swap_setup $trim_setup_target

# A path still under the target that ends at a clock gate's enable, where no
# cell is left to swap, gets a faster gate, whose setup time is shorter
# (ICGx8DC at SS: about 68 ps in SLVT against 85 ps in LVT). The gate then
# clocks its registers a few ps earlier, which the hold check below sees.
set ends [find_timing_paths -path_delay max -corner slow -sort_by_slack \
  -slack_max $trim_setup_target -group_path_count $swap_paths -endpoint_path_count 1]
set gates {}
foreach path_end $ends {
  set iterm [sta::sta_to_db_pin [$path_end pin]]
  if {$iterm eq "NULL"} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] $inst
  }
}
set gate_swaps 0
dict for {name inst} $gates {
  set master [faster_master [$inst getMaster]]
  if {$master ne "NULL"} {
    swap_cell $inst $master
    incr gate_swaps
  }
}
puts [format "trim: %d clock gates at the end of paths under %+.0f ps, %d swapped, setup now %.1f ps" \
  [dict size $gates] $trim_setup_target $gate_swaps [worst_slack -max -corner slow]]
if {$gate_swaps} {
  swap_setup $trim_setup_target
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# Drivers of pins within the margin of the slow corner's limit get a faster
# flavour, scan flops included, whose QN drives the scan hop and the logic.
set slew_limit [expr {$trim_slew_limit * (1.0 - $trim_slew_margin / 100.0)}]
set slew_pins  [slew_violators $slew_limit]
set slew_drivers [pin_drivers $slew_pins]
set slew_swaps 0
dict for {name driver} $slew_drivers {
  set iterm  [sta::sta_to_db_pin $driver]
  set inst   [$iterm getInst]
  set master [faster_master [$inst getMaster]]
  if {$master eq "NULL" || [string match ICG* [$master getName]]} continue
  if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
  if {[get_property $driver slack_min] < $swap_hold_guard} continue
  swap_cell $inst $master
  incr slew_swaps
}
puts [format "trim: %d pins over %.0f ps at SS, %d drivers swapped" [llength $slew_pins] $slew_limit $slew_swaps]

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# A swapped cell on a path whose hold slack fell below the worse of zero and
# its mode's slack before goes back to its old master.
for {set round 1} {$round <= 3} {incr round} {
  set reverted 0
  foreach mode [dict keys $trim_modes] {
    set_mode $mode
    incr reverted [swap_revert_hold [expr {min([dict get $hold_before $mode], 0.0)}]]
  }
  set_mode func
  puts "trim: hold round $round, $reverted swaps reverted"
  if {!$reverted} break
}

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------

set setup_after [worst_slack -max -corner slow]
set tns_after   [total_negative_slack -max -corner slow]
set hold_after  [hold_by_mode]
set slew_after  [llength [slew_violators $trim_slew_limit]]
set clock_after [llength [clock_slew_pins $trim_clock_slew]]
set trim_line [format "trim: after, setup %.1f ps, TNS %.1f ps at SS in func, hold at FF %s, %d pins over %d ps slew at SS, %d clock pins over %d ps at SS, %d cells swapped" \
  $setup_after $tns_after [hold_text $hold_after] $slew_after $trim_slew_limit $clock_after $trim_clock_slew [dict size $swaps]]
puts $trim_line

set summary [open $build/trim_summary.rpt w]
puts $summary $trim_first
puts $summary $trim_line
puts $summary $insertion_line
dict for {name old} $swaps {
  puts $summary "swap $name $old [[[$block findInst $name] getMaster] getName]"
}
close $summary

file copy -force $build/eco_drc.rpt $build/trim_drc.rpt
flow_digest "trim" none
write_db $build/trim.odb
puts "trim: database written"
