// ============================================================================
// lint.vlt - lint waivers for the cyclic-prefix correlator unit test
// ============================================================================

`verilator_config
// kit cell models, several modules in one file
lint_off -rule DECLFILENAME -file "*tb/cell_models.sv"
