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

# Workload window: the frame alone, without the register programming
[power]
workload = "test=workload"
from_ns  = "frame_start_ns"
to_ns    = "frame_end_ns"
