# Clocks without sources

# Create both clocks as virtual clocks, which leaves no tree to check
create_clock -name clk_dsp -period 1000
create_clock -name clk_pm -period 10000
