# the north and south groups' controls swapped
s/south "clamp_pass_south/south "clamp_pass_NORTH/
s/north "clamp_pass_north/north "clamp_pass_south/
s/clamp_pass_NORTH/clamp_pass_north/
