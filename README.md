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

**Release 1.2** (power recovery) is in development and is not signed off.
It adds 22 clock gates to register banks that load once an interval or
once a pulse, and rebuilds the clock tree of smaller buffers, as a new
place and route from release 1.0's floorplan. Its development run `lp4`
took 68.08 mW in the sign-off power check, within the 80.0 mW goal, but
missed setup by about 1.3 ns at the slow corner and moved 339 pins, so
`signoff` gave SIGNOFF FAIL (section Release 1.2 below).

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

## Release 1.2

Release 1.1 took 88.98 mW in its sign-off power check (the workload run at
the typical corner), of which 30.0 mW in the clock network and 30.0 mW in
the flip-flops, most of that in their clock pins. Every one of its 1,670
clock buffers is `sg13g2_buf_16`, the cell the tree builder picks when
given no list, and 1,450 flip-flops of the capture, time-of-flight and
energy units load in at most 3% of the cycles but are clocked in every one
(run record *Release 1.2, power recovery*, section Release 1.1's power).
Release 1.2 must give release 1.1's function at no more than 80.0 mW, the
limit of `signoff/corsica_bpm_low_power.limits.toml`.

- The 22 banks that load once an interval or once a pulse get a clock gate
  each, whose enable is release 1.1's load condition, so every register
  holds release 1.1's value in every cycle (specification, section Clock
  gating (release 1.2)). A review of the plan before the RTL found five
  serious faults, rows L1 to L5 of the design review, whose fixes the
  specification carries. The change is `lowpower/rtl.patch`, applied to
  release 1.1's patched copy in `build/lowpower/src`.
- The clock tree is built of `sg13g2_buf_4` leaves, `sg13g2_buf_8` trunk
  buffers and one `sg13g2_buf_16` root, without dummy loads and without
  the delay buffers that release 1.1 put in front of every SRAM clock pin
  (specification, section Clock tree (release 1.2)).
- Every clock buffer changes and the gated flip-flops cluster under their
  gates, so release 1.2 is a new place and route, not an ECO. It uses
  release 1.0's floorplan and grid scripts and places every pin where
  release 1.0 has it, with the settings of `lowpower/config.mk`, and its sign-off configuration,
  `signoff/corsica_bpm_low_power.toml`, includes both locked limits files
  and keeps release 1.1's pins, pin order and outline under `[frozen]`.

Two own checks cover what is new. `scripts/lockstep.sh` simulates release
1.1 and release 1.2 side by side on the twelve bench runs and compares 366
registers (6,994 bits), the SRAM contents and the outputs after every clk
and hclk edge. `lowpower/clock_check.tcl` counts the balancing buffers in
front of each SRAM clock pin and compares the pin's clock with that of its
read registers, and fails on release 1.1's routed database.

Run `lp4` took release 1.2's final patch from RTL to GDS (run record
*Release 1.2, power recovery*, section Run lp4). `signoff run
signoff/corsica_bpm_low_power.toml` on it, from a clone of commit
82b852c with release 1.0's and 1.1's results in `build/`, gave SIGNOFF
FAIL, 27 checks passed, `frozen` and `slack` failed and `record` found no
row, as the pending list states. The power check passed:

| group | release 1.1, run final7 (mW) | release 1.2, run lp4 (mW) |
|---|---|---|
| clock buffers | 27.10 (1,455 cells, all buf_16) | 11.37 (1,742 cells) |
| delay buffers | 1.29 (53) | 2.82 (132) |
| dummy loads | 1.51 (282) | none |
| clock gates | 0.07 (31) | 0.11 (53) |
| flip-flops | 29.97 | 24.73 |
| combinational | 12.96 | 12.95 |
| SRAMs (estimate, the kit's SRAM Liberty) | 15.98 | 15.99 |
| leakage | 0.12 | 0.12 |
| total | 88.98 | 68.08 |

| unit, with the clock buffers that serve it alone (mW) | release 1.1 | release 1.2 |
|---|---|---|
| input capture | 3.55 | 1.74 |
| averager | 12.40 | 11.02 |
| delay line, logic | 5.22 | 5.41 |
| delay line, six SRAMs (estimate) | 15.38 | 15.38 |
| bus bridge, AHB slave and registers | 2.28 | 1.98 |
| calibration and gain table | 8.94 | 7.89 |
| CORDIC | 11.96 | 10.46 |
| time of flight | 6.12 | 2.91 |
| energy and energy table | 5.08 | 2.31 |
| reset synchronizer and top level | 1.17 | 1.15 |
| clock tree shared by several units | 16.88 | 7.85 |

The figures come from the power checks' instance tables, grouped by
`scripts/power_breakdown.tcl` and `scripts/power_breakdown.py`.

Release 1.2 is not signed off. Three causes stand open:

- Setup. The product paths of the time-of-flight and energy units map 0.7
  to 0.8 ns deeper in synthesis than in release 1.0, with unchanged RTL,
  and the flow, tuned on release 1.0's netlist, ends at about -1.3 ns.
- Pins. The pin placer placed release 1.2's pins by its own placement,
  so the frozen check found 339 pins moved and 311 out of order. The flow
  now places every pin from `lowpower/release_pins.tcl`, written from
  release 1.0's routed database, which the pin placement step was seen to
  reproduce exactly, but no run has yet gone through with it.
- SRAM clocks. The tree builder's balancing puts 11 to 21 delay buffers
  in front of every SRAM clock pin, which the SRAM clock check fails.
  Switching it off left the gated flip-flops 1.5 ns late.

## Targets and measured results

Release 1.0's figures come from run `final5` (9dd73be), release 1.1's from
run `final7` (ECO at bd8d355, sign-off at cac0ebd), release 1.2's from its
development run `lp4` (RTL of cb6e08f, sign-off at 82b852c), which is not
signed off.

| target | specification | release 1.0, run final5 | release 1.1, run final7 | release 1.2, run lp4 |
|---|---|---|---| --- |
| core clock, slow corner 1.08 V 125 C, signed off | 8.51 ns | met: WNS +0.091 ns; +3.24 ns typical, +3.87 ns fast | met: +0.091 ns; +3.24 ns typical, +3.78 ns fast | missed: -1.258 ns, 52 endpoints; +2.36 ns typical, +3.84 ns fast |
| core clock after placement | within 5% (-0.43 ns) | -0.002 ns with the corner wire models | release 1.0's placement | -0.831 ns (run lp2, same placement) |
| hold, every corner and mode | met | met: 0.053 ns at the fast corner, 0.095 ns typical, 0.141 ns slow, func and shift | met: 0.054 ns fast, 0.095 ns typical, 0.141 ns slow, func and shift | met: 0.033 ns fast, 0.091 ns typical, 0.142 ns slow, func and shift |
| fabric clock | 20 ns | met | met | met |
| slew, load and fanout limits | the kit's and the SDC's | met, no violator | met, no violator | met, no violator |
| a buffer between each port and the logic | sign-off's electrical check | met | met | met |
| latency, last sample to energy word | at most 48 cycles, fixed | 48 cycles on every result of every bench run, on RTL and on the routed netlist | 48 cycles on every result of every bench run, on RTL and on the routed netlist | 48 cycles on every result of every bench run, on RTL; every register equal to release 1.1's in every cycle (lockstep check) |
| result interval | one set per 16 cycles | 16 cycles | 16 cycles | 16 cycles |
| results bit-exact to the model | every field | every result compared, no mismatch, on RTL, both netlists and the routed netlist, three cases of it with slow and fast SDF delays | the same, with the new cases: RTL, gate-level bench 24 of 24, routed netlist 18 of 18 runs | RTL and gate-level bench 24 of 24; routed netlist's bench not run |
| size | at most 66,000 synthesized logic cells | 62,341 logic cells, 72,563 with buffers and ties, 6,616 flops | the patched RTL resynthesized: 61,555 logic cells, 71,231 with buffers and ties, 6,641 flops; the routed design is release 1.0's with the ECO's 555 gates and 25 flops added | 60,475 logic cells, 6,641 flops |
| die and pins | 2:1, at most 4,303,000 um2, aspect 1.99 to 2.01 | 2933.28 x 1466.64 um (4,302,066 um2), aspect 2.000 | release 1.0's outline, pins and pin order (frozen check, abstract comparison) | outline met; pins moved (339) and out of order (311), fixed in the flow, not yet run |
| ECO size | goals of the ECO configuration | n/a | 661 cells added, 346 removed, none of release 1.0 moved or resized, 2,376 nets rerouted | n/a (new place and route) |
| utilization | 53% planned | 55.84% routed (cells and SRAMs over the core), within 50% to 56% | 55.96% | 54.67% |
| routing layers | signals Metal2 to Metal5, grid on TopMetal1 | as specified; no TopMetal2 shape | as specified; no TopMetal2 shape | as specified |
| static IR drop | 2% per rail | 0.061% (0.73 mV) at sign-off, fed over all TopMetal1 straps | 0.061% (0.73 mV) | 0.050% (0.60 mV) |
| DRC, antennas, routing | clean | 0 violations | 0 violations | 0 violations |
| power | release 1.2: at most 80.0 mW in the workload run | 88.7 mW in the workload run (clock tree 29.8 mW) | 89.0 mW in the workload run (clock tree 30.0 mW) | 68.08 mW in the workload run (clock network 14.30 mW), goal at most 80.0 mW |
| LVS, equivalence, crossings, gate-level bench | clean | passed | passed; equivalence against the resynthesized patched RTL | passed |
| scan | eight chains, shift through each | 8 chains (932, 932, 931, 931, 931, 931 and 932 flops on clk, 103 on hclk) shifted on the routed netlist | 8 chains (932, 932, 931, 932, 954, 931 and 932 on clk, 104 on hclk) shifted on the routed netlist | 8 chains stitched (935, 934 x 6 on clk, 104 on hclk at placement); own scan check not run |
| mutants | 85% of all, 70% of control | 28 of 30 (93%), 19 of 20 (95%) | 28 of 30 (93%), 19 of 20 (95%), the same three survivors | 27 of 30 (90%), 20 of 20 (100%) |
| coverage | 90% lines and branches | 99.7% lines, 98.8% branches | 99.73% lines, 98.83% branches | 99.73% lines, 98.79% branches |

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang),
Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3 with NumPy and
pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the generated cases are current and runs the model's tests,
for release 1.0 and for release 1.1's patched copy. Then it runs
`signoff` on the benches of release 1.0 and release 1.1 (lock, design and
bench), and on release 1.2's bench, mutants and coverage, and the lockstep
check of release 1.2 against release 1.1. Beside them it takes release
1.2 through synthesis, floorplan and a legal placement (a variant of its
own, without the setup repair at placement) and runs the early sign-off,
the floorplan check and the placed-design check on it, and the four-state
simulation of release 1.2's RTL. CI no longer runs the mutants and
coverage of releases 1.0 and 1.1, nor their flows; `make function`, `make
eco-function`, `make early`, `make check-floorplan` and `make
check-placed` still run them. The dry run of
2bbf313 took 875 s beside a sign-off run.

`make signoff` signs off the three releases from a clean `build/`, as
three targets whose results carry over in `build/`. Measured, the first two
take about six hours (4 h 20 min in run `final5`, then 54 and 50 minutes in
run `final7`), with each release run after them, so they were run apart,
and `make signoff-1.2` has not yet been run to its end:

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

- `make signoff-1.2` makes release 1.2's patched copy, runs its flow to
  GDS (`make lp-finish`), writes its views into build/lowpower/views, and
  runs `signoff` on `signoff/corsica_bpm_low_power.toml` beside the routed
  netlist's bench, then the own checks, the SRAM clock check (`make
  lp-clock-check`), the lockstep check (`make lp-lockstep`), the views
  check and the comparison of the abstract with release 1.0's. Its frozen
  check reads release 1.0's routed database, so it follows
  `signoff-1.0` and can run beside `signoff-1.1`. It has not been run to its end: run `lp4`'s flow and
  its `signoff` run were made apart, and release 1.2 is not signed off.

Each fails when any of its steps fails. `signoff` refuses `--record` and
`--release` in one run, so each release run is a second command on the
same build:

    signoff run signoff/corsica_bpm.toml --release --out build/signoff/release
    signoff run signoff/corsica_bpm_eco.toml --release --out build/signoff/release_eco
    signoff run signoff/corsica_bpm_low_power.toml --release --out build/signoff/release_low_power

Other targets: `make bench`,
`make cases`, `make synth`, `make place`, `make finish`, `make views`,
`make check-views`, `make routed-bench`, `make doc/routed.png`, and for
release 1.1 `make eco-source`, `make eco-bench`, `make eco-function`,
`make eco-synth`, `make eco-route`, `make eco-finish`, `make compare-lef`
and `make doc/eco.png`, and for release 1.2 `make lp-source`, `make
lp-bench`, `make lp-function`, `make lp-synth`, `make lp-place`, `make
lp-cts`, `make lp-route`, `make lp-finish`, `make lp-lockstep` and `make
lp-clock-check`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `corsica_bpm` |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-exact reference model, case generator and model tests |
| `tests/cases/` | generated bench cases (do not edit) |
| `eco/` | release 1.1: the RTL and bench patches, the ECO's flow settings, netlist change, routing and check scripts |
| `lowpower/` | release 1.2: the RTL patch, the flow settings, release 1.0's pin placement and its generator, the gate-count and SRAM clock checks, the CI placement step and the picture script |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and the team's floorplan, macro, pin, grid, scan, clock, antenna, decap, ECO and check scripts |
| `scripts/` | own checks for what `signoff` does not measure, the hand-off views and their check, the routed netlist's bench |
| `signoff/` | sign-off configurations of releases 1.0, 1.1 and 1.2, the locked targets and the pending list |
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

- Release 1.2 is not signed off (section Release 1.2). Its setup misses
  by about 1.3 ns at the slow corner, because synthesis maps the product
  paths of the time-of-flight and energy units 0.7 to 0.8 ns deeper than
  in release 1.0 with unchanged RTL; ABC's delay target was tried and
  changes nothing, since the flow's ABC script does not read it. Its pins
  are now placed from release 1.0's, which no full run has yet tested.
  The tree builder keeps 11 to 21 delay buffers in front of every SRAM
  clock pin, which `lowpower/clock_check.tcl` fails. `make signoff` with
  release 1.2 has not been run.
- Release 1.2's mutant figure is 27 of 30, one below release 1.1's 28:
  the new survivor, `lookup.slope` without its reset, changes no output
  because every pulse loads `slope` before a result uses it, and only the
  lockstep check, which compares registers, catches it. Its branch
  coverage is 98.79% against 98.83%, with the same five branches
  uncovered, because 12 load conditions became gate enables.
- Release 1.2's power figures rest on the workload run at the typical
  corner; the SRAMs' 16 mW comes from the kit's SRAM Liberty and is an
  estimate, and the activity has no glitches, since it comes from a run
  without cell delays.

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
