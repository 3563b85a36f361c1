# ------------------------------------------------------------------------------
# restitch.tcl    Scan chains stitched again along the clock tree's leaves
# ------------------------------------------------------------------------------
#
# Sourced by flow/cts.tcl once the tree is built and before timing repair.
#
# The scan stage stitches the chains by location before there is a tree. A
# scan hop between registers on one leaf net of the tree needs no hold
# buffer, while a hop between the leaves of different clock gates sees the
# skew and the derated uncommon clock paths of two branches and needed a
# hold buffer in about a third of cases (physical design document, section
# 9.6). The chains are therefore stitched again here, leaf by leaf: every
# register of one leaf that falls in a chain follows the one before it.
#
# What stays: the number of chains, each chain's first and last element (so
# the scan ports and their wires stay where the scan stage put them), the
# synchronizer pairs as one element each, and the chain lengths within one
# pair of the scan stage's. What changes: which chain holds a register and
# its place in the chain. Chains take the leaves in columns from west to
# east, in the order of their first registers, as the scan stage's columns
# ran, and each chain runs south through the western half of its leaves and
# back north through the eastern half.

# The leaf net of a register: its clock net, or the net ahead of the delay
# buffers that the tree stage puts ahead of a single register's clock pin
proc restitch_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 8} {incr step} {
    set sinks 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$driver eq "NULL" || $sinks != 1} break
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# Hops between leaves along a sequence of flops
proc restitch_changes {sequence} {
  set changes 0
  set previous ""
  foreach flop $sequence {
    set leaf [restitch_leaf $flop]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# What a net drives in a chain: the scan flop whose SI pin it reaches, or the
# scan_out port, through the buffers that placement repair put on long or
# wide nets and the port buffers. Returns {flop INST}, {port NAME} or {}.
proc restitch_follow {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && $master eq $::scan_flop} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "restitch: net [$net getName] reaches [llength $found] scan inputs or scan_out ports"
  }
  return [lindex $found 0]
}

# Flops of one chain in order, from its scan_in port to its scan_out port
proc restitch_trace {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "restitch: no net on scan_in\[$chain\]"
  }
  set flops {}
  set next [restitch_follow [$port getNet]]
  while {[lindex $next 0] eq "flop"} {
    set inst [lindex $next 1]
    lappend flops $inst
    if {[llength $flops] > 100000} {
      error "restitch: chain $chain does not end"
    }
    set next [restitch_follow [[$inst findITerm QN] getNet]]
  }
  if {$next ne [list port "scan_out\[$chain\]"]} {
    error "restitch: chain $chain ends at {$next}, not at scan_out\[$chain\]"
  }
  return $flops
}

# Buffers left without loads once the scan inputs have moved
proc restitch_prune {block candidates} {
  set removed 0
  while {[llength $candidates]} {
    set next {}
    foreach inst $candidates {
      if {[$block findInst [$inst getName]] eq "NULL"} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
      set in [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      if {$in ne "NULL"} {
        foreach iterm [$in getITerms] {
          if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend next [$iterm getInst]
          }
        }
      }
    }
    set candidates $next
  }
  return $removed
}

proc restitch_point {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Nearest neighbour order of elements from a point
proc restitch_walk {from elements} {
  set left $elements
  set order {}
  lassign $from px py
  while {[llength $left]} {
    set best 0
    set best_d ""
    set index 0
    foreach element $left {
      lassign [restitch_point [lindex $element 0]] x y
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$best_d eq "" || $d < $best_d} {
        set best_d $d
        set best $index
      }
      incr index
    }
    set element [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $element
    lassign [restitch_point [lindex $element end]] px py
  }
  return $order
}

# Nearest-neighbour order of a chain's middle elements, in which a step to
# another leaf costs its distance plus the penalty (um, database units here)
proc restitch_penalty_walk {from from_leaf elements penalty} {
  set n [llength $elements]
  for {set i 0} {$i < $n} {incr i} {
    set element [lindex $elements $i]
    lassign [restitch_point [lindex $element 0]] x y
    set xs($i) $x
    set ys($i) $y
    set leaf($i) [restitch_leaf [lindex $element 0]]
    lassign [restitch_point [lindex $element end]] x y
    set xe($i) $x
    set ye($i) $y
    set le($i) [restitch_leaf [lindex $element end]]
    set left($i) 1
  }
  lassign $from px py
  set pl $from_leaf
  set order {}
  while {[array size left]} {
    set best ""
    set best_cost ""
    foreach i [array names left] {
      set cost [expr {abs($xs($i) - $px) + abs($ys($i) - $py) + ($leaf($i) eq $pl ? 0 : $penalty)}]
      if {$best_cost eq "" || $cost < $best_cost || ($cost == $best_cost && $i < $best)} {
        set best_cost $cost
        set best $i
      }
    }
    unset left($best)
    lappend order [lindex $elements $best]
    set px $xe($best)
    set py $ye($best)
    set pl $le($best)
  }
  return $order
}

proc restitch_by_leaf {report_file} {
  set block [ord::get_db_block]

  # Chains as the scan stage stitched them, as lists of elements
  set chains {}
  set total 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set flops [restitch_trace $block $chain]
    set elements {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set flop [lindex $flops $index]
      set base [lindex [split [$flop getName] $] 0]
      if {[string match $::sync_first $base]} {
        set second [lindex $flops [expr {$index + 1}]]
        if {$second eq "" || [lindex [split [$second getName] $] 0] ne [string map $::sync_stage_map $base]} {
          error "restitch: synchronizer $base is not followed by its second stage in chain $chain"
        }
        lappend elements [list $flop $second]
        incr index
      } else {
        lappend elements [list $flop]
      }
    }
    if {[llength $elements] < 3} {
      error "restitch: chain $chain has [llength $elements] elements"
    }
    dict set chains $chain $elements
    incr total [llength $flops]
  }

  # Hops between leaves before
  set before 0
  set wire_before 0
  dict for {chain elements} $chains {
    set sequence [concat {*}$elements]
    incr before [restitch_changes $sequence]
    foreach a [lrange $sequence 0 end-1] b [lrange $sequence 1 end] {
      lassign [restitch_point $a] xa ya
      lassign [restitch_point $b] xb yb
      incr wire_before [expr {abs($xa - $xb) + abs($ya - $yb)}]
    }
  }

  # First and last elements stay. The rest are pooled by leaf.
  set pool {}
  set middle_length {}
  set heads {}
  dict for {chain elements} $chains {
    dict set heads $chain [restitch_point [lindex $elements 0 0]]
    dict set middle_length $chain [llength [concat {*}[lrange $elements 1 end-1]]]
    foreach element [lrange $elements 1 end-1] {
      dict lappend pool [restitch_leaf [lindex $element 0]] $element
    }
  }

  # Leaves west to east by their centre, south to north at equal x
  set leaves {}
  dict for {leaf elements} $pool {
    set sx 0.0
    set sy 0.0
    foreach element $elements {
      lassign [restitch_point [lindex $element 0]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $elements]
    lappend leaves [list [expr {$sx / $n}] [expr {$sy / $n}] $leaf]
  }
  set leaves [lsort -real -index 0 [lsort -real -index 1 $leaves]]

  # Chains in the order of their first registers, west to east
  set order {}
  dict for {chain point} $heads {
    lappend order [list [lindex $point 0] $chain]
  }
  set order [lmap item [lsort -integer -index 0 $order] {lindex $item 1}]

  # Each chain takes leaves, split west to east where a chain fills, until it
  # holds as many flops in its middle as before. A pair that does not fit
  # moves the deficit to the next chain.
  set parts {}
  set slot 0
  set chain [lindex $order 0]
  set room [dict get $middle_length $chain]
  foreach item $leaves {
    set leaf [lindex $item 2]
    set elements [lsort -command {apply {{a b} {
      expr {[lindex [restitch_point [lindex $a 0]] 0] - [lindex [restitch_point [lindex $b 0]] 0]}
    }}} [dict get $pool $leaf]]
    set part {}
    foreach element $elements {
      while {$room <= 0 && $slot < [llength $order] - 1} {
        if {[llength $part]} {
          dict lappend parts $chain $part
          set part {}
        }
        incr slot
        set carry $room
        set chain [lindex $order $slot]
        set room [expr {[dict get $middle_length $chain] + $carry}]
      }
      lappend part $element
      incr room -[llength $element]
    }
    if {[llength $part]} {
      dict lappend parts $chain $part
    }
  }

  # Order inside each chain: south through the western half of its parts,
  # north through the eastern half, each part in nearest-neighbour order
  set report [open $report_file w]
  set after 0
  set wire_after 0
  set moved 0
  set placed 0
  set orphans {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set elements [dict get $chains $chain]
    set head [lindex $elements 0]
    set tail [lindex $elements end]
    set located {}
    if {[dict exists $parts $chain]} {
      foreach part [dict get $parts $chain] {
        set sx 0.0
        set sy 0.0
        foreach element $part {
          lassign [restitch_point [lindex $element 0]] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        set n [llength $part]
        lappend located [list [expr {$sx / $n}] [expr {$sy / $n}] $part]
      }
    }
    if {$::restitch_penalty > 0} {
      set new [list $head]
      lappend new {*}[restitch_penalty_walk [restitch_point [lindex $head end]] \
        [restitch_leaf [lindex $head end]] [lrange $elements 1 end-1] \
        [expr {round($::restitch_penalty * [$block getDbUnitsPerMicron])}]]
      lappend new $tail
      set located [lrange $elements 1 end-1]
    } else {
      set by_x [lsort -real -index 0 $located]
      set half [expr {([llength $by_x] + 1) / 2}]
      set west [lsort -real -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
      set east [lsort -real -index 1 [lrange $by_x $half end]]
      set new [list $head]
      set from [restitch_point [lindex $head end]]
      foreach item [concat $west $east] {
        set walked [restitch_walk $from [lindex $item 2]]
        lappend new {*}$walked
        set from [restitch_point [lindex $walked end end]]
      }
      lappend new $tail
    }
    set sequence [concat {*}$new]
    set old_sequence [concat {*}$elements]
    if {$sequence ne $old_sequence} {
      incr moved
    }

    # Reconnect: each scan input after the chain's first to the output of the
    # flop before it. The first flop keeps its port net, and the last flop
    # keeps its output tree to scan_out.
    set previous [lindex $sequence 0]
    foreach flop [lrange $sequence 1 end] {
      set net [[$previous findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "restitch: [$previous getName] has no QN net"
      }
      set si [$flop findITerm SI]
      set old [$si getNet]
      if {$old ne $net} {
        foreach iterm [$old getITerms] {
          if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend orphans [$iterm getInst]
          }
        }
        $si disconnect
        $si connect $net
      }
      set previous $flop
    }

    incr after [restitch_changes $sequence]
    foreach a [lrange $sequence 0 end-1] b [lrange $sequence 1 end] {
      lassign [restitch_point $a] xa ya
      lassign [restitch_point $b] xb yb
      incr wire_after [expr {abs($xa - $xb) + abs($ya - $yb)}]
    }
    incr placed [llength $sequence]
    puts $report "chain $chain length [llength $sequence] leaf parts [llength $located]"
    foreach flop $sequence {
      puts $report "  [$flop getName]"
    }
  }
  close $report

  set pruned [restitch_prune $block $orphans]
  set seen {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    foreach inst [restitch_trace $block $chain] {
      if {[dict exists $seen $inst]} {
        error "restitch: [$inst getName] stitched twice"
      }
      dict set seen $inst 1
    }
  }
  if {[dict size $seen] != $total} {
    error "restitch: chains hold [dict size $seen] flops after stitching, not $total"
  }
  if {$placed != $total} {
    error "restitch: $placed flops stitched again, not $total"
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "restitch: $pruned buffers removed that drove only moved scan inputs"
  puts [format "restitch: %d flops in %d chains, %d leaves, hops between leaves %d before and %d after, scan wire %.0f um before and %.0f um after (flop origins)" \
    $total $::scan_chains [dict size $pool] $before $after \
    [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
}
