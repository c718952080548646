# ------------------------------------------------------------------
# vrc.toml                Top-level sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/vrc.limits.toml", "signoff/vrc.power.toml"]
design = "designs/vrc.json"

[files]
synth = "build/vrc/1_synth.v"
odb   = "build/vrc/6_final.odb"
gds   = "build/vrc/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "vrc_pipe"
lef   = "build/vrc_pipe/views/vrc_pipe.lef"
gds   = "build/vrc_pipe/6_final.gds"
lib   = { slow = "build/vrc_pipe/views/vrc_pipe_slow.lib", fast = "build/vrc_pipe/views/vrc_pipe_fast.lib", typical = "build/vrc_pipe/views/vrc_pipe_typical.lib" }
model = ["rtl/common/*.sv", "rtl/pipe/*.sv"]

# Scan is added in layout, so function is compared with it held off.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin before placement and stitches the top's four chains after it, where the RTL ties scan_out[35:32] low"

# Nothing outside uses the scan chains in functional operation, so scan
# ports carry a token share there; functional ports keep their share of
# the period in shift
[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [0, 10]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 10]

[[timing.port]]
name       = "vox_in_*"
modes      = ["shift"]
input_pct  = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name       = "depth_in_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "pix_out_*"
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = "reg_in*"
modes      = ["shift"]
input_pct  = [0, 50]

[[timing.port]]
name       = "reg_out*"
modes      = ["shift"]
output_pct = [0, 50]

[[mode]]
name = "func"
sdc  = ["constraints/vrc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrc.shift.sdc"]

# Crossings between the core clock and the register ring's clock, which
# are asynchronous
[[crossing]]
scheme = "synchroniser"
from   = ["acknowledge", "request", "core_alive"]
reason = "request and acknowledge are the ring access handshake levels, and core_alive tells the ring node that the core is out of reset; each passes a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1"]
modes  = ["func"]
reason = "the core reset pin enters the core domain through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_ring_reset_sync.stage1"]
modes  = ["func"]
reason = "the ring reset pin enters the ring domain through its two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["read_data"]
reason = "the read data has no reset, so the core holds it from its acknowledge until the request falls, through a core reset too, and the ring node loads it only after its synchronizer has seen the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["request_address", "request_write", "request_write_data"]
reason = "the ring node holds address, data and direction while the request stands, and the core samples them only after its synchronizer has seen the request"

# Workload window: the frame alone, without the register programming
[power]
workload = "test=workload"
from_ns  = "frame_start_ns"
to_ns    = "frame_end_ns"

# Faults that the bench's nine runs pass, each caught by a check of the
# project's own. Sign-off's mutant builds flatten the design, which the
# slot hold bench cannot read, the bench's clips stay below 256, and an
# unreset read flag shows only at a RAM enable, inside the delay line
# only once slots have shifted it there.
[[fault]]
patch   = "tests/faults/slot_load_always.patch"
command = "tests/slot_hold/run.sh"
says    = "SLOT HOLD FAIL"

[[fault]]
patch   = "tests/faults/clip_saturate_510.patch"
command = "tests/deep_clip/run.sh"
says    = "DEEP CLIP FAIL"

[[fault]]
patch   = "tests/faults/clip8_refused.patch"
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

# Two faults of the dropped flag in the register file. The
# registers run reads STATUS after a write to each register that a frame
# holds, alone, during a frame, and after a STATUS write without the
# clear bit.
[[fault]]
patch = "tests/faults/volume_write_not_held.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/status_clear_any_write.patch"
fails = "bench:run/test=registers"
