# ------------------------------------------------------------------------------
# func.sdc    Functional-mode constraints of dorab_ddc
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds both test pins low, so the clock muxes pass mclk and
# pclk, the reset synchronizers are in use and every clock gate follows its
# enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name mclk -period 909   [get_ports mclk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# Scan ports, static in this mode but held to half the period like every
# other port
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
# Resets
# ------------------------------------------------------------------------------

# mrst_n and prst_n assert asynchronously and reach only the clear pins of
# their reset synchronizers in this mode. Release is bounded to one mclk period
# and has no hold check, because the synchronizer retimes it.
set_max_delay 909 -ignore_clock_latency -from [get_ports {mrst_n prst_n}]
set_false_path -hold -from [get_ports {mrst_n prst_n}]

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
