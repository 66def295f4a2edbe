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
