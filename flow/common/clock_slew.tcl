# Clock slew limits

# Slew at the lane clock pin, in ps, for which each timing view of the lane
# is written. The top must drive every lane clock pin at or below the value
# of the corner, since the views' clock tree arcs hold only for that edge.
#
# The values are the slowest rising edges that the lane clock gates (ICGx5)
# gave at the eight lane clock pins of the fourth routed top, on the
# sign-off's parasitics, rounded up: 60.8 to 67.7 ps at SS, 39.0 to 45.1 ps
# at TT and 27.8 to 33.5 ps at FF. With the earlier 45 ps at FF the fast view
# assumed a slower edge than the gates give, so that the lane's registers
# launched about 2.6 ps later in the view than in flat timing, which then
# missed hold by 1.7 ps on a path from lane 2 to its link. A pin at the
# fastest edge (27.8 ps at FF) now launches at most 1.2 ps earlier than its
# view says (BUFx12 at the lane's clock root: 0.165 ps of delay per ps of
# input slew at FF), which the top flow's early derate on the lanes covers
# (flow/top/lane_derate.tcl).
set lane_clock_slew {slow 70.0 typical 47.0 fast 35.0}
