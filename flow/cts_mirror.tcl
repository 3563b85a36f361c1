# ------------------------------------------------------------------------------
# cts_mirror.tcl    Mirroring and reports of the tree stage, in a session of
#                   its own
# ------------------------------------------------------------------------------

# optimize_mirroring flips cells about their vertical axis where that shortens
# the wires of their nets. In the tree stage's own session, after repair, it
# mirrored a different set of cells in each run although the placements it
# started from were equal, cell for cell; on a database read from disk it
# gave the same result every time (physical design document, section 8.2.2).
set from_database 1
source flow/setup.tcl
source flow/checks.tcl
source flow/digest.tcl

read_db $build/cts_repaired.odb
optimize_mirroring
check_placement -verbose

# Timing as the tree stage left it: its flavours, the clock wire RC and the
# port budgets counted from the built tree. The parasitics come ahead of the
# constraints, because each port budget takes its reference from the clock
# arrivals at the moment it is read, as in the tree stage.
apply_dont_use $post_cts_flavours
apply_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/flow.sdc

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report $build/cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full > $report
report_checks -path_delay min -corner fast -group_path_count 10 -format full >> $report
report_worst_slack -max > $build/cts_summary.rpt
report_tns -max >> $build/cts_summary.rpt
report_worst_slack -min >> $build/cts_summary.rpt
report_tns -min >> $build/cts_summary.rpt
report_design_area >> $build/cts_summary.rpt
report_cell_usage -file $build/cts_cells.rpt

flow_digest "tree stage" none
write_db $build/cts.odb
