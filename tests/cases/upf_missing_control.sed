# the south groups' control named as a net that the netlist does not have
s/clamp_pass_south\\\[\$lane\\\]/clamp_pass\\[$lane\\]/
