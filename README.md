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

![Routed die: standard cells blue, SRAMs orange, the four partitions outlined](runs/cell_search_layout.png)

## Targets and measured results

The table gives each target against the figure of the fifth pass and the
run that gave it. Both levels were laid out in one build folder at commit
9ef7c08: the partition from its synthesis on (`make channel-final
channel-views THREADS=8`), the top from its floorplan on (`make
cell_search-final THREADS=8`; its synthesized netlist, whose inputs had
not changed, was kept). The build folder was not empty, so this is not
yet the release build (see Open). Records: runs/channel_route.rst
Section 12, runs/cell_search_route.rst Section 11, runs/flat_timing.rst
Section 4.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `channel` setup, extracted, slow corner | 137 / 68.5 / 34.25 MHz | WNS +0.885 / +0.741 / +0.411 ns (clk_core / clk_div2 / clk_div4) | `make channel-route-timing` |
| `channel` hold, slow / typical / fast | >= 0 | +0.130 / +0.104 / +0.064 ns | `make channel-route-timing` |
| `channel` whole run | PASS | SIGNOFF PASS, 29 groups (setup +0.426 ns, hold +0.043 ns, 37.43 mW, die-area goal) | `signoff run signoff/channel.toml --record` |
| `channel` utilization, routed | 52% | 51.3% (711,580 um2 of cells), PASS | `make floorplan-report` |
| `channel` outline | 2,325,000 um2 | 1,243.68 x 1,865.64 um, 2,320,259 um2 | goals group of the whole run |
| `channel` insertion delay / spread of its three trees (shares) | 2.45 / 0.45 ns | 2.376 / 0.333 ns, PASS | `make channel-route-timing` |
| `cell_search` setup / hold, extracted (flow's nominal capacitance) | >= 0 | +0.530 ns (clk_div2, slow) / +0.081 ns (fast) | `make cell_search-route-timing` |
| `cell_search` setup / hold, sign-off, both modes, every corner | >= 0 | setup -0.011 ns (func, slow, 1 of 7,295 endpoints), FAIL, open (`signoff/pending`); hold +0.040 ns; PASS elsewhere | whole run, slack group |
| `cell_search` slew, capacitance, fanout | Liberty limits | 0 / 0 / 0 pins over, PASS | whole run, electrical group |
| `cell_search` global route overflow / router markers | 0 / 0 | 0 after 13 extra iterations at 4.56 m / 0 (3.89 m routed) | runs/cell_search_route.rst, Section 11.2 |
| `cell_search` whole run | PASS | SIGNOFF FAIL: 26 groups pass (DRC, LVS, gate simulation 24 of 24, mutants, coverage, electrical, goals among them); slack fails as above, and power, IR and levels stopped because the run started before the partition's run had written its report (`signoff/pending`) | `signoff run signoff/cell_search.toml --record` |
| `cell_search` die | 14,066,000 um2 | 5,135.04 x 2,732.52 um, 14,031,600 um2 | goals group of the whole run |
| Die-wide insertion delay and skew, slow corner | 5.1 ns, 0.7 ns | 4.714 ns / 0.407 ns over 22,053 sinks, PASS | `make clock-report` |
| Flat timing of both levels, every mode and corner | >= 0 | PASS in all six runs: setup +0.658 ns (func, slow, top's clk_div2), hold +0.064 ns (fast, both modes); the partition's own run bounds the flat one in every copy | `make flat-timing` |
| Synchronous paths at their real edge relation, no false path | every relation | channel 20, top 18, flat 154 relations, 0 exceptions between registers, PASS | `make edge-report EDGE_STAGE=final`, `make edge-report-flat` |
| Channels between partitions | 40 um | 39.84 um, PASS | `make floorplan-report` |
| Static IR drop, both levels together | 3% (36 mV) per rail | not measured on the fifth pass (no top power, see the whole run); 1.44 / 1.53 mV on the fourth pass | `make ir-drop` with both whole runs' instance power |
| Scan shift through all 20 chains, routed netlists | every chain | 20 chains, 24,053 flops, PASS | `make sim-scan-shift` |
| Outputs known after each reset (Icarus) | no X or Z | PASS | `make sim-reset-known` |
| Dividers in phase after reset and after shift | DR-7 | PASS on the RTL and on both final netlists (5 gate sets) | `make sim-divider-phase` |
| Surviving mutants 28 and 95 unobservable at the ports, 92 only at the CIC's | proof | PASS, 3 proofs and 3 spoiled variants, 9 s | `make prove-mutants` |
| Hypotheses per half frame (bench, run workload) | >= 9,600 | 9,600 | bench group |
| Coverage and mutants, top and partition | 90%; 85% of 30 and 70% of 20 | PASS at both levels; the top's survivors are 7, 23 and 24 with their reasons, 28 and 95, which `make prove-mutants` proves unobservable at the ports, and 92, which shows only at the CIC's own port and which a unit run of the decimators kills | whole runs |
| Bench run time, all runs | 40 s | 222 s of CPU in the top's whole run, 143 s in the partition's, open | bench group |
| CI run time | 20 minutes | 6,588 s, of which the mutants groups take about 5,000 s, open | runs/flow_checks.rst, Section 4 |
| Partition cells, synthesis, no buffers | planned 17,000 (limit 34,000) | 35,153 | runs/sizing.rst |

## Status

The RTL is frozen at commit 7d32f02; after the freeze an RTL change needs
a reason from a report, a review finding or a failing test.

Closed in the fifth pass:
- Both levels are laid out on the outline derived at 52%
  (specification, Sections 7.2 to 7.4). The partition's utilization is
  51.3% and `make floorplan-report` passes.
- Flat timing and the partition's own run agreed to within 1 ns no
  longer on the scan ports of chains 0 to 2: their budget at the
  partition did not count the top's buffers and wire. The partition's
  budget now covers them and its own run bounds the flat one
  (runs/flat_timing.rst, Section 4).
- The clock shares are derived again from the measured trees
  (specification, Section 8); the partition's tree (2.376 / 0.333 ns)
  meets them and the die-wide checks pass.
- The partition's LEF carries antenna areas on every pin
  (`flow/antenna_lef.tcl`), so the top's antenna checks count the nets
  into the partitions; global route at the top found 160 such nets and
  placed 23 diodes.
- Mutants 28, 92 and 95: k-induction proofs show that no port of the top
  observes 28 or 95, and that 92 shows only at the CIC's own port; a new
  unit run of the decimators kills 92 (runs/mutants_top.rst, Section 5).
- The ECO and `remove_cloned_muxes` share one `move_loads`.
- CI runs the top's early sign-off on its synthesized netlist
  (runs/flow_checks.rst, Section 4).
- `make handoff` writes and reads back the hand-off views, `make pictures`
  the layout pictures, and doc/integration.rst is a datasheet for the
  SoC.

Open:
- Release 1.0 is not signed off. Its first build, of commit b8873b9
  from an empty build folder (runs/release_1_0.rst), laid out both
  levels and passed every own check (flat timing setup +0.243 ns and
  hold +0.043 ns, clock report 4.883 / 0.449 ns, scan shift, reset,
  divider phase, floorplan), and the top's `signoff --only timing`
  passed with setup +0.243 ns and hold +0.074 ns, which closes the
  fifth pass's -0.011 ns miss. Both whole runs stopped at once with
  SIGNOFF ERROR, because the tool refuses `--record` and `--release` in
  one run, so no whole run, power, IR, levels or `make ir-drop` comes
  from this build, and `make handoff` failed at its read-back. `make
  signoff RELEASE=1` now runs the record and the release runs apart;
  it is the next build. `signoff/pending` is empty, so the next whole
  runs judge every item afresh.
- The ECO's repair commands size the nets that they make on wire-load
  models (`EST-0027`). With an estimate mode set, the first
  `insert_buffer` after a `replace_cell` stops with `EST-0104`
  (runs/cell_search_route.rst, Section 11.3), so the ECO keeps the
  extraction alone and judges its result on its own extraction after
  the reroute.
- CI takes 6,588 s against the 20-minute aim; the mutants groups of both
  levels take about 5,000 s of it (runs/flow_checks.rst, Section 4.4).
  The bench's runs take 222 s of CPU against the 40 s goal.
- The timing views from `write_timing_model` carry no derates, and the
  top's sign-off times a partition's `clk_div2` and `clk_div4` flops
  from its `clk_core` pin with `clk_core`'s uncertainty; flat timing
  (`make flat-timing`) is the check that covers both.
- The partition's LEF gives gate and diffusion areas but no partial
  metal areas.
- The top's DRC leaves out the kit's extra rules (`[decks] extra_rules =
  false`), as the tool's release of over 10,000 cells does; the
  partition's run checks them on its own layout. The stricter antenna
  deck of the second pass (runs/cell_search_route.rst, Section 8.5) is
  history and no check.
- The partition is about twice its planned size (runs/sizing.rst).
- A weakness found by reasoning: where a divided clock's retiming flop in
  a partition starts at 1 and its reset port at 0, a zero-delay,
  two-state simulation never resets that domain, since its clock is
  gated off during reset.

## Running

The test command, which `.ci/run` calls:

    make test

It runs the model's checks, the unit tests (`tests/units/run_all.sh`),
`signoff run --only lock,design,bench,coverage,mutants` at both levels,
the partition's flow through placement with its floorplan check and
`signoff run --early` on its placed database, and `signoff run --early`
on the top's synthesized netlist with the partition's views. `make
channel-final` and `make cell_search-final` run the physical stages;
each stage writes `build/LEVEL/STAGE.odb` and reruns only when its
inputs' content changes. `make signoff` builds both levels to GDS, runs
`signoff run` at both levels and the own checks, and fails at the end
if any step failed; it takes several hours and runs outside CI. `make
handoff` writes the views for integration into `build/handoff`
(doc/integration.rst, Section 12), and `make pictures` the layout
pictures.

## Tools

The project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, netgen (hand-off read-back), SymbiYosys with Yices (`make prove-mutants`), Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
