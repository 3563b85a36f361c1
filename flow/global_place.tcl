# ------------------------------------------------------------------------------
# global_place.tcl    Timed global placement, electrical and setup repair
# ------------------------------------------------------------------------------

set from_database 1
source flow/setup.tcl
source flow/checks.tcl

read_db $build/scan.odb

# Buffers for ports and wires come in the first flavour, and setup repair
# below adds LVT.
apply_dont_use RVT
apply_parasitics
read_constraints constraints/flow.sdc

# ------------------------------------------------------------------------------
# Netlist preparation
# ------------------------------------------------------------------------------

# Synthesis buffers go before timed placement, which sizes its own, and every
# port gets a buffer of its own.
remove_buffers
buffer_ports

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The continuous-integration build places by wirelength alone and repairs no
# setup, because its checks do not depend on slack.
if {$timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns -max

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# Sizing and LVT swaps close what placement leaves, with SLVT kept for after
# the clock tree. Every violating endpoint is worked, so that a path that
# cannot close does not stop the others.
if {$timing_driven} {
  apply_dont_use $place_repair_flavours
  repair_timing -setup -repair_tns 100 -max_passes $place_repair_passes
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

check_constraints
check_macros
check_supplies 0

write_db $build/global.odb
