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

The picture is the routed design of run `full1` (RTL of 8955090, flow of
23f937a), from the flow's final report: the six delay-line SRAMs in rows
along the north and south edges, the gain table in the west of the datapath
band and the energy table near the east edge, the samples entering on the
west edge, results leaving on the east edge and the AHB-Lite pins on the
north edge.

**The block is not signed off.** Run `full1` went through the whole flow to
GDS and `signoff` ran on it in both modes at every corner: 27 checks pass,
among them DRC, LVS, equivalence, routing, antennas, IR drop and the
gate-level bench. Setup misses by 0.36 ns at the slow corner, hold by
0.05 ns at the fast corner, and slew, load and fanout limits fail at up to
27 pins. These stand in `signoff/pending` with their figures, against which
sign-off reads them as open (see *Open items* and runs/full1.rst).

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, signed off | 8.51 ns | not met: WNS -0.357 ns, 48 endpoints, TNS -5.5 ns (sign-off) | full1, 23f937a |
| core clock after placement | within 5% (-0.43 ns) | -0.41 ns, TNS -2.0 ns | full1 placement (place6 with repair), 0351b4f |
| hold, every corner and mode | met | not met: -0.045 ns at the fast corner, 4 endpoints (SRAM enables), func and shift | full1b sign-off, 23f937a |
| fabric clock | 20 ns | met, 5.9 ns of slack | full1, 23f937a |
| latency, last sample to energy word | at most 48 cycles, fixed | 46 cycles on every result of all twelve bench runs | full1 sign-off bench, 8955090 |
| result interval | one set per 16 cycles | 16 cycles | full1 sign-off bench, 8955090 |
| results bit-exact to the model | every field | every result compared, no mismatch, on RTL and on both netlists | full1 sign-off bench and gatesim |
| size | at most 66,000 synthesized logic cells | 62,256 logic cells, 72,327 with buffers and ties, 6,265 flops | full1 sign-off size |
| die | 2:1 rectangle from 53% | 2933.28 x 1466.64 um | full1 |
| utilization | 53% planned | 50% placed, 54.4% routed | full1 |
| routing layers | signals Metal2 to Metal5, grid on TopMetal1 | as specified; no TopMetal2 shape | full1 |
| static IR drop | 2% per rail | 0.06% (0.71 mV) at sign-off, fed over all TopMetal1 straps; the flow's own analysis reads 1.22% | full1, 23f937a |
| DRC, antennas, routing | clean | 0 violations | full1 sign-off |
| power | none given | 88.3 mW in the workload run (clock tree 30.6 mW) | full1 sign-off |
| LVS, equivalence, crossings, gate-level bench | clean | passed | full1 sign-off |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | full1 sign-off and CI dry run, 23f937a |
| coverage | 90% lines and branches | 99.0% lines, 96.8% branches, in CI | full1 sign-off |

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
takes about 20 minutes on 15 cores (1,091 s in the dry run of e95d8ae).

`make signoff` builds the whole flow to GDS from a clean `build/`, runs
`signoff` on it and then the project's own checks (`make own-checks`), and
fails when either fails. The flow takes about an hour and a half at 8
threads (half of it in detailed routing and the ECO's routing), and the
sign-off run about an hour more. It has not yet been run as one command
from a clean checkout: run full1 was built by the same flow targets, stage
by stage, with restarts at the stages that changed (runs/full1.rst). Other targets: `make bench`, `make cases`,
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
commit. The routed design of run `full1` holds 80,397 placed cells, 1.195
mm2 of cell area and 1.003 mm2 of SRAMs, at 54.4% of the 4.04 mm2 core, in a
die of 2933.28 x 1466.64 um. The die follows from the synthesized cell area plus
15% for repair and the clock tree, and the SRAMs, at 53% of the core, with
a 30.24 um margin (specification, section Floorplan).

## Open items

- Setup at the slow corner misses by 0.357 ns at sign-off (48 endpoints,
  calibration products and the energy index products), and hold by 0.045
  ns at the fast corner (four SRAM enable and data pins). The flow's own
  extraction after the ECO read -0.055 ns and -0.033 ns: sign-off extracts
  the slow corner at 1.12 times the nominal capacitance and the fast one at
  0.88, and the flow's ECO times at nominal. An extended ECO stage (run
  full2) made setup worse and was taken out (runs/full2.rst).
- Slew, load and fanout limits fail at sign-off: the energy-table and
  delay-line SRAM outputs drive up to 150 fF against 64 fF, the energy-table
  inputs see slews up to 1.34 ns against 0.60 ns, a placement buffer in
  the averager drives 17 loads and the hclk root buffer 16 (limit 8).
  Repair before routing judges loads from estimated wires, and the ECO
  stage repairs only timing and antennas.
- Hold in the shift mode missed by up to 1.52 ns on paths between clk and
  hclk in the first sign-off of full1. `constraints/shift.sdc` now gives
  them no hold check, because no chain crosses the clocks, and in the
  second sign-off (full1b) shift misses only at the same SRAM enable pins
  as func (-0.045 ns).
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
- The project's own checks were run on full1 as listed in runs/full1.rst.
