# Load limit on rec_clk

# Allow a chip at most 60 fF on the rec_clk pin, beyond the pin's own
# capacitance. The views put it into every timing model, and the load check
# and the view check read it from here.
set rec_clk_max_load 60.0
