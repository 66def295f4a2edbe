place5 and place6: carry-save calibration, Booth digits, placement repair
=========================================================================

Both runs were built by the flow's own make targets in scratch work folders,
from the committed flow settings of their time. Figures are at the slow
corner with placement parasitics and ideal clocks.

place5
------

RTL of 8955090 without the registered wrap flags. The calibration products
are reduced to sum and carry words and the final add moved into the
rounding stage, the time-of-flight multiplier registers hold Booth digits,
and the interpolation fraction is split into bytes. The calibration unit
left the list of failing units, and the synthesized netlist fell from
63,504 to 59,994 logic cells (own count of 1_2_yosys.v: cells other than
buffers, inverters and ties; 6,261 flops)::

    tns max -19.49
    worst slack max -0.91
    time_of_flight         -0.908     19
    rotation               -0.281     33
    lookup                 -0.273     21

The time-of-flight path ran from ``long23`` through the wrap compares of the
longer pair, the step select, the 43-bit sign sums and the choice into
``multiplicand12``. The wraps depend only on the unwrapped values, so they
are registered with them two cycles ahead of the choice (commit 8955090). A
random co-simulation of the new and the old time-of-flight unit (3,000
pulses, a third of them with tau_model within a turn of each wrap) gave no
difference in any output; with the new wrap flags forced to 0 it gave 6,455
differences. The bench never reaches a wrap, which stays a gap in the
bench.

place6
------

RTL of 8955090. Calibration and time of flight now stand within 0.6 ns, and
the worst paths are the CORDIC double rotations, where the sign of y steers
about 80 adder inputs of the stage and reaches them through six fanout
buffers (1.4 ns) that placement inserts without regard to timing::

    tns max -44.51
    worst slack max -0.83
    rotation               -0.827    136
    time_of_flight         -0.559     16
    lookup                 -0.099      2

The flow now repairs setup after detailed placement (``flow/place_repair.tcl``,
commit 0351b4f). Repair reported -0.018 ns, and legalization left::

    tns max -2.04
    worst slack max -0.41
    rotation               -0.407     24
    lookup                 -0.021      1
    time_of_flight         -0.001      1

with 129 buffers added and 56 cells sized up. This meets the placed target of
-0.43 ns (5% of 8.51 ns) by 20 ps, which is inside the run-to-run spread of
placement seen between place5 and place6 (the rotation unit moved by
0.55 ns with no change to its RTL). The database went on to the full run
(runs/full1.rst).

=======  =========  =========  ===============
run      WNS (ns)   TNS (ns)   logic cells
=======  =========  =========  ===============
place4   -1.63      -43.8      63,504
place5   -0.91      -19.5      59,994
place6   -0.83      -44.5      60,196
place6   -0.41      -2.0       with repair
=======  =========  =========  ===============
