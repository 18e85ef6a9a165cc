# ============================================================================
# mutant29.sby - proof of mutant 29 and its spoiled variant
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
proof:   read_slang rtl/channel/channel_pkg.sv rtl/top/lag_combiner.sv mutant29.sv
spoiled: read_slang -DSPOIL rtl/channel/channel_pkg.sv rtl/top/lag_combiner.sv mutant29.sv
hierarchy -top mutant29

# The unit's own assertions expect the input timing of the partition, which
# the free inputs do not keep, so they are removed.
chformal -remove a:src=*/lag_combiner.sv:*

prep -top mutant29

[files]
# from the repository root, linked by run.sh, so rtl/ is read in place
rtl
tests/formal/mutants/mutant29.sv
