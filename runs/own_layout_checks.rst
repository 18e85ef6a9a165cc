.. ============================================================================
.. own_layout_checks.rst - utilization, channel widths and IR drop
.. ============================================================================

==========================================
Utilization, Channel Widths and IR Drop
==========================================

1. Checks
=========

Two of the specification's targets are not measured by ``signoff``: the
partition's utilization with the channel widths between partitions, and the
static IR drop of both levels together. Each is a script of the project,
run by a Makefile target outside ``make test``, as the following table
shows. Each prints one line per item and a last verdict line, and exits
non-zero on a failure, a missing database or table, or a line it cannot
read.

====================  ===========================  ===============================  ==============================================================
Input                         Result
============================  ==============================================================
top placed by the flow        ``FAIL u_channel0 - u_channel1 40.32 um, above 40.0 um``,
                              three times, exit 1 (Section 3)
partition core cut by 300 um  ``FAIL partition utilization 77.1%, above 52.0%``, exit 1
                              (``setCoreArea`` on a copy of the placed partition)
partition cells not placed    ``FAIL 36082 standard cells not placed``, exit 1
                              (``build/channel/pdn.odb``)
top database missing          ``FAIL no database build/cell_search/place.odb``, exit 1
partition power times 20      ``FAIL VDD 56.14 mV (4.68%), above 3.0% of 1.2 V`` and
                              ``FAIL VSS 77.47 mV (6.46%)``, exit 1 (1,432 mW)
power table missing           ``FAIL no power table``, exit 1
power table, unknown name     ``FAIL power table ..., line 2: no instance (Watts) in
                              build/channel/place.odb``, exit 1
============================  ==============================================================
