# Crossings between chip_clk and core_clk

# The two clocks are asynchronous and meet only in the ingress FIFO: the Gray
# pointers and rd_open into their synchronizers, and the stored beats, which
# the read side takes only after the write pointer has passed its two
# synchronizer stages. Each path is bounded to one core period, so that the
# bits of a pointer reach their first stage within one sampling edge of each
# other. Hold between unrelated edges has no meaning and is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks chip_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks chip_clk] $core_period
set_false_path -hold -from [get_clocks chip_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks chip_clk]
