# ------------------------------------------------------------------------------
# views.tcl    Abstract, timing model and parasitics of one corner
# ------------------------------------------------------------------------------

# One corner a session, because with several loaded every view takes the
# slow corner's clock to output.
source flow/settings.tcl
set_thread_count $threads
source $platform/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set views  $build/views
file mkdir $views

foreach flavour $flavours {
  foreach file [kit_libs $flavour $corner] {
    read_liberty $file
  }
}
read_liberty $sram_lib
read_db $build/final.odb

set mode  [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set spef  $views/${design}_$corner.spef

# ------------------------------------------------------------------------------
# Abstract and parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so the corners differ in their
# cells only.
if {$mode eq ""} {
  if {$corner eq [lindex $view_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }
  set_cut_resistances
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  exit
}

# ------------------------------------------------------------------------------
# Timing model of one mode
# ------------------------------------------------------------------------------

read_spef $spef

# The driving cell of the clock ports would be counted into every arc of the
# model, so the mode's constraints are read without it.
proc ::set_driving_cell {args} {}
proc ::sta::set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $views/${design}_${mode}_$corner.lib
