# Hokitika-RXCFG top level (rxcfg), 1.2 GHz grade of release 1.3, from the
# specification: release 1.3's limits with clk_core at 833 ps.
kind = "block"
kit = "asap7"

# Planned size of this level alone (lane 0 and the always-on logic, about
# 26,000 cells): twice the estimate, since synthesis settings alone move the
# count by half.
cells = 52000

[limits]
# 3% per rail at 1.25 times the peak load is 2.4% at the peak load. Drops add
# across levels: 1.9% for the top's grid, 0.5% for the partition's.
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Macro power, estimates from the specification.
macro_mw.fakeram_256x64 = 1.4
macro_mw.fakeram_32x46 = 0.5

# Clocks: the first entry that matches binds, so each carries its modes.
[[timing.clock]]
name = "clk_core"
modes = ["func", "func_sc_off", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "func_sc_off", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Ports: drive and load everywhere, delays by interface and mode. The budgets
# are the neighbours' delays in picoseconds and stay as in release 1.3.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "grant_*"
modes = ["func", "func_sc_off", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "strobe_*"
modes = ["func", "func_sc_off", "bist"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["dmap_*", "dscr_*", "ldpc_*"]
modes = ["func", "func_sc_off", "bist"]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "cfg_*"
modes = ["func", "func_sc_off", "bist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Scan shift at 100 MHz: a quarter of the period for the tester on every port.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Full-band grant (275 PRBs, 14 symbols) commits within 14*ceil(275/W) + 160
# cycles: 412 at W = 16.
[[goal]]
figure = "bench_commit_cycles"
max = 412

# Strobe to first east word, the same for every lane.
[[goal]]
figure = "bench_strobe_latency_cycles"
max = 8

# Outline: a 2:1 rectangle, long side east-west.
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02

# Outline at RTL freeze: 266.98 um x 133.38 um, which gives 62% starting
# utilization; the window allows a last placement-grid adjustment only.
[[goal]]
figure = "die_area_um2"
min = 35250
max = 35970
