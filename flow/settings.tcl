# ------------------------------------------------------------------------------
# settings.tcl    Flow settings of dorab_ddc by stage
# ------------------------------------------------------------------------------

set design   dorab_ddc
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set build    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads  [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Decode lanes of the lockstep codec, chosen from the cell counts at 2 and 3
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]

set sram_master fakeram_256x64
set sram_lib    $lib_dir/fakeram_256x64.lib
set sram_lef    $platform/lef/fakeram_256x64.lef

# Bank of an SRAM instance, from its hierarchical name
set sram_bank_pattern {bank\[?_?(\d)}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Liberty files of one threshold flavour (RVT, LVT, SLVT) at one corner (SS, TT, FF)
proc kit_libs {flavour corner} {
  set dir $::lib_dir
  return [list \
    $dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
}

set flavours    {RVT LVT SLVT}
set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# The xp5 and xp67 logic cells are allowed for area. xp33 gains no area over
# them, xp25 and xp2 have the weakest drive, x1p is larger than x1, and the
# HB delay cells are left to hold repair. Scan and clock-gate cells are placed
# only by the flow, and DFFHQx4 has no scan twin (physical design, 9.1).
set dont_use {*x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* HB* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_flavour  RVT
set synth_corner   SS
set clock_period   909
set abc_script     flow/abc_map.script
set abc_driver     BUFx2_ASAP7_75t_R
set abc_load_ff    3.898
set tie_high       {TIEHIx1_ASAP7_75t_R H}
set tie_low        {TIELOx1_ASAP7_75t_R L}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline, frozen with the RTL at the 4:1 strip that 52% starting utilization
# gave for run 11's netlist. The die holds the core and 2.16 um around it.
set die_width      106.434
set die_height     414.720
set core_width     102.114
set core_height    410.400

# Starting utilization and ratio of the frozen outline, which the floorplan
# reports and the floorplan check holds
set utilization    0.52
set aspect_ratio   4.0
set site           asap7sc7p5t

# SRAM banks: two columns of two, flush with the east edge of the core
set sram_channel   5.0
set sram_halo      2.0

# Space between the two SRAMs of a column, one 2.16 um height step. Stacked
# without it, the upper SRAM's lowest pin (rd_out[0], 48 nm above its edge)
# lay 48 nm above the lower SRAM's M4 obstruction, and the router left an M4
# spacing marker at each of the four (runs 09 to 11).
set sram_stack_gap 2.16

# Pins on M4 (west and east edges) and M5 (north edge)
set pin_layer_side M4
set pin_layer_end  M5

# Rows beside a macro need a tap within 30 um, so taps go every 25 um.
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25

set min_route_layer M2
set max_route_layer M7

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width     0.018
set rail_pitch     0.54
set m5_width       0.12
set m5_spacing     0.072
set m5_pitch       5.4
set m6_width       0.288
set m6_spacing     0.096
set m6_pitch       5.4
set m7_width       0.544
set m7_spacing     0.256
set m7_pitch       10.8

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains    24
set scan_flop      SDFHx1_ASAP7_75t_R
set scan_source    DFFHQNx1_ASAP7_75t_R

# Reset synchronizer flops stay out of the chains.
set scan_exclude   {*rst_async_q* *rst_sync_q*}

# First stages of the two-flop synchronizers and the map to their second
set sync_first     {*meta_q*}
set sync_stage_map {meta_q sync_q}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density  0.60
set setup_target   -45

# Timed placement and setup repair, off in the continuous-integration build
set timing_driven  [expr {!([info exists ::env(FLOW_CI)] && $::env(FLOW_CI))}]

set place_repair_flavours {RVT LVT}
set place_repair_passes   10

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_roots              {u_mclk_mux.u_mux u_pclk_mux.u_mux}
set clock_root_cell          AO22x2_ASAP7_75t_L
set clock_wire_layer         M5

# Every clock gate is cloned down to this many registers, placed among them,
# so that a gate is the leaf driver of its registers. The strongest gate of
# the kit keeps the slew at their clock pins within the limit.
set clock_gate_cell          ICGx8DC_ASAP7_75t_L
set clock_gate_sinks         24

# Rounds of moving registers to the nearest group centre, and the widest
# spread of a group's registers (half perimeter) before it is halved. At 60
# um, 431 register clock pins of run 19 were over 55 ps at the tree stage
# (run 17: 24), and 40 um left 4 on the same placement.
set clock_gate_rounds        3
set clock_gate_span_um       40

set cts_driver               BUFx24_ASAP7_75t_L
set cts_buffers              {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_leaf_buffer          BUFx12_ASAP7_75t_L
set cts_delay_buffer         BUFx4_ASAP7_75t_L
set cts_early_ps             15
set cts_cluster_size         24
set cts_cluster_um           40
# Clock gates take 6.2 fF of clock pin each, so a leaf of 16 carried 103 fF
# and had 127 ps of slew at SS (run 08): eight share a leaf.
set cts_gate_group           8
set cts_gate_group_um        40
set cts_buffer_um            100

# Mean arrival at the port-path registers at the slow corner, and how far one
# of them may stand from it before it moves to another leaf within reach
set insertion_target         340
set port_tolerance           12
set port_reach_um            30

set sram_clock_buffer        BUFx8_ASAP7_75t_L

# The trunk's rule doubles the width and spacing on these layers.
set clock_ndr_layers         {M4 M5 M6 M7}

# Repair after the tree
set post_cts_flavours        {RVT LVT SLVT}
set hold_margin              10
set post_cts_setup_passes     5

# Scan chains stitched again at the tree stage (flow/restitch.tcl): with a
# penalty above 0 (um), each chain keeps its flops and takes them in
# nearest-neighbour order, where a step to another leaf costs the penalty
# on top of its length; with 0, the chains take whole leaves.
set restitch_penalty         5

# Leaf buffer of each group of ungated registers on the mclk root, in place
# of a gate copy
set cts_free_leaf_cell       BUFx12_ASAP7_75t_L

# Most delay buffers ahead of one net when a tree is delayed as a whole
set cts_delay_limit          32

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Share of each layer's tracks that global routing keeps free, chosen from the
# congestion report
set route_adjustments {
  M2 0.45
  M3 0.30
  M4 0.20
  M5 0.15
  M6 0.15
  M7 0.15
}
set route_congestion_iterations 100

# Repair on global-route parasitics, off (ROUTE_REPAIR=0) only for a trial
# route of a tree whose timing is known to be open
set route_repair        [expr {!([info exists ::env(ROUTE_REPAIR)] && !$::env(ROUTE_REPAIR))}]
# The worst scan-enable pin of run 09 read 368 ps of slew on global-route
# parasitics and 428 ps extracted (+16%), so repair there aims 20% under the
# limit.
set route_slew_margin   20
set route_cap_margin    10
# Detailed routing is entered with setup at SS at least route_entry_slack
# after the repair, because routed slack has come out 20 to 40 ps below
# placed slack and the ECO's full reroute lost another 11 ps (run 11). Repair
# works every endpoint below its margin, which is set above the entry target
# because hold repair and the reroute after it re-estimate the changed nets.
# The ECO's resize-only repair reads the same margin.
set route_entry_slack   15
set route_setup_margin  25
set route_repair_tns    100
set route_setup_passes  20
set route_hold_margin   5
set hold_buffer_percent 8

set antenna_diode       DIODE*
set antenna_iterations  5
set antenna_margin      10

set route_threads       [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set route_end_iteration 64

# The ECO works every violating endpoint.
set eco_repair_tns      100
set eco_setup_passes    10

# Threshold swaps, at the route's entry and after the ECO: paths at most
# swap_paths, cells whose hold slack at FF is at least the guard (ps)
set swap_paths          2000
set swap_rounds         8
set swap_hold_guard     15

# After the ECO: paths under the target at SS, pins within the margin of the
# slow corner's slew limit (ps, percent), and register clock pins over
# trim_clock_slew at SS, which stands for the 60 ps limit at TT with a little
# margin, because TT read 0.86 of SS on the clock pins of run 12
set trim_setup_target   10
set trim_slew_limit     320
set trim_slew_margin    3
# The ECO makes drivers stronger below this margin, because its full reroute
# and the final extraction can still move a pin's slew by several percent.
set eco_slew_margin     8
set trim_clock_slew     67

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires. Each threshold flavour has its own implant, so the
# fillers come in all three.
set filler_cells {
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

set rcx_rules    $platform/rcx_patterns.rules

# The technology LEF gives the cut layers no resistance, so extraction would
# leave the vias out. They take the kit's values from its RC table (kOhm a
# cut), the same that the estimates before routing use.
proc set_cut_resistances {} {
  set file [open $::platform/setRC.tcl]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
      incr count
    }
  }
  close $file
  if {$count == 0} {
    error "extraction: no via resistance in $::platform/setRC.tcl"
  }
}

# Corners of the hand-off views, as the Liberty file names end
set view_corners {SS TT FF}
set view_modes   {func shift capture}

# Liberty of one view corner, with the sequential files taken from the
# copies that flow/view_liberty.tcl writes into the views folder
proc view_libs {corner} {
  set files {}
  foreach flavour $::flavours {
    foreach file [kit_libs $flavour $corner] {
      if {[string match *_SEQ_* $file]} {
        set file $::build/views/liberty/[file tail $file]
      }
      lappend files $file
    }
  }
  lappend files $::sram_lib
  return $files
}
