# ============================================================================
# false_path.sdc - bad input, a false path between synchronous clocks
# ============================================================================

# Energy capture cut from its real edge relation
set_false_path -from [get_clocks clk_div2] -to [get_clocks clk_core]
