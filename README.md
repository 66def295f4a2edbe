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

**Release 1.1 is not signed off.** It adds a pulse count, a status bit for
the drain of the set that a `COMMIT` replaced, and a flag for a core reset
seen by the bus, as an ECO on release 1.0's routed database. Its sign-off
run, `final6`, failed one item: two input ports (`haddr[8]`, `hwrite`)
reach the ECO's new logic with no buffer between, because the ECO reused
their port nets. The ECO now attaches new loads behind the ports' input
buffers (c1f4316). A development run of the ECO with that fix (w3, 6
threads) passed electrical, slack (+0.091 ns), frozen, equivalence,
routing and clocks in `signoff --only`, but no clean run has signed it off
(runs/eco.rst). In the same run the routed netlist's bench failed its three cases with
SDF delays at the slow corner, which saw no `res_valid` where the bench
samples the outputs; its other 15 runs passed, and the cause is not
found. Every other sign-off check that had ended when these records were
written passed, among them setup (+0.090 ns at the slow corner), hold,
the frozen check, LVS, equivalence against the resynthesized patched RTL,
the gate-level bench, IR drop, coverage and mutants.

**Release 1.0** is commit 9dd73be, signed off by run `final5`:
`make signoff SIGNOFF_ARGS=--record` in a clean clone of 9dd73be passed
every step (the flow to GDS, `signoff` with SIGNOFF PASS, the routed
netlist's bench, the own checks, the views check), and `signoff run
signoff/corsica_bpm.toml --release` on the same build gave SIGNOFF PASS
(29 passed; runs/final.rst).

![routed layout of release 1.1](doc/eco.png)

The picture is the routed block of release 1.1 (run `final6`), with the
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

| ECO figure (run `final6`) | goal | measured |
|---|---|---|
| cells added | at most 700 | 658 (555 gates, 25 flops and their buffers) |
| cells removed | at most 350 | 346 |
| cells of release 1.0 resized | none | 0 |
| cells of release 1.0 moved | none | 0 |
| nets rerouted | at most 2,600 | 2,365 |
| pins, pin order, outline | unchanged | unchanged (frozen check); the abstract comparison had not run |

Release 1.1's hand-off views add Liberty views with the sign-off
derates in their arcs and scan shift views, one per corner
(doc/integration.rst).

## Targets and measured results

Release 1.0's figures come from run `final5` (9dd73be), release 1.1's from
run `final6` (ECO at 8c138e8, sign-off at fe7d20e), whose sign-off failed
one electrical item.

| target | specification | release 1.0, run final5 | release 1.1, run final6 |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, signed off | 8.51 ns | met: WNS +0.091 ns; +3.24 ns typical, +3.87 ns fast | met: +0.090 ns; +3.24 ns typical, +3.79 ns fast |
| core clock after placement | within 5% (-0.43 ns) | -0.002 ns with the corner wire models | release 1.0's placement |
| hold, every corner and mode | met | met: 0.053 ns at the fast corner, 0.095 ns typical, 0.141 ns slow, func and shift | met: 0.053 ns fast, 0.094 ns typical, 0.140 ns slow |
| fabric clock | 20 ns | met | met |
| slew, load and fanout limits | the kit's and the SDC's | met, no violator | met, no violator |
| a buffer between each port and the logic | sign-off's electrical check | met | **missed**: `haddr[8]` and `hwrite` (fix in c1f4316, not yet run) |
| latency, last sample to energy word | at most 48 cycles, fixed | 48 cycles on every result of every bench run, on RTL and on the routed netlist | 48 cycles on every result of every RTL bench run; the routed netlist: 48 cycles in the runs that passed |
| result interval | one set per 16 cycles | 16 cycles | 16 cycles |
| results bit-exact to the model | every field | every result compared, no mismatch, on RTL, both netlists and the routed netlist, three cases of it with slow and fast SDF delays | on RTL: no mismatch; gate-level bench 24 of 24; routed netlist 15 of 18 runs, the three slow-corner SDF runs failed |
| size | at most 66,000 synthesized logic cells | 62,341 logic cells, 72,563 with buffers and ties, 6,616 flops | passed (sign-off size check) |
| die and pins | 2:1, at most 4,303,000 um2, aspect 1.99 to 2.01 | 2933.28 x 1466.64 um (4,302,066 um2), aspect 2.000 | release 1.0's outline, pins and pin order (frozen check) |
| ECO size | goals of the ECO configuration | n/a | 658 cells added, 346 removed, none of release 1.0 moved or resized, 2,365 nets rerouted |
| utilization | 53% planned | 55.84% routed (cells and SRAMs over the core), within 50% to 56% | placement check passed; figure not recorded |
| routing layers | signals Metal2 to Metal5, grid on TopMetal1 | as specified; no TopMetal2 shape | as specified |
| static IR drop | 2% per rail | 0.061% (0.73 mV) at sign-off, fed over all TopMetal1 straps | passed |
| DRC, antennas, routing | clean | 0 violations | antennas 0; routing passed; DRC had not ended when these records were written |
| power | none given | 88.7 mW in the workload run (clock tree 29.8 mW) | power check passed; figure not recorded |
| LVS, equivalence, crossings, gate-level bench | clean | passed | LVS and crossings passed; equivalence and gate-level bench (24 of 24) passed |
| scan | eight chains, shift through each | 8 chains (932, 932, 931, 931, 931, 931 and 932 flops on clk, 103 on hclk) shifted on the routed netlist | 8 chains (932, 932, 931, 932, 954, 931 and 932 on clk, 104 on hclk); the own checks had not run |
| mutants | 85% of all, 70% of control | 28 of 30 (93%), 19 of 20 (95%) | 28 of 30, 19 of 20 (`make eco-function`; final6 mutants passed, same three survivors) |
| coverage | 90% lines and branches | 99.7% lines, 98.8% branches | 99.73% lines, 98.83% branches (`make eco-function`; passed in final6) |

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
four-state simulation. The dry run of c1f4316 took 1,608 s, beside a
sign-off run.

`make signoff` signs off both releases from a clean `build/`, as two
targets whose results carry over in `build/`, since the two together
take longer than a working day:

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
  comparison of the abstract with release 1.0's. In run `final6` the
  ECO took 87 minutes, and sign-off beside the routed bench more than an
  hour (runs/eco.rst).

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
beside 1.003 mm2 of SRAMs in the 4.04 mm2 core.

Release 1.1 changes the RTL only through `eco/rtl.patch`, for review rows
C5.1 to C5.3 and E1 to E10, and the repository's `rtl/` stays release
1.0's.

## Open items

- Release 1.1 is not signed off. Run final6's sign-off failed
  electrical/port_buffers on `haddr[8]` and `hwrite`, which the ECO's
  COMMIT check reads straight from the port nets. The fix (c1f4316) makes
  the ECO attach new loads behind the ports' input buffers. It needs the
  ECO stage again (87 minutes in final6) and `make signoff-1.1`, and no
  clean run with it has been signed off. A development run with it (w3,
  6 threads) passed electrical, slack, frozen, equivalence, routing and
  clocks in `signoff --only`; the pending row was removed, since nothing
  fails under it with the fix. The routed netlist's bench also failed its
  three slow-corner SDF cases in final6 (no `res_valid` at the bench's
  sampling edge, while the outputs changed); release 1.0's netlist passed
  the same cases in final5, the `res_valid` output path is the same cells
  in both, and the cause was not found.
- `make signoff-1.0` was not run again for release 1.1. Release 1.0's
  flow results in final6's `build/` are those of final5, a clean clone of
  9dd73be, whose RTL, constraints and flow scripts equal every later
  commit's. The release 1.0 views were not written again with the new
  views scripts in that build.
- The ECO stage is slow for its size: each detailed route after it covers
  the whole block (the change took 40 minutes to route, the timing round
  20), about as long as a full route of release 1.0.
- Setup closed with 0.091 ns to spare at the slow corner in release 1.0
  and 0.090 ns in the ECO's own check of release 1.1. The placement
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
