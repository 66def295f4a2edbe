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

**Release 1.1** adds a pulse count, a status bit for the drain of the set
that a `COMMIT` replaced, and a flag for a core reset seen by the bus, as
an ECO on release 1.0's routed database. It is commit cac0ebd, signed off
by run `final7`, a clean clone whose `build/` held only release 1.0's flow
results and views from run `final5`: `make eco-finish` (at bd8d355) and
then `make signoff-1.1 SIGNOFF_ARGS=--record` (at cac0ebd, which changes
only the bench patch) passed every step (the ECO to GDS, `signoff` with
SIGNOFF PASS, the routed netlist's bench, the own checks, the views check
and the comparison of the abstract with release 1.0's), and `signoff run
signoff/corsica_bpm_eco.toml --release` on the same build gave
SIGNOFF PASS (30 passed; run record *Release 1.1, the ECO on release
1.0*, section Run final7).

**Release 1.0** is commit 9dd73be, signed off by run `final5`:
`make signoff SIGNOFF_ARGS=--record` in a clean clone of 9dd73be passed
every step (the flow to GDS, `signoff` with SIGNOFF PASS, the routed
netlist's bench, the own checks, the views check), and `signoff run
signoff/corsica_bpm.toml --release` on the same build gave SIGNOFF PASS
(29 passed; runs/final.rst).

![routed layout of release 1.1](doc/eco.png)

The picture is the routed block of release 1.1 (run `final7`), with the
cells that release 1.0's database lacks highlighted: the register unit's
new logic east of the middle of the datapath band, and the AHB slave's
new flag at the north edge. Release 1.0's floorplan is unchanged. The six
delay-line SRAMs stand in rows along the north and south edges, the gain
table in the west of the datapath band and the energy table near the east
edge. Samples enter on the west edge, results leave on the east edge and
the AHB-Lite pins are on the north edge.

## Release 1.1

Release 1.0 left review rows C5.1 to C5.3 open (doc/design_review.rst).
Software could not tell whether a pulse started while it wrote a table,
when the last pulse on the beam mode that a `COMMIT` replaced had drained,
or that a core reset fell between its staging writes and the `COMMIT`.
Release 1.1 adds `PULSES` (0x0148, a 16-bit count of pulse starts),
`STATUS` bit 18 (a pulse that started at or before the last commit has not
drained) and `BRIDGE` bit 1 (a core reset seen on `hclk`, cleared by a
read), and a `COMMIT` taken while `BRIDGE` bit 0 or 1 is set ends with
ERROR and is not made (doc/interface.rst, section Registers). A review of
the changed specification before the RTL found six serious faults, rows
E1 to E6, whose fixes the specification carries.

The block is handed over as a signed-off hard macro, so the change is an
ECO. Release 1.0's RTL, bench, model and scripts are unchanged, and make
still rebuilds its database from them. The RTL change and the testbench,
model and case changes are the patches `eco/rtl.patch` and
`eco/bench.patch`, which make applies to a copy in `build/eco/src`. The
ECO derives the netlist change from the two synthesized netlists, applies
it to release 1.0's routed database with every old cell locked, clocks
and stitches the new flops into the existing tree and chains, routes the
changed nets and runs release 1.0's ECO rounds with a routed check that
reads every driver's load against its limit (runs/eco.rst). Its sign-off
configuration, `signoff/corsica_bpm_eco.toml`, includes the same locked
limits, keeps release 1.0's pins, pin order and outline under `[frozen]`,
and sets goals on the size of the change.

| ECO figure (run `final7`) | goal | measured |
|---|---|---|
| cells added | at most 700 | 661 (555 gates, 25 flops and their buffers) |
| cells removed | at most 350 | 346 |
| cells of release 1.0 resized | none | 0 |
| cells of release 1.0 moved | none | 0 |
| nets rerouted | at most 2,600 | 2,376 |
| pins, pin order, outline | unchanged | unchanged (frozen check; abstract comparison: 418 pins, 606 shapes and the outline the same) |

Release 1.1's hand-off views add Liberty views with the sign-off
derates in their arcs and scan shift views, one per corner
(doc/integration.rst).

## Targets and measured results

Release 1.0's figures come from run `final5` (9dd73be), release 1.1's from
run `final7` (ECO at bd8d355, sign-off at cac0ebd).

| target | specification | release 1.0, run final5 | release 1.1, run final7 |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, signed off | 8.51 ns | met: WNS +0.091 ns; +3.24 ns typical, +3.87 ns fast | met: +0.091 ns; +3.24 ns typical, +3.78 ns fast |
| core clock after placement | within 5% (-0.43 ns) | -0.002 ns with the corner wire models | release 1.0's placement |
| hold, every corner and mode | met | met: 0.053 ns at the fast corner, 0.095 ns typical, 0.141 ns slow, func and shift | met: 0.054 ns fast, 0.095 ns typical, 0.141 ns slow, func and shift |
| fabric clock | 20 ns | met | met |
| slew, load and fanout limits | the kit's and the SDC's | met, no violator | met, no violator |
| a buffer between each port and the logic | sign-off's electrical check | met | met |
| latency, last sample to energy word | at most 48 cycles, fixed | 48 cycles on every result of every bench run, on RTL and on the routed netlist | 48 cycles on every result of every bench run, on RTL and on the routed netlist |
| result interval | one set per 16 cycles | 16 cycles | 16 cycles |
| results bit-exact to the model | every field | every result compared, no mismatch, on RTL, both netlists and the routed netlist, three cases of it with slow and fast SDF delays | the same, with the new cases: RTL, gate-level bench 24 of 24, routed netlist 18 of 18 runs |
| size | at most 66,000 synthesized logic cells | 62,341 logic cells, 72,563 with buffers and ties, 6,616 flops | the patched RTL resynthesized: 61,555 logic cells, 71,231 with buffers and ties, 6,641 flops; the routed design is release 1.0's with the ECO's 555 gates and 25 flops added |
| die and pins | 2:1, at most 4,303,000 um2, aspect 1.99 to 2.01 | 2933.28 x 1466.64 um (4,302,066 um2), aspect 2.000 | release 1.0's outline, pins and pin order (frozen check, abstract comparison) |
| ECO size | goals of the ECO configuration | n/a | 661 cells added, 346 removed, none of release 1.0 moved or resized, 2,376 nets rerouted |
| utilization | 53% planned | 55.84% routed (cells and SRAMs over the core), within 50% to 56% | 55.96% |
| routing layers | signals Metal2 to Metal5, grid on TopMetal1 | as specified; no TopMetal2 shape | as specified; no TopMetal2 shape |
| static IR drop | 2% per rail | 0.061% (0.73 mV) at sign-off, fed over all TopMetal1 straps | 0.061% (0.73 mV) |
| DRC, antennas, routing | clean | 0 violations | 0 violations |
| power | none given | 88.7 mW in the workload run (clock tree 29.8 mW) | 89.0 mW in the workload run (clock tree 30.0 mW) |
| LVS, equivalence, crossings, gate-level bench | clean | passed | passed; equivalence against the resynthesized patched RTL |
| scan | eight chains, shift through each | 8 chains (932, 932, 931, 931, 931, 931 and 932 flops on clk, 103 on hclk) shifted on the routed netlist | 8 chains (932, 932, 931, 932, 954, 931 and 932 on clk, 104 on hclk) shifted on the routed netlist |
| mutants | 85% of all, 70% of control | 28 of 30 (93%), 19 of 20 (95%) | 28 of 30 (93%), 19 of 20 (95%), the same three survivors |
| coverage | 90% lines and branches | 99.7% lines, 98.8% branches | 99.73% lines, 98.83% branches |

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang),
Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3 with NumPy and
pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the generated cases are current and runs the model's tests,
for release 1.0 and for release 1.1's patched copy, then runs `signoff` on
the bench, mutants and coverage of release 1.0 and then of release 1.1
beside the flow, which takes the design through placement, and then the
early sign-off, the floorplan check, the placed-design check and the
four-state simulation. The dry run of e49e312 took 796 s on a machine
with nothing else running.

`make signoff` signs off both releases from a clean `build/`, as two
targets whose results carry over in `build/`. Measured, the two take about
six hours (4 h 20 min in run `final5`, then 54 and 50 minutes in run
`final7`), with each release run after them, so they were run apart:

- `make signoff-1.0` builds release 1.0's flow to GDS, writes the
  hand-off views (`make views`), runs `signoff` on
  `signoff/corsica_bpm.toml` (`SIGNOFF_JOBS`, default 10;
  `SIGNOFF_ARGS=--record` writes runs/signoff.csv) beside the routed
  netlist's bench (`make routed-bench`, runs/routed_bench.rst), then the
  own checks (`make own-checks`), the views check (`make check-views`) and
  the list of cloned registers (build/clones.rst). In run `final5` this
  took 4 h 20 min: the flow 2 h 46 min at 8 threads, sign-off 67 minutes
  at 10 jobs beside the routed bench (72 minutes at 5 processes), and the
  own checks and the views check 13 minutes (runs/final.rst).
- `make signoff-1.1` takes release 1.0's routed database from `build/`,
  makes the patched copy, synthesizes it, applies the ECO (`make
  eco-finish`), writes release 1.1's views into build/eco/views, and runs
  `signoff` on `signoff/corsica_bpm_eco.toml` beside the routed netlist's
  bench with the new cases, then the own checks, the views check and the
  comparison of the abstract with release 1.0's. In run `final7` `make
  eco-finish` took 54 minutes at 8 threads (the ECO stage 46 of them),
  and the rest of `make signoff-1.1` 50 minutes: sign-off at 10 jobs
  beside the routed bench at 5 processes (28 minutes), then the own
  checks, the views check and the abstract comparison (run record
  *Release 1.1, the ECO on release 1.0*, section Run final7).

Each fails when any of its steps fails. `signoff` refuses `--record` and
`--release` in one run, so each release run is a second command on the
same build:

    signoff run signoff/corsica_bpm.toml --release --out build/signoff/release
    signoff run signoff/corsica_bpm_eco.toml --release --out build/signoff/release_eco

Other targets: `make bench`,
`make cases`, `make synth`, `make place`, `make finish`, `make views`,
`make check-views`, `make routed-bench`, `make doc/routed.png`, and for
release 1.1 `make eco-source`, `make eco-bench`, `make eco-function`,
`make eco-synth`, `make eco-route`, `make eco-finish`, `make compare-lef`
and `make doc/eco.png`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `corsica_bpm` |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-exact reference model, case generator and model tests |
| `tests/cases/` | generated bench cases (do not edit) |
| `eco/` | release 1.1: the RTL and bench patches, the ECO's flow settings, netlist change, routing and check scripts |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and the team's floorplan, macro, pin, grid, scan, clock, antenna, decap, ECO and check scripts |
| `scripts/` | own checks for what `signoff` does not measure, the hand-off views and their check, the routed netlist's bench |
| `signoff/` | sign-off configurations of release 1.0 and release 1.1, the locked targets and the pending list |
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
beside 1.003 mm2 of SRAMs in the 4.04 mm2 core; release 1.1's (run
`final7`) 83,535 placed cells and 1.258 mm2.

Release 1.1 changes the RTL only through `eco/rtl.patch`, for review rows
C5.1 to C5.3 and E1 to E10, and the repository's `rtl/` stays release
1.0's.

## Open items

- Release 1.1 was signed off as two make targets run at two commits in
  one clean clone: `make eco-finish` at bd8d355 and `make signoff-1.1` at
  cac0ebd, which changes only the bench patch, no input of the ECO stages
  (make found them up to date). Release 1.0's flow results in that
  `build/` are run final5's; `make signoff-1.0` was not run again, since
  release 1.0's RTL, constraints and flow scripts equal final5's commit.
  Release 1.0's views were written again there with the current views
  scripts and passed the views check.
- Run final6's routed netlist's bench failed its three slow-corner SDF
  cases because the bench judged the result outputs at the falling clk
  edge, 4.255 ns after the rising edge, and the ECO's reroute of the
  `res_valid` port wire (0.113 to 0.168 pF) put that pin at 4.52 ns,
  within its budget (run record *Release 1.1, the ECO on release 1.0*,
  section Run final6, run bench6b). Release 1.1's bench judges
  them 0.1 ns before the next rising edge. Release 1.0's bench, which is
  unchanged, still judges them at the falling edge, where release 1.0's
  `res_valid` arrives at 4.26 ns in OpenSTA's derated timing; its SDF runs
  passed. The bus outputs are read at the falling `hclk` edge, 10 ns
  after the rising one, which their budget (10.0 ns from a mean register
  clock of 0.437 ns, less 0.6 ns of uncertainty) has them settled by
  9.84 ns at the slow corner.
- The ECO stage is slow for its size: each detailed route after it covers
  the whole block (in final7 the change took 23 minutes to route and the
  timing round's route 13; in final6, on a busier machine, 40 and 20).
- Setup closed with 0.091 ns to spare at the slow corner in release 1.0
  and in release 1.1. The placement
  reached routing at -0.002 ns, not with the 0.12 ns of margin that
  placement-to-route had cost in clean2 (runs/final.rst).
- Release 1.0's flow check reads the load of every SRAM output but takes
  other cells' load misses from OpenSTA's violator list, which left out an
  SRAM output in run final3. Release 1.1's ECO check reads every driver's
  load against its limit (eco/check.tcl).
- Release 1.1 tests: software's discarding of results after a changed
  pulse count (row E2) is a procedure and has no test; that the reset
  values are active after a refused `COMMIT` is shown only by a pulse that
  gives no result sets; a `COMMIT` with only `BRIDGE` bit 0 set can be
  told apart from bit 1 in one cycle per run; a `COMMIT` taken before a
  core reset reaches `hclk` is not judged by the bench.
- Synthesis maps an unchanged unit differently when other units change
  (runs/place7.rst), so each RTL change can move the worst path. The ECO
  avoids that by reusing every net whose cone release 1.0 already had.
- Register cloning after placement cloned 4 registers into 7 copies, and
  three copies read worse at the end of the stage than their register did
  before it, until setup repair at placement (doc/clones.rst).
- The routed netlist ran with SDF delays in three cases (commit, tables,
  gaps) at each corner, the other cases without delays, and Icarus
  simulates no timing checks (runs/routed_bench.rst). The gaps case took
  55 minutes at the fast corner in run final5, inside the 60-minute limit.
- The derated Liberty views take clock-to-output from the late path, so
  the chip must scale those arcs for hold, and `write_timing_model` makes
  output arcs up to 0.10 ns slower than flat timing (doc/integration.rst).
  Capture cycles in scan mode are in no view.
- Mutants: two survivors cannot change any output (a bit below the sign of
  a compare with zero in `energy.sv`, and `cordic.sv` `phase_first` without
  a reset, which is loaded from a reset register in every cycle); in the
  control draw, bit 3 of the constant `spread_none` in `flight.sv` adds 8 to
  a test that is read only when the mismatch exceeds 32,768. Release 1.1's
  draw has the same three survivors. Coverage of release 1.1 is 99.73% of
  lines and 98.83% of branches, close to release 1.0's.
- The flow's timer counts antenna diodes as loads and lists eleven or
  twelve drivers above a fanout of 8 after each ECO, each with eight loads
  or fewer besides the diodes; sign-off, which leaves the diodes aside,
  finds no fanout violator.
- Hold in the shift mode between clk and hclk has no check
  (`constraints/shift.sdc`), because no chain crosses the clocks.
- Metal density is not checked by sign-off and the block has no fill. The
  SRAMs are black boxes to DRC and LVS.
