# ------------------------------------------------------------------
# vrc_pipe.toml           Partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/vrc_pipe.limits.toml"
design = "designs/vrc_pipe.json"

[files]
synth = "build/vrc_pipe/1_synth.v"
odb   = "build/vrc_pipe/6_final.odb"
gds   = "build/vrc_pipe/6_final.gds"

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

# Inputs that the partition's logic does not read yet
[[allow]]
what   = "unread_input"
names  = ["cfg_term_threshold", "test_mode"]
reason = "cfg_term_threshold is the reserved early-termination field, wired now so that the change needs no new pin; the partition's resets come from the top, whose synchronizers take the test_mode bypass"

# Faults caught by checks of the project's own. The bench's nine runs
# pass the compositor faults, since their clips stay below 256, and the
# unreset read flags, which only a RAM enable shows. The open slot clock
# gate is the slot hold check's own bad input, which the bench fails too.
[[fault]]
patch   = "tests/faults/slot_gate_open.patch"
command = "tests/slot_hold/run.sh"
says    = "SLOT HOLD FAIL"

[[fault]]
patch   = "tests/faults/slice511_dropped.patch"
command = "tests/deep_clip/run.sh"
says    = "DEEP CLIP FAIL"

[[fault]]
patch   = "tests/faults/index_bit5_low.patch"
command = "tests/deep_clip/run.sh"
says    = "DEEP CLIP FAIL"

[[fault]]
patch   = "tests/faults/class_read_unreset.patch"
command = "tests/fourstate/run.sh rtl"
says    = "u_class_table.u_ram ce_in = x"

[[fault]]
patch   = "tests/faults/class_read_stage21_unreset.patch"
command = "tests/start_state/run.sh"
says    = "u_classifier.u_class_table.u_ram"
