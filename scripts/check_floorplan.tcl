# ------------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan targets on the placed design
# ------------------------------------------------------------------------------

# openroad -no_init -exit scripts/check_floorplan.tcl
# FLOORPLAN_DB and PLACED_DB name other databases than the flow's own.

source flow/settings.tcl

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/floorplan.odb"}]
set placed_db    [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/placed.odb"}]
set limits_file  signoff/dorab_ddc.limits.toml

# The outline was drawn at 52% for the netlist at RTL freeze and is frozen, so
# the measured figure may not exceed 52%. Mapping for area fills it less, and
# a netlist may shrink as far as the cell-count check allows (10% under the
# planned size) before the figure is a miss.
set utilization_shrink    0.10
set channel_tolerance     0.5

set misses 0
proc verdict {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "MISS  $message"
    incr ::misses
  }
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

verdict [expr {$utilization == 0.52}]     "utilization setting $utilization"
verdict [expr {$aspect_ratio == 4.0}]     "aspect ratio setting $aspect_ratio"
verdict [expr {$scan_chains == 24}]       "scan chain setting $scan_chains"
verdict [expr {$min_route_layer eq "M2" && $max_route_layer eq "M7"}] \
  "routing layers $min_route_layer to $max_route_layer"

# ------------------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------------------

# Bound of one goal in the limits file, or an empty string if it is missing
proc goal_bound {file figure bound} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set goals {}
  set table ""
  foreach line [split $text "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[\[(.+)\]\]$} $line -> name] || [regexp {^\[(.+)\]$} $line -> name]} {
      if {$name eq "goal"} {
        lappend goals {}
      }
      set table $name
    } elseif {$table eq "goal" && [regexp {^(\w+)\s*=\s*"?([^"]*)"?$} $line -> key value]} {
      lset goals end [dict replace [lindex $goals end] $key $value]
    }
  }
  foreach goal $goals {
    if {[dict exists $goal figure] && [dict get $goal figure] eq $figure && [dict exists $goal $bound]} {
      return [dict get $goal $bound]
    }
  }
  return ""
}

set die_goal [goal_bound $limits_file die_area_um2 max]
set has_goal [string is double -strict $die_goal]
if {$has_goal} {
  verdict 1 "die_area_um2 goal in $limits_file: at most $die_goal um2"
} else {
  verdict 0 "no die_area_um2 goal with a maximum in $limits_file"
}
set die_setting [expr {$die_width * $die_height}]
verdict [expr {$has_goal && $die_setting <= $die_goal}] \
  [format "die setting %.3f x %.3f um, %.1f um2" $die_width $die_height $die_setting]
verdict [expr {$core_width < $die_width && $core_height < $die_height}] \
  [format "core setting %.3f x %.3f um inside the die" $core_width $core_height]

# ------------------------------------------------------------------------------
# Outline and utilization at the floorplan
# ------------------------------------------------------------------------------

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Die and core of the database against the frozen figures, to the database unit
proc same_size {box width height} {
  return [expr {[$box dx] == round($width * $::dbu) && [$box dy] == round($height * $::dbu)}]
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
verdict [same_size $die $die_width $die_height] \
  [format "floorplan die %.3f x %.3f um (frozen %.3f x %.3f)" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_width $die_height]
verdict [same_size $core $core_width $core_height] \
  [format "floorplan core %.3f x %.3f um (frozen %.3f x %.3f)" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_width $core_height]
verdict [expr {$has_goal && $die_area <= $die_goal}] [format "floorplan die area %.1f um2" $die_area]

set used  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set measured  [expr {$used / $core_area}]
set utilization_floor [expr {$utilization * (1 - $utilization_shrink)}]
verdict [expr {$measured >= $utilization_floor && $measured <= $utilization}] \
  [format "utilization at the floorplan %.2f%% of the frozen core (drawn at %.0f%%, allowed %.1f%% to %.1f%%)" \
    [expr {100 * $measured}] [expr {100 * $utilization}] \
    [expr {100 * $utilization_floor}] [expr {100 * $utilization}]]
set ratio [expr {double([$core dy]) / [$core dx]}]
verdict [expr {abs($ratio - $aspect_ratio) < 0.05}] [format "core height to width %.3f" $ratio]

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_db $placed_db
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
verdict [expr {[same_size $die $die_width $die_height] && [same_size $core $core_width $core_height]}] \
  "placed die and core as frozen"

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ------------------------------------------------------------------------------
# SRAM banks
# ------------------------------------------------------------------------------

set banks {0 {} 1 {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  verdict [expr {[$inst getOrient] eq "R0"}] "$name in [$inst getOrient] (R0 faces its pins west)"
  if {[regexp $sram_bank_pattern $name -> bank] && $bank in {0 1}} {
    dict lappend banks $bank $inst
  } else {
    verdict 0 "$name belongs to no bank"
  }
}

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set sram_width 0
dict for {bank members} $banks {
  verdict [expr {[llength $members] == 4}] "bank $bank holds [llength $members] SRAMs"
  if {![llength $members]} continue
  set columns {}
  foreach inst $members {
    set box [$inst getBBox]
    set sram_width [$box getDX]
    dict lappend columns [$box xMin] $inst
    if {$bank == 0} {
      verdict [expr {[$box yMax] <= $middle}] "bank 0 SRAM at y [um [$box yMin]] in the south half"
    } else {
      verdict [expr {[$box yMin] >= $middle}] "bank 1 SRAM at y [um [$box yMin]] in the north half"
    }
  }
  set lefts [lsort -integer [dict keys $columns]]
  verdict [expr {[llength $lefts] == 2}] "bank $bank stands in [llength $lefts] columns"
  if {[llength $lefts] != 2} continue
  lassign $lefts west east
  verdict [expr {$east + $sram_width == [$core xMax]}] "bank $bank east column flush with the core's east edge"
  set channel [expr {double($east - $west - $sram_width) / $dbu}]
  verdict [expr {abs($channel - $sram_channel) <= $channel_tolerance}] \
    [format "bank %d channel between columns %.2f um" $bank $channel]
  dict for {left stack} $columns {
    set boxes [lsort -integer -index 1 [lmap inst $stack {list [[$inst getBBox] yMax] [[$inst getBBox] yMin]}]]
    if {[llength $boxes] != 2} {
      verdict 0 "bank $bank column at x [um $left] holds [llength $boxes] SRAMs"
      continue
    }
    set space [expr {[lindex $boxes 1 1] - [lindex $boxes 0 0]}]
    verdict [expr {$space == round($sram_stack_gap * $dbu)}] \
      [format "bank %d column at x %s: %s um between its SRAMs (setting %.2f)" $bank [um $left] [um $space] $sram_stack_gap]
  }
  set bottoms [lsort -integer [lmap inst $members {[$inst getBBox] yMin}]]
  if {$bank == 0} {
    verdict [expr {[lindex $bottoms 0] == [$core yMin]}] "bank 0 on the core's south edge"
  } else {
    set tops [lsort -integer [lmap inst $members {[$inst getBBox] yMax}]]
    verdict [expr {[lindex $tops end] == [$core yMax]}] "bank 1 on the core's north edge"
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No standard cell within the halo of an SRAM, nor in the channel of a bank
set halo [expr {round($sram_halo * $dbu)}]
set zones {}
foreach bank {0 1} {
  set boxes [lmap inst [dict get $banks $bank] {$inst getBBox}]
  if {![llength $boxes]} continue
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend zones [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders standard cells inside the SRAM banks and their halo of $sram_halo um"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set bank0_top  [tcl::mathfunc::max {*}[lmap inst [dict get $banks 0] {[$inst getBBox] yMax}]]
set bank1_foot [tcl::mathfunc::min {*}[lmap inst [dict get $banks 1] {[$inst getBBox] yMin}]]
set sides {}
set wrong {}
set layers {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  if {![llength $pins]} {
    dict lappend wrong unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  dict set layers [[$box getTechLayer] getName] 1
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  if {[string match sc0_* $name]} {
    set ok [expr {$side eq "west" && $y < $die_middle}]
    set group "sc0 south half of the west edge"
  } elseif {[string match sc1_* $name]} {
    set ok [expr {$side eq "west" && $y > $die_middle}]
    set group "sc1 north half of the west edge"
  } elseif {$name in {mclk mrst_n}} {
    set ok [expr {$side eq "west" && abs($y - $die_middle) < 5 * $dbu}]
    set group "mclk and mrst_n mid-west"
  } elseif {[string match ms_* $name]} {
    set ok [expr {$side eq "east" && $y > $bank0_top && $y < $bank1_foot}]
    set group "ms on the east edge between the banks"
  } else {
    set ok [expr {$side eq "north"}]
    set group "APB, test, pclk, prst_n and tclk on the north edge"
  }
  dict incr sides $group
  if {!$ok} {
    dict lappend wrong $group $name
  }
}
dict for {group count} $sides {
  set missed [expr {[dict exists $wrong $group] ? [llength [dict get $wrong $group]] : 0}]
  verdict [expr {$missed == 0}] "$group: $count pins, $missed elsewhere"
}
if {[dict exists $wrong unplaced]} {
  verdict 0 "unplaced pins: [dict get $wrong unplaced]"
}
set pin_layers [lsort [dict keys $layers]]
verdict [expr {[llength [lsearch -all -inline -not -regexp $pin_layers {^M[2-7]$}]] == 0}] \
  "signal pin layers $pin_layers within M2 to M7"
verdict [expr {[dict keys $supply_layers] eq "M7"}] "supply pins on [dict keys $supply_layers]"

# ------------------------------------------------------------------------------
# Power grid layers
# ------------------------------------------------------------------------------

set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set grid_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
verdict [expr {[llength [lsearch -all -inline -not -regexp $grid_layers {^M[1-7]$}]] == 0}] \
  "power grid layers $grid_layers, none above M7"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The next SI pins reachable from a net, through buffers that placement or
# repair added on the chain
proc next_scan_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    incr scan_flops
  }
}

set lengths {}
set visited 0
set broken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output "scan_out\[$chain\]"
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    verdict 0 "chain $chain has no scan_in port"
    incr broken
    continue
  }
  set length 0
  set net [$input getNet]
  set flops [next_scan_pins $net]
  while {[llength $flops] == 1} {
    incr length
    set net [[[lindex $flops 0] findITerm QN] getNet]
    if {$net eq "NULL"} break
    set flops [next_scan_pins $net]
  }
  set ends [expr {[llength $flops] == 0 && $net ne "NULL" && [reaches_port $net $output]}]
  if {!$ends} {
    verdict 0 "chain $chain breaks after $length flops ([llength $flops] next scan inputs)"
    incr broken
  }
  lappend lengths $length
  incr visited $length
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
} else {
  set shortest 0
  set longest 0
}
verdict [expr {$broken == 0}] "$scan_chains chains from scan_in to scan_out, $broken broken"
verdict [expr {$longest - $shortest <= 2}] "chain lengths $shortest to $longest, balanced within 2"
verdict [expr {$visited == $scan_flops}] "$visited of $scan_flops scan flops on the chains"

set excluded 0
foreach inst [$block getInsts] {
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $scan_flop} {
      incr excluded
    }
  }
}
verdict [expr {$excluded == 0}] "$excluded reset-synchronizer flops on the chains"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
