# Despread lane of the 115 MHz grade, hardened once and placed LANES times
kind = "block"
kit = "sky130hd"

# One lane is about 21,000 cells, as the first synthesis gave it; this is a
# ceiling of twice that, since synthesis settings alone move the count by half
cells = 42000

[limits]
# The lane's share of the 3% per rail; the top's grid takes the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "met4"

# Core clock, 115 MHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.285]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# The outline of the 105 MHz grade's lane (683.1 x 742.6 um), so that the
# top's floorplan holds
[[goal]]
figure = "die_area_um2"
max = 507300
