# ------------------------------------------------------------------------------
# clock_report.tcl    mclk skew, insertion and clock slew by corner
# ------------------------------------------------------------------------------

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set out_dir  [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/scripts"}]
set corners  [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : {SS TT FF}}]
set modes    [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : {func shift capture}}]
set sdc_dir  [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
set timeout  [expr {[info exists ::env(CLOCK_TIMEOUT)] ? $::env(CLOCK_TIMEOUT) : 1800}]

set skew_limit       80.0
set insertion_low    330.0
set insertion_high   350.0
set port_spread      25.0
set insertion_corner SS
set insertion_mode   func

# In the test modes the test clock reaches every register of the three trees,
# and its skew over all of them is held to the same limit.
set test_clock       tclk
set test_modes       {shift capture}

# Slew at the registers' and SRAMs' clock pins, judged at the typical corner
set pin_slew_limit   60.0
set pin_slew_corner  TT

# A built tree has no net with more clock loads than this. Before the tree the
# root and every clock gate drive their registers directly.
set tree_fanout 200

set west_east {sc0_* sc1_* ms_*}

set session_dir $out_dir/clock_report
file mkdir $session_dir

# ------------------------------------------------------------------------------
# Tree tracing
# ------------------------------------------------------------------------------

# Every pin of the tree below a clock port, down to the clock pins of the
# registers and macros. Clock gates and combinational cells (buffers,
# inverters, the root muxes) pass the clock on.
proc trace_tree {port} {
  set tree {registers {} sinks {} pins {} fanout 0 widest ""}
  set start [sta::find_pin $port]
  if {$start eq "NULL"} {
    return $tree
  }
  dict lappend tree pins $start
  set queue [list $start]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set loads 0
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load] || [$pin is_top_level_port]} continue
      incr loads
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      dict lappend tree pins $pin

      set instance [$pin instance]
      set master [[sta::sta_to_db_inst $instance] getMaster]
      if {[$master isBlock]} {
        dict lappend tree sinks $pin
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        dict lappend tree registers $pin
        dict lappend tree sinks $pin
        continue
      }
      set outputs [$instance pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        if {[$output is_driver]} {
          dict lappend tree pins $output
          lappend queue $output
        }
      }
      $outputs finish
    }
    $pins finish
    if {$loads > [dict get $tree fanout]} {
      dict set tree fanout $loads
      dict set tree widest [get_full_name $driver]
    }
  }
  return $tree
}

# The edge that clocks a register, from its clock-to-output arc
proc active_edge {vertex} {
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Latency of the active edge at a clock pin for each clock that reaches it,
# in ps, midway between the early and the late arrival.
proc pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
      if {$kind eq "ideal"} {
        error "$clock is ideal at [get_full_name $pin]"
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
      dict lappend found $clock $time
    }
    $paths finish
  }
  dict for {clock times} $found {
    dict set found $clock [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $found
}

# ------------------------------------------------------------------------------
# One corner and mode
# ------------------------------------------------------------------------------

if {[info exists ::env(CLOCK_SESSION)]} {
  lassign $::env(CLOCK_SESSION) corner mode
  set result {}

  source $platform/liberty_suppressions.tcl
  foreach flavour $flavours {
    foreach file [kit_libs $flavour $corner] {
      read_liberty $file
    }
  }
  read_liberty $sram_lib
  read_db $database
  set block [ord::get_db_block]

  proc save {result} {
    set file [open $::session_dir/${::corner}_$::mode.result w]
    puts $file $result
    close $file
  }

  # Trees, traced before timing, so that a database without a tree ends here
  set mclk_tree [trace_tree mclk]
  set fanout 0
  set tree_pins {}
  set sink_pins {}
  set all_registers {}
  foreach port {mclk pclk tclk} {
    set tree [trace_tree $port]
    lappend tree_pins {*}[dict get $tree pins]
    lappend sink_pins {*}[dict get $tree sinks]
    foreach pin [dict get $tree registers] {
      dict set all_registers [get_full_name [$pin instance]] $pin
    }
    if {[dict get $tree fanout] > $fanout} {
      set fanout [dict get $tree fanout]
      dict set result widest [dict get $tree widest]
    }
  }
  dict set result fanout $fanout
  dict set result registers [llength [dict get $mclk_tree registers]]
  if {$fanout > $tree_fanout} {
    save $result
    exit 0
  }

  # Parasitics: the flow's SPEF if there is one, else extracted from the
  # routing, else estimated from the placement.
  source $platform/setRC.tcl
  set spef ""
  if {[info exists ::env(CHECK_SPEF)]} {
    set spef [string map [list %c $corner] $::env(CHECK_SPEF)]
  } elseif {[file readable [file rootname $database].spef]} {
    set spef [file rootname $database].spef
  }
  if {$spef ne ""} {
    if {![file readable $spef]} {
      error "no SPEF at $spef"
    }
    read_spef $spef
    dict set result parasitics "SPEF $spef"
  } elseif {[$block designIsRouted 0]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $session_dir/${corner}_$mode.spef
    read_spef $session_dir/${corner}_$mode.spef
    dict set result parasitics "extracted"
  } else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    dict set result parasitics "estimated from placement, clock wires as $clock_wire_layer"
  }

  # OpenSTA offers no query of a clock's slew limit, so the call that
  # set_max_transition makes for each clock is wrapped to record it.
  set ::slew_limits {}
  rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_kit
  proc ::sta::set_slew_limit_clk {clock rf path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
      set name [sta::get_name $clock]
      set limit [sta::time_sta_ui $slew]
      if {![dict exists $::slew_limits $name] || $limit < [dict get $::slew_limits $name]} {
        dict set ::slew_limits $name $limit
      }
    }
    ::sta::set_slew_limit_clk_kit $clock $rf $path_type $min_max $slew
  }

  set ::clock_tree_built 1
  read_sdc $sdc_dir/$mode.sdc

  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
  # so the shift mode's case on scan_en is lifted. The gates' clock paths are
  # the same with SE free.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  sta::worst_slack_cmd max

  # Register latencies below the mclk root, on whichever clock this mode
  # brings there
  set latency {}
  set clocks {}
  foreach pin [dict get $mclk_tree registers] {
    dict for {clock time} [pin_latency $pin] {
      dict set latency [get_full_name [$pin instance]] $time
      dict set clocks $clock 1
    }
  }
  dict set result clocks [dict keys $clocks]
  dict set result timed [dict size $latency]
  if {[dict size $latency]} {
    set times [dict values $latency]
    set early [tcl::mathfunc::min {*}$times]
    set late  [tcl::mathfunc::max {*}$times]
    dict set result skew [expr {$late - $early}]
    dict set result earliest $early
    dict set result latest $late
    foreach {name time} $latency {
      if {$time == $early} { dict set result earliest_register $name }
      if {$time == $late} { dict set result latest_register $name }
    }
  }

  # Skew of each clock over every register that it reaches, below any of the
  # three roots. In the test modes tclk reaches the registers of the mclk and
  # the pclk trees through their root muxes, so its figure spans both trees.
  set by_clock {}
  dict for {name pin} $all_registers {
    dict for {clock time} [pin_latency $pin] {
      dict set by_clock $clock $name $time
    }
  }
  set clock_skews {}
  dict for {clock times} $by_clock {
    set values [dict values $times]
    set early [tcl::mathfunc::min {*}$values]
    set late  [tcl::mathfunc::max {*}$values]
    set entry [list registers [dict size $times] skew [expr {$late - $early}]]
    dict for {name time} $times {
      if {$time == $early} { lappend entry earliest_register $name }
      if {$time == $late} { lappend entry latest_register $name }
    }
    dict set clock_skews $clock $entry
  }
  dict set result clock_skews $clock_skews
  dict set result all_registers [dict size $all_registers]

  # Port-path registers of the subchannel and mesh-stop links
  set inputs  [get_ports $west_east -filter "direction == input"]
  set outputs [get_ports $west_east -filter "direction == output"]
  set reached {}
  foreach pin [get_fanout -from $inputs -flat -endpoints_only -trace_arcs all] {
    if {![$pin is_top_level_port]} {
      dict set reached [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only -trace_arcs all] {
    if {![$pin is_top_level_port]} {
      dict set reached [get_full_name [$pin instance]] 1
    }
  }
  set port_times {}
  foreach name [dict keys $reached] {
    if {[dict exists $latency $name]} {
      dict set port_times $name [dict get $latency $name]
    }
  }
  dict set result port_registers [dict size $port_times]
  if {[dict size $port_times]} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $port_times]] / [dict size $port_times]}]
    dict set result insertion $mean
    set worst 0.0
    dict for {name time} $port_times {
      if {abs($time - $mean) >= $worst} {
        set worst [expr {abs($time - $mean)}]
        dict set result port_worst_register $name
        dict set result port_worst_offset [expr {$time - $mean}]
      }
    }
    dict set result port_spread $worst
  }

  # Slew at every register and SRAM clock pin
  set worst -1.0
  foreach pin $sink_pins {
    set vertex [lindex [$pin vertices] 0]
    set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    if {$slew > $worst} {
      set worst $slew
      dict set result pin_slew_worst $slew
      dict set result pin_slew_pin [get_full_name $pin]
    }
  }
  dict set result pin_slew_over 0
  foreach pin $sink_pins {
    set vertex [lindex [$pin vertices] 0]
    if {[sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]] > $pin_slew_limit} {
      dict incr result pin_slew_over
    }
  }

  # Slew at every pin of the trees that carries a limited clock
  dict set result slew_limits $::slew_limits
  if {[dict size $::slew_limits]} {
    set over 0
    set worst_margin ""
    set checked 0
    foreach pin $tree_pins {
      set limit ""
      foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $::slew_limits $name]} {
          set bound [dict get $::slew_limits $name]
          if {$limit eq "" || $bound < $limit} {
            set limit $bound
          }
        }
      }
      if {$limit eq ""} continue
      incr checked
      set vertex [lindex [$pin vertices] end]
      set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
      if {$slew > $limit} {
        incr over
      }
      if {$worst_margin eq "" || $limit - $slew < $worst_margin} {
        set worst_margin [expr {$limit - $slew}]
        dict set result slew_worst $slew
        dict set result slew_worst_limit $limit
        dict set result slew_worst_pin [get_full_name $pin]
      }
    }
    dict set result slew_pins $checked
    dict set result slew_over $over
  }

  save $result
  exit 0
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# One OpenROAD session for each corner and mode, because each mode's SDC
# creates its own clocks and a session holds one set.
set report [open $out_dir/clock_report.rpt w]
set failures {}

proc line {text} {
  puts $text
  puts $::report $text
}

proc miss {message} {
  lappend ::failures $message
}

line "clock_report: $database"
if {![file readable $database]} {
  line "FAIL  no database at $database"
  close $report
  exit 1
}

set results {}
foreach corner $corners {
  foreach mode $modes {
    set name ${corner}_$mode
    file delete $session_dir/$name.result
    set ::env(CLOCK_SESSION) [list $corner $mode]
    set status [catch {
      exec timeout $timeout openroad -no_init -exit -threads 2 [info script] \
        > $session_dir/$name.log 2>@1
    }]
    unset ::env(CLOCK_SESSION)
    if {$status || ![file readable $session_dir/$name.result]} {
      miss "$corner $mode: the session failed, see $session_dir/$name.log"
      continue
    }
    set file [open $session_dir/$name.result]
    dict set results $corner $mode [read $file]
    close $file
  }
}

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

proc figure {result key {format %.1f}} {
  if {![dict exists $result $key]} {
    return "---"
  }
  return [format $format [dict get $result $key]]
}

line ""
line [format "%-6s %-8s %-6s %9s %8s %10s %10s %10s %12s %10s" \
  Corner Mode Clock Registers "Skew" "Port regs" "Insertion" "Port dev" "Clock slew" "Test skew"]
dict for {corner by_mode} $results {
  dict for {mode result} $by_mode {
    set where "$corner $mode"
    if {![dict exists $result fanout]} {
      miss "$where: no result"
      continue
    }
    if {[dict get $result fanout] > $tree_fanout} {
      miss "$where: no clock tree, [dict get $result widest] drives [dict get $result fanout] clock pins"
      line [format "%-6s %-8s %-6s %9d %8s %10s %10s %10s %12s" $corner $mode --- \
        [dict get $result registers] --- --- --- --- "no tree"]
      continue
    }
    if {![dict exists $result parasitics]} {
      miss "$where: no result"
      continue
    }

    set row [format "%-6s %-8s %-6s %9d %8s %10d %10s %10s" $corner $mode \
      [join [dict get $result clocks] ,] [dict get $result registers] [figure $result skew] \
      [dict get $result port_registers] [figure $result insertion] [figure $result port_spread]]
    if {[dict get $result registers] == 0} {
      miss "$where: no register below the mclk root"
    } elseif {[dict get $result timed] < [dict get $result registers]} {
      miss "$where: [expr {[dict get $result registers] - [dict get $result timed]}] of [dict get $result registers] registers below the mclk root get no clock"
    }
    if {![dict exists $result skew]} {
      miss "$where: no skew measured"
    } elseif {[dict get $result skew] > $skew_limit} {
      miss [format "%s: skew %.1f ps over %.0f ps, from %s to %s" $where [dict get $result skew] \
        $skew_limit [dict get $result earliest_register] [dict get $result latest_register]]
    }
    if {![dict exists $result insertion]} {
      miss "$where: no port-path register found"
    } else {
      if {[dict get $result port_spread] > $port_spread} {
        miss [format "%s: port-path register %s is %+.1f ps from the mean, limit %.0f ps" $where \
          [dict get $result port_worst_register] [dict get $result port_worst_offset] $port_spread]
      }
      set insertion [dict get $result insertion]
      if {$corner eq $insertion_corner && $mode eq $insertion_mode && \
          ($insertion < $insertion_low || $insertion > $insertion_high)} {
        miss [format "%s: insertion %.1f ps outside %.0f to %.0f ps" $where $insertion \
          $insertion_low $insertion_high]
      }
    }
    set slew [figure $result pin_slew_worst]
    if {$corner eq $pin_slew_corner && [dict exists $result pin_slew_worst] && \
        [dict get $result pin_slew_over]} {
      miss [format "%s: %d clock pins over %.0f ps, worst %s at %.1f ps" $where \
        [dict get $result pin_slew_over] $pin_slew_limit [dict get $result pin_slew_pin] \
        [dict get $result pin_slew_worst]]
    }
    if {[dict size [dict get $result slew_limits]]} {
      if {[dict get $result slew_over]} {
        miss [format "%s: %d clock-tree pins over their slew limit, worst %s at %.1f ps against %.0f ps" \
          $where [dict get $result slew_over] [dict get $result slew_worst_pin] \
          [dict get $result slew_worst] [dict get $result slew_worst_limit]]
      }
    }

    set test_skew "---"
    if {$mode in $test_modes} {
      set skews [dict get $result clock_skews]
      if {![dict exists $skews $test_clock]} {
        miss "$where: $test_clock reaches no register"
      } else {
        set entry [dict get $skews $test_clock]
        set test_skew [format %.1f [dict get $entry skew]]
        if {[dict get $entry registers] < [dict get $result all_registers]} {
          miss "$where: $test_clock reaches [dict get $entry registers] of the trees'\
            [dict get $result all_registers] registers"
        }
        if {[dict get $entry skew] > $skew_limit} {
          miss [format "%s: %s skew over the registers of all trees %.1f ps over %.0f ps, from %s to %s" \
            $where $test_clock [dict get $entry skew] $skew_limit \
            [dict get $entry earliest_register] [dict get $entry latest_register]]
        }
      }
    }

    line "$row [format %12s $slew] [format %10s $test_skew]"
  }
}

line ""
set parasitics {}
dict for {corner by_mode} $results {
  dict for {mode result} $by_mode {
    if {[dict exists $result parasitics]} {
      dict set parasitics [dict get $result parasitics] 1
    }
  }
}
if {[dict size $parasitics]} {
  line "Parasitics: [join [dict keys $parasitics] {, }]"
}
line "Limits: skew $skew_limit ps (mclk tree; $test_clock over all trees in [join $test_modes { and }]), insertion $insertion_low to $insertion_high ps at\
  $insertion_corner $insertion_mode, port-path registers within $port_spread ps of their mean,\
  clock-pin slew $pin_slew_limit ps at $pin_slew_corner"
line ""
foreach message $failures {
  line "MISS  $message"
}
set expected [expr {[llength $corners] * [llength $modes]}]
if {[llength $failures] == 0 && [dict size $results] > 0} {
  line "PASS  $expected corner and mode sessions"
  close $report
  exit 0
}
line "FAIL  [llength $failures] misses"
close $report
exit 1
