# Lane 5's sum_valid clamp bypassed

# Tie the pass input of the clamp gate high
/\\u_clamp5\/g_bit\[73\]\.u_and /,/;/ s/\.B([^)]*)/.B(1'b1)/
