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

The table gives each target against the figure of the release 1.0 build
and the run that gave it. That build is commit 83b1911, built from a
clean checkout with an empty build folder by `make signoff RELEASE=1
SIGNOFF_JOBS=7` with `THREADS` at 8; the commits after it change only
the records, the documents, the layout picture, the run figures in
`runs/signoff.csv` and own checks, which read the build and change
none of it. The IR drop row comes from a rerun of its changed check on
that build.
The record of the build, with each step's time and verdict, is
runs/release_1_0.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `channel` whole run | PASS | SIGNOFF PASS, 29 groups (setup +0.426 ns, hold +0.043 ns, 37.43 mW) | `signoff run signoff/channel.toml --record` (`make signoff-channel`) |
| `channel` release run | PASS | SIGNOFF PASS, 30 groups, the record group within its 2% among them, in 6,382 s | `signoff run signoff/channel.toml --release` (`make release-channel`) |
| `channel` setup, extracted, slow corner | 137 / 68.5 / 34.25 MHz | WNS +0.885 / +0.741 / +0.411 ns (clk_core / clk_div2 / clk_div4) | `make channel-route-timing` |
| `channel` hold, fast corner | >= 0 | +0.064 ns | `make channel-route-timing` |
| `channel` utilization, routed | 52% | 51.3% (711,580 um2 of cells), PASS | `make floorplan-report` |
| `channel` outline | 2,325,000 um2 | 1,243.68 x 1,865.64 um, 2,320,259 um2 | goals group of the whole run |
| `channel` insertion delay / spread of its three trees (shares) | 2.45 / 0.45 ns | 2.376 / 0.333 ns, PASS | `make channel-route-timing` |
| `cell_search` whole run | PASS | SIGNOFF PASS, 30 groups, in 5,892 s | `signoff run signoff/cell_search.toml --record` (`make signoff-cell_search`) |
| `cell_search` release run | PASS | SIGNOFF PASS, 31 groups, the record group among them, in 5,155 s | `signoff run signoff/cell_search.toml --release` (`make release-cell_search`) |
| `cell_search` setup / hold, sign-off, both modes, every corner | >= 0 | setup +0.243 ns, hold +0.074 ns over 21,292 endpoints, PASS | whole run, slack group |
| `cell_search` slew, capacitance, fanout | Liberty limits | 0 / 0 / 0 pins over, PASS | whole run, electrical group |
| `cell_search` die | 14,066,000 um2 | 5,135.04 x 2,732.52 um, 14,031,600 um2 | goals group of the whole run |
| Power at the workload, typical corner | none | 172.65 mW: four partitions at 37.43 mW each and the top's own cells and SRAMs at 22.91 mW | power groups of both whole runs |
| Static IR drop, die's worst node | 3% (36 mV) per rail | VDD 2.73 mV, VSS 2.01 mV, both on the top's own grid; inside a partition 1.55 / 1.97 mV (the partition's worst node 1.42 / 1.81 mV plus the top at the partitions' pins 0.13 / 0.16 mV), PASS | rerun of `make ir-drop` on the release 1.0 build with both whole runs' instance power |
| Die-wide insertion delay and skew, slow corner | 5.1 ns, 0.7 ns | 4.883 ns / 0.449 ns over 22,053 sinks, PASS | `make clock-report` |
| Flat timing of both levels, every mode and corner | >= 0 | PASS in all six runs: setup +0.243 ns (func, slow), hold +0.043 ns (fast, both modes) | `make flat-timing` |
| Synchronous paths at their real edge relation, no false path | every relation | channel 20, top 18, flat 154 relations, 0 exceptions between registers, PASS | `make edge-report EDGE_STAGE=final`, `make edge-report-flat` |
| Channels between partitions | 40 um | 39.84 um, PASS | `make floorplan-report` |
| Scan shift through all 20 chains, routed netlists | every chain | 20 chains, 24,053 flops, 3,263 shift edges, PASS | `make sim-scan-shift` |
| Outputs known after each reset (Icarus) | no X or Z | 8 outputs known after every reset, PASS | `make sim-reset-known` |
| Dividers in phase after reset and after shift | DR-7 | PASS on the RTL and on both final netlists (5 gate sets, 470 edges) | `make sim-divider-phase` |
| Surviving mutants 28 and 95 unobservable at the ports, 92 only at the CIC's | proof | PASS, 3 proofs and 3 spoiled variants, 11 s | `make prove-mutants` |
| Hypotheses per half frame (bench, run workload) | >= 9,600 | 9,600 | bench group |
| Coverage and mutants, top and partition | 90%; 85% of 30 and 70% of 20 | PASS at both levels; the top's survivors are 7, 23 and 24 with their reasons, 28 and 95, which `make prove-mutants` proves unobservable at the ports, and 92, which shows only at the CIC's own port and which a unit run of the decimators kills | whole runs |
| Hand-off views written and read back | every view | every view written; every read-back PASS (LEF, netlists, LVS netlists, GDS, wrapper timing in OpenSTA and OpenROAD, port slacks of the model within their tolerances of the block's own) | `make handoff` |
| Bench run time, all runs | 40 s | 250 s of CPU in the top's whole run and 125 s in the partition's, open | bench group |
| CI run time | 20 minutes | 5,441 s for commit 83b1911, of which the mutants groups take about 5,000 s, open | runs/flow_checks.rst, Section 4 |
| Partition cells, synthesis, no buffers | planned 17,000 (limit 34,000) | 35,153 | runs/sizing.rst |

## Status

Release 1.1, which gates the clocks of idle registers to cut the
workload power on release 1.0's outline and pins, is in progress and not
signed off; the table above is still release 1.0's, whose build (commit
83b1911) stays reproducible. The first gated partition (RTL of commits
2368759 and ff231c6) came to 25.07 mW at the workload against 37.43 mW,
with 31,556 synthesized cells against 35,180; its whole run fails the
electrical and clocks groups (runs/power_recovery.rst, Section 7). The
top's own gates (peak sorter and accumulator, commit 4ad0c63; energy and
cp combiners, commit c27f44c) are in the RTL, pass the locked bench and
the unit tests, and are not yet laid out. Open items stand in `tb/pending`.

The RTL is frozen at commit 7d32f02; after the freeze an RTL change needs
a reason from a report, a review finding or a failing test.

Closed:
- Release 1.0 (see the table and runs/release_1_0.rst): both levels' whole runs with
  `--record` and with `--release` end SIGNOFF PASS on the build of
  commit 83b1911 from an empty build folder, every own check passes,
  `make handoff` writes and reads back every view, and
  the pending list was empty.
- Both levels are laid out on the outline derived at 52%
  (specification, Sections 7.2 to 7.4). The partition's utilization is
  51.3% and `make floorplan-report` passes.
- The fifth pass's setup miss at the top (-0.011 ns at one endpoint)
  is closed by the ECO at sign-off's capacitance (commit 28c95f6); the
  release build's whole run gives setup +0.243 ns and hold +0.074 ns.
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
  into the partitions.
- Mutants 28, 92 and 95: k-induction proofs show that no port of the top
  observes 28 or 95, and that 92 shows only at the CIC's own port; a
  unit run of the decimators kills 92 (runs/mutants_top.rst, Section 5).
- The ECO and `remove_cloned_muxes` share one `move_loads`.
- CI runs the top's early sign-off on its synthesized netlist
  (runs/flow_checks.rst, Section 4).
- `make handoff` writes and reads back the hand-off views, `make pictures`
  the layout pictures, and doc/integration.rst is the datasheet for the
  SoC.

Open:
- CI takes 5,441 s (commit 83b1911) against the 20-minute aim; the
  mutants groups of both levels take about 5,000 s of it
  (runs/flow_checks.rst, Section 4.4). The bench's runs take
  250 s of CPU in the top's whole run and 125 s in the partition's against the 40 s goal.
- The ECO's repair commands size the nets that they make on wire-load
  models (`EST-0027`). With an estimate mode set, the first
  `insert_buffer` after a `replace_cell` stops with `EST-0104`
  (runs/cell_search_route.rst, Section 11.3), so the ECO keeps the
  extraction alone and judges its result on its own extraction after
  the reroute.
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
- Repeated code: `duplicates` lists 337 pairs of places that share runs
  of six or more lines (249 by shape alone). The largest are the
  instance port lists that the RTL, the unit benches and the formal
  mutant harnesses in `tests/formal/mutants/` repeat; none was reduced.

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
`signoff run --record` at both levels and the own checks, and fails at
the end if any step failed; `make signoff RELEASE=1` adds each level's
`signoff run --release` after its record run. From an empty build folder
it took 5 h 57 min on 15 cores for release 1.0 (runs/release_1_0.rst)
and runs outside CI. `make handoff`, after the top's whole run, writes
the views for integration into `build/handoff` and reads them back
(doc/integration.rst, Section 12), failing if either level's LEF
leaves release 1.0's outline and pins (`make lef-check`,
runs/lef_check.rst), and `make pictures` draws the layout pictures.

## Tools

The project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, netgen (hand-off read-back), SymbiYosys with Yices (`make prove-mutants`), Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
