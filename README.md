# Corsica-BPM

Corsica-BPM is the phase and energy processor of a three-BPM hadron-linac
beam-position monitor chip. It takes 13 converter channels of 14-bit samples
every cycle of the 117.5 MHz sample clock, forms boxcar averages of their I
and Q components, calibrates them with a complex gain per channel and beam
mode, converts 16 vectors per output interval to amplitude and phase with a
CORDIC, unwraps the BPM pair phases against the predicted time of flight and
looks up the kinetic energy. Results leave on the east edge as a 24-bit
energy in keV, three 16-bit phases and three 16-bit amplitudes, one set per
output interval (down to 16 cycles) at a fixed latency of 46 cycles. A
32-bit AHB-Lite slave on the 50 MHz fabric clock configures the block and
reads back the last 512 samples of each macropulse. The block is one flat
hard macro in IHP SG13G2 with six two-port and two single-port SRAMs.

![routed layout](doc/routed.png)

The picture is the routed design of run `clean2` (RTL of 8955090, flow of
58589d0), from the flow's final report: the six delay-line SRAMs in rows
along the north and south edges, the gain table in the west of the datapath
band and the energy table near the east edge, the samples entering on the
west edge, results leaving on the east edge and the AHB-Lite pins on the
north edge.

**The block is not signed off.** Run `clean2` is `make signoff` from a
clean clone of 58589d0, as one command: the flow to GDS, `signoff` in both
modes at every corner and the project's own checks. 26 checks pass, among
them DRC, LVS, equivalence, routing, antennas, IR drop, clocks, hold at
every corner and the gate-level bench, and the own checks all pass. Setup
misses by 0.201 ns at the slow corner on 8 endpoints (TNS -0.72 ns), in
the rotation unit. It stands in `signoff/pending`, against which sign-off
reads it as open (see *Open items*, runs/clean2.rst and runs/closure2.rst).

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, signed off | 8.51 ns | not met: WNS -0.201 ns, 8 endpoints, TNS -0.72 ns (sign-off) | clean2, 58589d0 |
| core clock after placement | within 5% (-0.43 ns) | -0.301 ns with the corner wire models | clean2 placement, 58589d0 |
| hold, every corner and mode | met | met: 0.038 ns at the fast corner, 0.057 ns typical, 0.051 ns slow, func and shift | clean2 sign-off, 58589d0 |
| fabric clock | 20 ns | met | clean2 sign-off, 58589d0 |
| slew, load and fanout limits | the kit's and the SDC's | met, no violator | clean2 sign-off, 58589d0 |
| latency, last sample to energy word | at most 48 cycles, fixed | 46 cycles on every result of all twelve bench runs, and on the routed netlist | clean2 sign-off bench and own checks, 8955090 |
| result interval | one set per 16 cycles | 16 cycles | clean2 sign-off bench, 8955090 |
| results bit-exact to the model | every field | every result compared, no mismatch, on RTL and on both netlists | clean2 sign-off bench and gatesim |
| size | at most 66,000 synthesized logic cells | 62,256 logic cells, 72,327 with buffers and ties, 6,265 flops | clean2 sign-off size |
| die | 2:1 rectangle from 53% | 2933.28 x 1466.64 um, aspect 2.000 | clean2 |
| utilization | 53% planned | 54.72% routed (cells and SRAMs over the core) | clean2 |
| routing layers | signals Metal2 to Metal5, grid on TopMetal1 | as specified; no TopMetal2 shape | clean2 |
| static IR drop | 2% per rail | 0.06% (0.73 mV) at sign-off, fed over all TopMetal1 straps | clean2 sign-off |
| DRC, antennas, routing | clean | 0 violations | clean2 sign-off |
| power | none given | 88.5 mW in the workload run (clock tree 30.6 mW) | clean2 sign-off |
| LVS, equivalence, crossings, gate-level bench | clean | passed | clean2 sign-off |
| scan | eight chains, shift through each | 8 chains (7 of 880 or 881 flops on clk, 103 on hclk) shifted on the routed netlist | clean2 own checks |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | clean2 sign-off |
| coverage | 90% lines and branches | 99.0% lines, 96.8% branches, in CI | clean2 sign-off |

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
takes about 20 minutes on 15 cores (1,044 s in the dry run of 8cbab65).

`make signoff` builds the whole flow to GDS from a clean `build/`, runs
`signoff` on it (`SIGNOFF_JOBS`, default 10; `SIGNOFF_ARGS=--record` writes
runs/signoff.csv) and then the project's own checks (`make own-checks`),
and fails when either fails. Run `clean2` ran it as one command from a
clean clone of 58589d0 on this machine: the flow took 2 h 15 min at 8
threads, beside other runs (detailed routing 37 minutes, the ECO stage
with its two antenna rounds 54), the sign-off run 41 minutes and the own
checks 8. Its verdict was SIGNOFF FAIL with the setup miss above and two
pending rows of full1 (hold and electrical) that no longer failed; those
rows are gone, and `signoff --only slack,electrical` on the same build
then read electrical as passed and slack as open (runs/clean2.rst).
Other targets: `make bench`, `make cases`,
`make synth`, `make place`, `make finish`, `make doc/routed.png`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `corsica_bpm` |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-exact reference model, case generator and model tests |
| `tests/cases/` | generated bench cases (do not edit) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and the team's floorplan, macro, pin, grid, scan, clock, antenna, decap, ECO and check scripts |
| `scripts/` | own checks for what `signoff` does not measure |
| `signoff/` | sign-off configuration, the locked targets and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## RTL freeze

The RTL is frozen at commit 8955090 (`rtl/`, 17 files). Later RTL changes
need a reason from a report, a review or a failing test, named in their
commit. The routed design of run `clean2` holds 80,986 placed cells, 1.208
mm2 of cell area and 1.003 mm2 of SRAMs, at 54.7% of the 4.04 mm2 core, in a
die of 2933.28 x 1466.64 um. The die follows from the synthesized cell area plus
15% for repair and the clock tree, and the SRAMs, at 53% of the core, with
a 30.24 um margin (specification, section Floorplan).

## Open items

- Setup at the slow corner misses by 0.201 ns at sign-off of clean2, on 8
  endpoints (TNS -0.72 ns). The five worst are in the rotation unit; the
  worst path runs through 35 cells of one CORDIC stage's compare and add,
  with loads under 32 fF, so it is logic depth, which the ECO's sizing
  cannot remove. Three attempts missed it: full1's ECO at nominal
  extraction (-0.357 ns), full2's extended ECO (-1.80 ns) and clean2's
  corner wire models with an ECO on extracted wires (-0.201 ns). The
  latency is 46 of the 48 cycles allowed, so a register stage in the
  rotation unit would fit the specification; it is an RTL change after
  the freeze and has not been made.
- The ECO stage keeps extracted parasitics and changes topology only where
  the fix needs no timing: this OpenROAD keeps a split net's extracted
  parasitics on the driver's side (run estB in runs/closure2.rst), so
  setup is repaired by sizing alone there.
- The flow's timer counts antenna diodes as loads and lists one buffer
  above a fanout of 8 after the ECO (`place33353`); sign-off, which leaves
  the diodes aside, finds no fanout violator.
- Run clean2 ran from 58589d0; its successor restores the global connect
  after placement repair, which the antenna step before global routing had
  made up for in clean2. `make signoff` has not been run again at the last
  commit.
- Mutants pass with no margin (26 of 30). Of the four survivors, two flip a
  bit below the sign of a compare with zero and cannot change a result
  (`cordic.sv` and `energy.sv`), one leaves `cordic.sv` `phase_first`
  without a reset, which the tool has set aside as harmless in some runs and
  not in others, and one inverts a low multiplicand bit in a low Booth digit
  of the calibration's imaginary product, which shows only through a rare
  rounding change.
- The bench never reaches a wrap of the 24-bit time-of-flight candidates;
  the registered wrap flags were checked against the previous RTL by a
  random co-simulation only (runs/place5.rst).
- Hold in the shift mode between clk and hclk has no check
  (`constraints/shift.sdc`), because no chain crosses the clocks.
