# ------------------------------------------------------------------------------
# detail_place.tcl    Legal placement and placed timing
# ------------------------------------------------------------------------------

set from_database 1
source flow/setup.tcl
source flow/checks.tcl

read_db $build/global.odb
apply_dont_use
apply_parasitics
read_constraints constraints/flow.sdc

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Placed timing at the slow corner, ideal clocks
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set report $build/placed_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance} \
  -format full > $report
report_checks -path_delay max -corner slow -group_path_count 200 -format end >> $report
report_worst_slack -max > $build/placed_summary.rpt
report_tns -max >> $build/placed_summary.rpt
report_worst_slack -min >> $build/placed_summary.rpt

# Worst setup of each clock against the placed target
set summary [open $build/placed_summary.rpt a]
foreach group {mclk pclk tclk} {
  set path [lindex [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} continue
  set slack [get_property $path slack]
  set verdict [expr {$slack >= $setup_target ? "met" : "missed"}]
  puts $summary [format "%s setup %.1f ps at %s, target %d ps %s" $group $slack \
    [get_full_name [get_property $path endpoint]] $setup_target $verdict]
}
close $summary
report_design_area
report_cell_usage -file $build/placed_cells.rpt

check_constraints
check_macros
check_supplies

write_db $build/placed.odb
write_def $build/placed.def
