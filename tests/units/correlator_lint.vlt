// ============================================================================
// correlator_lint.vlt - lint waivers for the correlator unit tests
// ============================================================================

`verilator_config
// kit SRAM models: module name differs from the file name, A_DLY has no model
lint_off -rule DECLFILENAME -file "*/sg13g2_sram/verilog/*"
lint_off -rule UNUSEDSIGNAL -file "*/sg13g2_sram/verilog/*"
// each unit uses part of the partition package
lint_off -rule UNUSEDPARAM -file "*rtl/channel/channel_pkg.sv"
// bits 63:60 of a long-lag SRAM word hold no lane
lint_off -rule UNUSEDSIGNAL -file "*rtl/channel/lag_correlator.sv" -match "*sram_read_data*"
// assertion flag: 0 from the start of simulation, set by the first reset that
// reaches the block; the assertion's enable reads the reset synchronously
lint_off -rule PROCASSINIT -file "*rtl/channel/lag_correlator.sv" -match "*reset_seen*"
lint_off -rule SYNCASYNCNET -file "*rtl/channel/lag_correlator.sv" -match "*rst_n*"
