# ============================================================================
# multicycle_explained.sdc - a multicycle path with its written reason
# ============================================================================

# Half-band words into the window are held for two clk_core cycles by the
# source, so the capture may take the second edge
set_multicycle_path 2 -setup -from [get_clocks clk_div4] -to [get_clocks clk_core]
set_multicycle_path 1 -hold  -from [get_clocks clk_div4] -to [get_clocks clk_core]
