# ------------------------------------------------------------------------------
# scan_hops.tcl    Scan hops of a placed database with its tree, by clock leaf
# ------------------------------------------------------------------------------
#
# A report, not a check. For every scan hop (the flop whose QN reaches an SI
# pin, through buffers) it writes one line with both flops' leaf nets and
# leaf drivers, the early clock arrival at the launching flop and the late
# one at the capturing flop on tclk at both corners (before common-path
# pessimism removal), and the worst hold slack at the SI pin on placement
# parasitics. summary.py reads the table. Used in the physical design
# document, section 9.6, on the tree stage's database before timing repair.
#
# CHECK_DB   database (default build/flow/cts_sram.odb)
# CHECK_OUT  folder of scan_hops.tsv (default build/scripts)
#
# Run from the repository: openroad -no_init -exit scripts/scan_hops/scan_hops.tcl

set from_database 1
source flow/setup.tcl
source flow/checks.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/cts_sram.odb"}]
set out_dir  [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/scripts"}]
file mkdir $out_dir
set table $out_dir/scan_hops.tsv
if {![file readable $database]} {
  error "scan_hops: no database at $database"
}
read_db $database
apply_dont_use
apply_parasitics
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set block [ord::get_db_block]

# arrivals at a pin: corner, side -> list of times for clock tclk rise
proc arr {pin corner side {clock tclk}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $times]} { return NaN }
  if {$side eq "min"} { return [tcl::mathfunc::min {*}$times] }
  return [tcl::mathfunc::max {*}$times]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
set out [open $table w]
puts $out "a\tb\tleaf_a\tleaf_b\tdrv_a\tdrv_b\tdm_a\tdm_b\tla_ss\tcb_ss\tla_ff\tcb_ff\tslack_min\tx_a\ty_a\tx_b\ty_b"
set n 0
set unresolved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net eq "NULL"} continue
  set a [driver_of $net]
  if {$a eq "NULL"} continue
  # walk back through buffers (hold cells) to the launching flop
  set hops 0
  while {![[$a getMaster] isSequential] && $hops < 6} {
    set in [lindex [lmap it [$a getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0]
    set a [driver_of [$in getNet]]
    if {$a eq "NULL"} break
    incr hops
  }
  if {$a eq "NULL" || ![[$a getMaster] isSequential]} {
    # a port (the chain's first flop) or more than six buffers back
    incr unresolved
    continue
  }
  set la [[$a findITerm CLK] getNet]
  set lb [[$inst findITerm CLK] getNet]
  set da [driver_of $la]; set db [driver_of $lb]
  set pa [get_pins [$a getName]/CLK]; set pb [get_pins [$inst getName]/CLK]
  set sip [get_pins [$inst getName]/SI]
  lassign [$a getLocation] xa ya; lassign [$inst getLocation] xb yb
  puts $out [join [list [$a getName] [$inst getName] [$la getName] [$lb getName] \
    [expr {$da eq "NULL" ? "-" : [$da getName]}] [expr {$db eq "NULL" ? "-" : [$db getName]}] \
    [expr {$da eq "NULL" ? "-" : [[$da getMaster] getName]}] [expr {$db eq "NULL" ? "-" : [[$db getMaster] getName]}] \
    [arr $pa slow min] [arr $pb slow max] [arr $pa fast min] [arr $pb fast max] \
    [get_property $sip slack_min] [expr {$xa/1000.0}] [expr {$ya/1000.0}] [expr {$xb/1000.0}] [expr {$yb/1000.0}]] "\t"]
  incr n
}
close $out
puts "scan_hops: $n hops in $table, $unresolved scan inputs not driven by a flop within six buffers"
# worst three hop endpoints: full clock paths at each corner
set rows {}
set f [open $table]; gets $f
while {[gets $f line] >= 0} { set c [split $line "\t"]; lappend rows [list [lindex $c 1] [lindex $c 12]] }
close $f
foreach r [lrange [lsort -real -index 1 [lmap r $rows {expr {[string is double -strict [lindex $r 1]] ? $r : [continue]}}]] 0 2] {
  foreach corner {slow fast} {
    report_checks -path_delay min -to [get_pins [lindex $r 0]/SI] -corner $corner -format full_clock_expanded -fields {slew cap fanout}
  }
}
