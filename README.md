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

The table gives each target against the figure of the release 1.1.1
build and the run that gave it (runs/antenna_repair.rst). Release 1.1.1
lays out release 1.1's RTL again with antenna diodes at the edges of the
SRAMs and partitions. Both levels were built with `THREADS` at 8 from
commit 027ad85, from an empty build folder, by the steps of `make
signoff` run one at a time; the top's ECO stages, from its first ECO
session on, were then run again at commit 41d8186 on the same build
folder, whose stages before them it rebuilt identically, and the top's
whole run and own checks are of that layout. Release 1.1 (partition
from commit 02eb517, top from commit 1b15156, whole runs at commits
26827f4 and 1783528), release 1.0.2 (commit f98aed9), release 1.0.1
(commit 6a40c5d) and release 1.0 (commit 83b1911) stay reproducible from
their commits. Two ECO scripts are outside the build:
`flow/cell_search/eco_trim.tcl` runs at commit 17f5890, and
`flow/cell_search/eco_antenna.tcl` with its target list
`flow/cell_search/antenna_targets.tsv`, which names the cells of one
database, at commit 027ad85.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `channel` whole run | PASS | SIGNOFF PASS, 29 groups (setup +0.551 ns, hold +0.137 ns, 32.44 mW), last group at 4,664 s at `-j 6` beside the top's layout | `make signoff-channel` |
| `channel` setup, extracted, slow corner | 137 / 68.5 / 34.25 MHz | WNS +1.021 / +1.394 / +0.558 ns (clk_core / clk_div2 / clk_div4) | `make channel-route-timing` |
| `channel` hold, fast corner | >= 0 | +0.146 ns | `make channel-route-timing` |
| `channel` utilization, placed with 15% growth, blockages counted as blocked | 52% | 41.1% (35.7% measured), PASS | `make channel-check` |
| `channel` outline | 2,325,000 um2 | 1,243.68 x 1,865.64 um, 2,320,259 um2, release 1.0's | goals group of the whole run |
| `channel` insertion delay / spread of its three trees (shares) | 2.45 / 0.45 ns | 2.135 / 0.343 ns, PASS | `make channel-route-timing` |
| `cell_search` whole run | PASS | SIGNOFF OPEN: 29 groups passed; mutants 83.3% against 85%, listed; last group at 3,846 s at `-j 8` | `make signoff-cell_search` |
| `cell_search` setup / hold, sign-off, both modes, every corner | >= 0 | setup +0.377 ns, hold +0.030 ns (output `prdata[20]`, shift, fast) over 22,042 endpoints, PASS | whole run, slack group |
| `cell_search` clock slew at register and SRAM clock pins, typical corner | 150 ps | 78.4 ps, PASS | whole run, clocks group |
| `cell_search` slew, capacitance, fanout | Liberty limits | electrical group PASS (19 of 19) | whole run, electrical group |
| `cell_search` die | 14,066,000 um2 | 5,135.04 x 2,732.52 um, 14,031,600 um2 | goals group of the whole run |
| Power at the workload, typical corner | none | 151.56 mW with the partitions at 32.44 mW each | power groups of both whole runs |
| Static IR drop, die's worst node | 3% (36 mV) per rail | VDD 3.98 mV on the top's own grid, VSS 3.15 mV inside a partition, PASS | `make ir-drop` |
| Die-wide insertion delay, slow corner, derated, func and shift | 5.1 ns | 4.378 ns in both modes, PASS | `make clock-report` |
| Die-wide skew, slow corner, derated, func and shift | 0.7 ns | 0.674 ns in both modes, PASS | `make clock-report` |
| Flat timing of both levels, every mode and corner | >= 0 | setup +0.377 ns (func, slow), hold +0.042 ns (shift, fast), PASS | `make flat-timing` |
| Synchronous paths at their real edge relation, no false path | every relation | channel 20, top 18, flat 154 relations, 0 exceptions between registers, PASS | `make edge-report EDGE_STAGE=final`, `make edge-report-flat` |
| Antenna ratio in the GDS, macros' own layout included, a diode or driver counted only from the metal that joins it | technology LEF, 200 (the check's limit) | partition: no gate marked, PASS; top: one gate at 202.0 against 200 from Metal3 on, FAIL, listed | `make antenna-strict` |
| Channels between partitions | 40 um | 39.84 um, PASS; partition utilization routed 40.6% | `make floorplan-report` |
| Scan shift through all 20 chains, routed netlists | every chain | 20 chains, 3,388 shift edges, PASS | `make sim-scan-shift` |
| Outputs known after each reset (Icarus) | no X or Z | 8 outputs known after every reset, PASS | `make sim-reset-known` |
| Dividers in phase after reset and after shift | DR-7 | PASS on the RTL and on both final netlists | `make sim-divider-phase` |
| Surviving mutants 29, 30 and 95 unobservable at the ports (30 with the partition's request timing), 92 only at the CIC's | proof | PASS, 4 proofs and 4 spoiled variants that fail | `make prove-mutants` |
| Clean LTE cells found at their timing (model) | every cell | 0 of 4,000 single-path cells of 72 to 1,200 subcarriers at 150 to 2,000 LSB rms, 25 dB and noiseless (268 missed by release 1.0.2's rounding); 0 of 400 cells through the four-path channel of DR-10 with the earlier paths at 0.3 to 0.6 and at 0.05 to 0.99 of the last, and 0 of 1,200 single-path cells, PASS; 20 of 20 model checks PASS | `model/sweep_levels.py`, `model/sweep_prefix_passes.py`, `make test-model` |
| A search whose late sample was replaced ends and reports | every search | the bench's late run (clk_core 8.059 ns, hypothesis 9,599 replaced) reports all 29 words with late 0xF, PASS | whole run, bench group |
| Hypotheses per half frame (bench, run workload) | >= 9,600 | 9,600 | bench group |
| Coverage and mutants, top and partition | 90%; 85% of 30 and 70% of 20 | partition lines 99.25%, branches 98.30%, mutants 93.3% and 90.0%, PASS; top lines 99.36%, branches 99.00%, PASS, mutants 83.3% (25 of 30) open, listed, control 70.0%, PASS; none of the top's five survivors changes a port (29 and 30 proved) | whole runs |
| Hand-off views written and read back | every view, LEF as release 1.0's | every view written and read back, PASS (LEF, netlists, LVS netlists, GDS, ports); both LEFs equal release 1.0's outline and pins | `make handoff`, `make lef-check` |
| Sample zero of a START soon after `rst_adc_n` (integration 4.2) | 4th or 5th `clk_adc` edge, up to 3 later within 6 `pclk` cycles of the release | the run prefix's second search (6th edge, 61 ns after the release) PASS; 96 probe runs over 1 to 10 `pclk` cycles, shifts 0 to 3, PASS | bench group, runs/mutant23_probe.rst |
| Bench run time, all runs | 40 s | 214 s at the top, 100 s in the partition, beside other runs, open | whole runs, bench group |
| CI run time | 20 minutes | 3,763 s for the CI of commit e64f16b, open | CI |
| Partition cells, synthesis, no buffers | planned 17,000 (limit 34,000) | 28,077 | partition whole run |

## Status

Release 1.1.1 lays out release 1.1's RTL again with antenna diodes at
the edges of the SRAMs and partitions (runs/antenna_repair.rst). The
top's GDS of release 1.1 broke the technology LEF's antenna rule on two
nets (ratios 736 and 698 against 200) that neither signoff nor the
flow's `check_antennas` saw, since the SRAMs' LEFs and the partition's
abstract hide the wires and gates inside, and the kit's deck clears a
gate once any diode or driver is on its net, however high the metal
that joins it. A diode now stands beside each signal input of every
SRAM and partition and beside each cell that their outputs drive, and
`make antenna-strict` runs the kit's deck in a copy that counts a diode
or driver only from the metal that joins it.

The partition's GDS passes that deck, and its whole run ends SIGNOFF
PASS. On the top the deck marks one gate at 202.0 against the check's
200, from Metal3 on: a register's input whose driver is not joined to
it by Metal3 or below. A ratio of up to 220 may stand in this
counting; the check fails at 200, and the gate is listed. The
top's whole run passes 29 groups, slack and clocks among them, and ends
SIGNOFF OPEN on its mutants alone, 83.3% against 85%, listed. Flat
timing, the clock report, IR drop, the edge reports, the routed-netlist
simulations, the mutant proofs and the hand-off views pass. The release
runs (`--release`) were not run, since they fail while an item is
listed.

The top's ECO sessions read the SDC after the SPEF of the database that
they repair, as sign-off does (`flow/extracted.tcl`), since the SDC
takes each port budget at the register nearest its clock's mean arrival
as the parasitics then loaded place it. The slow ECO session gives each
register, SRAM or partition clock pin over 0.180 ns of slew at the slow
corner, with the pins of its net nearer to it than to the net's driver,
a buffer of its own (runs/antenna_repair.rst, Section 5).

Release 1.1 repaired two faults of release 1.0.2 (runs/release_1_1.rst):

- Clean 10 and 20 MHz cells at 300 LSB rms or less were missed, because
  the long-lag samples, rounded towards minus infinity, put a constant
  term into every long-lag product. x6, x8 and v are now rounded to
  nearest and saturated, and the search serves 150 to 2,000 LSB rms
  (specification 4.2 and 4.9, runs/input_levels.rst).
- The prefix passes missed the full-range maximum of cells through the
  four-path channel of DR-10. Pass 2 has 128 step-1 offsets from
  o_u - 104, and `timing_valid` is pass 2's validity. The partition keeps
  its pass sums in the prefix SRAM, which also brought its utilization
  from 54.8% to 41.1% (specification 4.7 and 4.8, runs/prefix_passes.rst,
  review CR-1 to CR-8 in doc/design_review.rst).

A probe of mutant 23 found that a START soon after `rst_adc_n` takes
sample zero up to three `clk_adc` edges later than integration 4.2
stated, since the request waits until the `clk_div2` side has cleared.
Integration 4.2 now states this for a START whose setup begins less than
6 `pclk` cycles after the release, and the bench's run `prefix` checks
it (runs/mutant23_probe.rst).

Open, each in `tb/pending`:
- The strict antenna deck marks one gate of the top at 202.0 against
  200 (above). The antenna ECO is outside the build, since its target
  list names one database's cells; the build has no ECO that takes
  its targets from the build's own strict deck.
- The top's mutants, 83.3% (25 of 30) against 85%, after three
  attempts. Survivor 29 (`u_lag_combiner.capture_metric` never reset)
  is release 1.0.2's 28, and survivor 30 (`u_cp_correlator.engine_busy`
  held at 1 after a prefix) is the only new one; `make prove-mutants`
  proves that neither changes a port. Survivor 23 keeps sample zero
  within the START rule in all 96 probe runs, and 7 and 24 change no
  port by the analysis of runs/mutants_top.rst. Mutant 24 only shows
  with a clock gate's test pin high, which the tool sets aside, but its
  analysis stopped at its limit on this design. No test at the ports
  was found for any of the five, and neither the design nor the draw is
  changed to remove one.

Also open or not done:
- Two mutants of the top's accumulator (106 and 108) survived in
  release 1.0.2, whose numbering release 1.1's RTL may change; a late case at N = 2 kills neither, and above
  122.88 MHz no two neighbouring hypotheses are replaced, which 106
  needs (runs/bench_cases.rst, Section 7).
- CI takes over the 20-minute aim, most of it in the mutants groups,
  and the bench's runs over their 40 s goal (table).
- The partition's ECO (`flow/channel/eco.tcl`) still reads the SDC
  before its SPEF, so its port budgets may count from another register
  than sign-off's. It was left so, since with the SDC read after the
  SPEF its first session read setup 0.011 ns lower and wrote another
  database, which would lay out the signed-off partition and the top
  again. Its whole run passes (hold +0.137 ns).
- `make signoff` as one command from an empty build folder was not run
  at commit 41d8186; its stages were run one at a time (above).
- The closing figures of the top's last two ECO sessions
  (`eco_balance.tcl`) come from an extraction that is not read back as
  SPEF; only sign-off's figures are taken for the result.
- The hold repair of `eco.tcl` runs after `repair_design`, which warns
  that it times on wire-load models (`EST-0027`). In the scan shift
  session the repair then saw -0.124 ns (at
  `u_div4_reset/u_sync/sync_stage[0]/RESET_B`) where the session had
  read -0.023 ns on its extraction, repaired to +0.080 ns on its own
  view, and read -0.024 ns on its read-back extraction after the
  reroute. The last session (`eco_balance.tcl`, fast, scan shift), which
  calls no `repair_design`, leaves +0.030 ns at sign-off.
- For step-1 passes the counted processing bound of a prefix does not
  show that old sample words 59 and above are read before the ring
  overwrites them; an assertion checks every old-word read in
  simulation (review CR-6, specification 4.7).
- No bench option delays one partition's FIFO by a cycle against the
  others, so the fixed output start of the prefix passes (review CR-4)
  is tested only in the unit test.
- The ECO's repair commands size the nets that they make on wire-load
  models (`EST-0027`), so the ECO keeps the extraction alone and judges
  its result on its own extraction after the reroute, read back as SPEF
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
- A weakness found by reasoning: where a divided clock's retiming flop in
  a partition starts at 1 and its reset port at 0, a zero-delay,
  two-state simulation never resets that domain, since its clock is
  gated off during reset.
- The partition has 28,077 cells from synthesis against the planned
  17,000 (runs/sizing.rst).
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
fails. `make antenna-strict` runs the kit's antenna deck on both final GDS
files in a run-time copy that counts a diode or a driver only from the
metal that joins it to the gate (over half an hour at the top), and
names each marked gate; `make antenna-strict-cases` shows it failing on
two small layouts with unprotected gates and passing on a protected one.
Where it marks the top, `make antenna-targets` lists that database's
marks for the antenna ECO outside the build, which `make
cell_search-final TOP_FINAL_SOURCE=eco_antenna` takes (run at commit
027ad85). `make handoff`, after the top's whole run, writes
the views for integration into `build/handoff` and reads them back
(doc/integration.rst, Section 12), failing if either level's LEF
leaves release 1.0's outline and pins (`make lef-check`,
runs/lef_check.rst), and `make pictures` draws the layout pictures.

## Tools

The project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, netgen (hand-off read-back), SymbiYosys with Yices (`make prove-mutants`), Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
