# ------------------------------------------------------------------------------
# synth.tcl    Flat synthesis of dorab_ddc on ASAP7
# ------------------------------------------------------------------------------

yosys -import
source flow/settings.tcl

set liberty [concat [kit_libs $synth_flavour $synth_corner] $sram_lib]
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# Kit cells and the SRAM first, so that the wrappers bind to them as black boxes
foreach file $liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Assertions are for simulation and formal, and the slang frontend reads only
# part of SVA.
read_slang --ignore-assertions --top $design -G LANES=$lanes {*}$::env(RTL_FILES)

# Initial values are simulation only
setattr -unset init

hierarchy -check -top $design

# Register arrays are mapped to one flop per element before the generic
# passes. As memories, memory_share and opt_mem_widen pack elements into wide
# words under new names, and memory_dff copies address registers into read
# ports, which memory_map brings back as unnamed flops.
yosys proc
memory_collect
memory_map

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

synth -flatten -top $design -run :fine
synth -top $design -run fine:check

# Flops keep the names of their registers, one bit each, for equivalence and
# for the scan and constraint queries of the flow.
splitnets
yosys rename -wire {t:$_*DFF*}

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

set flop_lib [lindex [kit_libs $synth_flavour $synth_corner] end]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ------------------------------------------------------------------------------
# Checks and netlist
# ------------------------------------------------------------------------------

tee -o $build/synth_check.rpt check -assert -mapped
tee -o $build/synth_stat.rpt stat {*}$liberty_args

# Without the SRAM's Liberty, the area in the JSON is the standard cells' alone.
set cell_args [lrange $liberty_args 0 end-2]
tee -q -o $build/synth_stat.json stat -json {*}$cell_args

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
