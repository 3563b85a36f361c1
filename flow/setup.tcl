# ------------------------------------------------------------------------------
# setup.tcl    Libraries, corners and parasitics for every stage
# ------------------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $threads
source $platform/liberty_suppressions.tcl

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Slow for setup and fast for hold. The SRAM has a typical view only, which
# stands in at both.
define_corners slow fast
foreach flavour $flavours {
  foreach file [kit_libs $flavour SS] {
    read_liberty -corner slow $file
  }
  foreach file [kit_libs $flavour FF] {
    read_liberty -corner fast $file
  }
}
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

# A database already holds them.
if {![info exists from_database] || !$from_database} {
  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
  read_lef $sram_lef
}

# ------------------------------------------------------------------------------
# Cells and parasitics
# ------------------------------------------------------------------------------

# Barred cells, and the threshold flavours that a stage may not use
proc apply_dont_use {{flavours {RVT LVT SLVT}}} {
  unset_dont_use [get_lib_cells */*]
  set patterns $::dont_use
  foreach {flavour suffix} {RVT R LVT L SLVT SL} {
    if {$flavour ni $flavours} {
      lappend patterns *_ASAP7_75t_$suffix
    }
  }
  foreach pattern $patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc apply_parasitics {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal $::min_route_layer-$::max_route_layer
  set_routing_layers -clock  M4-$::max_route_layer
}

# The test pins at their functional values (1), or free again (0)
proc hold_test_pins {held {ports {test_mode scan_en}}} {
  foreach port $ports {
    if {$held} {
      set_case_analysis 0 [get_ports $port]
    } else {
      unset_case_analysis [get_ports $port]
    }
  }
}
