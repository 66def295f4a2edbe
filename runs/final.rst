final: the closure run
======================

The flow ran in a clean clone at 8 threads, as the first part of ``make
signoff``.

final1: routed, stopped in the ECO stage
----------------------------------------

RTL of 867a4a7 and ea32209 (eight rotation stages, the configuration commit),
flow of 348668f (register cloning, fixed outline). Placement is that of
place8, run for run: 4 registers cloned into 7 copies, setup repair to
-0.002 ns. After the tree, setup -0.046 ns and hold 0.047 ns (1,159 hold
buffers, 23 rebuffer chain cells removed). Global route had no overflow and
detailed route ended at 0 violations.

The flow's extracted check after routing (sign-off's corner model) read:

::

   [INFO FLW-0955] 5_2_route: setup -2.402 ns, hold -0.050 ns, 10 antenna violations, 1 slew, 3 load, 10 fanout

=================  =========  ==========
unit               endpoints  worst (ns)
=================  =========  ==========
calibration        20         -2.402
energy lookup      20         -0.858
time of flight     4          -0.495
rotation           3          -0.054
=================  =========  ==========

The worst path (calibration/product_ir_sum[22] to calibration/scaled_r[23])
has three nets whose cells stand above and below the gain table (cells at
x 938 to 999 um and y 619 to 839 um; the macro at x 684 to 1101 um and y 674
to 793 um). Placement timed them as straight lines of about 200 um. The
gain table blocks Metal1 to Metal4, and Metal5 runs east to west, so the
router took each round the macro's east end, and each carried 0.12 to 0.14
pF on a size-1 driver:

::

     2    0.138    1.771    1.399    4.714 ^ calibration/_11676_/Y (sg13g2_xnor2_1)
     3    0.120    1.527    1.310    6.321 ^ calibration/_11696_/Y (sg13g2_nor2_1)
     1    0.115    1.113    0.930   10.032 v calibration/_11726_/Y (sg13g2_o21ai_1)

The ECO stage, which repairs setup by sizing alone, cannot recover 2.4 ns,
so it was stopped. The fix was to repair again at global route, where the
routed lengths are known, with the corner wire models (53d2883). The flow
had skipped that repair since run place2, where it gained nothing.

final2: the run that closed setup
---------------------------------

The same clean clone, pulled to 53d2883, which changes only the global-route
step; the flow reran from global routing. Then ``make signoff
SIGNOFF_ARGS=--record`` in that clone, pulled to b0c591d, which changes no
flow input (``git diff 53d2883 b0c591d -- rtl flow constraints`` is empty),
so make took the flow as built and ran the sign-off part: the views, the
routed netlist's bench beside ``signoff``, the own checks, the views check
and the clone list.

=====================  ==========================================================
step                   result
=====================  ==========================================================
synthesis              3.3 min; 62,341 logic cells, 6,616 registers
placement              global placement 9.7 min; 4 registers cloned into 7
                       copies (1.9 min); setup repair to -0.002 ns after 48
                       rebuffer chain cells were removed (3.9 min)
clock tree             setup -0.046 ns, hold 0.047 ns, 1,159 hold buffers
                       (3.9 min)
global route           0 overflow; repair with routed lengths at the corner wire
                       models: 20 cells resized and 34 buffers for slew and load,
                       then setup from -1.350 to -0.668 ns at global-route
                       parasitics (1,376 resized, 1,331 buffers), 2 hold buffers
                       (36 min)
detailed route         20,229 violations after the first pass, 0 after seven
                       iterations (36 min)
routed, extracted      setup 0.041 ns, hold 0.002 ns, 6 antenna violations, 1
                       slew, 3 load, 10 fanout (flow's check at sign-off's
                       corner model)
ECO timing round       1 driver sized up, 3 outputs buffered, 20 fanout
                       buffers; 18 hold buffers; 402 nets routed again
after the ECO          setup 0.043 ns, hold 0.054 ns, 3 antenna violations;
                       after one antenna round 0 (42 min with the round)
final report and GDS   9 min
=====================  ==========================================================

The flow's own check after the ECO still lists the gain table's A_DOUT[9]
over its load limit and one buffer over a fanout of 8 (place37012), where
the flow's timer counts antenna diodes as loads.

Sign-off
--------

``signoff -j 10 --record`` took 55 minutes beside the routed bench. Its
verdict:

::

   SIGNOFF FAIL corsica_bpm (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row corsica_bpm:slack:setup/func/slow_1p08V_125C: remove the row
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst calibration/gain_table/macro/A_DOUT[9] 71.18 fF (at most 64)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst calibration/gain_table/macro/A_DOUT[9] 64.08 fF (at most 64)

Every timing item passed. The slack check failed only on the pending row of
clean2's setup miss, which the commit it ran still held; the row is gone.

===================  ===================  ==========  ===========
mode, corner         setup (ns)           hold (ns)   run
===================  ===================  ==========  ===========
func, slow           +0.043               0.143       final2
func, typical        +3.257               0.097       final2
func, fast           +3.871               0.054       final2
shift, every corner  over +24.9           0.054       final2
===================  ===================  ==========  ===========

The worst setup path is a delay-line SRAM read (samples/bank_sram[5] to its
read_data[6] register). The one electrical miss is the gain table's
A_DOUT[9], whose read register stands at (1027, 612) um, 230 um east of the
pin at (796, 674) um; the flow's own check after the ECO listed the same
pin. The ECO buffers SRAM outputs over their limit before it routes, and
the rerouting made this wire longer after that.

``signoff run --only slack,electrical`` on the same build, with the pending
list of the next commit, read:

::

   SIGNOFF PARTIAL corsica_bpm (not signed off): 1 passed; open: electrical; ...

Other figures of the run: DRC 0 (862 rules), LVS, equivalence (6,623
registers), gate-level bench 24 of 24, IR drop 0.06% (0.72 mV), power
88.73 mW (clock tree 29.8 mW), coverage 99.7% of lines and 98.8% of
branches, mutants 28 of 30 and 19 of 20, clock slew 90.8 ps, 62,341 logic
cells. The own checks all passed: 8 scan chains shifted (932, 932, 931,
931, 931, 931, 932 and 103 flops), four-state, netlist latency 48,
utilization 55.85%, no TopMetal2 shape. The views check passed every view,
and the routed bench passed 18 of 18 runs (runs/routed_bench.rst).

final3: a load miss that the flow's check did not list
------------------------------------------------------

``make signoff`` in a clean clone of 3bd7610, which carries the limits
rounds after the ECO's route (b8af2bc) and an empty pending list. The flow
to 5_2_route matched final2 in every log line and figure, as the flow is
deterministic at 8 threads. The first attempt passed ``--record --release``
together, which ``signoff`` refuses (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so
``make signoff SIGNOFF_ARGS=--record`` was started again on the built flow.

The ECO stage no longer splits fanout misses that count only antenna diodes
beyond eight loads. All ten of run final2's were of that kind, so the timing
round rerouted 171 nets instead of 402, and the A_DOUT[9] wire stayed under
its limit:

::

   [INFO FLW-0973] limits: 1 drivers sized up, 3 outputs buffered, 0 fanout buffers, 0 left
   [INFO FLW-0952] ECO timing round: 171 nets routed again
   [INFO FLW-0955] 5_3_eco: setup 0.037 ns, hold 0.052 ns, 0 antenna violations, 0 slew, 0 load, 11 fanout
   [INFO FLW-0976] ECO round 1: no repair applies, rounds end

The limits rounds therefore had nothing to repair in this run. Sign-off
failed the electrical check on another SRAM output:

::

   samples/bank_sram[0].sram/macro/B_DOUT[7]   64.000000   64.785080   -0.785078 (VIOLATED)

The flow's check had not listed it. In the ECO session, OpenSTA's
``report_check_types -max_capacitance`` shows this pin as violated at
64.79 fF, while its ``-violators`` list and
``sta::max_capacitance_violation_count`` leave it out. The slow-corner
loads of all SRAM outputs, read from ``report_net`` on the same
parasitics, gave six above 60.8 fF (95% of the limit), the worst-slack read
path among them:

=============================================  =========  ==============
SRAM output                                    load (fF)  setup slack (ns)
=============================================  =========  ==============
samples/bank_sram[0].sram/macro/B_DOUT[7]      64.79      0.603
samples/bank_sram[5].sram/macro/B_DOUT[6]      64.70      0.037
lookup/energy_table/macro/A_DOUT[2]            63.04      2.470
samples/bank_sram[1].sram/macro/B_DOUT[30]     61.40      0.532
calibration/gain_table/macro/A_DOUT[9]         60.96      2.080
lookup/energy_table/macro/A_DOUT[1]            60.87      2.476
=============================================  =========  ==============

The fix (938b427) lists every SRAM output above 95% of its limit at the
slow corner in the routed check, so that the ECO's timing round and its
limits rounds buffer it at the pin. The sign-off run was stopped during its
DRC check to free the build for the ECO stage. By then 25 checks had
passed, among them slack (42 of 42 items), gatesim, equivalence, LVS,
routing, IR drop and mutants, and electrical had failed on this one pin in
the slow corner of both modes.

final4: the release run
-----------------------

The clone of final3 was pulled to 938b427, and the flow was rebuilt from
the ECO stage with ``make do-5_3_fillcell`` and ``make finish`` of the flow's
makefile, since the stages before it have the same inputs at both commits.
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` then ran on that
build, and four minutes later ``signoff run signoff/corsica_bpm.toml
--release -j 6 --out build/signoff/release`` beside it.

The routed check found nine SRAM outputs above 95% of their load limit
before the ECO, the three delay-line outputs that were already over it and
the six of the table in final3. The timing round buffered all nine, and
the check after the ECO's route found none:

::

   [INFO FLW-0955] 5_2_route: setup 0.041 ns, hold 0.002 ns, 6 antenna violations, 1 slew, 9 load, 10 fanout
   [INFO FLW-0973] limits: 1 drivers sized up, 9 outputs buffered, 0 fanout buffers, 0 left
   [INFO FLW-0952] ECO timing round: 231 nets routed again
   [INFO FLW-0955] 5_3_eco: setup 0.091 ns, hold 0.053 ns, 0 antenna violations, 0 slew, 0 load, 11 fanout
   [INFO FLW-0976] ECO round 1: no repair applies, rounds end

Setup rose from 0.037 to 0.091 ns. The path with the least slack in
final3 started at samples/bank_sram[5] B_DOUT[6], one of the buffered
outputs, which had driven 64.70 fF. The eleven fanout figures count antenna diodes,
and none of those drivers has more than eight other loads.

Sign-off of final4
~~~~~~~~~~~~~~~~~~

``signoff -j 8 --record`` took 63 minutes, the release run beside it 43.
Their verdicts:

::

   SIGNOFF PASS corsica_bpm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS corsica_bpm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run compared its figures with runs/signoff.csv as committed,
which held run final2's figures, since the record run had not yet written
its own (19 of 19 record items within 2%). It ran DRC without the kit's
extra rules, as ``signoff`` does for a release of over 10,000 cells; the
record run's DRC included them and found no violation.

===================  ==========  ==========  ===========
mode, corner         setup (ns)  hold (ns)   run
===================  ==========  ==========  ===========
func, slow           +0.091      0.141       final4
func, typical        +3.242      0.095       final4
func, fast           +3.871      0.053       final4
shift, every corner  over +24.9  0.053       final4
===================  ==========  ==========  ===========

Other figures of the run: no slew, load or fanout violator, DRC 0, LVS,
equivalence (203 of 22,755 compare points rest on 20,000 random cycles, as
in earlier runs), gate-level bench 24 of 24, IR drop 0.061% (0.728 mV),
power 88.71 mW (clock tree 29.8 mW), coverage 99.7% of lines and 98.8% of
branches, mutants 28 of 30 and 19 of 20, clock slew 90.8 ps, 62,341 logic
cells, 83,200 placed cells, utilization 55.84%. The design's claimed
latency in ``design.json`` still read 46 cycles, which ``signoff`` notes
and does not judge; it was corrected to 48 afterwards.

``make signoff`` itself ended in failure, because the routed netlist's
bench stopped before its first run: Icarus refused two display lines of the
new commit cases (``Data types bool and string of ternary do not match``).
Sign-off, the own checks and the views check passed. The lines were fixed
in b0aa4f6, and the bench was run again on the same build and views at that
commit: 16 of 18 runs passed, and the gaps case with SDF delays ran into
its 40-minute time-out at both corners (runs/routed_bench.rst).

final5: the release run from a clean clone
------------------------------------------

Commit 9dd73be differs from final4's 938b427 in the routed bench's limit
for a run with SDF delays (60 minutes in place of 40, a9ccd78), the wording
of the routed check's message FLW-0978, the views check's comparison of
the three Liberty views (9dd73be), the bench display fix of b0aa4f6 and
records. ``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of
9dd73be with an empty ``build/``, and exited 0 after 4 h 20 min. When it
had ended, ``signoff run signoff/corsica_bpm.toml --release -j 12 --out
build/signoff/release`` ran on the same build.

The flow repeated final4 result for result. The database hashes that the
flow prints after each stage equal final4's from synthesis to the clock
tree (4_1_cts 5b1395860e70), after the detailed route (5_2_route
919b29c2d570) and after the ECO (5_3_fillcell d98cff87dd81), and the final
database is byte for byte final4's. The global-route database alone
differs, by 396 bytes, with every figure of its log the same, and the
detailed route from it gave final4's database. The
routed check lists the same nine SRAM outputs above 95% of their limit
(the message now reads "above 95% of its 64 fF limit"):

::

   [INFO FLW-0978] samples/bank_sram[2].sram/macro/B_DOUT[25] drives 71.91 fF, above 95% of its 64 fF limit
   [INFO FLW-0955] 5_2_route: setup 0.041 ns, hold 0.002 ns, 6 antenna violations, 1 slew, 9 load, 10 fanout

Stage times at 8 threads, for part of the time beside a CI dry run and a
bench run on final4's build: global route with its repair 2,865 s,
detailed route 2,819 s, the ECO 2,012 s, the final report 782 s, 9,938 s
from synthesis to the final report.

Sign-off of final5
~~~~~~~~~~~~~~~~~~

``signoff -j 10 --record`` took 67 minutes, DRC with the kit's extra rules
the longest check (4,023 s), beside the routed netlist's bench at 5
processes (72 minutes). Its verdict, and that of the release run:

::

   SIGNOFF PASS corsica_bpm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS corsica_bpm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record run wrote its 17 figures to runs/signoff.csv, and they equal
final4's as committed, so the file did not change. The release run took 32
minutes at 12 jobs, compared its figures with that record (19 of 19 record
items passed) and ran DRC without the kit's extra rules, as ``signoff``
does for a release of over 10,000 cells; the record run's DRC included
them and found no violation. Every figure of the
sign-off report equals final4's: setup +0.091 ns slow, +3.242 typical,
+3.871 fast; hold 0.053 ns fast, 0.095 typical, 0.141 slow; no electrical
violator; DRC 0; LVS; equivalence (203 of 22,755 compare points on 20,000
random cycles); gate-level bench 24 of 24; IR drop 0.061%; power 88.71 mW;
coverage 99.7% and 98.8%; mutants 28 of 30 and 19 of 20; 62,341 logic cells
and 72,563 with buffers and ties; utilization 55.84%.

After it, in the same ``make signoff``:

::

   18 passed, 0 failed
   routed bench: 4302 s, summary in .../routed_bench/summary.txt
   scan_shift         460 s  PASS scan_shift: 8 chains, lengths 932, 932, 931, 931, 931, 931, 932, 103, 2796 shift cycles, 460 s
   four_state           1 s  PASS four_state: every output known in 103 clk cycles, from 16 cycles into the resets, 1 s
   latency_netlist    276 s  PASS latency_netlist: latency 48 cycles at CORDIC_ITER 12, BENCH PASS on 6_final.v, 276 s
   physical           110 s  PASS physical: utilization 55.84%
   no_topmetal2         4 s  PASS no_topmetal2: no shape on layer 134 in 6_final.gds, macros and fill included, 4 s
   PASS liberty_corners: 163 clock-to-output arcs, each slow > typical > fast; least 0.905 ns slow, 0.570 ns typ, 0.385 ns fast
   check_views: 50 s, logs in build/views/check

Every other line of the views check passed as in final4. The list of
cloned registers equals doc/clones.rst. The bench on the routed netlist is
in runs/routed_bench.rst.
