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
