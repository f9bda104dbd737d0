# Early derate of the lanes' timing views in the top flow
#
# Flat timing of the fourth routed top at FF (sign-off parasitics, both
# netlists) gave a lane 2 output 203.2 ps from the lane clock pin to the
# port, where the top, on the lane's fast view with the SDC's early derate
# of 0.95, took 209.4 ps: the view keeps one (the slowest) path per output
# and was written for a 45 ps clock edge, so that the top's hold repair
# left a lane-to-link path 1.7 ps short. Here the lanes' arcs get an early
# derate of 0.92 in place of 0.95 (3% more, about 6 ps on a 210 ps
# clock-to-output arc), which brings that arc to the flat figure. It is a
# margin for the flow's hold repair only: late delays, setup and the
# sign-off's constraints are unchanged, and flat timing stays the judge.
set_timing_derate -early -cell_delay 0.92 [get_cells u_lane*]
