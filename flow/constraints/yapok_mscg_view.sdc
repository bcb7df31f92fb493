# The top's timing views are written from the clocks alone, because the chip applies its own
# drivers, uncertainty and derates, and a driving cell here would be counted into every arc.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 909 [get_ports fab_clk]
