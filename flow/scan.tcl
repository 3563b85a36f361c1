# ------------------------------------------------------------------------------
# scan.tcl    First placement and scan chains stitched by location
# ------------------------------------------------------------------------------

set from_database 1
source flow/setup.tcl

read_db $build/floorplan.odb
apply_dont_use
apply_parasitics
read_sdc constraints/flow.sdc

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# A wirelength-driven placement gives the flop locations for the chains. The
# timed placement that follows starts again from the stitched netlist.
global_placement -density $place_density -skip_nesterov_place
global_placement -density $place_density -skip_initial_place -overflow 0.3

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# A flop's tree is the first driver upstream of its clock pin that is neither
# a clock gate nor a buffer, which is the clock mux at the root.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
}

set flops   {}
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    lappend flops $inst
    dict lappend domains [clock_root $inst] $inst
  }
}
dict for {root members} $domains {
  puts "scan: [llength $members] flops on the tree of $root"
}

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------

# A synchronizer's first stage must shift straight into its second stage, so
# the pair is stitched as one element. Otherwise the first stage would drive a
# second flop and break the synchronizer's structure.
set by_name {}
foreach inst $flops {
  dict set by_name [lindex [split [$inst getName] $] 0] $inst
}
set follower {}
set followed {}
dict for {name inst} $by_name {
  if {[string match $sync_first $name]} {
    set second [string map $sync_stage_map $name]
    if {![dict exists $by_name $second]} {
      error "scan: no second stage $second for $name"
    }
    dict set follower $inst [dict get $by_name $second]
    dict set followed [dict get $by_name $second] 1
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Elements in chain order: the largest domain first, then the others, west to
# east within each, so that each chain takes a column of the strip. At most a
# few chains join two trees, and those hops are timed on tclk like every other.
proc by_size {a b} {
  return [expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}]
}

set elements {}
foreach root [lsort -command by_size [dict keys $domains]] {
  set located {}
  foreach inst [dict get $domains $root] {
    if {[dict exists $followed $inst]} continue
    set unit [list $inst]
    if {[dict exists $follower $inst]} {
      lappend unit [dict get $follower $inst]
    }
    set box [$inst getBBox]
    lappend located [list [$box yMin] [$box xMin] $root $unit]
  }
  lappend elements {*}[lsort -integer -index 1 [lsort -integer -index 0 $located]]
}

# Consecutive elements fill each chain to its share of the flops, so chains
# differ by at most one synchronizer pair.
set total  [llength $flops]
set groups {}
set filled 0
set chain  0
foreach element $elements {
  set share [expr {round(double($total) * ($chain + 1) / $scan_chains)}]
  if {$filled >= $share && $chain < $scan_chains - 1} {
    incr chain
  }
  dict lappend groups $chain $element
  incr filled [llength [lindex $element 3]]
}
if {[dict size $groups] != $scan_chains} {
  error "scan: [dict size $groups] chains formed, not $scan_chains"
}

# Within a chain, each tree's flops run south along the western half of the
# column and back north along the eastern half. Both ends of the chain then
# lie at the north edge, next to the scan pins, which keeps the ports' mclk
# paths short in the functional mode.
proc loop {group} {
  set half    [expr {([llength $group] + 1) / 2}]
  set by_x    [lsort -integer -index 1 [lsort -integer -index 0 $group]]
  set west    [lrange $by_x 0 [expr {$half - 1}]]
  set east    [lrange $by_x $half end]
  set ordered {}
  foreach element [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $west]] {
    lappend ordered [lindex $element 3]
  }
  foreach element [lsort -integer -index 0 [lsort -integer -index 1 $east]] {
    lappend ordered [lindex $element 3]
  }
  return $ordered
}

set report [open $build/scan_chains.rpt w]
dict for {chain group} $groups {
  set roots {}
  foreach element $group {
    dict lappend roots [lindex $element 2] $element
  }

  # The smaller trees' flops go in the middle of a chain that they share, so
  # that both ends of every chain, and so scan_in and scan_out, stay on the
  # largest tree.
  set units [loop [dict get $roots [lindex [dict keys $roots] 0]]]
  set middle {}
  foreach root [lrange [dict keys $roots] 1 end] {
    lappend middle {*}[loop [dict get $roots $root]]
  }
  set half [expr {[llength $units] / 2}]
  set units [concat [lrange $units 0 [expr {$half - 1}]] $middle [lrange $units $half end]]
  set sequence [concat {*}$units]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop $sequence {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  $output disconnect
  $output connect $net

  puts $report "chain $chain length [llength $sequence] trees [dict size $roots]"
  foreach flop $sequence {
    puts $report "  [$flop getName]"
  }
}
close $report

# Pins take their final order from the placed cells and the chains, inside
# the regions that the floorplan gave them.
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_end

# Tie cells left without loads by the scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}

write_db $build/scan.odb
