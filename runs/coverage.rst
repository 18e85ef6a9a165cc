.. ============================================================================
.. coverage.rst - line and branch coverage of the testbench
.. ============================================================================

========
Coverage
========

1. Runs
=======

Coverage is measured by the sign-off command on the RTL of each level,
over every run of the bench that the level's design description lists.
The top runs all twelve runs of ``tb/cell_search_tb.sv``. The partition
is covered where it stands in the top, over its four instances, by the
runs that ``designs/channel.json`` lists. The bar is 90% of lines and 90% of
branches at each level. The commands were these, each with its own
folder::

    signoff run signoff/cell_search.toml --only coverage -j 4 --out build/h-bench/cov-top
    signoff run signoff/channel.toml --only coverage -j 4 --out build/h-bench/cov-channel

Both levels met the bar on the first run, at commit 6f0357e, so no check
was added for coverage. Coverage has been part of the bench targets of
the Makefile (``make test-bench``) since commit 91a676a, which also added
the run ``backpressure`` to the partition's list for a surviving mutant
(mutants_top.rst, Section 4).

2. Results
==========

The figures before and after that change are given in the following
table.

==========  =======  ===================  ====================  ========================
Level       Commit   Lines                Branches              Runs
==========  =======  ===================  ====================  ========================
top         6f0357e  99.57% (2087/2096)   99.08% (865/873)      12
partition   6f0357e  99.49% (1164/1170)   98.44% (505/513)      6
top         e572f35  99.57% (2087/2096)   99.08% (865/873)      12, unchanged
partition   e572f35  99.49% (1164/1170)   98.44% (505/513)      7, with ``backpressure``
==========  =======  ===================  ====================  ========================

The later runs were made at commit e572f35, whose RTL and bench are
those of 91a676a, with ``--only lock,design,bench,coverage -j 4`` into
``build/h-bench/final-top`` and ``build/h-bench/final-channel2``. The
added run reaches no line or branch that the other six had missed, so
the partition's figures are unchanged.

The tool reports::

    PASS  coverage     3 of 3 items passed, 174 s
            note: 17 points in constant functions, or in code that constants switch off, are not counted

for the top, and the same verdict in 105 s, with one point not counted,
for the partition.

3. Code Not Reached
===================

The lines and branches that no run reaches are listed in the following
table, with the condition that would reach them. None is excluded.

==================================  ====================================================
Place                               Not reached, because
==================================  ====================================================
halfband_decimator.sv:60, 62        no run drives a half-band output past 12 bits, so
                                    neither arm of its saturation is taken
pss_correlator.sv:644, then-arm     no hypothesis energy exceeds 16 bits after
                                    ``energy_shift``
lag_correlator.sv:456, then-arm     no long-lag metric exceeds 16 bits after
                                    ``lag_shift``
energy_accumulator.sv:49            no run searches three or four half frames (the runs
                                    use N = 1, 2 and 8)
cp_combiner.sv:302, then-arm        no pass-2 peak has a sum of exactly zero
search_control.sv:334               no run's 16 h_c + o_2 reaches 151,572, where T
                                    wraps into the half frame
cp_correlator.sv:282                the centre 16 h_c always lies before 16 g_s, since
                                    h_c < 9,600 < g_s, so the request never has to move
                                    back a half frame
channel.sv:182 to 184, then-arms    partition only: ``test_mode`` is raised in the run
                                    ``divider`` alone, which the partition does not list
==================================  ====================================================

The saturation arms of the two correlators and the decimator are
checked by no run, so a fault that only shows at full scale would pass
the bench. They are listed here as a weakness of the bench rather than
covered by an exclusion.
