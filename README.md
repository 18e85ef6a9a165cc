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

The table gives each target against the figure of the release 1.0.2
build and the run that gave it. The partition's figures come from the
release 1.0.1 build of commit 6a40c5d (runs/release_1_0_1.rst), and the
top's from release 1.0.2, the same build with two more ECO stages on
the routed top, of commit f98aed9 (runs/release_1_0_2.rst). Both were
built with `THREADS` at 8, by the steps of `make signoff` run one at a
time. The later commits change records, documents, the pending list, a
model sweep, and an ECO script that is outside the build
(`flow/cell_search/eco_trim.tcl`, which runs at commit 17f5890).
Release 1.0.1 (commit 6a40c5d) and release 1.0 (commit 83b1911,
runs/release_1_0.rst) stay reproducible from their commits.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `channel` whole run | PASS | SIGNOFF PASS, 29 groups (setup +0.413 ns, hold +0.020 ns, 37.92 mW), in 4,625 s | `make signoff-channel` |
| `channel` setup, extracted, slow corner | 137 / 68.5 / 34.25 MHz | WNS +0.934 / +0.825 / +0.403 ns (clk_core / clk_div2 / clk_div4) | `make channel-route-timing` |
| `channel` hold, fast corner | >= 0 | +0.035 ns | `make channel-route-timing` |
| `channel` utilization, routed, blockages counted as blocked | 52% | 53.5% (715,797 of 1,338,798 um2), and 54.8% placed with 15% growth: FAIL, listed | `make floorplan-report`, `make channel-check` |
| `channel` outline | 2,325,000 um2 | 1,243.68 x 1,865.64 um, 2,320,259 um2, release 1.0's | goals group of the whole run |
| `channel` insertion delay / spread of its three trees (shares) | 2.45 / 0.45 ns | 2.350 / 0.321 ns, PASS | `make channel-route-timing` |
| `cell_search` whole run | PASS | SIGNOFF PASS, 30 groups (setup +0.416 ns, hold +0.056 ns, 173.13 mW), in 3,902 s | `make signoff-cell_search` |
| `cell_search` setup / hold, sign-off, both modes, every corner | >= 0 | setup +0.416 ns, hold +0.056 ns over 21,454 endpoints, PASS | whole run, slack group |
| `cell_search` slew, capacitance, fanout | Liberty limits | 0 / 0 / 0 pins over, PASS | whole run, electrical group |
| `cell_search` die | 14,066,000 um2 | 5,135.04 x 2,732.52 um, 14,031,600 um2 | goals group of the whole run |
| Power at the workload, typical corner | none | 173.13 mW: four partitions at 37.92 mW each and the top's own cells and SRAMs at 21.45 mW (release 1.0: 172.65 mW) | power groups of both whole runs |
| Static IR drop, die's worst node | 3% (36 mV) per rail | VDD 4.20 mV on the top's own grid, VSS 3.60 mV inside a partition, PASS | `make ir-drop` |
| Die-wide insertion delay, slow corner, derated, func and shift | 5.1 ns | 4.618 ns in both modes, PASS | `make clock-report` |
| Die-wide skew, slow corner, derated, func and shift | 0.7 ns | 0.721 ns in both modes, FAIL after three attempts, listed | `make clock-report` |
| Flat timing of both levels, every mode and corner | >= 0 | setup +0.545 ns (func, slow), hold +0.020 ns (func and shift, fast), PASS | `make flat-timing` |
| Synchronous paths at their real edge relation, no false path | every relation | channel 20, top 18, flat 154 relations, 0 exceptions between registers, PASS | `make edge-report EDGE_STAGE=final`, `make edge-report-flat` |
| Channels between partitions | 40 um | 39.84 um, PASS | `make floorplan-report` |
| Scan shift through all 20 chains, routed netlists | every chain | 20 chains, 3,290 shift edges, PASS | `make sim-scan-shift` |
| Outputs known after each reset (Icarus) | no X or Z | 8 outputs known after every reset, PASS | `make sim-reset-known` |
| Dividers in phase after reset and after shift | DR-7 | PASS on the RTL and on both final netlists | `make sim-divider-phase` |
| Surviving mutants 28 and 95 unobservable at the ports, 92 only at the CIC's | proof | PASS, 3 proofs and 3 spoiled variants | `make prove-mutants` |
| Clean LTE cells found at their timing (model, 2,000 cells of both bandwidths, 25 dB, 60 dB and noiseless) | every cell | every single-path cell found, 0 decisions off the PSS peak; 70 of 500 cells through the four-path channel of DR-10 missed by the prefix passes (10 with the best of three rules measured), FAIL, listed | `model/sweep_decision.py`, `model/sweep_prefix_passes.py`, `make test-model` |
| A search whose late sample was replaced ends and reports | every search | the bench's late run (clk_core 8.059 ns, hypothesis 9,599 replaced) reports all 29 words with late 0xF, PASS | whole run, bench group |
| Hypotheses per half frame (bench, run workload) | >= 9,600 | 9,600 | bench group |
| Coverage and mutants, top and partition | 90%; 85% of 30 and 70% of 20 | PASS at both levels: top lines 99.4%, branches 99.0%, mutants 86.7% and 80.0% (survivors 7, 23, 24, 28, 92, 95 as in release 1.0, and 106 and 108 of the accumulator); partition 93.3% and 95.0% | whole runs |
| Hand-off views written and read back | every view, LEF as release 1.0's | every view written; every read-back PASS (LEF, netlists, LVS netlists, GDS, wrapper timing in OpenSTA and OpenROAD, port slacks of the model within their tolerances); both LEFs equal release 1.0's outline and pins (`make lef-check`: 854 and 895 rows, 268 and 267 pins) | `make handoff` steps |
| Bench run time, all runs | 40 s | 166 s of run time in the bench group, open | `signoff run --only design,bench` |
| CI run time | 20 minutes | 6,491 s for the last landed CI before this build, open | CI |
| Partition cells, synthesis, no buffers | planned 17,000 (limit 34,000) | 35,239 | partition whole run |

## Status

Release 1.0.1 repairs three faults of release 1.0 and measures three
figures as strictly as their targets:

- The decision takes the best candidate from h_lag - 127 to h_lag + 145,
  every position at which a cell's long-lag metric can peak, where
  release 1.0's window (h_lag - 2 to h_lag + 11) missed the PSS peak of
  clean LTE cells (specification 4.8, runs/decision_window.rst).
- The accumulator counts its own half frames, ends the accumulation at
  hypothesis 9,599 or at long-lag position 9,600 N + 8, and moves to a
  word's group whether or not lane 3 came, so a replaced late
  hypothesis no longer stops the search (runs/late_samples.rst).
- Utilization counts the blockage over the macro column as blocked, and
  the placed partition is judged by it with its growth; the clock
  report judges derated insertion and skew in both modes
  (runs/measures.rst).

The top's clock trunk is buffered every 300 um instead of 200 um, which
brought the die-wide derated insertion from about 5.13 ns to 4.6 ns.
Release 1.0.2 adds two ECO stages on the routed top: the partitions'
clock pins are padded after the last reroute, and the scan inputs get
the hold margin that flat timing needs (runs/release_1_0_2.rst). Both
levels' whole runs end SIGNOFF PASS; three own checks miss and are
listed below, so the design is not signed off as a release.

Open, each in `tb/pending`:
- Partition utilization, 53.5% routed against 52%, on release 1.0's
  outline, which was sized with the blockage counted as free.
- Die-wide skew, 0.721 ns against 0.7 ns with derates, after three
  attempts (the 300 um trunk, the top's registers padded early, the
  partitions' pins padded after the last reroute). Each partition's own
  derated spread is 0.521 ns and partitions share only the trunk, so
  their pins must lie within about 0.04 ns, and pads come in steps of
  0.097 ns. A trim by driver size put the pins within 0.019 ns but read
  0.745 ns, since a weak driver's slew delays the partition's tree; it
  is outside the build (runs/release_1_0_2.rst, Section 4).
- Cells through the four-path channel of DR-10 whose earlier paths carry
  half of the strongest path's power or more: the two prefix passes sum
  prefix sets half a frame apart, and on the nearly flat multipath
  metric their maxima lie on different path corners (70 of 500 missed
  in the model's sweep). Three rules on the top's controls missed 34,
  13 and 10, and no rule that places pass 2 from pass 1's data can do
  better than about 15 (runs/prefix_passes.rst). One step-1 pass of 64
  offsets missed none in the model; it is a partition change that was
  not made.
- The release runs (`--release`) of either level were not run for this
  build, since they fail while any item is listed.
- Two mutants of the top's accumulator (106 and 108) survive; a late
  case at N = 2 kills neither, and above 122.88 MHz, the lowest clk_core
  at which the FIFO keeps up, no two neighbouring hypotheses are
  replaced, which 106 needs (runs/bench_cases.rst, Section 7).
- CI takes over the 20-minute aim, most of it in the mutants groups,
  and the bench's runs take 166 s against the 40 s goal.
- The ECO's repair commands size the nets that they make on wire-load
  models (`EST-0027`), so the ECO keeps the extraction alone and judges
  its result on its own extraction after the reroute
  (runs/cell_search_route.rst, Section 11.3).
- The timing views from `write_timing_model` carry no derates, and the
  top's sign-off times a partition's `clk_div2` and `clk_div4` flops
  from its `clk_core` pin with `clk_core`'s uncertainty; flat timing is
  the check that covers both.
- The partition's LEF gives gate and diffusion areas but no partial
  metal areas.
- The top's DRC leaves out the kit's extra rules (`[decks] extra_rules =
  false`), as the tool's release of over 10,000 cells does; the
  partition's run checks them on its own layout.
- The partition is about twice its planned size (runs/sizing.rst).
- A weakness found by reasoning: where a divided clock's retiming flop in
  a partition starts at 1 and its reset port at 0, a zero-delay,
  two-state simulation never resets that domain, since its clock is
  gated off during reset.
- Repeated code: `duplicates` lists pairs of places that share runs of
  six or more lines, most of them instance port lists; none was
  reduced.

The workload power breakdown of release 1.0 is in runs/power_recovery.rst;
the clock gates chosen from it are not in this design.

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
and runs outside CI. It fails at the end while an own check misses,
listed or not. In CI, a miss of the partition's floorplan check, and a
failed model check, pass only while `tb/pending` lists them
(`floorplan:LEVEL:ITEM`, `model:CHECK`), and a listed item that passes
fails. `make handoff`, after the top's whole run, writes
the views for integration into `build/handoff` and reads them back
(doc/integration.rst, Section 12), failing if either level's LEF
leaves release 1.0's outline and pins (`make lef-check`,
runs/lef_check.rst), and `make pictures` draws the layout pictures.

## Tools

The project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, netgen (hand-off read-back), SymbiYosys with Yices (`make prove-mutants`), Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
