# ------------------------------------------------------------------------------
# finish.tcl    Fillers, final checks, database, DEF and netlist
# ------------------------------------------------------------------------------

set from_database 1
source flow/setup.tcl
source flow/checks.tcl

# The ECO's database, or the router's where the ECO is skipped
set routed [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "trim"}]
read_db $build/$routed.odb
apply_dont_use
apply_parasitics

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

filler_placement $filler_cells
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $build/final_antennas.rpt]

set file [open $build/${routed}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file

if {![design_is_routed]} {
  error "final: the design has unrouted nets"
}

set summary [open $build/final_summary.rpt w]
puts $summary "antenna violations $antenna_count"
puts $summary "router markers     $markers"
close $summary

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build/final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The parasitics are read for each corner ahead of the constraints, as in the
# ECO, so that each port budget takes its reference register from extracted
# clock arrivals. With the constraints read first, run 14's report showed
# -77.4 ps of hold at port inputs where sign-off found +1.1 ps.
set_cut_resistances
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

set ::clock_tree_built 1
read_constraints constraints/flow.sdc

set report $build/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full >> $report

report_worst_slack -max >> $build/final_summary.rpt
report_tns -max >> $build/final_summary.rpt
report_worst_slack -min >> $build/final_summary.rpt
report_tns -min >> $build/final_summary.rpt
report_design_area
