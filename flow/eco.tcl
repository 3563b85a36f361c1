# ------------------------------------------------------------------------------
# eco.tcl    Timing ECO on the extracted routed database
# ------------------------------------------------------------------------------

set from_database 1
source flow/setup.tcl
source flow/checks.tcl
source flow/digest.tcl
source flow/swap.tcl

read_db $build/routed.odb
apply_dont_use
apply_parasitics

# The routed database's parasitics come from a session of their own. One set
# of extraction rules serves both corners. They are read ahead of the
# constraints, because each port budget takes its reference register from the
# clock arrivals at that moment. Read after, the reference came from the
# database's unextracted arrivals, and run 13's ECO saw +6.2 ps of hold at
# test-mode inputs where sign-off found -5.9 ps.
foreach corner {slow fast} {
  read_spef -corner $corner $build/routed.spef
}

set ::clock_tree_built 1
read_constraints constraints/flow.sdc

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Outputs whose last cell sits more than port_reach from the port, measured
# from its output pin to the port pin
set port_reach [ord::microns_to_dbu 10]
set far_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$bterm getFirstPinLocation] found port_x port_y
  lassign [$driver getAvgXY] placed x y
  if {!$found || !$placed} {
    error "eco: no location for output [$bterm getName] or its driver"
  }
  if {abs($x - $port_x) + abs($y - $port_y) <= $port_reach} continue

  # Ports beside an SRAM keep their driver, since no cell fits there
  set blocked 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$port_x >= [$box xMin] - $port_reach && $port_x <= [$box xMax] + $port_reach &&
        $port_y >= [$box yMin] - $port_reach && $port_y <= [$box yMax] + $port_reach} {
      set blocked 1
    }
  }
  if {!$blocked} {
    lappend far_outputs $bterm
  }
}
puts "eco: [llength $far_outputs] outputs driven from more than [ord::dbu_to_microns $port_reach] um"

# Clock gates whose registers see more clock slew at SS than the trim stage's
# target, which a faster flavour of the gate does not always cure
set slow_gates {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $trim_clock_slew} continue
  set iterm  [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    dict set slow_gates [$driver getName] $driver
  }
}
puts "eco: [dict size $slow_gates] clock gates with register clock pins over $trim_clock_slew ps at SS"

set slew_before [llength [slew_violators [expr {$trim_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]]]
puts "eco: $slew_before pins within $eco_slew_margin% of the $trim_slew_limit ps slew limit at SS"

if {$setup_before >= 0 && $hold_before >= 0 && ![dict size $slow_gates] && ![llength $far_outputs] && !$slew_before} {
  puts "eco: no violation, the routed database is kept"
  file copy -force $build/routed.odb $build/eco.odb
  file copy -force $build/routed_drc.rpt $build/eco_drc.rpt
  exit
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Masters and places before the edits, to find the cells that they touch
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# Each slow gate is halved. The registers beyond the middle of the longer side
# of their box move to a copy of the gate, placed at their centre. Run 13's
# tracker-field gate drove 24 registers spread over 25 x 35 um, with 82.7 ps
# at SS and 72.9 ps at TT, where sign-off allows 60 ps, although its cell was
# already SLVT. The halves are split before repair, so that hold repair sees
# the new clock arrivals, but their nets have no parasitics until the trim
# stage reads this stage's extraction.
proc halves {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width > $height ? 0 : 1}]
  set keyed  [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set keyed  [lsort -integer -index 0 $keyed]
  set cut    [expr {[llength $keyed] / 2}]
  return [list [lmap item [lrange $keyed 0 [expr {$cut - 1}]] {lindex $item 1}] \
               [lmap item [lrange $keyed $cut end] {lindex $item 1}]]
}

foreach driver [dict values $slow_gates] {
  set net   [[$driver findITerm GCLK] getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [halves $sinks] kept moved
  set copy     [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_half"]
  set copy_net [odb::dbNet_create $block "[$net getName]_half"]
  $copy_net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  puts "eco: [$driver getName] halved, [llength $moved] of [llength $sinks] registers on [$copy getName]"
}

# ------------------------------------------------------------------------------
# Output buffers
# ------------------------------------------------------------------------------

# A far output gets a buffer of its own at the port, and its old driver now
# drives the long wire inside. The hand-off timing model carries only about
# half the delay of a long wire between the last cell and the port: run 15's
# func model read sc0_rd_ready's clock to output 2.03 ps earlier than flat
# timing, over a 35 um wire of 1.2 kOhm from its port buffer.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set index 0
foreach bterm $far_outputs {
  set net    [$bterm getNet]
  set inner  [odb::dbNet_create $block "eco_port_net$index"]
  set buffer [odb::dbInst_create $block $port_buffer "eco_port$index"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max($port_y - [$port_buffer getHeight] / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "eco: $index output buffers placed at their ports"
global_connect

# ------------------------------------------------------------------------------
# Drive
# ------------------------------------------------------------------------------

# Drivers of pins within eco_slew_margin of the slow corner's slew limit get
# the next stronger drive of their function and flavour, a step a round, where
# the driver's own output is slow. The trim stage's threshold swaps after the
# ECO cannot cure a weak driver: run 21 ended with 22 pins over 320 ps at SS,
# six of them on two nets of 27 and 30 sinks behind a BUFx5 and a BUFx3 that
# placement repair had sized. A driver whose own output stays under half the
# limit is left as it is, since its slew builds in the wire: in run 22 five
# BUFx16f wire buffers had 28 to 47 ps at their outputs and up to 343 ps at
# their far sinks. The resized cells are legalized and their nets routed
# again below.
set eco_slew_limit [expr {$trim_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
set driver_limit   [expr {$eco_slew_limit / 2.0}]
set upsized 0
for {set round 1} {$round <= 4} {incr round} {
  set pins [slew_violators $eco_slew_limit]
  set count 0
  dict for {name driver} [pin_drivers $pins] {
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    if {[get_property $driver slew_max] < $driver_limit} continue
    if {[get_property $driver slack_min] < $swap_hold_guard} continue
    set inst   [$iterm getInst]
    set master [stronger_master [$inst getMaster]]
    if {$master eq "NULL"} continue
    replace_cell [$inst getName] [$master getName]
    incr count
  }
  puts [format "eco: drive round %d, %d pins over %.0f ps at SS, %d drivers made stronger" \
    $round [llength $pins] $eco_slew_limit $count]
  incr upsized $count
  if {!$count} break
}
puts "eco: $upsized drive steps, [llength [slew_violators $eco_slew_limit]] pins left over [format %.0f $eco_slew_limit] ps at SS"

# ------------------------------------------------------------------------------
# Split
# ------------------------------------------------------------------------------

# The nets still over the limit get buffers. Where the driver's own output is
# slow and the net has at most split_direct sinks, one buffer beside the
# driver takes them all: run 22 had scan flops (SDFHx1, which has no stronger
# drive) with 288 to 342 ps at QN, each driving a wire of up to 80 um. Every
# other such net has its sinks cut in halves along the longer side of their
# box until each group's box has a half perimeter of at most split_reach, and
# each group gets a buffer at its centre, so that the driver's long wire
# carries only the buffers' inputs. The new nets have no parasitics until the
# trim stage reads this stage's extraction, so the count after the step is
# read on the old wires only.
set split_direct 4
set split_reach  [ord::microns_to_dbu 40]

proc sink_groups {sinks reach} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $reach} {
    return [list $sinks]
  }
  set keyed [lsort -integer -index [expr {$width > $height ? 0 : 1}] $sinks]
  set cut   [expr {[llength $keyed] / 2}]
  return [list {*}[sink_groups [lrange $keyed 0 [expr {$cut - 1}]] $reach] \
               {*}[sink_groups [lrange $keyed $cut end] $reach]]
}

set split_nets 0
set split_buffers 0
dict for {name driver} [pin_drivers [slew_violators $eco_slew_limit]] {
  set iterm [sta::sta_to_db_pin $driver]
  if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
  set inst [$iterm getInst]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    error "eco: no flavour in the master of [$inst getName]"
  }
  set buffer_cell BUFx4f_ASAP7_75t_$flavour
  set net   [get_nets -of_objects $driver]
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend sinks [list $x $y $pin]
  }
  if {![llength $sinks]} continue
  lassign [$inst getLocation] driver_x driver_y
  if {[get_property $driver slew_max] >= $driver_limit && [llength $sinks] <= $split_direct} {
    set groups [list $sinks]
    set places [list [list $driver_x $driver_y]]
  } else {
    set groups [sink_groups $sinks $split_reach]
    set places [lmap group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    }]
  }
  foreach group $groups place $places {
    lassign $place x y
    insert_buffer -buffer_cell $buffer_cell -load_pins [lmap sink $group {lindex $sink 2}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_split$split_buffers -net_name eco_split_net$split_buffers
    incr split_buffers
  }
  puts "eco: $name, [llength $sinks] sinks on [llength $groups] buffers"
  incr split_nets
}
puts "eco: $split_nets nets split over $split_buffers buffers, [llength [slew_violators $trim_slew_limit]] pins over $trim_slew_limit ps at SS on the old wires"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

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

# Endpoints that hold repair leaves under its margin (RSZ-0064) get delay
# cells of their own ahead of the pin, one a round, where setup has room. On
# run 13's routed database, repair left the mesh-stop write data into
# u_mesh_port.g_line[0].data_q at -6.9 ps in the test modes, unchanged, and
# one HB1xp67 ahead of the pin took it to 0.0 ps and cost 29 ps of setup at SS.
set hold_setup_room 60
set mended 0
for {set round 1} {$round <= 6} {incr round} {
  # The endpoints are listed before any slack is read, because a new search
  # leaves the path ends dangling (signal 11).
  set ends [lmap path_end [find_timing_paths -path_delay min -slack_max $route_hold_margin \
                             -group_path_count 1000 -endpoint_path_count 1] {$path_end pin}]
  set pins {}
  foreach pin $ends {
    if {[sta::sta_to_db_pin $pin] ne "NULL" && [get_property $pin slack_max] > $hold_setup_room} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} break
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold$mended -net_name eco_hold_net$mended
    incr mended
  }
  puts "eco: hold round $round, [llength $pins] endpoints under $route_hold_margin ps got a delay cell"
}
puts [format "eco: %d delay cells ahead of endpoints, hold now %.1f ps" $mended [worst_slack -min]]
apply_dont_use

flow_digest "eco repair" none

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
flow_digest "eco placement" none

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
flow_digest "eco global route"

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

# V1 keep-outs at the clock gates' clock pins. The kit's deck wants 23 nm
# between the corners of two V1 cuts whose facing edges have M2 end caps
# (V1.S.2), while the technology LEF gives the router only the 18 nm cut
# spacing. Runs 12 to 14 left such pairs where pin access took a VIA12 on the
# M1 stub of an ICGx8DC clock pin, 18 nm above one of the pin's own cuts and
# 4 or 10 nm beside it (physical design document, section 8.5). Each own V1
# cut of a clock gate's CLK pin gets a V1 obstruction grown by the difference
# of the two spacings for this route, so that the router keeps its cuts at
# least 23 nm from the cell's. The obstructions go once the route is done.
set v1_layer [[ord::get_db_tech] findLayer V1]
set v1_corner_spacing [ord::microns_to_dbu 0.023]
set v1_grow [expr {$v1_corner_spacing - [$v1_layer getSpacing]}]
if {$v1_grow <= 0} {
  error "eco: V1 keep-out growth of $v1_grow from the LEF spacing [$v1_layer getSpacing]"
}
set v1_keepouts {}
set v1_gates 0
set v1_cuts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  if {![dict exists $v1_cuts [$master getName]]} {
    set cuts {}
    set mterm [$master findMTerm CLK]
    if {$mterm eq "NULL"} {
      error "eco: clock gate [$master getName] has no CLK pin"
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "V1"} {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set v1_cuts [$master getName] $cuts
  }
  set cuts [dict get $v1_cuts [$master getName]]
  if {![llength $cuts]} continue
  incr v1_gates
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width  [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach cut $cuts {
    lassign $cut xl yl xh yh
    switch -- $orient {
      R0   { set rect [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]] }
      MX   { set rect [list [expr {$x0 + $xl}] [expr {$y0 + $height - $yh}] [expr {$x0 + $xh}] [expr {$y0 + $height - $yl}]] }
      MY   { set rect [list [expr {$x0 + $width - $xh}] [expr {$y0 + $yl}] [expr {$x0 + $width - $xl}] [expr {$y0 + $yh}]] }
      R180 { set rect [list [expr {$x0 + $width - $xh}] [expr {$y0 + $height - $yh}] [expr {$x0 + $width - $xl}] [expr {$y0 + $height - $yl}]] }
      default { error "eco: [$inst getName] has orientation $orient, which is not handled" }
    }
    lassign $rect rxl ryl rxh ryh
    lappend v1_keepouts [odb::dbObstruction_create $block $v1_layer \
      [expr {$rxl - $v1_grow}] [expr {$ryl - $v1_grow}] [expr {$rxh + $v1_grow}] [expr {$ryh + $v1_grow}]]
  }
}
puts "eco: [llength $v1_keepouts] V1 keep-outs of $v1_grow database units around the CLK cuts of $v1_gates clock gates"

set_thread_count $route_threads
tee -file $build/eco_route.log [list detailed_route \
  -output_drc $build/eco_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 \
  -verbose 1]
set_thread_count $threads

foreach keepout $v1_keepouts {
  odb::dbObstruction_destroy $keepout
}
puts "eco: V1 keep-outs removed"
flow_digest "eco route" wires

check_antennas -report_file $build/eco_antennas.rpt
check_supplies

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

write_db $build/eco.odb
puts "eco: database written"
