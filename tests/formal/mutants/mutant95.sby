# ============================================================================
# mutant95.sby - proof of mutant 95 and its spoiled variant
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
proof:   read_slang rtl/channel/cic_decimator.sv mutant95.sv
spoiled: read_slang -DSPOIL rtl/channel/cic_decimator.sv mutant95.sv
hierarchy -top mutant95

# The unit's own assertions expect the input timing of the partition, which
# the free inputs do not keep, so they are removed.
chformal -remove a:src=*/cic_decimator.sv:*

prep -top mutant95

[files]
# from the repository root, linked by run.sh, so rtl/ is read in place
rtl
tests/formal/mutants/mutant95.sv
