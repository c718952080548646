# ------------------------------------------------------------------
# vrc_pipe_eco.toml       Partition sign-off with early ray termination
# ------------------------------------------------------------------

include = "signoff/vrc_pipe.limits.toml"

# The frozen partition's description on the patched RTL copy, with the
# change cases added to the bench's runs; make eco-rtl writes both.
design = "build/eco/designs/vrc_pipe.json"

# The ECO database is built by the eco/ scripts from the frozen routed
# partition.
[files]
synth = "build/eco/vrc_pipe/1_synth.v"
odb   = "build/eco/vrc_pipe/6_final.odb"
gds   = "build/eco/vrc_pipe/6_final.gds"

[frozen]
start  = "build/vrc_pipe/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_compositor.term_threshold*"]
reason = "a metal-and-cell change: new cells go into free sites, and no pin, macro, placed cell or clock tree cell of the frozen partition moves. The thirteen threshold registers are new scan flops on an existing leaf of the ungated core clock, placed in one of the frozen scan chains"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Scan is added in layout, so function is compared with it held off.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin before placement and stitches four chains after it, where the RTL ties scan_out low"

# One set of partition budgets for all eight placed contexts: 60% of the
# period outside the partition, and about 130 um of channel wire on outputs
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 24

[[mode]]
name = "func"
sdc  = ["constraints/vrc_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrc_pipe.shift.sdc"]

# Workload window: the frame alone, without the register programming
[power]
workload = "test=workload"
from_ns  = "frame_start_ns"
to_ns    = "frame_end_ns"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's resets come from the top, whose synchronizers take the test_mode bypass"

# Mutants go to the compositor and the partition top, which the patch
# changes.
[[mutants.keep]]
module = "vrc_pipe_beam_input"
reason = "unchanged by the termination patch, and its mutants were drawn in the frozen partition's sign-off"

[[mutants.keep]]
module = "vrc_pipe_resampler"
reason = "unchanged by the termination patch, and its mutants were drawn in the frozen partition's sign-off"

[[mutants.keep]]
module = "vrc_pipe_slice_buffer"
reason = "unchanged by the termination patch, and its mutants were drawn in the frozen partition's sign-off"

[[mutants.keep]]
module = "vrc_pipe_gradient"
reason = "unchanged by the termination patch, and its mutants were drawn in the frozen partition's sign-off"

[[mutants.keep]]
module = "vrc_pipe_classifier"
reason = "unchanged by the termination patch, and its mutants were drawn in the frozen partition's sign-off"

[[mutants.keep]]
module = "vrc_pipe_shader"
reason = "unchanged by the termination patch, and its mutants were drawn in the frozen partition's sign-off"

[[mutants.keep]]
module = "vrc_pipe_turnaround"
reason = "unchanged by the termination patch, and its mutants were drawn in the frozen partition's sign-off"

# A fault that the bench's runs pass, planted in the frozen RTL that the
# termination patch is applied to, and caught by the deep clip frame on
# the patched copy
[[fault]]
patch   = "tests/faults/index_bit5_low.patch"
command = "make deep-clip-eco"
says    = "DEEP CLIP FAIL"

# An unreset read flag inside the classifier's delay line, which the
# ECO leaves unchanged, caught by the start state check on the patched copy
[[fault]]
patch   = "tests/faults/class_read_stage21_unreset.patch"
command = "make start-state-eco"
says    = "u_classifier.u_class_table.u_ram"
