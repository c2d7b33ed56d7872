# Asynchronous inputs and clock-domain crossings of the top level, 1.2 GHz grade

# Every bound below is one functional core period of the grade, in every mode,
# so that the layout has a single figure to meet. The register port's refusal
# window after a core reset is sized with this bound as the link's delay.
set crossing_bound 833

# Resets
# rst_core_n and rst_cfg_n are asynchronous and reach only the first stage of
# their synchronizers, so they are bounded and have no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# Register port bridge, clk_cfg to clk_core
# The request level crosses through a two-stage synchronizer, and the address,
# data and write flag held beside it are read only once the synchronized level
# has risen. The bound keeps the held words at least a core cycle ahead of it.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Register port bridge, clk_core to clk_cfg
# The acknowledge level and the core's logic reset cross through a two-stage
# synchronizer, and the read data and error flag held beside them are taken only
# once the acknowledge is seen. The same bound keeps them ahead of it.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
