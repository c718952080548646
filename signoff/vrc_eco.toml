# ------------------------------------------------------------------
# vrc_eco.toml            Top sign-off with early ray termination
# ------------------------------------------------------------------

include = ["signoff/vrc.limits.toml", "signoff/vrc.power.toml"]

# The frozen top's description on the patched RTL copy, with the change
# cases added to the bench's runs; make eco-rtl writes both.
design = "build/eco/designs/vrc.json"

# The ECO database is built by the eco/ scripts, which reassemble the
# frozen routed top with the changed partition.
[files]
synth = "build/eco/vrc/1_synth.v"
odb   = "build/eco/vrc/6_final.odb"
gds   = "build/eco/vrc/6_final.gds"

[frozen]
start  = "build/vrc/6_final.odb"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the top is only reassembled: its cells, wires, pins and partition positions stay, and only the partition's own layout changes"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "vrc_pipe"
lef   = "build/eco/vrc_pipe/views/vrc_pipe.lef"
gds   = "build/eco/vrc_pipe/6_final.gds"
lib   = { slow = "build/eco/vrc_pipe/views/vrc_pipe_slow.lib", fast = "build/eco/vrc_pipe/views/vrc_pipe_fast.lib", typical = "build/eco/vrc_pipe/views/vrc_pipe_typical.lib" }
model = ["build/eco/rtl/common/*.sv", "build/eco/rtl/pipe/*.sv"]
# The changed partition's own sign-off, signoff/vrc_pipe_eco.toml
report = "build/signoff/vrc_pipe_eco/report.json"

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

# A fault that the bench's runs pass, planted in the frozen RTL that the
# termination patch is applied to, and caught by the deep clip frame on
# the patched copy
[[fault]]
patch   = "tests/faults/clip8_refused.patch"
command = "make deep-clip-eco"
says    = "DEEP CLIP FAIL"

# An unreset read flag inside the classifier's delay line, which the
# ECO leaves unchanged, caught by the start state check on the patched copy
[[fault]]
patch   = "tests/faults/class_read_stage21_unreset.patch"
command = "make start-state-eco"
says    = "u_classifier.u_class_table.u_ram"

# Two faults of the dropped flag in the register file, planted in the
# frozen RTL and carried into the patched copy. The registers run reads
# STATUS after a write to each register that a frame holds, alone,
# during a frame, and after a STATUS write without the clear bit.
[[fault]]
patch = "tests/faults/volume_write_not_held.patch"
build = "make eco-rtl"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/status_clear_any_write.patch"
build = "make eco-rtl"
fails = "bench:run/test=registers"
