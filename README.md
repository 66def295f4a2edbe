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

![routed layout](doc/routed.png)

The picture is the routed design of run `final2` (RTL of 867a4a7 and
ea32209, flow of 53d2883), from the flow's final report: the six
delay-line SRAMs in rows along the north and south edges, the gain table in
the west of the datapath band and the energy table near the east edge, the
samples entering on the west edge, results leaving on the east edge and the
AHB-Lite pins on the north edge.

**The block is not signed off.** Run `final2` is `make signoff
SIGNOFF_ARGS=--record` in a clean clone of the repository: the flow to GDS
at 8 threads, the hand-off views, `signoff` in both modes at every corner
beside the routed netlist's bench, and the project's own checks. Setup and
hold are met at every corner and mode (setup +0.043 ns at the slow corner),
and 26 checks pass, among them DRC, LVS, equivalence, routing, antennas, IR
drop, clocks, the gate-level bench, coverage and mutants. One check fails:
the gain table's read-data pin A_DOUT[9] drives 71.18 fF at the slow corner
against its 64 fF limit (64.08 fF typical). It stands in `signoff/pending`,
and `signoff --only slack,electrical` on the same build reads it as open
(see *Open items* and runs/final.rst). The verdict of the run itself was
SIGNOFF FAIL, because the pending list of the commit it ran still held the
setup row of run clean2, which no longer failed; that row is gone.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, signed off | 8.51 ns | met: WNS +0.043 ns (an SRAM read path); +3.26 ns typical, +3.87 ns fast | final2 sign-off, 53d2883 |
| core clock after placement | within 5% (-0.43 ns) | -0.002 ns with the corner wire models | final2 placement (as place8), 53d2883 |
| hold, every corner and mode | met | met: 0.054 ns at the fast corner, 0.097 ns typical, 0.143 ns slow, func and shift | final2 sign-off, 53d2883 |
| fabric clock | 20 ns | met | final2 sign-off, 53d2883 |
| slew, load and fanout limits | the kit's and the SDC's | not met: one SRAM output, 71.18 fF against 64 fF; no slew or fanout violator | final2 sign-off, 53d2883 |
| latency, last sample to energy word | at most 48 cycles, fixed | 48 cycles on every result of all twelve bench runs, on RTL and on the routed netlist | final2 sign-off bench and routed bench |
| result interval | one set per 16 cycles | 16 cycles | final2 sign-off bench |
| results bit-exact to the model | every field | every result compared, no mismatch, on RTL, both netlists and the routed netlist with slow and fast SDF delays (three cases) | final2 sign-off bench, gatesim and routed bench |
| size | at most 66,000 synthesized logic cells | 62,341 logic cells, 72,563 with buffers and ties, 6,616 flops | final2 sign-off size |
| die | 2:1, at most 4,303,000 um2, aspect 1.99 to 2.01 | 2933.28 x 1466.64 um (4,302,066 um2), aspect 2.000 | final2 sign-off goals |
| utilization | 53% planned | 55.85% routed (cells and SRAMs over the core), within 50% to 56% | final2 own checks |
| routing layers | signals Metal2 to Metal5, grid on TopMetal1 | as specified; no TopMetal2 shape | final2 |
| static IR drop | 2% per rail | 0.06% (0.72 mV) at sign-off, fed over all TopMetal1 straps | final2 sign-off |
| DRC, antennas, routing | clean | 0 violations | final2 sign-off |
| power | none given | 88.7 mW in the workload run (clock tree 29.8 mW) | final2 sign-off |
| LVS, equivalence, crossings, gate-level bench | clean | passed | final2 sign-off |
| scan | eight chains, shift through each | 8 chains (7 of 931 or 932 flops on clk, 103 on hclk) shifted on the routed netlist | final2 own checks |
| mutants | 85% of all, 70% of control | 28 of 30 (93%), 19 of 20 (95%) | final2 sign-off |
| coverage | 90% lines and branches | 99.7% lines, 98.8% branches | final2 sign-off |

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
takes about 20 minutes on 15 cores (1,293 s in the dry run of 8d93e3a).

`make signoff` builds the whole flow to GDS from a clean `build/`, writes
the hand-off views (`make views`), runs `signoff` on the design
(`SIGNOFF_JOBS`, default 10; `SIGNOFF_ARGS=--record` writes
runs/signoff.csv) beside the routed netlist's bench (`make routed-bench`,
runs/routed_bench.rst), then the project's own checks (`make own-checks`),
the views check (`make check-views`) and the list of cloned registers with
their routed slack (build/clones.rst), and fails when any of them fails.
Run `final2` ran it in a clean clone: the flow took 2 h 27 min at 8
threads (global routing with its timing repair 36 minutes, detailed routing
36, the ECO stage 42), the views 2 minutes, the sign-off run 55 minutes and
the routed bench 44 beside it, and the own checks about 10. The flow part ran
at 53d2883, and the sign-off part after the clone was pulled to b0c591d,
which changes no flow input (runs/final.rst). Other targets: `make bench`,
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
(specification, section Floorplan). The routed design of run `final2`
holds 83,227 cell instances in its netlist and 1.253 mm2 of cell area beside 1.003 mm2 of
SRAMs in the 4.04 mm2 core.

## Open items

- The gain table's read-data pin A_DOUT[9] drives 71.18 fF at the slow
  corner against its 64 fF limit (64.08 fF typical), in run final2. Its
  read register stands 230 um east of the pin, and the ECO stage's
  rerouting lengthened the wire after the ECO had timed and repaired the
  limits. The fix is a second limits round after the ECO's detailed route,
  buffering such an SRAM output at its pin, as the first round does; it has
  not been run. It stands in `signoff/pending`.
- Setup closed with 0.043 ns to spare at the slow corner, on an SRAM read
  path of the delay line; the placement reached routing at -0.002 ns, not
  the 0.12 ns of margin that placement-to-route had cost in clean2. The
  repair at global route now sees the routed lengths round the table
  SRAMs (runs/final.rst).
- Synthesis maps an unchanged unit differently when other units change:
  the flight unit's consistency path came out 38 cells deep in place7 and
  24 in place8 from the same RTL (runs/place7.rst). Each RTL change can move
  the worst path.
- Register cloning after placement (flow/clone_registers.tcl, doc/clones.rst)
  cloned 4 registers into 7 copies; against a run without it, placement
  slack moved by less than the run-to-run spread, so no register's fanout
  limits slack at this RTL.
- Design review rows C5.1 to C5.5 stay partly open: no pulse count or
  STATUS bit 18 for table writes, no BRIDGE flag for a core reset between
  staging writes (software reads the staging set back instead), and no
  bench case for a core reset or hresetn during a `COMMIT`, or for the
  mp_gate rise stepped across a `COMMIT` transfer (doc/design_review.rst).
- The routed netlist ran with SDF delays in three cases (commit, tables,
  gaps) at each corner; the other cases ran without delays, and Icarus
  simulates no timing checks (runs/routed_bench.rst).
- The Liberty views leave out the 5% on-chip variation derates and cover
  the func mode only (doc/integration.rst).
- Mutants: two survivors cannot change any output (a bit below the sign of
  a compare with zero in `energy.sv`, and `cordic.sv` `phase_first` without
  a reset, which is loaded from a reset register in every cycle); in the
  control draw, bit 3 of the constant `spread_none` in `flight.sv` adds 8 to
  a test that is read only when the mismatch exceeds 32,768.
- The flow's timer counts antenna diodes as loads and lists one buffer
  above a fanout of 8 after the ECO; sign-off, which leaves the diodes
  aside, finds no fanout violator.
- Hold in the shift mode between clk and hclk has no check
  (`constraints/shift.sdc`), because no chain crosses the clocks.
