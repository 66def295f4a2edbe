# Corsica-BPM

Corsica-BPM is the phase and energy processor of a three-BPM hadron-linac
beam-position monitor chip. It takes 13 converter channels of 14-bit samples
every cycle of the 117.5 MHz sample clock, forms boxcar averages of their I
and Q components, calibrates them with a complex gain per channel and beam
mode, converts 16 vectors per output interval to amplitude and phase with a
CORDIC, unwraps the BPM pair phases against the predicted time of flight and
looks up the kinetic energy. Results leave on the east edge as a 24-bit
energy in keV, three 16-bit phases and three 16-bit amplitudes, one set per
output interval (down to 16 cycles) at a fixed latency of 48 cycles. A
32-bit AHB-Lite slave on the 50 MHz fabric clock configures the block and
reads back the last 512 samples of each macropulse. The block is one flat
hard macro in IHP SG13G2 with six two-port and two single-port SRAMs.

**Release 1.0** is commit 9dd73be, signed off by run `final5`:
`make signoff SIGNOFF_ARGS=--record` in a clean clone of 9dd73be passed
every step (the flow to GDS, `signoff` with SIGNOFF PASS, the routed
netlist's bench, the own checks, the views check), and `signoff run
signoff/corsica_bpm.toml --release` on the same build gave SIGNOFF PASS
(29 passed; runs/final.rst). Later commits add only records and documents.

![routed layout](doc/routed.png)

The picture is the routed design of run `final5` (commit 9dd73be), from
the flow's final report: the six delay-line SRAMs in rows along the north
and south edges, the gain table in the west of the datapath band and the
energy table near the east edge, the samples entering on the west edge,
results leaving on the east edge and the AHB-Lite pins on the north edge.

Run `final5` built the flow from a clean `build/` at 8 threads, then ran
`signoff` at 10 jobs beside the routed netlist's bench at 5 processes.
Setup and hold are met at every corner and mode (setup +0.091 ns at the
slow corner), and every applicable check passed, among them DRC, LVS,
equivalence, routing, antennas, IR drop, electrical limits, clocks, the
gate-level bench, coverage and mutants. The routed netlist's bench passed
18 of 18 runs, three cases of them with SDF delays at both corners. Its
final database is byte for byte that of run `final4` (flow of 938b427),
which had signed off before with the same figures; in that run the
routed netlist's bench had not passed (runs/routed_bench.rst).

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, signed off | 8.51 ns | met: WNS +0.091 ns; +3.24 ns typical, +3.87 ns fast | final5 sign-off, 9dd73be |
| core clock after placement | within 5% (-0.43 ns) | -0.002 ns with the corner wire models | final5 placement (as place8, final2 and final4), 9dd73be |
| hold, every corner and mode | met | met: 0.053 ns at the fast corner, 0.095 ns typical, 0.141 ns slow, func and shift | final5 sign-off, 9dd73be |
| fabric clock | 20 ns | met | final5 sign-off, 9dd73be |
| slew, load and fanout limits | the kit's and the SDC's | met, no violator | final5 sign-off, 9dd73be |
| latency, last sample to energy word | at most 48 cycles, fixed | 48 cycles on every result of every bench run, on RTL and on the routed netlist | final5 sign-off bench and routed bench |
| result interval | one set per 16 cycles | 16 cycles | final5 sign-off bench |
| results bit-exact to the model | every field | every result compared, no mismatch, on RTL, both netlists and the routed netlist, three cases of it with slow and fast SDF delays | final5 sign-off bench, gatesim and routed bench |
| size | at most 66,000 synthesized logic cells | 62,341 logic cells, 72,563 with buffers and ties, 6,616 flops | final5 sign-off size |
| die | 2:1, at most 4,303,000 um2, aspect 1.99 to 2.01 | 2933.28 x 1466.64 um (4,302,066 um2), aspect 2.000 | final5 sign-off goals |
| utilization | 53% planned | 55.84% routed (cells and SRAMs over the core), within 50% to 56% | final5 sign-off and own checks |
| routing layers | signals Metal2 to Metal5, grid on TopMetal1 | as specified; no TopMetal2 shape | final5 |
| static IR drop | 2% per rail | 0.061% (0.73 mV) at sign-off, fed over all TopMetal1 straps | final5 sign-off |
| DRC, antennas, routing | clean | 0 violations | final5 sign-off |
| power | none given | 88.7 mW in the workload run (clock tree 29.8 mW) | final5 sign-off |
| LVS, equivalence, crossings, gate-level bench | clean | passed | final5 sign-off |
| scan | eight chains, shift through each | 8 chains (932, 932, 931, 931, 931, 931 and 932 flops on clk, 103 on hclk) shifted on the routed netlist | final5 own checks |
| mutants | 85% of all, 70% of control | 28 of 30 (93%), 19 of 20 (95%) | final5 sign-off |
| coverage | 90% lines and branches | 99.7% lines, 98.8% branches | final5 sign-off |

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang),
Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3 with NumPy and
pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the generated cases are current and runs the model's tests,
then runs `signoff` on the bench, mutants and coverage beside the flow, which
takes the design through placement, and then the early sign-off, the
floorplan check, the placed-design check and the four-state simulation. It
takes about 20 to 25 minutes on 15 cores (1,519 s in the dry run of 37157d3, beside the global route of run final5).

`make signoff` builds the whole flow to GDS from a clean `build/`, writes
the hand-off views (`make views`), runs `signoff` on the design
(`SIGNOFF_JOBS`, default 10; `SIGNOFF_ARGS=--record` writes
runs/signoff.csv) beside the routed netlist's bench (`make routed-bench`,
runs/routed_bench.rst), then the project's own checks (`make own-checks`),
the views check (`make check-views`) and the list of cloned registers with
their routed slack (build/clones.rst), and fails when any of them fails.
In run `final5` the flow took 2 h 46 min at 8 threads (global routing
with its timing repair 48 minutes, detailed routing 47, the ECO stage 34,
the final report 13), beside a CI dry run and a bench run for part of it.
Sign-off took 67 minutes at 10 jobs, its DRC check the longest, and the
routed netlist's bench beside it 72 minutes at 5 processes; the own checks
and the views check took 13 minutes after them. The release run took
32 minutes at 12 jobs without the kit's extra rules, as `signoff` runs
a release of this size (runs/final.rst). `signoff` refuses
`--record` and `--release` in one run, so the release run is a second
command on the same build:

    signoff run signoff/corsica_bpm.toml --release --out build/signoff/release

Other targets: `make bench`,
`make cases`, `make synth`, `make place`, `make finish`, `make views`,
`make check-views`, `make routed-bench`, `make doc/routed.png`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `corsica_bpm` |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-exact reference model, case generator and model tests |
| `tests/cases/` | generated bench cases (do not edit) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and the team's floorplan, macro, pin, grid, scan, clock, antenna, decap, ECO and check scripts |
| `scripts/` | own checks for what `signoff` does not measure, the hand-off views and their check, the routed netlist's bench |
| `signoff/` | sign-off configuration, the locked targets and the pending list |
| `doc/` | specification, interface, design review, integration notes (`doc/integration.rst`), pin table, cloned registers (`doc/clones.rst`) |
| `runs/` | run table and run records |

## RTL freeze

The RTL was frozen at commit 8955090. Two changes followed, each with its
reason in its commit: the rotation unit in eight stages, for the setup miss
in run clean2's sign-off timing (867a4a7, latency 48 cycles), and the
configuration staging set with `COMMIT` and the busy bit, for case 5 of the
second review and the review of its fix (ea32209). The outline is fixed at
the freeze's 2933.28 x 1466.64 um, derived once for 53% utilization
(specification, section Floorplan). The routed design of run `final5`
holds 83,200 placed cells and 1.253 mm2 of cell area
beside 1.003 mm2 of SRAMs in the 4.04 mm2 core.

## Open items

- Setup closed with 0.091 ns to spare at the slow corner. The placement
  reached routing at -0.002 ns, not with the 0.12 ns of margin that
  placement-to-route had cost in clean2. The repair at global route, which
  sees the routed lengths round the table SRAMs, and the ECO stage made up
  the difference (runs/final.rst).
- The flow's routed check cannot rely on OpenSTA's list of load violators,
  which left out an SRAM output that its own capacitance report showed at
  64.79 fF against 64 fF (run final3). The check therefore reads the load
  of every SRAM output and sends those above 95% of the limit to the ECO.
  Other cells' load limits still come from that list alone.
- Synthesis maps an unchanged unit differently when other units change:
  the flight unit's consistency path came out 38 cells deep in place7 and
  24 in place8 from the same RTL (runs/place7.rst). Each RTL change can move
  the worst path.
- Register cloning after placement (flow/clone_registers.tcl, doc/clones.rst)
  cloned 4 registers into 7 copies; against a run without it, placement
  slack moved by less than the run-to-run spread, so no register's fanout
  limits slack at this RTL.
- Design review rows C5.1 to C5.3 stay partly open: there is no pulse
  count or `STATUS` bit 18 for table writes, and no `BRIDGE` flag for a
  core reset between staging writes (software reads the staging set back
  instead). Each needs an RTL change, which release 1.0 does not have
  (doc/design_review.rst). Rows C5.4 and C5.5 are covered by the bench
  cases `commit_step` and `commit_hreset`.
- The routed netlist ran with SDF delays in three cases (commit, tables,
  gaps) at each corner; the other cases ran without delays, and Icarus
  simulates no timing checks (runs/routed_bench.rst). The gaps case took
  55 minutes at the fast corner in run final5, inside the 60-minute limit
  of a run with delays, beside sign-off.
- The Liberty views leave out the 5% on-chip variation derates and cover
  the func mode only (doc/integration.rst).
- Mutants: two survivors cannot change any output (a bit below the sign of
  a compare with zero in `energy.sv`, and `cordic.sv` `phase_first` without
  a reset, which is loaded from a reset register in every cycle); in the
  control draw, bit 3 of the constant `spread_none` in `flight.sv` adds 8 to
  a test that is read only when the mismatch exceeds 32,768.
- The flow's timer counts antenna diodes as loads and lists eleven
  drivers above a fanout of 8 after the ECO, each with eight loads or fewer
  besides the diodes. The ECO leaves them, and sign-off, which leaves the
  diodes aside, finds no fanout violator.
- Hold in the shift mode between clk and hclk has no check
  (`constraints/shift.sdc`), because no chain crosses the clocks.
