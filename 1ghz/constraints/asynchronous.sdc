# Reset pins and clock-domain crossings of the 1 GHz grade. Each keeps a bound on its route and no
# hold check. The core-side bounds are one core period at 1.000 ns.

# core_rst_n enters the two-flop reset synchronizer of the core domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fabric_rst_n enters the reset synchronizer of the fabric domain, bounded to one fabric period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# Bridge to register block: req enters a two-flop synchronizer, and addr, write and wdata are held
# stable while req is high, so they are read only after the synchronized req. The bound of one core
# period keeps the held bus well inside the two synchronizer cycles.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Register block to bridge: ack and core_busy enter two-flop synchronizers, and rdata and err are
# held stable while ack is high, so the bridge reads them only after the synchronized ack. The same
# bound of one core period applies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
