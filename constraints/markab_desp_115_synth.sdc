# Markab-DESP top, 115 MHz grade, for synthesis alone

source constraints/markab_desp_115.sdc

# Synthesis margin
# Placed wires and scan flops cost the deepest paths about 0.6 ns more than
# synthesis estimates at this period, so synthesis aims that much short.
set_clock_uncertainty -setup 0.885 [get_clocks core_clk]
