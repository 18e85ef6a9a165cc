# ============================================================================
# mutant92.sby - proof of mutant 92 and its spoiled variant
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
proof:   read_slang rtl/channel/cic_decimator.sv rtl/channel/halfband_decimator.sv mutant92.sv
spoiled: read_slang -DSPOIL rtl/channel/cic_decimator.sv rtl/channel/halfband_decimator.sv mutant92.sv
hierarchy -top mutant92

# The units' own assertions expect the input timing of the partition, which
# the free inputs do not keep, so they are removed.
chformal -remove a:src=*/cic_decimator.sv:* a:src=*/halfband_decimator.sv:*

prep -top mutant92

[files]
# from the repository root, linked by run.sh, so rtl/ is read in place
rtl
tests/formal/mutants/mutant92.sv
