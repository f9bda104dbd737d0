# The lane's power and static IR drop over its first re-seed in the
# sign-off's power workload (test=workload, seed=1), which draws its peak:
# every lane streams while its re-seed logic computes the new taps, the 96
# cycles from the model's beat 3 at 1,042 ns to 1,138 ns (found by a monitor
# on equ_reseed in that run; all eight lanes re-seed together, at 1,042,
# 2,358, 3,674, 4,990, 6,306 and 7,622 ns). make ir-total-reseed adds the
# levels on this run.
include = "signoff/equ_lane.toml"
name = "equ_lane_reseed"

[power]
from_ns = 1042.0
to_ns = 1138.0
