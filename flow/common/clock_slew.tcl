# Clock slew limits

# Slew at the lane clock pin, in ps, for which each timing view of the lane
# is written. The top must drive every lane clock pin at or below the value
# of the corner, since the views' clock tree arcs hold only for that edge.
set lane_clock_slew {slow 75.0 typical 55.0 fast 45.0}
