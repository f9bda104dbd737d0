# Early derate and input hold margin of the lanes' timing views in the top flow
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

# Hold margins at the lanes' and the block's inputs
#
# Flat timing of the fifth routed top at FF (sign-off parasitics, both
# netlists) missed by 5.1 ps on 14 bin inputs of lane 4 (bin_first[4] to
# u_lane4/u_ingress/in_first), where the top on the lane's fast view had
# +14.3 ps, and by 0.8 ps in the 400G mode on scan_in[1] into
# u_pool/model_beats[72]. Of the 19.4 ps on the bin input, 4.1 ps is the
# view (the lane's input hold requirement at its pin, which flat timing
# reads worse), and 14.6 ps is the ports' reference: flat timing takes the
# register nearest the mean of every register of the hierarchy, mostly the
# lanes' (324.5 ps at FF), where the top alone takes its own registers'
# (339.1 ps); the tree balances the two at SS only.
# - A clock uncertainty on the lanes' clock pins holds every check that the
#   lanes' views make at their inputs to 6 ps more hold margin than the
#   SDC's 8 ps. OpenSTA takes a pin's uncertainty in place of the clock's,
#   so the setup figure is set there again unchanged.
# - The clk_dsp inputs' hold budgets are tightened by 15 ps
#   (::flow_input_hold_margin, read by the SDC, which the caller sets before
#   reading it).
# Like the derate above, both serve the flow's hold repair only.
set_clock_uncertainty -setup 30 [get_pins u_lane*/clk_dsp]
set_clock_uncertainty -hold 14 [get_pins u_lane*/clk_dsp]
