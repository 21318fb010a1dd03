# echo_tracker sign-off: the locked limits plus what follows the implementation
include = "signoff/echo_tracker.limits.toml"
design = "designs/echo_tracker.json"

[files]
synth = "build/echo_tracker/1_synth.v"
odb = "build/echo_tracker/6_final.odb"
gds = "build/echo_tracker/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/echo_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/echo_tracker.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "echo_channel"
lef = "build/echo_channel/views/echo_channel.lef"
gds = "build/echo_channel/views/echo_channel.gds"
lib = { slow = "build/echo_channel/views/echo_channel_slow.lib", fast = "build/echo_channel/views/echo_channel_fast.lib" }

# Budgets of the ports that the specification leaves to the design. Scan
# chain 5c+4 is channel c's ring chain and 32 is the top's own.
[[timing.port]]
name = ["scan_in[4]", "scan_in[9]", "scan_in[14]", "scan_in[19]", "scan_in[24]", "scan_in[29]", "scan_in[32]",
        "scan_out[4]", "scan_out[9]", "scan_out[14]", "scan_out[19]", "scan_out[24]", "scan_out[29]", "scan_out[32]"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# resets and clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters through its own domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "shift holds both resets inactive from the tester and moves data only along chains of one domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_status_crossing.request$*", "u_control.u_status_crossing.acknowledge$*", "core_reset_n$*"]
reason = "four-phase handshake of the statistics transfer, and the core reset seen by the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_status_crossing.snapshot*"]
reason = "statistics snapshot, copied to the ring registers on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
