# ------------------------------------------------------------------------------
# hold_report.tcl    Hold buffer and delay cell area by sink class
# ------------------------------------------------------------------------------

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set out_dir  [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/scripts"}]
set hold_limit 8.0

# repair_timing names each hold buffer hold<N>. The HB cells are delay cells,
# which nothing but hold repair places.
set hold_names    {hold*}
set delay_masters {HB*}

# Hold budget of each sink class, in percent of standard-cell area: the
# specification's um2 over its planned 7,000 um2 of cells
set classes {
  west       "West inputs"                         1.29
  sram       "SRAM inputs"                         0.86
  scan       "Scan hops"                           3.14
  crossing   "Capture crossings and configuration" 1.14
  functional "Other functional"                    1.57
}

set west_inputs {sc0_* sc1_*}
set config_registers {
  u_regs.enable_q* u_regs.mig_run_q* u_regs.mode_q* u_regs.fail_valid_q*
  u_regs.fail_dev_q* u_regs.pair_count_q* u_regs.cursor_value_q* u_regs.irq_enable_q*
}

# A built tree has no net with more clock loads than this.
set tree_fanout 200

file mkdir $out_dir
set report [open $out_dir/hold_report.rpt w]

proc line {text} {
  puts $text
  puts $::report $text
}

proc give_up {message} {
  line "FAIL  $message"
  close $::report
  exit 1
}

line "hold_report: $database"
if {![file readable $database]} {
  give_up "no database at $database"
}

source $platform/liberty_suppressions.tcl
foreach flavour $flavours {
  foreach file [kit_libs $flavour FF] {
    read_liberty $file
  }
}
read_liberty $sram_lib
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_of {instance} {
  return [[sta::sta_to_db_inst $instance] getMaster]
}

proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Registers below a clock root, by instance name, and the most clock loads
# on one net of the tree
proc trace_registers {port} {
  set registers {}
  set fanout 0
  set queue [list [sta::find_pin $port]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    if {$driver eq "NULL"} continue
    set loads 0
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load] || [$pin is_top_level_port]} continue
      incr loads
      set instance [$pin instance]
      set name [get_full_name $instance]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set master [master_of $instance]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        dict set registers $name 1
        continue
      }
      set outputs [$instance pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        if {[$output is_driver]} {
          lappend queue $output
        }
      }
      $outputs finish
    }
    $pins finish
    set fanout [expr {max($fanout, $loads)}]
  }
  return [list $registers $fanout]
}

lassign [trace_registers mclk] mclk_registers mclk_fanout
lassign [trace_registers pclk] pclk_registers pclk_fanout
if {[dict size $mclk_registers] == 0} {
  give_up "no register below the mclk root"
}
if {max($mclk_fanout, $pclk_fanout) > $tree_fanout} {
  give_up "no clock tree, so hold repair has not run: a clock net drives\
    [expr {max($mclk_fanout, $pclk_fanout)}] clock pins"
}

proc tree_of {name} {
  if {[dict exists $::mclk_registers $name]} {
    return mclk
  }
  if {[dict exists $::pclk_registers $name]} {
    return pclk
  }
  return ""
}

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

set hold_cells {}
foreach instance [get_cells *] {
  set name [get_full_name $instance]
  set master [master_of $instance]
  set matched 0
  foreach pattern $hold_names {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  foreach pattern $delay_masters {
    if {[string match $pattern [$master getName]]} {
      set matched 1
    }
  }
  if {$matched} {
    dict set hold_cells $name $instance
  }
}

proc input_of {instance} {
  set pins [$instance pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load]} {
      set found $pin
      break
    }
  }
  $pins finish
  if {$found eq ""} {
    error "[get_full_name $instance] has no input"
  }
  return $found
}

proc driver_of {pin} {
  set pins [$pin connected_pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver]} {
      set found $other
      break
    }
  }
  $pins finish
  return $found
}

# The first hold cell of the chain that a hold cell sits in
proc chain_head {instance} {
  set steps 0
  while {1} {
    set driver [driver_of [input_of $instance]]
    if {$driver eq "" || [$driver is_top_level_port]} {
      return $instance
    }
    set upstream [$driver instance]
    if {![dict exists $::hold_cells [get_full_name $upstream]] || [incr steps] > 1000} {
      return $instance
    }
    set instance $upstream
  }
}

# ------------------------------------------------------------------------------
# Sink classes
# ------------------------------------------------------------------------------

# A chain's class comes from the endpoints that it delays and the startpoints
# of its input, in this order: SRAM inputs, scan hops (only SI, SE or
# scan_out endpoints), west inputs, crossings between the trees or from the
# configuration registers, and other functional paths.
proc classify {head} {
  set input [input_of $head]
  set endpoints [get_fanout -from $input -flat -endpoints_only -trace_arcs all]
  set startpoints [get_fanin -to $input -flat -startpoints_only -trace_arcs all]
  if {![llength $endpoints]} {
    error "hold chain at [get_full_name $head] reaches no endpoint"
  }

  set scan 1
  set sink_trees {}
  foreach pin $endpoints {
    if {[$pin is_top_level_port]} {
      if {![string match scan_out* [get_full_name $pin]]} {
        set scan 0
      }
      continue
    }
    set instance [$pin instance]
    if {[[master_of $instance] isBlock]} {
      return sram
    }
    if {[$pin port_name] ni {SI SE}} {
      set scan 0
    }
    dict set sink_trees [tree_of [get_full_name $instance]] 1
  }
  if {$scan} {
    return scan
  }

  set crossing 0
  foreach pin $startpoints {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      foreach pattern $::west_inputs {
        if {[string match $pattern $name]} {
          return west
        }
      }
      continue
    }
    set register [get_full_name [$pin instance]]
    foreach pattern $::config_registers {
      if {[string match $pattern $register]} {
        set crossing 1
      }
    }
    set tree [tree_of $register]
    foreach sink_tree [dict keys $sink_trees] {
      if {$tree ne "" && $sink_tree ne "" && $tree ne $sink_tree} {
        set crossing 1
      }
    }
  }
  return [expr {$crossing ? "crossing" : "functional"}]
}

set class_cells {}
set class_area {}
set head_class {}
dict for {name instance} $hold_cells {
  set head [chain_head $instance]
  set head_name [get_full_name $head]
  if {![dict exists $head_class $head_name]} {
    dict set head_class $head_name [classify $head]
  }
  set class [dict get $head_class $head_name]
  dict incr class_cells $class
  dict set class_area $class [expr {[dict exists $class_area $class] ? \
    [dict get $class_area $class] + [area_of [master_of $instance]] : [area_of [master_of $instance]]}]
}

# ------------------------------------------------------------------------------
# Standard-cell area
# ------------------------------------------------------------------------------

# Taps, fillers and decaps have no signal pin and are left out.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set cell_area [expr {$cell_area + [area_of $master]}]
      break
    }
  }
}
if {$cell_area <= 0.0} {
  give_up "no standard cells in $database"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

line ""
line [format "%-36s %7s %11s %8s %8s" Class Cells "Area, um2" Share Budget]
set total_cells 0
set total_area 0.0
foreach {class title budget} $classes {
  set cells [expr {[dict exists $class_cells $class] ? [dict get $class_cells $class] : 0}]
  set area  [expr {[dict exists $class_area $class] ? [dict get $class_area $class] : 0.0}]
  set share [expr {100.0 * $area / $cell_area}]
  set note  [expr {$share > $budget ? "  over budget" : ""}]
  line [format "%-36s %7d %11.1f %7.2f%% %7.2f%%%s" $title $cells $area $share $budget $note]
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
}
set share [expr {100.0 * $total_area / $cell_area}]
line [format "%-36s %7d %11.1f %7.2f%% %7.2f%%" Total $total_cells $total_area $share $hold_limit]
line ""
line [format "Standard-cell area %.1f um2, %d hold chains" $cell_area [dict size $head_class]]

set verdict [expr {$share <= $hold_limit ? "PASS" : "FAIL"}]
line [format "%s  hold buffers and delay cells %.2f%% of standard-cell area, limit %.0f%%" \
  $verdict $share $hold_limit]
close $report
exit [expr {$verdict eq "PASS" ? 0 : 1}]
