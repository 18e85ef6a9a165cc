# ============================================================================
# mutant30.sby - proof of mutant 30 and its spoiled variant
# ============================================================================

[tasks]
proof
spoiled

[options]
proof:   mode prove
proof:   depth 4
spoiled: mode bmc
spoiled: depth 40
multiclock on
timeout 120

[engines]
smtbmc yices

[script]
# The SRAM macro is a blackbox, cut below so that its read data is free.
read_verilog -sv -lib sram_macro.sv
proof:   read_slang rtl/channel/channel_pkg.sv rtl/common/sram_1024x64.sv rtl/channel/cp_correlator.sv mutant30.sv
spoiled: read_slang -DSPOIL rtl/channel/channel_pkg.sv rtl/common/sram_1024x64.sv rtl/channel/cp_correlator.sv mutant30.sv
hierarchy -top mutant30
cutpoint -blackbox

# A region takes at least 271 samples, too deep for the bounded run, so its
# count is freed there and a launch can follow within a few edges. The
# engine after the launch is unchanged.
spoiled: cutpoint w:u_cp_correlator.region_count

# The unit's own assertions expect the input timing of the partition, which
# the free inputs do not keep, so they are removed.
chformal -remove a:src=*/cp_correlator.sv:*

prep -top mutant30

[files]
# from the repository root, linked by run.sh, so rtl/ is read in place
rtl
tests/formal/mutants/mutant30.sv

[file sram_macro.sv]
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [9:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [9:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);
endmodule
