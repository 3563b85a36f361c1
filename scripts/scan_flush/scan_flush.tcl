# ------------------------------------------------------------------------------
# scan_flush.tcl    Scan flush simulation of the stitched netlist
# ------------------------------------------------------------------------------

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set out_dir  [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/scripts"}]
set chains_report [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : \
  "[file dirname $database]/scan_chains_tree.rpt"}]
set timeout [expr {[info exists ::env(SCAN_TIMEOUT)] ? $::env(SCAN_TIMEOUT) : 3600}]

set bench_dir [file dirname [info script]]
set work $out_dir/scan_flush
file mkdir $work
set report [open $out_dir/scan_flush.rpt w]

proc line {text} {
  puts $text
  puts $::report $text
}

proc give_up {message} {
  line "FAIL  $message"
  close $::report
  exit 1
}

line "scan_flush: $database"
if {![file readable $database]} {
  give_up "no database at $database, so there is no scan-stitched netlist to simulate"
}
if {![file readable $chains_report]} {
  give_up "no chain report at $chains_report"
}

# ------------------------------------------------------------------------------
# Chains as the flow stitched them
# ------------------------------------------------------------------------------

set lengths {}
set file [open $chains_report]
while {[gets $file text] >= 0} {
  if {[regexp {^chain (\d+) length (\d+)} $text -> chain length]} {
    dict set lengths $chain $length
  }
}
close $file
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {![dict exists $lengths $chain]} {
    give_up "$chains_report gives no length for chain $chain"
  }
}
if {[dict size $lengths] != $scan_chains} {
  give_up "$chains_report lists [dict size $lengths] chains, not $scan_chains"
}
set file [open $work/lengths.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $file [dict get $lengths $chain]
}
close $file

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
write_verilog $work/netlist.v

set scan_flops 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
}
set chained [tcl::mathop::+ {*}[dict values $lengths]]
if {$chained != $scan_flops} {
  give_up "the chains hold $chained flops, the netlist has $scan_flops scan flops"
}

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Logic cells come from the kit's Liberty functions. Liberty leaves the clock
# gate's latch out, so its model is written here, and cells without signal
# pins get empty modules.
set libraries {}
foreach flavour $flavours {
  lappend libraries {*}[kit_libs $flavour TT]
}
if {[catch {
  exec yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/cells.v" \
    > $work/yosys.log 2>@1
}]} {
  give_up "no cell models from the Liberty files, see $work/yosys.log"
}

set modeled {fakeram_256x64 1}
set file [open $work/cells.v]
foreach {-> name} [regexp -all -inline -line {^module (\S+)\(} [read $file]] {
  dict set modeled $name 1
}
close $file

set file [open $work/extra_cells.v w]
dict for {name master} $masters {
  if {[string match ICG* $name]} {
    puts $file "module $name (input CLK, input ENA, input SE, output GCLK);"
    puts $file "  reg enable;"
    puts $file "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;"
    puts $file "  assign GCLK = CLK & enable;"
    puts $file "endmodule"
    dict set modeled $name 1
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    puts $file "module $name ();\nendmodule"
    dict set modeled $name 1
  }
}
close $file

set missing {}
foreach name [dict keys $masters] {
  if {![dict exists $modeled $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  give_up "no simulation model for [join $missing {, }]"
}

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

if {[catch {
  exec iverilog -g2012 -o $work/flush.vvp -s scan_flush_tb $bench_dir/scan_flush_tb.sv \
    $work/netlist.v $work/cells.v $work/extra_cells.v tb/fakeram_256x64.sv > $work/compile.log 2>@1
}]} {
  give_up "the netlist did not compile, see $work/compile.log"
}
set status [catch {
  exec timeout $timeout vvp -n $work/flush.vvp +lengths=$work/lengths.txt > $work/flush.log 2>@1
}]

set file [open $work/flush.log]
set log [read $file]
close $file
set chain_lines [regexp -all -inline -line {^chain .*$} $log]
foreach text $chain_lines {
  line $text
}
if {$status} {
  give_up "the simulation stopped, see $work/flush.log"
}
if {[llength $chain_lines] != $scan_chains} {
  give_up "the simulation reported [llength $chain_lines] chains, not $scan_chains"
}
if {![regexp -line {^SCAN FLUSH PASS$} $log]} {
  give_up "[llength [regexp -all -inline -line {^chain .* FAIL .*$} $log]] chains failed the flush"
}
line "PASS  $scan_chains chains, $scan_flops scan flops"
close $report
exit 0
