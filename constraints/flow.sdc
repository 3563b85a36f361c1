# ------------------------------------------------------------------------------
# flow.sdc    Implementation constraints of dorab_ddc, all modes at once
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# test_mode and scan_en stay free here, so that placement, the clock tree and
# repair see functional, shift and capture paths together. OpenSTA passes no
# clock edge through a clock gate whose test enable is held high, and shift
# paths would otherwise never be repaired for hold.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name mclk -period 909   [get_ports mclk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tclk -period 10000 [get_ports tclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# tclk replaces mclk and pclk at the root clock muxes, and test_mode never
# changes while a clock runs, so tclk is never timed against the functional
# clocks.
set_clock_groups -logically_exclusive -group {mclk pclk} -group tclk

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical-corner view only, so its own delays take twice the
# derating of the kit cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# mclk interfaces
# ------------------------------------------------------------------------------

set mclk_ref [at_mean_arrival mclk]

# Subchannel links, west edge
set west_in  [get_ports {sc0_* sc1_*} -filter "direction == input"]
set west_out [get_ports {sc0_* sc1_*} -filter "direction == output"]
set_input_delay  {*}$mclk_ref -max 365 $west_in
set_input_delay  {*}$mclk_ref -min 20  $west_in
set_output_delay {*}$mclk_ref -max 365 $west_out
set_output_delay {*}$mclk_ref -min 0   $west_out

# Mesh-stop links, east edge
set east_in  [get_ports ms_* -filter "direction == input"]
set east_out [get_ports ms_* -filter "direction == output"]
set_input_delay  {*}$mclk_ref -max 455 $east_in
set_input_delay  {*}$mclk_ref -min 20  $east_in
set_output_delay {*}$mclk_ref -max 455 $east_out
set_output_delay {*}$mclk_ref -min 0   $east_out

# Scan ports, timed on mclk as in the functional mode. Without them here the
# flow saw only their tclk paths and left the wires from the north end to the
# chains' first and last registers unrepaired.
set_input_delay  {*}$mclk_ref -max 455 [get_ports scan_in*]
set_input_delay  {*}$mclk_ref -min 0   [get_ports scan_in*]
set_output_delay {*}$mclk_ref -max 455 [get_ports scan_out*]
set_output_delay {*}$mclk_ref -min 0   [get_ports scan_out*]

# ------------------------------------------------------------------------------
# pclk interface
# ------------------------------------------------------------------------------

set pclk_ref [at_mean_arrival pclk]

# APB3 and its interrupt, north end
set apb_in  [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay  {*}$pclk_ref -max 5000 $apb_in
set_input_delay  {*}$pclk_ref -min 20   $apb_in
set_output_delay {*}$pclk_ref -max 5000 $apb_out
set_output_delay {*}$pclk_ref -min 0    $apb_out

# ------------------------------------------------------------------------------
# tclk interfaces
# ------------------------------------------------------------------------------

set tclk_ref [at_mean_arrival tclk]

# Every port in shift and capture, resets and test pins included. mrst_n and
# prst_n carry only these delays here, and their functional bound at the
# reset synchronizers is left to the functional mode, because OpenSTA would
# add the tclk input delay to a set_max_delay from the port.
set test_in  [all_inputs -no_clocks]
set test_out [all_outputs]
set_input_delay  {*}$tclk_ref -max 5000 -add_delay $test_in
set_input_delay  {*}$tclk_ref -min 0    -add_delay $test_in
set_output_delay {*}$tclk_ref -max 5000 -add_delay $test_out
set_output_delay {*}$tclk_ref -min 0    -add_delay $test_out

# test_mode is static in every mode, and the sign-off modes hold it by case
# analysis. Its paths into the reset selection and the port gating are not
# repaired here.
set_false_path -from [get_ports test_mode]

# ------------------------------------------------------------------------------
# mclk and pclk crossings
# ------------------------------------------------------------------------------

# The APB bridge crosses between the domains through two-flop synchronizers
# and buses held stable by its four-phase handshake. Each crossing must settle
# within one mclk period, and its hold check is meaningless between
# asynchronous clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks pclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks mclk]
