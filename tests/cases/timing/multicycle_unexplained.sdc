# ============================================================================
# multicycle_unexplained.sdc - bad input, a multicycle path without reason
# ============================================================================

set_multicycle_path 2 -setup -from [get_clocks clk_div4] -to [get_clocks clk_core]
