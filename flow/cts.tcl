# ------------------------------------------------------------------------------
# cts.tcl    Clock trees, SRAM clocks and post-tree repair
# ------------------------------------------------------------------------------

set from_database 1
source flow/setup.tcl
source flow/checks.tcl
source flow/digest.tcl

read_db $build/placed.odb
apply_dont_use
apply_parasitics
read_constraints constraints/flow.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# The platform's clock wire estimate is about three times the resistance of
# the layers that the trunk uses, so clock wires take the RC of one of them.
set_wire_rc -clock -layer $clock_wire_layer

proc um {value} {
  return [$::block micronsToDbu $value]
}

proc microns {value} {
  return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Roots
# ------------------------------------------------------------------------------

foreach name $clock_roots {
  [$block findInst $name] swapMaster [$db findMaster $clock_root_cell]
}

# The mclk mux stands beside its pin at mid-west. Both roots are fixed,
# because the tree builder would otherwise pull them to the middle of their
# sinks.
set core  [$block getCoreArea]
set box   [lindex [[lindex [[$block findBTerm mclk] getBPins] 0] getBoxes] 0]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
foreach name {u_mclk_mux.u_mux u_mclk_mux.u_sel_inv} {
  set inst [$block findInst $name]
  $inst setLocation [expr {[$core xMin] + [um 1.0]}] $pin_y
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers that drive them. Their clock pins come off the
# tree here and go back onto the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  set launch {}
  set inputs [get_pins "$name/ce_in $name/we_in $name/addr_in* $name/wd_in*"]
  foreach pin [get_fanin -to $inputs -flat -startpoints_only -trace_arcs all] {
    if {![$pin is_top_level_port]} {
      dict set launch [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  dict set srams $name [dict keys $launch]
  [$inst findITerm clk] disconnect
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Sinks split into count groups of equal size by cuts across the longer side
proc split_sinks {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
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
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set first [expr {$count / 2}]
  set cut   [expr {int(round(double([llength $sinks]) * $first / $count))}]
  set low  {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$cut - 1}]] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $keyed $cut end] {
    lappend high [lindex $item 1]
  }
  return [concat [split_sinks $low $first] [split_sinks $high [expr {$count - $first}]]]
}

proc centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Each sink then moves to the nearest group centre that has room, nearest
# sinks first, so that no group keeps a far register.
proc refine_groups {groups capacity} {
  set centres {}
  set sinks {}
  foreach group $groups {
    lappend centres [centre $group]
    lappend sinks {*}$group
  }
  set choices {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set ranked {}
    set index 0
    foreach point $centres {
      lappend ranked [list [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}] $index]
      incr index
    }
    set ranked [lsort -integer -index 0 $ranked]
    lappend choices [list [lindex $ranked 0 0] $iterm $ranked]
  }
  set groups [lrepeat [llength $centres] {}]
  foreach choice [lsort -integer -index 0 $choices] {
    lassign $choice nearest iterm ranked
    foreach option $ranked {
      set index [lindex $option 1]
      if {[llength [lindex $groups $index]] < $capacity} {
        lset groups $index [concat [lindex $groups $index] [list $iterm]]
        break
      }
    }
  }
  set kept {}
  foreach group $groups {
    if {[llength $group]} {
      lappend kept $group
    }
  }
  return $kept
}

# Half the perimeter of the box around a group's registers, in um
proc span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# A group whose registers still spread wider than the limit is halved until
# it fits, since the gate alone drives their clock wire. Registers of one
# gate that lie along the whole strip left such groups, and their clock pins
# had up to 150 ps of slew at TT (run 08).
proc compact_groups {groups limit} {
  set kept {}
  while {[llength $groups]} {
    set groups [lassign $groups group]
    if {[llength $group] > 2 && [span $group] > $limit} {
      lappend groups {*}[split_sinks $group 2]
    } else {
      lappend kept $group
    }
  }
  return $kept
}

# Each gate drives its registers directly, so gated and free registers sit
# at the same depth of the tree. A wide gate is cloned, each clone on the
# same enables and placed in the middle of its share of the registers.
set gate_master [$db findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set count  [expr {([llength $sinks] + $clock_gate_sinks - 1) / $clock_gate_sinks}]
  set groups [split_sinks $sinks $count]
  for {set round 0} {$round < $clock_gate_rounds} {incr round} {
    set groups [refine_groups $groups $clock_gate_sinks]
  }
  set groups [compact_groups $groups $clock_gate_span_um]
  set count  [llength $groups]
  $gate setLocation {*}[centre [lindex $groups 0]]
  $gate setPlacementStatus PLACED
  for {set index 1} {$index < $count} {incr index} {
    set group [lindex $groups $index]
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
    set net   [odb::dbNet_create $block "[$gated getName]_clone$index"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[centre $group]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gates: [llength $gates], clones added: $clones"

# ------------------------------------------------------------------------------
# Ungated registers
# ------------------------------------------------------------------------------

# The ungated registers on the mclk root are grouped as a gate's registers
# are, and each group gets a leaf buffer in its middle. The root then drives
# only gates and these buffers, which the tree builder takes as sinks of one
# tree, so both kinds of register sit at the same depth. Left on the root,
# the registers got a second, shallower tree of their own, whose branch over
# the sparse south end needed a long-wire buffer, and its leaves there came
# 110 ps after the earliest gated registers (run 11).
set mux_net [[[$block findInst u_mclk_mux.u_mux] findITerm Y] getNet]
set free_sinks {}
foreach iterm [$mux_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend free_sinks $iterm
  }
}
set count  [expr {([llength $free_sinks] + $clock_gate_sinks - 1) / $clock_gate_sinks}]
set groups [split_sinks $free_sinks $count]
for {set round 0} {$round < $clock_gate_rounds} {incr round} {
  set groups [refine_groups $groups $clock_gate_sinks]
}
set groups [compact_groups $groups $clock_gate_span_um]

set free_master [$db findMaster $cts_free_leaf_cell]
set index 0
foreach group $groups {
  set buffer [odb::dbInst_create $block $free_master "clk_free_leaf$index"]
  set net    [odb::dbNet_create $block "clk_free$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $mux_net
  [$buffer findITerm Y] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}[centre $group]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "ungated registers: [llength $free_sinks], leaf buffers added: $index"

detailed_placement
foreach name $clock_roots {
  [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Only the root nets get a tree. The clock gates and the ungated registers'
# leaf buffers are its sinks on mclk. With no register left on that root the
# tree builder builds a single tree and groups its sinks by the sink options,
# so they take the size and diameter of the gates' groups.
set root_names [list [$mux_net getName] \
  [[[[$block findInst u_pclk_mux.u_mux] findITerm Y] getNet] getName] tclk]

clock_tree_synthesis \
  -clk_nets [join $root_names " "] \
  -root_buf $cts_driver \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_gate_group \
  -sink_clustering_max_diameter $cts_gate_group_um \
  -sink_clustering_buffer $cts_leaf_buffer \
  -macro_clustering_size $cts_gate_group \
  -macro_clustering_max_diameter $cts_gate_group_um \
  -distance_between_buffers $cts_buffer_um \
  -repair_clock_nets \
  -apply_ndr none

# The mux is too weak for the wire to the middle of the strip, so a strong
# buffer beside it drives the trunk.
set mux_box [[$block findInst u_mclk_mux.u_mux] getBBox]
insert_buffer -net [$mux_net getName] -buffer_cell $cts_driver \
  -location [list [expr {[microns [$mux_box xMax]] + 1.0}] [microns [$mux_box yMin]]] \
  -buffer_name clk_spine_driver -net_name clk_spine

foreach iterm [[[[$block findInst u_mclk_mux.u_mux] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set spine_driver [$iterm getInst]
  }
}
set root_net [[$spine_driver findITerm Y] getNet]
write_db $build/cts_tree.odb

# ------------------------------------------------------------------------------
# Balance and insertion
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a clock's rising edge at the slow corner in ps, midway between
# the early and the late arrival as the port budgets take it
proc arrival {pin {clock mclk}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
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

proc mean_arrival {pins {clock mclk}} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [arrival $pin $clock]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A chain of delay buffers grows upstream of a net, each one driving it.
proc delay_net {net count} {
  set driver [driver_of $net]
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [$net getName] -buffer_cell $::cts_delay_buffer \
      -location [list [microns $x] [microns $y]] \
      -buffer_name clk_delay -net_name clk_delay
  }
}

# Delay buffers go ahead of a net until the gap that the script measures
# closes. The first one gives the delay of one stage on that clock, and each
# round then adds the whole number of stages nearest what is left, with the
# stage measured again on the round before. The first buffer drives the
# net's wire and is slower than the rest of the chain, so one round alone
# left the pclk tree 80 ps early on tclk (run 11).
proc close_gap {net measure clock} {
  set gap [uplevel #0 $measure]
  if {$gap < 5.0} {
    return $gap
  }
  delay_net $net 1
  sta::worst_slack_cmd max
  set buffer [driver_of $net]
  set step [expr {max([arrival [get_pins [$buffer getName]/Y] $clock] - [arrival [get_pins [$buffer getName]/A] $clock], 5.0)}]
  set added 1
  set gap [uplevel #0 $measure]
  while {[set count [expr {min(int(round($gap / $step)), $::cts_delay_limit - $added)}]] > 0} {
    delay_net $net $count
    incr added $count
    set before $gap
    set gap [uplevel #0 $measure]
    set step [expr {max(($before - $gap) / $count, 5.0)}]
  }
  return $gap
}

# Registers behind a gate, and registers behind a leaf buffer
set gated_pins {}
set free_pins  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} continue
  set pin [get_pins [$inst getName]/CLK]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    lappend gated_pins $pin
  } else {
    lappend free_pins $pin
  }
}

# Both kinds of register hang on the same leaves, so what is left between
# them is the difference between a gate and a leaf buffer, and the early
# leaves are padded below.
set gap [expr {[mean_arrival $gated_pins] - [mean_arrival $free_pins]}]
puts [format "free registers %.1f ps ahead of gated ones" $gap]

# Mean arrival at the registers of every leaf net
proc leaf_arrivals {pins} {
  sta::worst_slack_cmd max
  set total {}
  set count {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time eq ""} continue
    set name [[[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet] getName]
    dict incr count $name
    dict set total $name [expr {([dict exists $total $name] ? [dict get $total $name] : 0.0) + $time}]
  }
  set result {}
  dict for {name sum} $total {
    dict set result $name [expr {$sum / [dict get $count $name]}]
  }
  return $result
}

# Early leaves, mostly narrow gates that drive a few registers, get delay
# buffers ahead of their driver. The earliest one is padded first, which
# gives the delay of one buffer, and each leaf then takes the number of
# buffers nearest its deficit, so that it ends within half a buffer of the
# mean. A buffer adds about 40 ps at SS, so rounding down would leave
# leaves up to 28 ps early, past the port registers' tolerance.
proc pad_leaf {name count} {
  set driver [driver_of [$::block findNet $name]]
  set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [[[$driver findITerm $input] getNet] getName] \
      -load_pins [get_pins [$driver getName]/$input] -buffer_cell $::cts_delay_buffer \
      -location [list [microns $x] [microns $y]] -buffer_name clk_pad -net_name clk_pad
  }
}

proc leaf_pins {name} {
  set pins {}
  foreach iterm [[$::block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

set register_pins [concat $gated_pins $free_pins]
set register_mean [mean_arrival $register_pins]
set early {}
dict for {name time} [leaf_arrivals $register_pins] {
  if {$register_mean - $time > $cts_early_ps} {
    lappend early [list [expr {$register_mean - $time}] $name]
  }
}
set early [lsort -real -decreasing -index 0 $early]
set padded 0
if {[llength $early]} {
  lassign [lindex $early 0] deficit first
  pad_leaf $first 1
  set step [expr {max([mean_arrival [leaf_pins $first]] - ($register_mean - $deficit), 5.0)}]
  incr padded
  foreach item $early {
    lassign $item deficit name
    set count [expr {min(2, int(round($deficit / $step)))}]
    if {$name eq $first} {
      incr count -1
    }
    if {$count > 0} {
      pad_leaf $name $count
      incr padded $count
    }
  }
}
puts [format "registers at %.1f ps, %d delay buffers ahead of %d early leaves" $register_mean $padded [llength $early]]

# Port-path registers of the subchannel and mesh-stop links
set port_registers {}
foreach pin [get_fanout -from [get_ports {sc0_* sc1_* ms_*} -filter "direction == input"] \
               -flat -endpoints_only -trace_arcs all] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to [get_ports {sc0_* sc1_* ms_*} -filter "direction == output"] \
               -flat -startpoints_only -trace_arcs all] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
set port_pins {}
foreach name [dict keys $port_registers] {
  set pin [sta::find_pin $name/CLK]
  if {$pin ne "NULL" && ![string match ICG* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} {
    lappend port_pins $pin
  }
}

# The whole tree is then delayed at its root until the port-path registers
# see the insertion that the controllers expect.
set gap [close_gap $root_net {expr {$insertion_target - [mean_arrival $port_pins]}} mclk]
puts [format "port-path registers %.1f ps short of %d ps" $gap $insertion_target]

# In shift and capture tclk drives both trees, which are balanced on it so
# that paths between them need no hold buffers. The later side stays, and
# the earlier one is delayed: the pclk tree at its root, or the mclk tree at
# the tclk input of its mux, which functional mode never uses.
set mclk_pins {}
set pclk_pins {}
foreach pin $register_pins {
  if {[arrival $pin pclk] ne ""} {
    lappend pclk_pins $pin
  } elseif {[arrival $pin mclk] ne ""} {
    lappend mclk_pins $pin
  }
}
set trees_gap {expr {[mean_arrival $mclk_pins tclk] - [mean_arrival $pclk_pins tclk]}}
if {[uplevel #0 $trees_gap] > 0} {
  set pclk_root [[[$block findInst u_pclk_mux.u_mux] findITerm Y] getNet]
  set gap [close_gap $pclk_root $trees_gap tclk]
} else {
  set mux_input [[$block findInst u_mclk_mux.u_mux] findITerm B1]
  lassign [[$mux_input getInst] getLocation] x y
  insert_buffer -net [[$mux_input getNet] getName] -load_pins [get_pins u_mclk_mux.u_mux/B1] \
    -buffer_cell $cts_delay_buffer -location [list [microns $x] [microns $y]] \
    -buffer_name clk_delay -net_name clk_delay
  set gap [expr {-[close_gap [$mux_input getNet] "expr {-\[$trees_gap\]}" tclk]}]
}
puts [format "mclk tree %.1f ps later than the pclk tree on tclk" $gap]

write_db $build/cts_balanced.odb

# ------------------------------------------------------------------------------
# Port-path registers
# ------------------------------------------------------------------------------

# A port-path register far from the mean moves to another leaf of its own
# kind nearby: a clone of its own gate, or another free leaf. Leaves are
# judged by the mean arrival at their registers.
set leaf_time [leaf_arrivals $register_pins]
set leaf_kind {}
dict for {name time} $leaf_time {
  set driver [driver_of [$block findNet $name]]
  set kind free
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set kind [[[$driver findITerm ENA] getNet] getName]
  }
  dict lappend leaf_kind $kind $name
}

set port_mean [mean_arrival $port_pins]
set moved 0
foreach pin $port_pins {
  set time [arrival $pin]
  if {$time eq "" || abs($time - $port_mean) <= $port_tolerance} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm CLK]
  set driver [driver_of [$iterm getNet]]
  set kind free
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set kind [[[$driver findITerm ENA] getNet] getName]
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_error [expr {abs($time - $port_mean)}]
  foreach name [dict get $leaf_kind $kind] {
    set leaf_net [$block findNet $name]
    lassign [[driver_of $leaf_net] getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > [um $port_reach_um]} continue
    if {[llength [$leaf_net getITerms]] > $clock_gate_sinks + 2} continue
    set error [expr {abs([dict get $leaf_time $name] - $port_mean)}]
    if {$error < $best_error - 3.0} {
      set best $name
      set best_error $error
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect [$block findNet $best]
    incr moved
  }
}
puts "port-path registers moved to other leaves: $moved"

# ------------------------------------------------------------------------------
# Port-path band
# ------------------------------------------------------------------------------

# Offset of every port-path register from their mean arrival
proc port_offsets {} {
  estimate_parasitics -placement
  set mean [mean_arrival $::port_pins]
  set offsets {}
  foreach pin $::port_pins {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend offsets [list $pin [expr {$time - $mean}]]
    }
  }
  return [lsort -real -index 1 $offsets]
}

proc worst_offset {offsets} {
  set worst 0.0
  foreach item $offsets {
    set value [lindex $item 1]
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  return $worst
}

# A delay buffer of its own ahead of one register's clock pin
proc pad_register {pin} {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -net [[$iterm getNet] getName] -load_pins $pin -buffer_cell $::cts_delay_buffer \
    -location [list [microns $x] [microns $y]] -buffer_name clk_port_pad -net_name clk_port_pad
}

# A port-path register that found no better leaf within reach can still be
# early, because its leaf was judged against the mean of all registers. It
# gets a delay buffer of its own, and a second one if it is still early. The
# earliest register is padded first, which gives the delay of one buffer, and
# a register is padded only when that brings it nearer the mean. Routed
# arrivals came out up to 8 ps further from the mean than this estimate
# (run 12), so the band is the move tolerance and not the specification's
# 25 ps.
set offsets [port_offsets]
set band_pads 0
set pad_delay ""
for {set round 0} {$round < 2} {incr round} {
  foreach item $offsets {
    lassign $item pin offset
    if {$offset >= -$port_tolerance} break
    if {$pad_delay eq ""} {
      pad_register $pin
      incr band_pads
      sta::worst_slack_cmd max
      set pad_delay [expr {max([arrival $pin] - [mean_arrival $port_pins] - $offset, 5.0)}]
      continue
    }
    if {abs($offset + $pad_delay) < abs($offset)} {
      pad_register $pin
      incr band_pads
    }
  }
  set offsets [port_offsets]
}
set early_count 0
set late_count 0
foreach item $offsets {
  set offset [lindex $item 1]
  if {$offset < -$port_tolerance} {
    incr early_count
  } elseif {$offset > $port_tolerance} {
    incr late_count
  }
}
puts [format "port-path band: %d delay buffers of %.1f ps, worst register %+.1f ps from the mean, %d early and %d late by more than %.0f ps" \
  $band_pads [expr {$pad_delay eq "" ? 0.0 : $pad_delay}] [worst_offset $offsets] $early_count $late_count $port_tolerance]

# ------------------------------------------------------------------------------
# SRAMs onto the register tree
# ------------------------------------------------------------------------------

# Each SRAM takes its clock through its own buffer from the net that feeds
# the nearest leaf buffer of the gates, one stage above the gates. Its input
# registers are then about a gate delay later, which gives the SRAM inputs
# hold margin.
sta::worst_slack_cmd max
set gate_leaves {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {[string match ICG* [[$driver getMaster] getName]] || [string match clk_pad* [$driver getName]]} continue
    if {[arrival [get_pins [$inst getName]/CLK] mclk] eq ""} continue
    dict set gate_leaves [$net getName] [$driver getLocation]
  }
}
set sram_buffer_master [$db findMaster $sram_clock_buffer]
dict for {name launch} $srams {
  set sram [$block findInst $name]
  set pin_box [[$sram findITerm clk] getBBox]
  set leaf ""
  set nearest ""
  dict for {net location} $gate_leaves {
    lassign $location x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set leaf $net
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master "${name}_clkbuf"]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  set feed [[[driver_of [$block findNet $leaf]] findITerm A] getNet]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  $buffer setLocation [expr {[[$sram getBBox] xMin] - [um 3.0]}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked from %s, above a leaf %.1f um away" $name [$feed getName] [microns $nearest]]
}

detailed_placement
estimate_parasitics -placement
foreach name [dict keys $srams] {
  set launch_pins {}
  foreach register [dict get $srams $name] {
    set pin [get_pins -quiet $register/CLK]
    if {$pin ne ""} {
      lappend launch_pins $pin
    }
  }
  puts [format "%s clock %.1f ps, its input registers %.1f ps" $name \
    [mean_arrival [get_pins $name/clk]] [mean_arrival $launch_pins]]
}

write_db $build/cts_sram.odb

# ------------------------------------------------------------------------------
# Scan chains along the leaves
# ------------------------------------------------------------------------------

# With the leaves known, the chains are stitched again leaf by leaf, so that
# few scan hops cross between clock branches (flow/restitch.tcl gives why).
source flow/restitch.tcl
restitch_by_leaf $build/scan_chains_tree.rpt
write_db $build/cts_restitched.odb

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Electrical repair runs before the port delays take their reference pins,
# because a reference pin behind the root muxes, whose select is free here,
# makes every timing update very slow.
estimate_parasitics -placement
apply_dont_use $post_cts_flavours
repair_design

# The port budgets count from the mean arrival at the registers once the
# tree is built, so the constraints are read again for repair.
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup repair holds the test pins at their functional values. With the root
# muxes' select free, a reference pin behind them made one repair move take
# about two minutes. Test-mode paths have a 10 ns period and need no setup
# repair.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_passes $post_cts_setup_passes
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
report_worst_slack -max

# Hold repair may use the HB delay cells, which the platform bars.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
apply_dont_use $post_cts_flavours

# Mirroring runs in a process of its own (flow/cts_mirror.tcl), which also
# writes the stage's reports. Run in this session after repair, it mirrored a
# different set of cells in each run from equal placements (physical design
# document, section 8.2.2); run on the database read from disk, it repeats.
detailed_placement
check_placement -verbose

set offsets [port_offsets]
puts [format "port-path registers at %.1f ps, worst %+.1f ps from the mean" \
  [mean_arrival $port_pins] [worst_offset $offsets]]

check_constraints
check_macros
check_supplies

flow_digest "tree stage before mirroring" none
write_db $build/cts_repaired.odb
