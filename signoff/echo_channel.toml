# echo_channel sign-off: the locked limits plus what follows the implementation
include = "signoff/echo_channel.limits.toml"
design = "designs/echo_channel.json"

[files]
synth = "build/echo_channel/1_synth.v"
odb = "build/echo_channel/6_final.odb"
gds = "build/echo_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/echo_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/echo_channel.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Port budgets of the partition, derived in the specification's constraints
# section from the top's pipeline plan. Named entries come first.
[[timing.port]]
name = ["ring_*", "scan_in[4]", "scan_out[4]"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["rx_*", "ref_*", "out_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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
from = ["u_control.u_config_crossing.request$*", "u_control.u_config_crossing.acknowledge$*",
        "u_control.u_status_crossing.request$*", "u_control.u_status_crossing.acknowledge$*"]
reason = "four-phase handshakes of the configuration and status transfers"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_want_sync.d$*", "u_control.initializing_core$*"]
reason = "configuration want and initialization flag, levels from the core to the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_crossing.frozen*"]
reason = "frozen configuration copy, taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_status_crossing.snapshot*"]
reason = "status snapshot, copied to the ring registers on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
