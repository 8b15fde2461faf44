# corr_tile_1200: limits from the Combahee-CORR specification, 1.2 GHz grade
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[power]
corner = "SS"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at the grade's freeze: that of the 1.1 GHz grade, 58% utilization at 1.2:1 (70.416 x 84.240 um)
[[goal]]
figure = "die_area_um2"
max = 5932
