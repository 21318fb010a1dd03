# echo_tracker sign-off: the locked limits plus what follows the implementation
include = "signoff/echo_tracker.limits.toml"
design = "designs/echo_tracker.json"

# build folder, set with -D build=FOLDER for a trial run elsewhere
[vars]
build = "build"

[files]
synth = "$build/echo_tracker/1_synth.v"
odb = "$build/echo_tracker/6_final.odb"
gds = "$build/echo_tracker/6_final.gds"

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
lef = "$build/echo_channel/views/echo_channel.lef"
gds = "$build/echo_channel/views/echo_channel.gds"
lib = { slow = "$build/echo_channel/views/echo_channel_slow.lib", fast = "$build/echo_channel/views/echo_channel_fast.lib", typical = "$build/echo_channel/views/echo_channel_typical.lib" }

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

# Coverage exclusions: branches that no input can reach. p12 is never negative,
# because it starts at 0, p12 + p22 is not negative, and the update scales p12'
# by 1 - a k1 with a k1 limited to 1.0. The other reasons build on that.
[[coverage.exclude]]
module = "kalman_predict"
text = ["if (p11_sum < 20'sd0) begin"]
reason = "p11, p12, p22 and q11 are never negative, so p11 + 2 p12 + p22 + q11 never falls below zero"

[[coverage.exclude]]
module = "kalman_predict"
text = ["end else if (p12_sum_c4 < -p12_limit) begin"]
reason = "p12 + p22 is never negative, so the lower bound of p12' is never reached"

[[coverage.exclude]]
module = "kalman_update"
text = ["end else if (ak2_shifted < -36'sd65536) begin"]
reason = "k2 = p12' Y1 >> 15 is never negative because p12' is not, so a k2 never reaches its lower limit"

[[coverage.exclude]]
module = "kalman_update"
text = ["assign p11_new = (p11_sum < 35'sd0)"]
reason = "a k1 is limited to 1.0 (65536), so a k1 p11' >> 16 never exceeds p11' and the new p11 is never negative"

[[coverage.exclude]]
module = "kalman_update"
text = ["assign p22_new = (p22_sum < 35'sd0)"]
reason = "a k2 is at most 1.0 and p12' lies between 0 and p22', so a k2 p12' >> 16 never exceeds p22' and the new p22 is never negative"

[[coverage.exclude]]
module = "kalman_update"
text = ["end else if (p12_c17 > p12_limit) begin"]
reason = "x - (a k1 x >> 16) does not decrease with x while a k1 is at most 1.0, and p12' <= p11', so the new p12 never exceeds the new p11. k2 <= k1 gives a k2 <= a k1, and with p12' <= p22' the new p12 never exceeds the new p22 either"

[[coverage.exclude]]
module = "kalman_update"
text = ["end else if (p12_c17 < -p12_limit) begin"]
reason = "the new p12 is p12' less at most p12' itself, because a k1 is at most 1.0, so it is never negative"

[[coverage.exclude]]
module = "reciprocal"
text = ["y1_c11 <= (yu > 34'hffff_ffff)"]
reason = "Y0 u is largest at M = 2^15, where it is 4,294,902,271, and every other mantissa of the seed table gives less (all 32,768 enumerated), so Y1 never reaches its limit of 65,535"
