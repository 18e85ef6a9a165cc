`verilator_config
// kit SRAM model, not project code
lint_off -file "*/sg13g2_sram/verilog/*"
// channel_pkg constants serve the other channel units too
lint_off -rule UNUSEDPARAM -file "*rtl/channel/channel_pkg.sv"
// assertion flag: 0 from the start of simulation, set by the first reset that
// reaches the block
lint_off -rule PROCASSINIT -file "*rtl/channel/window_buffer.sv" -match "*reset_seen*"
