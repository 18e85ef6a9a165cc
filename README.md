# osumilite-cs: LTE cell searcher on IHP SG13G2

`cell_search` searches four receive antennas at once for the LTE primary
synchronization signal and combines them. Four hardened partitions,
`channel`, each decimate one antenna's 12-bit I/Q at 30.72 Msps by 16 and
correlate it against the three PSS roots at all 9,600 timing hypotheses of
a half frame. The top level accumulates the energies over one to eight
half frames, keeps the eight best candidates of each root, and refines
timing and fractional frequency offset with two cyclic-prefix passes. It
runs on a 137 MHz core clock with on-block 2:1 and 4:1 divided clocks and
holds 16 SRAMs. The datasheet is `doc/specification.rst`, the ports and
registers are in `doc/interface.rst`, and the integration notes in
`doc/integration.rst`.

![Routed channel partition](runs/channel_route.png)

## Targets and measured results

The table gives each target against the latest measured figure and the
run record that holds it. Figures of the routed partition come from
`make channel-final` at commit 77653c9 (runs/channel_route.rst); its RTL
has changed since in `channel_control` only (status events). Top-level
figures come from placement on views of the placed partition, with ideal
clocks, and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `channel` setup, slow corner, extracted | 137 / 68.5 / 34.25 MHz | WNS +0.909 / +1.324 / +0.991 ns | runs/channel_route.rst |
| `channel` hold, slow / typical / fast | >= 0 | +0.094 / +0.084 / +0.054 ns | runs/channel_route.rst |
| `channel` timing and layout sign-off checks | PASS | 15 groups PASS, power 38.0 mW, setup +0.866 ns, hold +0.031 ns | runs/channel_route.rst |
| `channel` DRC and LVS | PASS | LVS PASS on the final GDS; DRC PASS on the GDS before the last repair changes | runs/channel_route.rst |
| `channel` insertion delay (partition share) | 2.0 ns | 2.35 ns | runs/channel_route.rst |
| `channel` skew of the three trees (partition share) | 0.3 ns | 0.295 ns | runs/channel_route.rst |
| `channel` utilization, routed | 52% | 49.8% | runs/channel_route.rst |
| `cell_search` setup at placement, slow corner | 137 MHz | WNS +0.705 ns, every clock met | runs/cell_search_place.rst |
| Die-wide insertion delay and skew | 5.1 ns, 0.7 ns | top not built past placement | |
| Static IR drop | 1.5% per level | `channel`: `ir` check PASS; top not run | runs/channel_route.rst |
| Hypotheses per half frame (bench, run workload) | >= 9,600 | 9,600 | `signoff --only bench` |
| Partition cells, synthesis, no buffers | planned 17,000 (limit 34,000) | 35,153 | runs/sizing.rst |
| Top's own cells, synthesis, no buffers | planned 14,000 (limit 28,000) | 19,959 | runs/sizing.rst |
| Mutants caught, top / partition | 26 of 30 and 14 of 20 | PASS / PASS | runs/mutants_top.rst |
| Bench run time, all runs | 40 s | about 130 s of CPU | `signoff --only bench` |

## Status

Closed:
- Specification, interface, integration notes, constraints and the review
  table (DR-1 to DR-13, SR-1 to SR-5) in `doc/`.
- Bit-exact reference model in `model/`, with its generated test cases in
  `tests/cases/`.
- RTL of every unit at full size with all 16 SRAMs, `LANES` = 2.
- Top-level testbench with 12 runs, each against the model;
  `signoff run --only lock,design,bench,mutants` passes at both levels.
- Flow through placement of both levels, with early sign-off passing at
  both; the partition routed to GDS as a first pass.

Open:
- The top level is not yet routed; die-wide clock balancing, flat timing,
  IR drop and the project's own sign-off scripts are not built.
- The partition's insertion delay is 0.35 ns over its share.
- The bench's runs take about 130 s of CPU against 40 s.
- The partition is about twice its planned size (runs/sizing.rst), so the
  planned size and the outlines were derived again.
- Surviving mutants that are not caught are listed with their reasons in
  runs/mutants_top.rst.

The design is not signed off: no level has had a full `signoff run`.

## Running

The test command, which `.ci/run` calls:

    make test

It runs the model's checks, the unit tests (`tests/units/run_all.sh`),
`signoff run --only lock,design,bench,mutants` at both levels, the flow
through placement of both levels with the floorplan check, and `signoff
run --early` on both placed databases. `make channel-place`,
`make channel-final` and `make cell_search-place` run the physical
stages alone; each stage writes `build/LEVEL/STAGE.odb` and reruns only
when its inputs' content changes.

## Tools

The project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
