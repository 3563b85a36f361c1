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

# The platform bars the small x1p and xp cells for routability, and the scan
# and clock-gate cells, which only the flow places. DFFHQx4 is barred too,
# because it has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_flavour  RVT
set synth_corner   SS
set clock_period   909
set abc_script     $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_driver     BUFx2_ASAP7_75t_R
set abc_load_ff    3.898
set tie_high       {TIEHIx1_ASAP7_75t_R H}
set tie_low        {TIELOx1_ASAP7_75t_R L}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set utilization    0.52
set aspect_ratio   4.0
set core_margin    2.16
set site           asap7sc7p5t

# SRAM banks: two columns of two, flush with the east edge of the core
set sram_channel   5.0
set sram_halo      2.0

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

set scan_row_height 2.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density  0.60
set setup_target   -45

# Timed placement and setup repair, off in the continuous-integration build
set timing_driven  [expr {!([info exists ::env(FLOW_CI)] && $::env(FLOW_CI))}]

set place_repair_flavours {RVT LVT}
set place_repair_passes   10
