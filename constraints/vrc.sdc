# ------------------------------------------------------------------
# vrc.sdc                 Top-level constraints
# ------------------------------------------------------------------

# Times in ps, capacitance in fF.

# The mode files set the periods and test_level, then source this file.
# Read alone, as the flow reads it, it gives the functional clocks with
# scan_en and test_mode free, so shift paths are timed and repaired too.
if {![info exists core_period]} {
  set core_period 909
}
if {![info exists register_period]} {
  set register_period 4000
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

if {[info exists test_level]} {
  # The tester holds scan_en and test_mode for a whole mode: low in
  # functional operation, high through a scan shift.
  set_case_analysis $test_level [get_ports {scan_en test_mode}]
} else {
  # Flow only, which leaves both controls free: the tester changes them
  # only while the clocks run at the 10 ns shift period, so their paths
  # get eleven core periods here, and the shift mode times them at 10 ns.
  set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold  10 -from [get_ports {scan_en test_mode}]
  # The crossing bound below would time their paths into the ring domain
  # at one core period, so those are cut here and left to the shift mode.
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
}

# ------------------------------------------------------------------
# Drive, load and variation
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Each budget is the share of its clock's period that lies outside the
# die.
source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Voxel stream, north edge
set_input_delay  {*}$core_outside -max [expr {0.65 * $core_period}] [get_ports {vox_in_valid vox_in_data*}]
set_input_delay  {*}$core_outside -min 0                            [get_ports {vox_in_valid vox_in_data*}]
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] [get_ports vox_in_ready]
set_output_delay {*}$core_outside -min 0                            [get_ports vox_in_ready]

# Polygon depth, west edge
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {depth_in_valid depth_in_data*}]
set_input_delay  {*}$core_outside -min 0                            [get_ports {depth_in_valid depth_in_data*}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports depth_in_ready]
set_output_delay {*}$core_outside -min 0                            [get_ports depth_in_ready]

# Pixel stream, south edge
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports {pix_out_valid pix_out_data*}]
set_output_delay {*}$core_outside -min 0                            [get_ports {pix_out_valid pix_out_data*}]
set_input_delay  {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports pix_out_ready]
set_input_delay  {*}$core_outside -min 0                            [get_ports pix_out_ready]

# Register ring, west edge
set_input_delay  {*}$register_outside -max [expr {0.50 * $register_period}] [get_ports reg_in*]
set_input_delay  {*}$register_outside -min 0                                [get_ports reg_in*]
set_output_delay {*}$register_outside -max [expr {0.50 * $register_period}] [get_ports reg_out*]
set_output_delay {*}$register_outside -min 0                                [get_ports reg_out*]

# Test controls, north edge
set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -min 0                            [get_ports {scan_en test_mode}]

# Scan chains, north edge. The tester uses them only in shift, where half
# the period lies outside. In functional operation nothing outside reads
# scan_out or drives scan_in, so they carry a token 10% there, which the
# far row's chains can meet without a retiming register. Chain 35 runs on
# reg_clk, the rest on clk.
if {[info exists test_level] && $test_level == 1} {
  set scan_share 0.50
} else {
  set scan_share 0.10
}
set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in      [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out     [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set register_scan_in  [get_ports {scan_in[35]}]
set register_scan_out [get_ports {scan_out[35]}]
set_input_delay  {*}$core_outside     -max [expr {$scan_share * $core_period}]     $core_scan_in
set_input_delay  {*}$core_outside     -min 0                                       $core_scan_in
set_output_delay {*}$core_outside     -max [expr {$scan_share * $core_period}]     $core_scan_out
set_output_delay {*}$core_outside     -min 0                                       $core_scan_out
set_input_delay  {*}$register_outside -max [expr {$scan_share * $register_period}] $register_scan_in
set_input_delay  {*}$register_outside -min 0                                       $register_scan_in
set_output_delay {*}$register_outside -max [expr {$scan_share * $register_period}] $register_scan_out
set_output_delay {*}$register_outside -min 0                                       $register_scan_out

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

set_input_delay {*}$core_outside     0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]

# Each reset arrives at any time and enters its domain through a
# two-stage synchronizer, or directly in test mode. Its paths are bounded
# by one period of that domain's clock, and have no hold check.
if {[info exists test_level]} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
} else {
  # Flow only: the direct path past the synchronizer serves the tester
  # alone, at the shift period, so it gets eleven core periods like the
  # test controls. The synchronizer's own input keeps one.
  set_max_delay [expr {11 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_pins u_core_reset_sync.stage1*/D]
}
set_false_path -hold -from [get_ports rst_n]
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ------------------------------------------------------------------
# Partition configuration
# ------------------------------------------------------------------

# The light, half-vector, shading and termination fields change only
# while no frame runs (Interface 4), at least four cycles before a
# frame starts, which an assertion in the top's RTL checks. Their wires
# to the bottom row run up to 440 um along the row channel, which has no
# rows for repeaters, so they get four cycles.
set configuration_pins [get_pins {u_pipe*/cfg_light* u_pipe*/cfg_half* u_pipe*/cfg_shade* u_pipe*/cfg_term_threshold*}]
set_multicycle_path -setup 4 -through $configuration_pins
set_multicycle_path -hold  3 -through $configuration_pins

# ------------------------------------------------------------------
# Register ring crossing
# ------------------------------------------------------------------

# reg_clk and clk are asynchronous. The request and acknowledge levels
# pass through two-stage synchronizers, and the address, data and
# status beside them are held until the far side has seen the level.
# Every crossing path is bounded by one core period, so its bits settle
# well inside that window, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
