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

![routed layout of release 1.4](doc/release14_small.png)

The picture is release 1.4's routed block after run `fix2`'s ECO stage
at c8103b1 (`make doc/release14.png`, full size in doc/release14.png).

## Targets and measured results

Release 1.4's figures are in section Release 1.4. Release 1.0's figures
come from run `final5` (9dd73be), release 1.1's from
run `final7` (ECO at bd8d355, sign-off at cac0ebd), release 1.2's from run
`lp5` (flow at 72b036b, sign-off at 5cb2e00).

| target | specification | release 1.0, run final5 | release 1.1, run final7 | release 1.2, run lp5 | release 1.3, run cp2 |
|---|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, signed off | 8.51 ns | met: WNS +0.091 ns; +3.24 ns typical, +3.87 ns fast | met: +0.091 ns; +3.24 ns typical, +3.78 ns fast | met: WNS +0.225 ns; +3.30 ns typical, +4.05 ns fast | met: WNS +0.258 ns; +3.32 ns typical, +4.32 ns fast |
| core clock after placement | within 5% (-0.43 ns) | -0.002 ns with the corner wire models | release 1.0's placement | +0.002 ns | +0.006 ns in run cp2 |
| hold, every corner and mode | met | met: 0.053 ns at the fast corner, 0.095 ns typical, 0.141 ns slow, func and shift | met: 0.054 ns fast, 0.095 ns typical, 0.141 ns slow, func and shift | met: 0.040 ns fast, 0.107 ns typical, 0.162 ns slow, func and shift | met: 0.038 ns fast, 0.098 ns typical, 0.166 ns slow, func and shift |
| fabric clock | 20 ns | met | met | met | met |
| slew, load and fanout limits | the kit's and the SDC's | met, no violator | met, no violator | met, no violator | met, no violator |
| a buffer between each port and the logic | sign-off's electrical check | met | met | met | met |
| latency, last sample to energy word | at most 48 cycles, fixed | 48 cycles on every result of every bench run, on RTL and on the routed netlist | 48 cycles on every result of every bench run, on RTL and on the routed netlist | 48 cycles on every result of every bench run, on RTL and on the routed netlist; every register equal to release 1.1's in every cycle (lockstep check) | 48 cycles on every result of every bench run, on RTL and on the routed netlist; the RTL is release 1.2's, whose lockstep check stands for it |
| result interval | one set per 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles |
| results bit-exact to the model | every field | every result compared, no mismatch, on RTL, both netlists and the routed netlist, three cases of it with slow and fast SDF delays | the same, with the new cases: RTL, gate-level bench 24 of 24, routed netlist 18 of 18 runs | RTL, gate-level bench 24 of 24, routed netlist 18 of 18 runs (three cases with slow and fast SDF delays) | RTL, gate-level bench 24 of 24, routed netlist 18 of 18 runs (three cases with slow and fast SDF delays) |
| size | at most 66,000 synthesized logic cells | 62,341 logic cells, 72,563 with buffers and ties, 6,616 flops | the patched RTL resynthesized: 61,555 logic cells, 71,231 with buffers and ties, 6,641 flops; the routed design is release 1.0's with the ECO's 555 gates and 25 flops added | 53,158 logic cells, 56,373 with buffers and ties, 6,646 flops | release 1.2's synthesized netlist: 53,158 logic cells, 56,373 with buffers and ties, 6,641 flops (release 1.2's routed design adds five register clones) |
| die and pins | 2:1, at most 4,303,000 um2, aspect 1.99 to 2.01 | 2933.28 x 1466.64 um (4,302,066 um2), aspect 2.000 | release 1.0's outline, pins and pin order (frozen check, abstract comparison) | release 1.0's outline, pins and pin order (frozen check against release 1.0's routed database) | 2789.64 x 1394.82 um (3,891,046 um2, goal at most 3,892,000 um2), aspect 2.000; release 1.0's pin names, edges, order, layers and shapes at new positions (frozen check, abstract comparison) |
| ECO size | goals of the ECO configuration | n/a | 661 cells added, 346 removed, none of release 1.0 moved or resized, 2,376 nets rerouted | n/a (new place and route) | n/a (new place and route) |
| utilization | 53% planned | 55.84% routed (cells and SRAMs over the core), within 50% to 56% | 55.96% | 50.2% routed; 47.8% at CI's placement, a listed miss | 53.1% at placement (53.1% at CI's), 55.51% routed |
| routing layers | signals Metal2 to Metal5, grid on TopMetal1 | as specified; no TopMetal2 shape | as specified; no TopMetal2 shape | as specified | as specified; no TopMetal2 shape |
| static IR drop | 2% per rail | 0.061% (0.73 mV) at sign-off, fed over all TopMetal1 straps | 0.061% (0.73 mV) | 0.051% (0.61 mV) | 0.046% (0.55 mV) |
| DRC, antennas, routing | clean | 0 violations | 0 violations | 0 violations | 0 violations |
| power | release 1.2: at most 80.0 mW in the workload run | 88.7 mW in the workload run (clock tree 29.8 mW) | 89.0 mW in the workload run (clock tree 30.0 mW) | 63.66 mW in the workload run (clock network 13.42 mW), goal at most 80.0 mW | 63.72 mW in the workload run (clock network 13.36 mW), goal at most 80.0 mW; 0.06 mW above release 1.2, from longer wires |
| LVS, equivalence, crossings, gate-level bench | clean | passed | passed; equivalence against the resynthesized patched RTL | passed; equivalence against the patched RTL | passed; equivalence against release 1.2's patched RTL |
| scan | eight chains, shift through each | 8 chains (932, 932, 931, 931, 931, 931 and 932 flops on clk, 103 on hclk) shifted on the routed netlist | 8 chains (932, 932, 931, 932, 954, 931 and 932 on clk, 104 on hclk) shifted on the routed netlist | 8 chains (935, 935, 934, 934, 934, 935 and 935 flops on clk, 104 on hclk) shifted on the routed netlist | 8 chains (934 flops in six, 933 in one on clk, 104 on hclk) shifted on the routed netlist |
| mutants | 85% of all, 70% of control | 28 of 30 (93%), 19 of 20 (95%) | 28 of 30 (93%), 19 of 20 (95%), the same three survivors | 27 of 30 (90%), 20 of 20 (100%) | 27 of 30 (90%), 20 of 20 (100%) |
| coverage | 90% lines and branches | 99.7% lines, 98.8% branches | 99.73% lines, 98.83% branches | 99.73% lines, 98.79% branches on the locked bench; 99.28% branches with the extra bench | 99.73% lines, 98.79% branches on the locked bench (release run); 99.28% branches with the extra bench |

## Releases

- **Release 1.4** (two corrections of the function and the clone list)
  is run `fix1`'s place and route at 41a8d5f with run `fix2`'s ECO stage
  at c8103b1 (`make r14-eco`), signed off at c8103b1 and recorded at
  d73f85e (section Release 1.4). Release 1.2's SRAM clock check fails on
  it, as on releases 1.2 and 1.3, and is listed.
- **Release 1.3** (smaller outline) is run `cp2` at a8e7c75, with its
  figures recorded at a043566. Its sign-off gave SIGNOFF PASS with 29
  checks passed and its release run SIGNOFF PASS with 30; release 1.2's
  SRAM clock check fails on it, as listed.
- **Release 1.2** (power recovery) is run `lp5`, with the flow at 72b036b
  and the sign-off at 5cb2e00. Its sign-off gave SIGNOFF PASS with 29
  checks passed and its release run SIGNOFF PASS with 30.
- **Release 1.1** (the ECO on release 1.0) is commit cac0ebd, with the ECO
  at bd8d355, signed off by run `final7`. Its sign-off gave SIGNOFF PASS
  with 29 checks passed and its release run SIGNOFF PASS with 30. Run
  `three1` at 1a595aa gave SIGNOFF PASS with 30 passed in both.
- **Release 1.0** is commit 9dd73be, signed off by run `final5`. Its
  sign-off gave SIGNOFF PASS with 28 checks passed and its release run
  SIGNOFF PASS with 29. Run `three1` at 1a595aa gave SIGNOFF PASS with 29
  passed in both.

## Release 1.4

Release 1.4 corrects two faults of release 1.3's function and hands over
a list of cloned registers with its views. It is release 1.3's outline,
floorplan, pin and grid scripts with corrected RTL, as a new place and
route (run `fix1`) with a scripted ECO stage on its routed database (run
`fix2`), signed off (run record *Release 1.4, two corrections of the
function*).

- `VECTORj` words now change together with `RESULTS`, `ENERGY` and `TAU`,
  one cycle after `res_valid`, so equal `RESULTS` reads around a sequence
  of `VECTOR` reads mean one interval (*Corsica-BPM interface*, section
  Registers). Each vector is held in one of two staging banks, by
  interval, which adds 1,024 flip-flops and 16 clock gates.
- The time-of-flight step takes a turn on the longer pair only where it
  leaves a mismatch below a quarter of the shorter spacing. One disturbed
  interval on the shorter pair no longer locks a turn into the loop
  (L12 = 2 m, L23 = 2.5 m, BPM 1 off by 0.45 turn: `TAU` stayed at 0.95
  turn/m on release 1.3, and returns to 0.5 now). The specification's
  section Time of flight states which single-interval disturbances the
  loop recovers from.
- `make signoff-1.4` writes the list of cloned registers from the run's
  clone table and sign-off timing into build/release14/views/clones.rst,
  beside the views, and `make doc/clones.rst` copies it. Run `fix1`
  cloned none of the 99 registers with a fanout of 32 or more.
- The RTL, model, bench and cases are `release14/rtl.patch` on release
  1.2's patched copy (`make r14-source`), written by
  `release14/make_patch.sh` from a corrected copy. The tests that fail
  on release 1.2's RTL and pass on release 1.4's are the bench runs
  `vector_sequence` and `recovery` and the model tests
  `test_half_turn_fault`, `test_recovery` and `test_quarter_bound` with
  their siblings. The cases `spacing` and `wrap` change with the rule,
and the case `bound` sweeps the longer pair's higher candidate through
both sides of the quarter bound, within 64 raw units of it in 664 result
sets, for a mutant of the bound's sign test that the first draw left
alive. Mutants: 26 of 30 caught (86.7%, control 100%); coverage 99.6% of
lines and 98.5% of branches (`make r14-function` at the final commit's
sources).
- The sign-off configuration is `signoff/corsica_bpm_release14.toml`,
  release 1.3's with the new RTL. The clock plan expects 69 gates
  (`release14/clock.tcl`).

Run `fix1` (`make r14-finish` in the project folder at 41a8d5f, on a new
machine whose `build/` started empty; the genvar declaration moved at
25d4175 for Icarus, and synthesis of that text gives fix1's netlist but for
source attributes) placed the design at +0.003 ns, routed it globally
without overflow and reached GDS in 4 h 10 min at 12 threads on a loaded
machine. Its flow check after the ECO rounds read -0.020 ns of setup on
`calibration/scaled_r[23]` at the slow corner and -0.002 ns of hold, and
sign-off of its database confirmed both and found 200.88 ps of clock slew
at the typical corner (limit 150 ps) on four clock pins of the east output
register, whose leaf buffer reached them over some 900 um of wire.

Run `fix2` (`make r14-eco` at c8103b1) is a scripted ECO stage on fix1's
routed database, `release14/eco.tcl`, a flow variant of its own
(release14_eco) that ends in the flow's final report and GDS. It times
the routed design with parasitics extracted at sign-off's corner model,
puts a delay cell ahead of each pin within 0.04 ns of hold, sizes setup
paths to a margin of 0.20 ns, and gives each group of a slow clock leaf's
sinks that lies far from the leaf's driver a buffer of its own. One round
added two delay cells (`calibration/align_i[10]`'s scan input and
`align_i[14]`'s data input), sized one gate up on fix1's worst path and
added four clock buffers on two leaves of `lookup/result_clk`; 48 nets
were routed again, and the stage's check read +0.198 ns of setup and 0.045
ns of hold. It took 38 minutes to GDS at 12 threads.

`signoff` on fix2's build at c8103b1 (`--record`, started through `make
signoff-1.4`) passed every check of `signoff/corsica_bpm_release14.toml`;
its only failures were fix1's five pending rows, under which nothing
failed any more, and which are removed. The target's other steps ran by
hand on the same build, as the run record gives: the views check, the
abstract comparison with release 1.0's and the clone list passed; the
routed netlist's bench passed 18 of 18 runs once its log parser knew
release 1.4's new bench lines (the bench message that Icarus refused was
rewritten at 6f7e8fd); the own checks passed but for the physical
check's utilization, a listed miss; release 1.2's SRAM clock check fails
as on releases 1.2 and 1.3, listed. The release run,
`signoff run signoff/corsica_bpm_release14.toml --release` on the same
build at d73f85e, which adds the recorded figures, gave SIGNOFF PASS (31
passed, `record` 19 of 19 against the figures just recorded) in 38
minutes at 10 jobs. Like release 1.3's, it ran the kit's main DRC deck
without its extra rules, which it leaves out above 10,000 cells (the
sign-off run had passed them), and counted branch coverage on the locked
bench alone (98.5%).

| figure | release 1.3, run cp2 | release 1.4, run fix2 (sign-off) |
|---|---|---|
| setup, slow corner | +0.258 ns | +0.198 ns (fix1: -0.020 ns) |
| setup, typical and fast | +3.32 ns, +4.32 ns | +3.32 ns, +3.82 ns |
| hold | 0.038 ns fast, 0.098 ns typical, 0.166 ns slow | 0.045 ns fast, 0.100 ns typical, 0.188 ns slow, func and shift (fix1: -0.002 ns) |
| clock pin slew, typical | within 150 ps | 96 ps at most (fix1: 200.88 ps) |
| placement setup | +0.006 ns | +0.003 ns (fix1) |
| utilization | 53.1% at CI's placement, 55.51% routed | 55.7% at CI's placement; 58.44% routed, outside the planned 53% within 3 points (own check `physical`, listed miss) |
| global route | no overflow, 24.26% | no overflow, 25.52% (fix1) |
| wire | 3,523,399 um | 3,689,251 um |
| static IR drop | 0.046% (0.55 mV) | 0.067% (0.80 mV) |
| power, workload run | 63.72 mW | 64.38 mW (clock network 13.83 mW), goal at most 80.0 mW |
| DRC, antennas, routing | 0 violations | 0 violations |
| clock gates | 53 | 69 |
| registers cloned | not listed: `make signoff-1.3` wrote no clone list | none of 99 candidates (doc/clones.rst) |
| synthesized cells | 56,373 | 59,536 (56,135 logic cells), 7,734 registers |
| function tests | bench 16 of 16; mutants 27 of 30 | bench 16 of 16 runs with `vector_sequence`, `recovery` and `bound`; model tests 72 passed; mutants 26 of 30 (86.7%), control 100%; lines 99.6%, branches 98.5% on the locked bench (99.0% with the extra bench) |
| gate-level bench | 24 of 24 | 24 of 24 |
| routed netlist's bench | 18 of 18 runs | 18 of 18 runs (three cases with slow and fast SDF delays), after the log parser learned release 1.4's new bench lines |
| own checks | passed | scan shift (8 chains: 1,090 flops in seven, 104 on hclk), four-state, netlist latency 48 cycles (failed once with no simulation binary, cause not traced; passed run again), no TopMetal2 shape; physical fails on utilization (listed) |
| SRAM clock check | fails, listed | fails, listed (`release14-clock-check`): 7 to 11 balancing buffers before each of the 14 SRAM clock pins, each clocked 0.81 to 1.21 ns before its read registers |

## Release 1.3

Release 1.2 kept release 1.0's outline, which was sized for release 1.0's
larger netlist, and filled 47.8% of its core at placement, against the
specification's 53%. Release 1.3 is release 1.2's block, bit for bit at
its ports and registers, on a smaller outline derived by the
specification's own rule from release 1.2's synthesized netlist: 2789.64 x
1394.82 um (3,891,046 um2, aspect 2.00), against the locked goal of at most
3,892,000 um2 in `signoff/corsica_bpm_compact.limits.toml` (specification,
section Floorplan (release 1.3)).

- The flow starts from release 1.2's synthesized netlist (`make
  lp-synth`, copied by `make compact-synth`), so release 1.3's RTL,
  mapping and equivalence reference are release 1.2's, and release 1.2's
  lockstep check against release 1.1 stands for release 1.3 without a new
  run. Releases 1.0, 1.1 and 1.2 keep their RTL, bench, model, cases,
  constraints and scripts (run record *Release 1.3, smaller outline*, section Inputs of releases
  1.0, 1.1 and 1.2).
- Its floorplan, macro, pin and grid scripts are in `compact/` and derive
  every position from the outline. The SRAM rows keep release 1.0's rule;
  the energy table moves from the east end into the band at 0.7 of the
  core width, and both tables get a 24 um halo on their pin edge. The pins
  keep release 1.0's edges, order, layers and shapes at new positions: the
  samples packed beside the SRAM rows that hold them, `clk` on the band's
  center line, the results centered on it, the bus pins spread east of the
  north row.
- A review of the plan before the first run found one serious fault (row
  P1 of the design review, the east end too full with the energy table
  there) and four minor ones, whose fixes the specification carries.
- The sign-off configuration `signoff/corsica_bpm_compact.toml` includes
  the three limits files, holds release 1.0's pin order under `[frozen]`
  (the outline and the positions are new), and checks equivalence
  against release 1.2's patched RTL. `make signoff-1.3` runs the flow,
  the views, `signoff` beside the routed netlist's bench, the own checks,
  release 1.2's SRAM clock check, the views check and
  `compact/compare_abstract.py`, which requires release 1.0's pin names,
  edges, order, layers and shapes at the new outline.

Run `cp1`, a development run in the project folder, placed the design at
53.2% and -0.09 ns, and stopped in the incremental global route after the
timing repair with one overflowing gcell at each south corner of the
energy table (GRT-0116), where the nets that pass under the table cross
its pin escapes. Both tables got a 24 um halo on their pin edge (a8e7c75).
Run `cp2` is `make signoff-1.3 SIGNOFF_ARGS=--record` in a clean clone of
a8e7c75 whose `build/` held only release 1.0's routed database and
abstract LEF, for the frozen check and the abstract comparison. It placed
the design at 53.1% and +0.006 ns, routed it globally without overflow,
and reached GDS in 2 h 41 min at 12 threads, synthesis included, at
+0.258 ns setup and 0.051 ns hold in the flow's check. Its sign-off gave
SIGNOFF PASS (29 passed; lock, rebuilt, levels, faults and record not
applicable) in 70 minutes at 10 jobs: die 3,891,046 um2 against the goal
of at most 3,892,000 um2, aspect 2.00, +0.258 ns setup at the slow corner,
0.038 ns hold at the fast corner, 63.72 mW in the workload run. It passed
the routed netlist's bench (18 of 18 runs), the own checks (scan shift
through all eight chains, four-state, netlist latency of 48 cycles,
utilization 55.51% routed), the views check and the abstract comparison
with release 1.0's. Release 1.2's SRAM clock check fails on release 1.3
as on release 1.2 (4 to 11 balancing buffers before each SRAM clock pin,
14 pins), so `make signoff-1.3` exited with status 2 after 4 h 6 min; the
pending list holds the row `compact-clock-check`. The release run on the
same build, `signoff run signoff/corsica_bpm_compact.toml --release` at
12 jobs, started at a043566, which adds the recorded figures, gave
SIGNOFF PASS (30 passed, `record` 19 of 19 against the figures just
recorded) in 59 minutes, beside a CI dry run. Like release 1.2's, it ran
the kit's main DRC deck without its extra rules, which it leaves out above
10,000 cells (the sign-off run had passed them), and counted branch
coverage on the locked bench alone (409 of 414, 98.79%). The lock was
compared in the project's own folder (`signoff run ... --only lock`, 3 of
3 passed).

| figure | release 1.2, run lp5 | release 1.3, run cp2 |
|---|---|---|
| die | 2933.28 x 1466.64 um (4,302,066 um2) | 2789.64 x 1394.82 um (3,891,046 um2) |
| core | 4,039,616 um2 | 3,641,147 um2 |
| utilization, placed / routed | 47.8% / 50.23% | 53.1% / 55.51% |
| routed wire | 3,277,257 um | 3,523,399 um |
| clock buffers / delay buffers | 1,729 / 84 | 1,677 / 75 |
| `clk` sink arrival, slow corner, min / median / max | 2.390 / 3.194 / 3.384 ns | 2.478 / 3.060 / 3.419 ns |
| setup, slow corner / hold, fast corner | +0.225 / +0.040 ns | +0.258 / +0.038 ns |
| worst sample input / result output, setup, slow | +2.969 / +3.348 ns | +2.827 / +3.068 ns |
| power: clock network / flip-flops / combinational / SRAMs / leakage | 13.419 / 24.550 / 9.588 / 15.974 / 0.129 mW | 13.360 / 24.570 / 9.719 / 15.965 / 0.104 mW |
| power, total | 63.661 mW | 63.718 mW |

Power rose by 0.057 mW (0.09%), against the specification's expectation
of release 1.2's figure or a little below: switching power rose by 0.53
mW with the routed wire, which is 7.5% longer on the smaller outline, and
internal power fell by 0.45 mW with fewer clock and delay buffers. Where
the extra wire comes from was measured by unit but not traced to a cause.
The full comparison, the port paths of every group at both corners and
the runs are in the run record *Release 1.3, smaller outline*; the
integration notes give the new abstract's size, the pin positions
(doc/pins_compact.rst) and what the chip's floorplan must change.

Release 1.3's open items: the SRAM clock check's balancing buffers (row
`compact-clock-check`, release 1.2's cause); the longer wire, whose cause
was not traced; and `mp_gate`'s setup slack, 0.91 ns less than release
1.2's (+3.12 ns) although its register stands nearer its pin, not traced.

## Release 1.2

Release 1.2 (power recovery) adds 22 clock gates to register banks that
load once an interval or once a pulse, rebuilds the clock tree of smaller
buffers and clocks the SRAMs early, as a new place and route from release
1.0's floorplan and pins.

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

Run `lp4` missed setup by 1.26 ns on the product paths of the
time-of-flight and energy units, which the flow's delay script mapped
deeper for release 1.2's netlist than for release 1.0's, with their RTL
unchanged (run record *Release 1.2, power recovery*, section Run lp4).
Release 1.2 now maps with ABC's area script (`ABC_AREA = 1` in
`lowpower/config.mk`), which gave 0.96 to 2.0 ns more slack on those paths
in the synthesized netlist and 53,158 logic cells instead of 60,475, and
the tree is followed by the SRAM clock schedule of `lowpower/sram_clock.tcl`,
which moves each SRAM's clock pins up its branch to clock it 0.48 to 0.94
ns before its read registers after the tree, and removed 27 balancing
buffers. Run `lp5` took this through the flow in a clean clone of 72b036b
whose `build/` started empty, and ended at +0.225 ns setup and 0.040 ns
hold in the flow's check (section Run lp5 of the run record). `make
signoff-1.2 SIGNOFF_ARGS=--record` in the same clone, at 5cb2e00, then
gave SIGNOFF PASS (29 passed; lock, rebuilt, levels, faults and record
not applicable, since the clone has no lock to compare and the run wrote
release 1.2's first figures) at 63.66 mW in the workload run, against the
goal of 80.0 mW and release 1.1's 88.98 mW, with +0.225 ns of setup at
the slow corner. It passed the routed netlist's bench (18 of 18 runs),
the own checks (scan shift through all eight chains, four-state, netlist
latency of 48 cycles, utilization 50.23% routed), the lockstep check, the
views check and the abstract comparison with release 1.0's. The target
fails only in the SRAM clock check, as the pending list states. The
release run on the same build, `signoff run
signoff/corsica_bpm_low_power.toml --release` started beside it at
5cb2e00, gave SIGNOFF PASS (30 passed, `record` 19 of 19 against the
figures just recorded) in 76 minutes. It ran the kit's main DRC deck
without its extra rules, which it leaves out above 10,000 cells, and the
sign-off run had passed them. The lock was compared in the project's own
folder (`signoff run ... --only lock`, 3 of 3 passed).

| group | release 1.1, run final7 (mW) | release 1.2, run lp5 (mW) |
|---|---|---|
| clock buffers | 27.10 (1,455 cells, all buf_16) | 11.36 (1,729 cells) |
| delay buffers | 1.29 (53) | 1.94 (84) |
| dummy loads | 1.51 (282) | none |
| clock gates | 0.07 (31) | 0.11 (53) |
| flip-flops | 29.97 | 24.55 |
| combinational | 12.96 | 9.59 |
| SRAMs (estimate, the kit's SRAM Liberty) | 15.98 | 15.97 |
| leakage | 0.12 | 0.13 |
| total | 88.98 | 63.66 |

| unit, with the clock buffers that serve it alone (mW) | release 1.1 | release 1.2 |
|---|---|---|
| input capture | 3.55 | 1.70 |
| averager | 12.40 | 9.86 |
| delay line, logic | 5.22 | 4.69 |
| delay line, six SRAMs (estimate) | 15.38 | 15.37 |
| bus bridge, AHB slave and registers | 2.28 | 2.08 |
| calibration and gain table | 8.94 | 7.34 |
| CORDIC | 11.96 | 9.50 |
| time of flight | 6.12 | 2.74 |
| energy and energy table | 5.08 | 1.93 |
| reset synchronizer and top level | 1.17 | 0.75 |
| clock tree shared by several units | 16.88 | 7.72 |

The figures come from the power checks' instance tables, grouped by
`scripts/power_breakdown.tcl` and `scripts/power_breakdown.py`. Of the
25.3 mW saved, 16.6 mW is in the clock network (smaller buffers, no dummy
loads, gated branches), 5.4 mW in the flip-flops of the gated banks and
3.4 mW in the logic, which the area mapping made smaller.

In the same clone and `build/`, run `three1` (at 1a595aa, no flow input
changed) then rebuilt and signed off release 1.0 and release 1.1.
`signoff` gave SIGNOFF PASS for release 1.0 (29 passed) and release 1.1
(30 passed), and their release runs gave SIGNOFF PASS (29 and 30 passed),
so all three releases are signed off from one empty `build/` (run record
*Release 1.2, power recovery*, section Run three1).

Open for release 1.2:

- SRAM clocks. The routed block clocks every SRAM 0.97 to 1.49 ns before
  its read registers, but 1 to 9 of the tree builder's balancing buffers,
  shared with clock gates and flip-flops, stay above each SRAM clock pin,
  against the specification's target of none, so the SRAM clock check
  fails (pending list).
- Utilization. Release 1.2 keeps release 1.0's outline, sized for release
  1.0's netlist, and its smaller netlist fills 47.8% of the core at CI's
  placement and 50.2% routed, against 53% within 4 points. The
  floorplan check lists the placement figure as a miss (pending list).
- Mutants. 27 of 30, one below release 1.1's 28: the survivor
  `lookup.slope` without its reset changes no output, since every read of
  `slope` follows its load in the same pulse, and only the lockstep check
  catches it. An extra bench of release 1.2's configuration
  (`lowpower/bench/reset_bypass_tb.sv`) covers the test-mode reset bypass
  and raises branch coverage to 411 of 414 outside a release run; a
  release run counts the locked bench alone, 409 of 414 (98.79%, release
  1.1 98.83%, whose 12 load conditions became gate enables).

## Release 1.1

Release 1.1 adds a pulse count, a status bit for the drain of the set
that a `COMMIT` replaced, and a flag for a core reset seen by the bus, as
an ECO on release 1.0's routed database. It is commit cac0ebd, signed off
by run `final7` in a clean clone whose `build/` held only release 1.0's
flow results and views from run `final5`. There `make eco-finish` (at
bd8d355) and then `make signoff-1.1 SIGNOFF_ARGS=--record` (at cac0ebd,
which changes only the bench patch) passed every step. These were the
ECO to GDS, `signoff` with SIGNOFF PASS (29 passed), the routed netlist's
bench, the own checks, the views check and the comparison of the abstract
with release 1.0's. `signoff run signoff/corsica_bpm_eco.toml --release`
on the same build gave SIGNOFF PASS with 30 passed (run record *Release 1.1, the
ECO on release 1.0*, section Run final7).

![routed layout of release 1.1](doc/eco.png)

The picture is the routed block of release 1.1 (run `final7`), with the
cells that release 1.0's database lacks highlighted: the register unit's
new logic east of the middle of the datapath band, and the AHB slave's
new flag at the north edge. Release 1.0's floorplan is unchanged. The six
delay-line SRAMs stand in rows along the north and south edges, the gain
table in the west of the datapath band and the energy table near the east
edge. Samples enter on the west edge, results leave on the east edge and
the AHB-Lite pins are on the north edge.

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

## Release 1.0

Release 1.0 is commit 9dd73be, signed off by run `final5`. `make signoff
SIGNOFF_ARGS=--record` in a clean clone of 9dd73be passed every step,
which were the flow to GDS, `signoff` with SIGNOFF PASS (28 passed), the
routed netlist's bench, the own checks and the views check. `signoff run
signoff/corsica_bpm.toml --release` on the same build gave SIGNOFF PASS
with 29 passed (run record *final: the closure run*, section Sign-off of
final5).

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

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang),
Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3 with NumPy and
pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It covers release 1.4, the delivered release. It checks that release
1.4's generated cases are current (`make r14-check-cases`) and runs its
model tests, then runs `signoff` on its bench, mutants and coverage (`make
r14-function`). Beside them it takes release 1.4 through synthesis, release
1.3's floorplan and a legal placement (a variant of its own, without the
setup repair at placement) and runs the early sign-off of
`signoff/corsica_bpm_release14.toml`, the floorplan check
(`compact/check_floorplan.py`), the placed-design check and the four-state
simulation of release 1.4's RTL.

The checks of releases 1.0 to 1.3 and release 1.1's metal ECO stay in the
tree outside CI and `make signoff`; they were last run at d55c41e, whose
README gives their CI and sign-off (`make signoff-1.0` to `make
signoff-1.3`, `make function`, `make eco-function`, `make lp-function`,
`make lp-lockstep` and the placed-design checks of each release). Release
1.2's lockstep check compares every register with release 1.1's and does
not apply to release 1.4, whose `VECTOR` and time-of-flight registers
differ by design; it was not run on release 1.4.

A dry run of `.ci/run` in a clean clone of 6ea0d14 with an empty HOME
passed in 887 s (14 min 47 s), alone on the machine; its placement filled
55.7% of the core (floorplan check, 39 of 39 items). Earlier ones passed
at 921d4c5 in 880 s, and at e16e8f3 in 948 s and at c82413e in 905 s,
beside release 1.4's release run.
The dry run at 25d4175 had passed in 1,099 s; the two before it failed,
at d75f203 on the mutants (25 of 30) and at a6a4fbb on the four-state
simulation, as the run record gives.
Earlier dry runs, which ran the checks of releases 1.0 to 1.3, took
1,039 to 2,005 s.

`make signoff` is `make signoff-1.4`. It builds release 1.0's flow to GDS
(`make finish`) and its views, which the frozen check and the abstract
comparison read, runs release 1.4's flow to GDS (`make r14-finish`) and
its ECO stage (`make r14-eco`, `release14/eco.tcl`, which reuses the
procedures of the flow's ECO stage and of release 1.1's ECO,
`eco/route.tcl` and its routed check `eco/check.tcl`), writes its views into build/release14/views, and runs `signoff` on
`signoff/corsica_bpm_release14.toml` (`SIGNOFF_JOBS`, default 10) beside
the routed netlist's bench (`ROUTED_JOBS`, default 5), then the own
checks, release 1.2's SRAM clock check on release 1.4 (`make
r14-clock-check`), the views check, the abstract comparison with release
1.0's (`make r14-abstract`) and the clone list (`make r14-clones`). In run
`fix1`, release 1.0's flow took 3 h 46 min at 8 threads beside release 1.4's
flow (4 h 10 min at 12 threads, with bench and model runs on the
machine); run `fix2`'s ECO stage took 38 minutes to GDS, and the sign-off
run 1 h 24 min at 10 jobs, most of it in DRC.

The notes below give the earlier releases' targets as they were measured.

Up to d55c41e, `make signoff` signed off the four releases from a clean
`build/`, as four targets whose results carry over in `build/`. Measured one at a
time they take about 14 hours (4 h 20 min in run `final5`, 54 and 50
minutes in run `final7`, about 6 hours in run `lp5`, 4 h 6 min in run
`cp2`), more than one session, so they are run apart. Release 1.2's flow can run beside
release 1.0's, and `signoff-1.2` beside `signoff-1.1`, as in run `lp5`:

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
  `signoff-1.0` and can run beside `signoff-1.1`. In run `lp5`, a clean
  clone, `make lp-finish` took 3 h 51 min at 8 threads beside release
  1.0's flow, and the rest of `make signoff-1.2` 2 h 4 min beside a
  second sign-off run: the views 5 minutes, `signoff` at 10 jobs 1 h 39
  min beside the routed bench at 5 processes (41 minutes), and the own
  checks, the SRAM clock check, the lockstep check, the views check and
  the abstract comparison 20 minutes. It exited with an error because the
  SRAM clock check fails, as listed.
- `make signoff-1.3` makes release 1.2's patched copy and synthesized
  netlist (`make lp-synth`), runs release 1.3's flow to GDS (`make
  compact-finish`), writes its views into build/compact/views, and runs
  `signoff` on `signoff/corsica_bpm_compact.toml` beside the routed
  netlist's bench, then the own checks, release 1.2's SRAM clock check on
  release 1.3 (`make compact-clock-check`), the views check and the
  comparison of the abstract with release 1.0's (`make
  compact-abstract`). Its frozen check reads release 1.0's routed
  database and its abstract comparison release 1.0's views, so it
  follows `signoff-1.0`; alone, it needs only those two files in
  `build/`. In run `cp2`, a clean clone alone on the machine but for two
  CI dry runs, it took 4 h 6 min: the flow 2 h 41 min at 12 threads,
  synthesis included, the views 5 minutes, `signoff` at 10 jobs 70
  minutes beside the routed bench at 5 processes (31 minutes), and the
  own checks, the SRAM clock check, the views check and the abstract
  comparison 10 minutes. It exited with an error because the SRAM clock
  check fails, as listed.

In run `three1`, one clean clone whose `build/` started empty (run record
*Release 1.2, power recovery*, section Run three1), release 1.0's flow
took 3 h 51 min at 8 threads beside release 1.2's `make lp-finish` (3 h
51 min). Then `make signoff-1.2` took 2 h 4 min, the rest of `make
signoff-1.0` 2 h 15 min beside `make signoff-1.1` (3 h 46 min with the
ECO to GDS), and the release runs 76, 65 and 57 minutes. `signoff` made
alone at 10 jobs took 80 minutes for release 1.0 and 73 minutes for
release 1.1. Two sign-off runs side by side take about 45 GB of this
machine's 47 GB. With three heavy jobs at once, the kernel's
out-of-memory killer stopped release 1.1's sign-off inside `make
signoff-1.1`, and release 1.0's failed its `rtl` check once (section Open
items).

Each fails when any of its steps fails. `signoff` refuses `--record` and
`--release` in one run, so each release run is a second command on the
same build:

    signoff run signoff/corsica_bpm.toml --release --out build/signoff/release
    signoff run signoff/corsica_bpm_eco.toml --release --out build/signoff/release_eco
    signoff run signoff/corsica_bpm_low_power.toml --release --out build/signoff/release_low_power
    signoff run signoff/corsica_bpm_compact.toml --release --out build/signoff/release_compact
    signoff run signoff/corsica_bpm_release14.toml --release --out build/signoff/release_release14

Other targets: `make bench`,
`make cases`, `make synth`, `make place`, `make finish`, `make views`,
`make check-views`, `make routed-bench`, `make doc/routed.png`, and for
release 1.1 `make eco-source`, `make eco-bench`, `make eco-function`,
`make eco-synth`, `make eco-route`, `make eco-finish`, `make compare-lef`
and `make doc/eco.png`, and for release 1.2 `make lp-source`, `make
lp-bench`, `make lp-function`, `make lp-synth`, `make lp-place`, `make
lp-cts`, `make lp-route`, `make lp-finish`, `make lp-lockstep` and `make
lp-clock-check`, and for release 1.3 `make compact-synth`, `make
compact-place`, `make compact-cts`, `make compact-route`, `make
compact-finish`, `make compact-place-ci`, `make compact-early`, `make
compact-check-floorplan`, `make compact-check-placed`, `make
compact-clock-check`, `make compact-abstract`, `make doc/compact.png`,
`make doc/compact_small.png` and `make doc/pins_compact.rst`, and for
release 1.4 `make r14-source`, `make r14-check-cases`, `make
r14-model-test`, `make r14-bench`, `make r14-function`, `make r14-synth`,
`make r14-place`, `make r14-cts`, `make r14-route`, `make r14-finish`,
`make r14-eco`, `make r14-place-ci`, `make r14-early`, `make r14-check-floorplan`, `make
r14-check-placed`, `make r14-four-state`, `make r14-clock-check`, `make
r14-abstract`, `make r14-clones`, `make doc/release14.png`, `make
doc/release14_small.png`, `make doc/pins_release14.rst` and `make
doc/clones.rst`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `corsica_bpm` |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-exact reference model, case generator and model tests |
| `tests/cases/` | generated bench cases (do not edit) |
| `eco/` | release 1.1: the RTL and bench patches, the ECO's flow settings, netlist change, routing and check scripts |
| `lowpower/` | release 1.2: the RTL patch, the flow settings, release 1.0's pin placement and its generator, the gate-count and SRAM clock checks, the CI placement step and the picture script |
| `compact/` | release 1.3: the flow settings, the floorplan, macro, pin and grid scripts, the floorplan check and the abstract comparison against release 1.0's |
| `release14/` | release 1.4: the RTL, model, bench and case patch and its generator, the flow settings, the clock plan's gate count and the make targets |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and the team's floorplan, macro, pin, grid, scan, clock, antenna, decap, ECO and check scripts |
| `scripts/` | own checks for what `signoff` does not measure, the hand-off views and their check, the routed netlist's bench |
| `signoff/` | sign-off configurations of releases 1.0 to 1.4, the locked targets and the pending list |
| `doc/` | specification, interface, design review, integration notes (`doc/integration.rst`), pin table, cloned registers (`doc/clones.rst`) |
| `runs/` | run table and run records |

## Open items

- Release 1.4's SRAM clock pins keep 7 to 11 of the tree builder's
  balancing buffers in front of them, against the specification's target
  of none, as releases 1.2 and 1.3 do (pending row
  `release14-clock-check`); each is clocked 0.81 to 1.21 ns before its
  read registers, within the schedule's bound.
- Release 1.4's routed utilization is 58.44%, above the planned 53%
  within 3 points (own check `physical`, pending row
  `release14-physical/utilization`): the 1,024 staging flip-flops of the
  `VECTOR` rule sit on release 1.3's outline, which is at its die-area
  goal.
- `release14/eco.tcl` repeats the 27 lines of release 1.1's ECO session
  start and its `source_procs` procedure (`eco/route.tcl`), which cannot
  be read from there without running release 1.1's steps.
- The netlist latency check failed once on release 1.4 with no
  simulation binary to run although its build log ended with the link;
  run again alone it passed. The cause was not traced.
- Release 1.4's layout is fix1's place and route with fix2's ECO stage,
  and the two runs were made at two commits (41a8d5f and c8103b1) on one
  build. `make signoff` from an empty `build/` runs both in turn, but has
  not been run so for release 1.4: it would take about 5 hours with
  release 1.0's flow beside it.
- Release 1.4's time-of-flight step still locks a turn that the unwrap
  alone would not keep at spacing ratios between 1.5 and 2, where one
  pair is off by 3/(4 r) turn or more (48 of 4,032 disturbances in the
  exact-arithmetic count, all at 4 and 7 m with 0.45 turn on the shorter
  pair), and for larger errors than the specification's recovery
  statement covers. At 4 and 7 m, with measured phases, the rounding can
  move the lock to two turns on the longer pair, which is then kept
  (specification, section Time of flight, Recovery). Noise in the phases
  is not part of the statement, and only `test_quarter_bound` holds the
  bound from below: a bound of 1/8 of the shorter spacing would pass the
  other tests.
- Release 1.4's `vector_sequence` run catches release 1.2's fault only
  with a first read 53 to 63 cycles before a strobe (8 sequences at the
  nominal clock, 1 at a period of 8.0 ns), and words that repeat between
  intervals (26 of 1,424, in slots 0 to 3) cannot show a mix. The `wrap`
  case passes on release 1.2's RTL too.
- Release 1.3's open items are listed in section Release 1.3: the SRAM
  clock target of no balancing buffer, as in release 1.2, the routed wire
  7.5% longer than release 1.2's with its cause not traced, and
  `mp_gate`'s smaller setup slack.
- Release 1.2's open items are listed in section Release 1.2: the SRAM
  clock target of no balancing buffer, the utilization on release 1.0's
  outline, and the mutant figure one below release 1.1's.
- In run `three1`, release 1.0's `signoff` inside `make signoff-1.0` failed
  its `rtl` check once (724 of 6,843 registers reported as differing;
  among the RTL registers it left without a partner is
  `input_capture.pulse_start`, which synthesis merged into
  `slice_restart`), while three heavy jobs shared the machine. The release run on the same netlist and a
  second sign-off run made alone passed `rtl` (7 of 7 items). A Yosys
  induction on `rtl/capture.sv` proves that merge sound. The cause of the
  two verdicts was not found; sign-off runs are made one or two at a
  time since.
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
  before it, until setup repair at placement (release 1.0's list, doc/clones.rst at d55c41e).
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
