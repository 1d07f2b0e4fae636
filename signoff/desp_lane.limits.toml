# Despread lane, hardened once and placed LANES times in Markab-DESP
kind = "block"
kit = "sky130hd"

# Planned size of one lane is about 11,000 cells; this is a ceiling of twice
# that, since synthesis settings alone move the count by half
cells = 22000

[limits]
# The lane's share of the 3% per rail; the top's grid takes the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "met4"

# Core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.52
uncertainty_ns = [0.05, 0.285]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]
