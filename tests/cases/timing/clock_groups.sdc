# ============================================================================
# clock_groups.sdc - bad input, synchronous clocks declared asynchronous
# ============================================================================

# Divided clocks cut from the core clock
set_clock_groups -asynchronous -group [get_clocks clk_core] -group [get_clocks {clk_div2 clk_div4}]
