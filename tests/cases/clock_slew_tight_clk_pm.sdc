# clk_pm tree held to 10 ps

# Read the 800G constraints, then limit the clk_pm tree below what its
# buffers can drive
source sdc/equ_top_func800.sdc
set_max_transition -clock_path 10 [get_clocks clk_pm]
