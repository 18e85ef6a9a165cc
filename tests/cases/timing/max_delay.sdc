# ============================================================================
# max_delay.sdc - bad input, a bound in place of an edge relation
# ============================================================================

# Control words bounded instead of timed at their edges
set_max_delay 5.0 -from [get_clocks clk_core] -to [get_clocks clk_div2]
