include = ["signoff/equ_top.limits.toml", "signoff/equ_top_power.toml"]
design = "designs/equ_top.json"
patience = 4

[files]
synth = "build/top/synth/equ_top.v"
odb = "build/top/final/equ_top.odb"
gds = "build/top/final/equ_top.gds"

[[mode]]
name = "func800"
sdc = ["sdc/equ_top_func800.sdc"]

[[mode]]
name = "func400"
sdc = ["sdc/equ_top_func400.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/equ_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[macro]]
name = "equ_lane"
lef = "build/lane/views_routed/equ_lane.lef"
gds = "build/lane/final/equ_lane.gds"
lib = { slow = "build/lane/views_routed/equ_lane_slow.lib", typical = "build/lane/views_routed/equ_lane_typical.lib", fast = "build/lane/views_routed/equ_lane_fast.lib" }
report = "build/signoff/equ_lane/report.json"

[[crossing]]
scheme = "synchroniser"
from = ["u_pm_hs.pm_code"]
reason = "the handshake code towards clk_dsp steps through 00, so one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_pm_hs.ack_flag", "u_pm_hs.dsp_ready"]
reason = "the handshake status towards clk_pm; clk_pm takes it only when two samples agree"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan data into the lanes' chains: the lanes' scan flops take it only while scan_en is high, in the shift mode, where each port is timed to its chain's clock"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_pm_n"]
reason = "each reset is released through its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, and stitched again by clock leaf once the clock tree is built"

[power]
mode = "func800"
workload = "test=workload,seed=1"
# The SRAMs sit inside the lanes, whose runs count each at 3 mW; each lane
# copy counts here with its own run's power.

# Project settings beyond the locked limits: clk_pm's uncertainty, budgets of
# the ports that the limits leave to the project, and drivers and loads
[[timing.clock]]
name = "clk_pm"
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "bin_*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "bin_ready"
output_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0
