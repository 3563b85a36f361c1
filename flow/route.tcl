# ------------------------------------------------------------------------------
# route.tcl    Global route, repair and antennas, to route_global.odb
# ------------------------------------------------------------------------------

set from_database 1
source flow/setup.tcl
source flow/checks.tcl
source flow/digest.tcl

read_db $build/cts.odb
apply_dont_use
apply_parasitics

set ::clock_tree_built 1
read_constraints constraints/flow.sdc
source flow/swap.tcl

set started [clock seconds]

proc elapsed {step} {
  puts [format "time: %s at %d s" $step [expr {[clock seconds] - $::started}]]
}

# Markers in a report of the global or the detailed router. The global router
# writes its report only when it leaves overflow.
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

proc check_overflow {report} {
  set count [count_markers $report]
  puts "global route: $count congested tiles in $report"
  if {$count > 0} {
    error "global route: overflow, see $report"
  }
}

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# Every clock net whose loads are all buffers is trunk. Its rule doubles the
# spacing only: the kit's width tables allow 1x and 5x the minimum width, and
# the deck bars even multiples of it (run 08: Rect Only markers and M4.W.3
# and M5.W.3 at a double-width trunk). A rule from an older tree is replaced.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set doubled {}
foreach layer $clock_ndr_layers {
  lappend doubled $layer *2
}
create_ndr -name clock_spacing -spacing $doubled
set trunk 0
set queue [list [[[$block findInst u_mclk_mux.u_mux] findITerm Y] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set buffers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend buffers $output
      }
    } else {
      incr others
    }
  }
  if {$others == 0 && [llength $buffers]} {
    assign_ndr -ndr clock_spacing -net [$net getName]
    incr trunk
    lappend queue {*}$buffers
  }
}
puts "trunk nets with the clock rule: $trunk"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build/route_congestion.rpt
pin_access
global_route -allow_congestion -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $build/route_congestion.rpt -verbose
check_overflow $build/route_congestion.rpt
elapsed "global route"
flow_digest "global route" none

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
flow_digest "parasitics"
report_worst_slack -max
report_worst_slack -min

proc legalize_and_reroute {report} {
  file delete $report
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
  check_overflow $report
  estimate_parasitics -global_routing
}

if {$route_repair} {
  # Electrical and setup repair hold test_mode at its functional value, as
  # after the tree: with the root muxes' select free, a port budget's
  # reference pin behind them makes every timing update very slow. scan_en
  # stays free for electrical repair, since a constant net is not repaired:
  # with it held, its nets to the clock gates' test enables kept up to 428 ps
  # of slew at SS in run 09, against the limit of 320. Test-mode paths have a
  # 10 ns period and need no setup repair.
  hold_test_pins 1 test_mode
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  hold_test_pins 1
  flow_digest "electrical repair" none
  legalize_and_reroute $build/route_congestion_design.rpt
  flow_digest "electrical legalization"

  repair_timing -setup -setup_margin $route_setup_margin -repair_tns $route_repair_tns \
    -max_passes $route_setup_passes
  hold_test_pins 0
  flow_digest "setup repair" none

  # Hold repair sees the functional, shift and capture paths together.
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
  apply_dont_use
  flow_digest "hold repair" none
  legalize_and_reroute $build/route_congestion_timing.rpt
  flow_digest "timing legalization"

  # Threshold swaps move no cell, so they win back the setup margin that
  # hold buffers and legalization took, without another global route.
  set hold_repaired [worst_slack -min -corner fast]
  puts [format "swap: before, setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -max -corner slow] $hold_repaired]
  hold_test_pins 1
  swap_setup $route_setup_margin
  hold_test_pins 0
  for {set round 1} {$round <= 3} {incr round} {
    set reverted [swap_revert_hold [expr {min($hold_repaired, 0.0)}]]
    puts "swap: hold round $round, $reverted swaps reverted"
    if {!$reverted} break
  }
  flow_digest "swaps" none
}
elapsed "repair"

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ------------------------------------------------------------------------------
# Entry condition of the detailed route
# ------------------------------------------------------------------------------

# A miss is reported and the stage goes on, so that a long run still reaches
# the ECO, which then has more than the last few violations to remove.
set entry_setup [worst_slack -max -corner slow]
set entry_hold  [worst_slack -min -corner fast]
set entry_tns   [total_negative_slack -max -corner slow]
set entry_path  [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
set entry_end   [expr {$entry_path eq "" ? "no path" : [get_full_name [get_property $entry_path endpoint]]}]
set entry_met   [expr {$entry_setup >= $route_entry_slack}]
set entry_line  [format "route entry: setup %.1f ps at SS (%s), TNS %.1f ps, hold %.1f ps at FF on global-route parasitics, target setup %+d ps %s" \
  $entry_setup $entry_end $entry_tns $entry_hold $route_entry_slack [expr {$entry_met ? "met" : "MISSED"}]]
puts $entry_line
if {!$entry_met} {
  puts "route entry: MISSED by [format %.1f [expr {$route_entry_slack - $entry_setup}]] ps, detailed route goes on"
}
set summary [open $build/route_global_summary.rpt w]
puts $summary $entry_line
close $summary

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# repair runs only for a kit that has both.
set antenna_rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
set diodes [get_lib_cells -quiet */$antenna_diode]
if {$antenna_rules && [llength $diodes]} {
  repair_antennas [get_name [lindex $diodes 0]] -iterations $antenna_iterations \
    -ratio_margin $antenna_margin
  legalize_and_reroute $build/route_congestion_antenna.rpt
} else {
  puts "antennas: no rules in the technology LEF, nothing to repair"
}

flow_digest "global stage"
write_guides $build/route.guide
write_db $build/route_global.odb
elapsed "global stage"
