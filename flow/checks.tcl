# ------------------------------------------------------------------------------
# checks.tcl    Stage gates on constraints, macros and supplies
# ------------------------------------------------------------------------------

# Every object that the SDC names must exist, so any warning while reading it
# stops the flow.
proc read_constraints {file} {
  tee -variable ::sdc_log [list read_sdc $file]
  if {[regexp {\[(WARNING|ERROR) STA-} $::sdc_log]} {
    error "constraints: $file names objects that do not exist or are not valid"
  }
}

proc check_constraints {} {
  tee -variable ::setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  if {[regexp -nocase {unconstrained|no clock|loop} $::setup_log]} {
    error "constraints: unconstrained endpoints, unclocked registers or loops"
  }
}

# Macros placed and fixed inside the core, on the manufacturing grid, apart
# from each other and facing west
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: $name is not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
      error "macros: $name is [$inst getOrient], not R0"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros: $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Every supply pin on its net and, once cells sit on rows, each supply net in
# one piece
proc check_supplies {{placed 1}} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  if {$placed} {
    check_power_grid -net VDD
    check_power_grid -net VSS
  }
}
