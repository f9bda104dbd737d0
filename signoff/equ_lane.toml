include = "signoff/equ_lane.limits.toml"
design = "designs/equ_lane.json"

[files]
synth = "build/lane/synth/equ_lane.v"
odb = "build/lane/final/equ_lane.odb"
gds = "build/lane/final/equ_lane.gds"

[[mode]]
name = "func"
sdc = ["sdc/equ_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/equ_lane_shift.sdc"]

# The SRAM's view without its power tables (make kit), so that each instance
# counts exactly the 3 mW of macro_mw and not the view's 5.5 mW on top
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]
lib = { slow = "build/kit/fakeregfile_64x64.lib", typical = "build/kit/fakeregfile_64x64.lib", fast = "build/kit/fakeregfile_64x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[power]
workload = "test=workload,seed=1"
macro_mw.fakeregfile_64x64 = 3.0

# Port budgets of the lane: the top's budgets plus the top's own delay between
# its port and the lane pin, as the lane's SDC derives them
[[timing.port]]
name = "clk_dsp"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "bin_valid"
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bin_*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tap_*"
output_ns = [0.0, 0.58]
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "sum_*"
output_ns = [0.0, 0.40]
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
