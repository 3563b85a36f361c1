# ------------------------------------------------------------------------------
# eco.tcl    Timing ECO on the extracted routed database
# ------------------------------------------------------------------------------

set from_database 1
source flow/setup.tcl
source flow/checks.tcl

read_db $build/routed.odb
apply_dont_use
apply_parasitics

set ::clock_tree_built 1
read_constraints constraints/flow.sdc

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The routed database's parasitics come from a session of their own. One set
# of extraction rules serves both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $build/routed.spef
}
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

if {$setup_before >= 0 && $hold_before >= 0} {
  puts "eco: no violation, the routed database is kept"
  file copy -force $build/routed.odb $build/eco.odb
  file copy -force $build/routed_drc.rpt $build/eco_drc.rpt
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Masters and places before repair, to find the cells that it touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Setup repair holds the test pins at their functional values, as after the
# tree, and hold repair sees every mode's paths together. Setup repair only
# sizes cells and swaps pins. New buffer trees would need global routes, which
# a routed database read from disk lacks (RSZ-0074 on the first rebuffered
# net), and a threshold swap crashed OpenROAD in replaceCell on the extracted
# database of run 09 (signal 11 in findPort).
if {$setup_before < 0} {
  hold_test_pins 1
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns $eco_repair_tns \
    -max_passes $eco_setup_passes -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap
  hold_test_pins 0
}
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
apply_dont_use

# Cells that repair left as they were stay where they are, so that only new
# and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new or resized cell keeps a site free on each side, because one abutting
# an untouched flop left the flop's scan pin without an access point, which
# stopped the router (DRT-1231 in run 10).
set moving {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend moving {*}[get_cells [$inst getName]]
  }
}
puts "eco: [llength $moving] new or resized cells to legalize"
if {[llength $moving]} {
  set_placement_padding -instances $moving -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets on new, resized or moved cells"

global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# Every signal net then loses its wires and is routed again on its guides, the
# new global routes for the changed nets and the routing stage's for the rest.
# Routed incrementally on the kept wires, run 10's ECO stopped on DRT-1231 (a
# pin without access point) at scan inputs of flops that repair had not
# touched, three times: also after the nets of the changed cells' row
# neighbours were rerouted, and again after the failing cell's nets were
# rerouted, at two other flops (runs/10_clean_signoff.rst). A full route
# from the guides sees the pins as the routing stage did, which routed the
# same cells without that error.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: every signal net routed again on its guides ($rerouted nets lost their wires)"

set_thread_count $route_threads
tee -file $build/eco_route.log [list detailed_route \
  -output_drc $build/eco_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 \
  -verbose 1]
set_thread_count $threads

check_antennas -report_file $build/eco_antennas.rpt
check_supplies

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

write_db $build/eco.odb
puts "eco: database written"
