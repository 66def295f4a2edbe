Release 1.4, two corrections of the function
=============================================

Release 1.4 corrects two faults of release 1.3's function and hands over a
list of cloned registers with its views. It is a new place and route of
the corrected RTL on release 1.3's outline, floorplan, pin and grid
scripts (specification, section Floorplan (release 1.3)). This record holds
the faults, the corrections and their tests, and run fix1.

Faults
------

VECTOR reads. Release 1.2's registers loaded each ``VECTORj`` when its
vector left the CORDIC, 13 to 28 cycles before ``RESULTS`` stepped on
``res_valid``. Equal ``RESULTS`` reads around a sequence of ``VECTOR``
reads therefore did not mean one interval. On release 1.2's RTL the new
bench run ``vector_sequence`` fails 8 sequences, all with the first read
53 to 63 cycles before a result strobe::

    FAIL at 1156384.700 ns: vector sequence 4 at offset -56: RESULTS 2 before and after, so every word must be of set 1: VECTOR15 135359f4 (set 1) VECTOR4 051962ca (set 2)

Each vector is now held in one of two staging banks as it leaves the
CORDIC, the banks taking turns by interval, and all 16 visible words load
from the bank last completed on the result gate, in the cycle in which
``RESULTS`` steps. One staging bank is not enough at an interval of 16
cycles, since the next interval's vectors 0 to 11 leave the CORDIC before
the result. The change adds 1,024 flip-flops and 16 clock gates (69 in
all, the figure that the clock plan now checks).

Time of flight. The consistency step kept the candidate with the smallest
mismatch, so a disturbance of the shorter pair was answered with a turn on
the longer pair. With L12 = 2 m, L23 = 2.5 m and BPM 1 shifted by 0.45 turn
for one interval, the next clean interval unwrapped both pairs a turn high,
a state whose residue no single turn lowers, and ``TAU`` stayed at
0x03CCCD (0.95 turn/m, true 0.5) for the rest of the pulse. A candidate is
now taken only when its mismatch is below a quarter of the shorter
spacing. In the RTL the two bounds of each candidate are two sign tests on
the carry-save mismatch, with constants formed once a pulse, in the same
cycle as release 1.2's three tests. On release 1.2's RTL the new bench run
``recovery`` reads::

    TAU after the clean tail of pulse 0 reads 0003cccd, expected 00020000 (tau_model 00020000)

and pulses 1 to 3 lock at 0x003333, 0x03CCCD and 0x003333.

Recovery. ``model/flight_recovery.py`` runs the loop in exact arithmetic
over every unequal pair of spacings of 1 to 7 m, three weightings (w13 = 0
with halves, equal weights, and weights in proportion to the spacings as
in row S3) and four values of tau, with one pair difference off by 0.4 or
0.45 turn, either sign, for one interval. A lock is a tau that is not
exact 20 clean intervals later.

=================================  ================
rule                               locks of 4,032
=================================  ================
no step                            136
release 1.2, smallest mismatch     696
release 1.4, quarter bound         48
=================================  ================

Tau cancels out of the loop, so every count is a multiple of four. All 48
locks of the new rule are at spacings of 4 and 7 m with 0.45 turn on the
shorter pair, which the step takes for a turn on the longer pair
(0.45 > 3 / (4 x 1.75)); the loop then settles with u12 and u23 both a
turn off in the same direction, a mismatch of 3 m times one turn, which
neither candidate of the longer pair brings below the bound (one turn
lower gives 7 m times one turn, one turn higher exactly 1 m times one
turn, a quarter of the shorter spacing, which is not below it). At those
spacings the equal and proportional weightings recover without the step,
so there the step still locks a turn that the unwrap alone would not keep.
An exhaustive check in exact arithmetic over spacing ratios of 1 to 12 in
steps of 1/64 and weight splits in steps of 1/40 found no lock below 3/8
turn on one pair or 0.31 turn on both, which is the statement of the
specification's section Time of flight. ``test_recovery`` checks it on the
bit-exact loop at 60,480 disturbances, up to the bounds less one LSB, and
fails with release 1.2's rule and without the step. The bounds are tight:
3/8 is approached as the ratio nears 2 from below, and the two-pair bound
is (3 - sqrt(3))/4, about 0.317 turn, at a ratio near 1.366.

The wrap case no longer saturates the predictions, since the step no
longer carries a wrapped value back by one turn. It was rebuilt so that a
disturbed interval makes the next unwrap pass the 24-bit limit and the
step's candidate, one turn back, wraps onto the true value, in each pair
and for both signs of tau. That case passes on release 1.2's RTL too.

Run fix1
--------

Run fix1 is ``make r14-finish`` in the project folder at 41a8d5f, on a new
machine whose ``build/`` started empty, with release 1.0's flow (``make
finish``) at 8 threads beside it for the frozen check and the abstract
comparison, and bench and model runs beside it. The first attempt
stopped at the clock plan, which still expected release 1.2's 53 gates::

    [ERROR FLW-0945] clk reaches 69 clock gates, planned 53

The plan's count became 69 (``release14/clock.tcl``), which only the tree
step reads, and make went on from the placed design. The flow took 4 h 10
min to GDS at 12 threads on a loaded machine (detailed route 1 h 17 min,
the ECO rounds 1 h 55 min).

=====================================  ==========  ==========
stage                                  setup (ns)  hold (ns)
=====================================  ==========  ==========
placement                              +0.003      n/a
tree, after repair (flow's view)       -0.277      0.049
global route, after repair             -0.669      0.050
detailed route, flow check             -0.016      -0.027
ECO rounds, flow check                 -0.020      -0.002
=====================================  ==========  ==========

The cloning stage found 99 registers with a fanout of 32 or more and
cloned none: ``time_of_flight/long23``, which now selects the eight
consistency constants, came nearest at -0.984 ns with a tree of 0.720 ns.
The SRAM clock schedule moved all 14 SRAM clock pins and removed 48
balancing buffers. The first global route left no overflow (25.52% of the
resources). The ECO stage's timing round reached +0.071 ns in its own
estimate, but the rerouted block read -0.020 ns once extracted, on
``calibration/scaled_r[23]``, and its three limit rounds left the setup
and hold figures where they were::

    [INFO FLW-0955] 5_2_route: setup -0.016 ns, hold -0.027 ns, 5 antenna violations, 4 slew, 7 load, 2 fanout
    [INFO FLW-0955] 5_3_eco: setup -0.020 ns, hold -0.002 ns, 0 antenna violations, 0 slew, 0 load, 3 fanout

The routed block has 3,689,569 um of wire. The layout picture is
doc/release14.png (``make doc/release14.png``).

Sign-off. ``make signoff-1.4`` on fix1's build, started at d75f203 (whose
flow inputs are 41a8d5f's), confirmed the flow's figures in its ``slack``
check::

    fail setup/func/slow_1p08V_125C: -0.019822 ns (at least 0), calibration/product_ir_sum[11]$_DFF_PN0_/Q to calibration/scaled_r[23]$_DFF_PN0_/D; 1 of 15937 endpoints miss, by 0.01982 ns in all
    fail hold/func/fast_1p32V_m40C: -0.002319 ns (at least 0), averager/slice[12].channel_slice/snapshot[34]$_DFF_PN0_/Q to calibration/align_i[10]$_DFF_PN0_/SCD; 1 of 15672 endpoints miss, by 0.002319 ns in all

The hold miss is the same in the shift mode. The ``clocks`` check failed
too, in both modes::

    fail slew/func/typ_1p20V_25C: 200.88 ps (at most 150), lookup/res_amp[38]$_DFF_PN0_/CLK; 4 of 7734 pins over

Lock, design, size, structure, placement, antenna, crossings,
parasitics, electrical, corners, frozen (release 1.0's pin order), equiv,
power, grid, coverage, bench, exceptions, constrained, sdc, lvs, macros,
ir, gatesim (24 of 24), routing and rtl passed. The power check's table of
instances sums to 64.38 mW in the workload run at the typical corner
(release 1.3: 63.72 mW), within the goal of at most 80.0 mW. The five items are listed in ``signoff/pending``, and no ECO
stage has been run on fix1's database. Its ``mutants`` check read the
sources of d75f203, before the case ``bound``, and caught 25 of 30, as the
first CI dry run did. The clock slew miss, on the east
output register's gated leaf, is new against release 1.3 and was not
traced.

Run fix2, the ECO stage
-----------------------

Run fix2 is ``make r14-eco`` on fix1's routed database, at c8103b1: the
stage ``release14/eco.tcl``, a flow variant of its own (release14_eco), then
the flow's final report and GDS. Its first check, of fix1's database as
routed, read the misses that sign-off had read::

    [INFO FLW-1955] 5_9_eco_start: setup -0.020 ns, hold -0.002 ns, 0 antenna violations, 0 slew, 0 load, 3 fanout

The three fanout items count antenna diodes as loads; each net has eight
loads or fewer besides them, as sign-off counts. Six register clock pins
of the east output register read more than 0.185 ns of slew at the slow
corner, the bound that stands for sign-off's 150 ps at the typical corner
(fix1's pins read 0.74 times their slow-corner slew there). They hang on
two leaf nets of ``lookup/result_clk`` whose buffers sit 200 to 550 um
from them: the tree builder had put the leaf of ``res_energy[0]`` and
``res_energy[10]`` (x = 2,330 to 2,346 um) at x = 1,797 um, with
``res_amp[20]`` and ``res_amp[38]`` on the same net at x = 1,950 um. The
round made these edits, on the parasitics extracted from fix1's routed
design:

- two delay cells (``sg13g2_dlygate4sd1_1``), ahead of
  ``calibration/align_i[10]``'s scan input and ``calibration/align_i[14]``'s
  data input, the pins within 0.04 ns of hold, both with over 1 ns of
  setup slack;
- one cell sized up by setup repair with sizing only, ``calibration/_10076_``
  (``sg13g2_nand2_1`` to ``_2``, 118 fF of wire on fix1's worst path),
  which took the repair's estimate from -0.020 to +0.212 ns;
- four clock buffers (``sg13g2_buf_8``), one at the centre of each group of
  the six clock pins, driven by the leaf that drove them.

The legalizer moved only these cells, 48 nets were routed again, detailed
routing ended with no violation, and the round's check read::

    [INFO FLW-1955] 5_9_eco_round1: setup 0.198 ns, hold 0.045 ns, 0 antenna violations, 0 slew, 0 load, 3 fanout

The stage took 1,815 s and ``make`` 38 min to GDS at 12 threads. A first
attempt of the same script had gone on to a second round after this
check, since the timer's three fanout items kept it from reading clean;
it was stopped, fanout items now count only where a net has more than
eight loads besides antenna diodes, and the run above repeated round 1
to the same figures. After the sign-off below, the stage's copies of
release 1.1's ECO procedures (the routed check, legalization, fill,
changed cells and the ECO route) gave way to those procedures themselves,
read from ``eco/route.tcl``; the stage run again with that text, into a
variant of its own, wrote a database whose DEF is byte for byte fix2's.
The routed block has 3,689,251 um of wire (fix1:
3,689,569 um). The layout picture is doc/release14.png.

Sign-off of fix2. It was started at c8103b1 by ``make -n signoff-1.4
SIGNOFF_ARGS=--record``, meant as a dry run. Make runs a line that calls
``$(MAKE)`` even then, and the target's recipe is one such line, so its
``signoff`` run, routed netlist's bench and own checks ran for real, while
its sub-makes (the copy of the sources, the views, the SRAM clock check,
the views check, the abstract comparison and the clone list) only
printed. The ``signoff`` run therefore read build/release14/src as fix1's
sign-off had left it, with the genvar still declared in its loop (the
text before 25d4175, which synthesizes to the same netlist); the release
run below reads the committed sources. ``signoff`` ran on fix2's database
and GDS (1 h 24 min at 10 jobs, DRC 5,047 s of it). Every check passed; ``slack`` and ``clocks`` failed only
on fix1's five pending rows, under which nothing failed any more::

    fail pending/setup/func/slow_1p08V_125C nothing fails under the pending row corsica_bpm-release14:slack:setup/func/slow_1p08V_125C: remove the row

The rows are removed. Its figures: setup +0.198 ns at the slow corner,
+3.32 ns typical and +3.82 ns fast; hold 0.045 ns fast, 0.100 ns typical
and 0.188 ns slow, the same in the shift mode; clock pin slew at most
96.4 ps at the typical corner (fix1: 200.88 ps); port skew 0.566 ns; IR
drop 0.067% (0.80 mV); 64.38 mW in the workload run (clock network 13.83
mW); no DRC, antenna or router violation; mutants 26 of 30 (86.7%),
control 100%; gate-level bench 24 of 24. The figures are recorded in
runs/signoff.csv.

The other steps ran by hand on the same build, after ``make r14-source``
at 6f7e8fd (the bench message fix below):

- the views (``make views`` into build/release14/views) and their check,
  which passed;
- the abstract comparison with release 1.0's, which passed (418 pins,
  moved along their edges as in release 1.3);
- the clone list, doc/clones.rst;
- the routed netlist's bench. Icarus first stopped on the bench itself,
  ``Data types bool and string of ternary do not match`` at the message
  of ``vector_sequence``; the message is now two assignments (6f7e8fd),
  and the Verilator bench passed 16 of 16 on it. The next run simulated
  all 18 runs to their end with 48 cycles of latency, but its log parser
  failed 7 of them on lines it did not know: Icarus's note that the
  bench's case array, 16 words since release 1.4, is longer than a case
  file, and two summary lines of ``vector_sequence``. With those lines
  known, the summary of the same logs reads 18 of 18;
- the own checks: scan shift through all eight chains (1,090 flops in
  seven, 104 on hclk), four-state, no TopMetal2 shape and the clock slew
  check (not applicable) passed. The netlist latency check first failed
  with no simulation binary to run (``timeout: failed to run command
  .../obj/simulation``), while the bench build log ended with the link;
  run again alone it passed, 48 cycles. The cause of the first failure
  was not traced. The physical check fails on utilization, 58.44% routed
  against the planned 53% within 3 points, a listed miss
  (``release14-physical/utilization``): release 1.3's outline, at its
  die-area goal, now holds 1,024 more flip-flops;
- release 1.2's SRAM clock check, which fails as on releases 1.2 and 1.3:
  7 to 11 balancing buffers before each of the 14 SRAM clock pins, each
  clocked 0.81 to 1.21 ns before its read registers (row
  ``release14-clock-check``).

Release run. ``signoff run signoff/corsica_bpm_release14.toml --release
--out build/signoff/release_release14 -j 10`` on the same build at
d73f85e, after ``make r14-source``, gave SIGNOFF PASS in 37 min 37 s::

    SIGNOFF PASS corsica_bpm-release14: 31 passed; not applicable: rebuilt, levels, faults

with ``record`` 19 of 19 against the figures just recorded. It ran the
kit's main DRC deck without its extra rules, which it leaves out above
10,000 cells, and counted coverage on the locked bench alone: lines
99.6%, branches 98.5%; mutants 26 of 30 (86.7%), control 100%.

CI. A dry run of ``.ci/run`` in a clean clone of c82413e with an empty HOME
passed in 905 s beside the release run, with placement at 55.7%.

Mutants
-------

The first CI dry run of release 1.4 (clean clone of d75f203) failed the
mutant target, 25 of 30 caught (83.3%, at least 85%), with five survivors:
the clock of one staging bank's gate inverted, ``lookup.slope`` and
``rotation.phase_first`` without a reset (each loaded before it is read),
a bit below the sign of a compare with zero in ``energy.sv`` (as in
releases 1.0 to 1.3), and bit 5 of a carry term stuck at 0 in the higher
candidate's bound test in ``flight.sv``. The last one changes the test
only where the candidate's mismatch lies within 32 raw units of the
quarter bound, which no case reached. The case ``bound`` sweeps the
higher candidate through both sides of the bound one LSB of u12 an
interval, at spacings of 3/256 and 5/256 m, where an LSB moves the
mismatch by 5 raw units. A first version, with u12 alone swept one LSB an
interval (41 result sets within 64 raw units of the bound), left the
mutant alive, since it needs particular low bits of both products as well.
Both pairs now step along the line of constant mismatch, 3 and 5 LSBs an
interval, while the mismatch swings 40 raw units either side of each edge
of the bound: 664 result sets fall within 64 raw units of it and 335
energies change when no candidate is taken. ``make r14-function`` then
caught 26 of 30 (86.7%, control 100%), with lines at 99.6% and branches at
98.5% on the bench alone. The four survivors above remain; the inverted
gate clock captures the same data half a cycle early, which a bench
without delays cannot see, and the other three change no output.

Four-state check. The second CI dry run (a6a4fbb) failed the four-state
simulation, because Icarus does not take a genvar declared in its
generate loop (``for (genvar bank = 0; ...)``) as a constant::

    build/release14/src/rtl/registers.sv:366: error: A reference to a net or variable (`bank') is not allowed in a constant expression.

The genvar is now declared beside ``vector_slot``. Synthesis of the new
text gives a netlist equal to fix1's but for its source attributes, and
the bench passes 16 of 16 on it, so fix1's database stands for the
committed RTL.

CI. The third dry run, in a clean clone of 25d4175 with an empty HOME,
passed in 1,099 s beside the sign-off run. Its placement filled 55.7% of
the core, and the floorplan check passed 39 of 39 items::

    PASS utilization: 55.7% (cells 1024715 um2, macros 1002878 um2, core 3641147 um2)
    make ci passed in 1099 s
