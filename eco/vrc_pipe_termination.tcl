# ------------------------------------------------------------------
# vrc_pipe_termination.tcl  Gate fragment of the termination condition
# ------------------------------------------------------------------

# Run from the project's root as: RTL_FILES="..." SYNTH_DIR=dir
# FRAGMENT=file yosys -c, with the patched partition RTL and the folder
# where the flow's synthesis of that RTL left its run-time views.
yosys -import

foreach name {RTL_FILES SYNTH_DIR FRAGMENT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "vrc_pipe_termination.tcl needs $name in the environment"
  }
}
source flow/lib/asap7.tcl
source flow/vrc_pipe/setup.tcl

set combinational_liberty $::env(SYNTH_DIR)/lib/asap7_comb_LVT_SS.lib
set sequential_liberty    [lindex [liberty_files SS L] end]
set constraints           $::env(SYNTH_DIR)/abc.constr
foreach file [list $combinational_liberty $sequential_liberty $constraints] {
  if {![file readable $file]} {
    error "$file not found: the flow's synthesis of the patched RTL comes first"
  }
}

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}

# ------------------------------------------------------------------
# Patched partition, as the flow synthesises it
# ------------------------------------------------------------------

foreach file [list $combinational_liberty $sequential_liberty] {
  read_liberty -lib -overwrite -setattr liberty_cell $file
}
foreach master $macro_masters {
  read_liberty -lib -overwrite -setattr liberty_cell [macro_liberty $master]
}
read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The cut is taken at the one term that the change adds to the next
# state of accept28, the inverter on terminated, whose output is kept
# and named so that synthesis leaves it standing.
set inverter [string trim [tee -q -s result.string select -list \
  w:u_compositor.terminated %co1 t:\$logic_not %i]]
if {[llength $inverter] != 1} {
  error "expected one inverter on u_compositor.terminated, found [llength $inverter]"
}
set live [string trim [tee -q -s result.string select -list $inverter %co1:+\$logic_not\[Y\] w:* %i]]
yosys cd $design
yosys rename [lindex [split $live /] 1] u_compositor.not_terminated
yosys cd ..
setattr -set keep 1 w:u_compositor.not_terminated

synth -top $design -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
splitnets
yosys rename -wire t:*DFF*

# ------------------------------------------------------------------
# Cut
# ------------------------------------------------------------------

# The fragment is the gates of the input cone of not_terminated, back
# to the registers it reads, and those registers. The ECO script finds
# the opacity registers in the routed database by name and creates the
# threshold registers, whose D pins stay on the threshold port.
# Everything else goes.
select -set cone w:u_compositor.not_terminated %cie*
select -set registers @cone %ci1 t:*DFF* %i
delete t:* @cone @registers %u %d
expose w:u_compositor.not_terminated
delete -port w:* w:cfg_term_threshold w:u_compositor.not_terminated %u %d
opt_clean -purge

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

# The registers map to flops with QN alone, as in the database, so the
# gates read the opacity bits in the polarity that the flops give.
dfflibmap -liberty $sequential_liberty {*}$dont_use
opt
abc -D $synth_period -liberty $combinational_liberty {*}$dont_use -constr $constraints
opt_clean -purge
tee -o [file rootname $::env(FRAGMENT)].stat.txt stat -liberty $combinational_liberty -liberty $sequential_liberty

# Exactly the two ports, the thirteen opacity registers and the
# thirteen threshold registers remain.
set ports [tee -q -s result.string select -list x:*]
set flops [tee -q -s result.string select -list t:DFF*]
if {[llength $ports] != 2 || [llength $flops] != 26} {
  error "unexpected cut: ports $ports, registers $flops"
}
set opacity_flops 0
set threshold_flops 0
foreach flop $flops {
  if {[string match "*u_compositor.word27\\\[*\\\]\$_DFF_P_" $flop]} {
    incr opacity_flops
  } elseif {[string match "*u_compositor.term_threshold\\\[*\\\]\$_DFF_P_" $flop]} {
    incr threshold_flops
  } else {
    error "the cut reaches $flop, which is neither an opacity nor a threshold register"
  }
}
if {$opacity_flops != 13 || $threshold_flops != 13} {
  error "the cut holds $opacity_flops opacity and $threshold_flops threshold registers, not 13 of each"
}
select -assert-none t:\$*

write_verilog -noattr -noexpr -nohex -nodec $::env(FRAGMENT)
