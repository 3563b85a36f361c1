# ------------------------------------------------------------------------------
# detail_route.tcl    Detailed route of route_global.odb, to routed.odb
# ------------------------------------------------------------------------------

# The detailed router runs in a process of its own, which reads the global
# stage's database with its guides. The physical design document, section
# 8.2.2, gives why the two stages no longer share a process.

set from_database 1
source flow/setup.tcl
source flow/checks.tcl
source flow/digest.tcl

read_db $build/route_global.odb
apply_dont_use
apply_parasitics

set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]

set started [clock seconds]

proc elapsed {step} {
  puts [format "time: %s at %d s" $step [expr {[clock seconds] - $::started}]]
}

# Markers in a report of the detailed router
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

if {![grt::have_routes]} {
  error "route: no global routes in $build/route_global.odb"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_thread_count $route_threads
detailed_route \
  -output_drc $build/routed_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 \
  -verbose 1
set_thread_count $threads
elapsed "detailed route"

check_antennas -report_file $build/route_antennas.rpt

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

set markers [count_markers $build/routed_drc.rpt]
puts "detailed route: $markers markers"
file copy -force $build/route_global_summary.rpt $build/routed_summary.rpt
set summary [open $build/routed_summary.rpt a]
puts $summary "router markers $markers"
close $summary

report_design_area
check_supplies

flow_digest "detailed route" wires
write_db $build/routed.odb
elapsed "routed"
