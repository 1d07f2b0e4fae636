# Filler cells join the supply nets like every other cell
global_connect
