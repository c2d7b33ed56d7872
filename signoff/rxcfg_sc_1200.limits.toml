# Hokitika-RXCFG switched partition (rxcfg_sc: lanes 1 to 3 on VDD_SC), 1.2 GHz
# grade of release 1.3, from the specification: clk_core at 833 ps.
kind = "block"
kit = "asap7"

# Planned size of this level (three lanes, about 54,000 cells): twice the
# estimate, since synthesis settings alone move the count by half.
cells = 108000

[limits]
# This level's share of the 2.4% that 3% at 1.25 times the peak load allows.
ir_drop_pct = 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.4
macro_mw.fakeram_32x46 = 0.5

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
