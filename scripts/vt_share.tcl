# ------------------------------------------------------------------------------
# vt_share.tcl    Threshold-voltage shares of the standard cells
# ------------------------------------------------------------------------------

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set out_dir  [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/scripts"}]
set slvt_limit 35.0

file mkdir $out_dir
set report [open $out_dir/vt_share.rpt w]

proc line {text} {
  puts $text
  puts $::report $text
}

proc give_up {message} {
  line "FAIL  $message"
  close $::report
  exit 1
}

line "vt_share: $database"
if {![file readable $database]} {
  give_up "no database at $database"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Count by flavour
# ------------------------------------------------------------------------------

# Taps, fillers and decaps have no signal pin and are left out, so that the
# share is one of the cells that carry logic.
set count  {RVT 0 LVT 0 SLVT 0}
set area   {RVT 0.0 LVT 0.0 SLVT 0.0}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} continue

  set name [$master getName]
  switch -regexp -- $name {
    {_ASAP7_75t_R$}  { set flavour RVT }
    {_ASAP7_75t_L$}  { set flavour LVT }
    {_ASAP7_75t_SL$} { set flavour SLVT }
    default {
      dict incr others $name
      continue
    }
  }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + \
    double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {[dict size $others]} {
  give_up "cells of no known flavour: [dict keys $others]"
}
set total_count [tcl::mathop::+ {*}[dict values $count]]
set total_area  [tcl::mathop::+ {*}[dict values $area]]
if {$total_count == 0} {
  give_up "no standard cells in $database"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

line ""
line [format "%-8s %10s %8s %12s %8s" Flavour Cells Share "Area, um2" Share]
foreach flavour {RVT LVT SLVT} {
  line [format "%-8s %10d %7.2f%% %12.1f %7.2f%%" $flavour [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / $total_count}] [dict get $area $flavour] \
    [expr {100.0 * [dict get $area $flavour] / $total_area}]]
}
line [format "%-8s %10d %8s %12.1f" Total $total_count "" $total_area]
line ""

set slvt_share [expr {100.0 * [dict get $count SLVT] / $total_count}]
set verdict [expr {$slvt_share <= $slvt_limit ? "PASS" : "FAIL"}]
line [format "%s  SLVT share %.2f%% of cells, limit %.0f%%" $verdict $slvt_share $slvt_limit]
close $report
exit [expr {$verdict eq "PASS" ? 0 : 1}]
