Release 1.2, power recovery
===========================

Release 1.2 is release 1.1's function at lower power. This record holds
the measurement of release 1.1 that the change was planned from, the clock
tree trial on release 1.0's placement, and the runs of release 1.2.

Release 1.1's power (run final7)
--------------------------------

Release 1.1 took 88.98 mW in the sign-off power check of run final7: the
typical corner (1.2 V, 25 C), the routed netlist with its typical SPEF,
and the activity of the testbench's workload run (``+test=workload``,
21,547 clk cycles, three pulses, ``mp_gate`` high 52% of the time). The
tables were written by ``scripts/power_breakdown.tcl`` and
``scripts/power_breakdown.py`` from that check's instance table and
activity, and the enable duties by ``scripts/enable_duty.py`` from
Verilator line coverage of the same run on release 1.1's RTL. Figures
marked (e) include the SRAMs, whose power rests on the kit's SRAM
Liberty and is an estimate.

=========================  =======  ===========
group                      cells    power (mW)
=========================  =======  ===========
clock buffers              1,455    27.10
delay buffers              53       1.29
dummy loads                282      1.51
clock gates                31       0.07
flip-flops                 6,648    29.97
combinational              247,701  12.96
SRAMs                      8        15.98 (e)
leakage, every cell                 0.12 (e)
total                               88.98 (e)
=========================  =======  ===========

Of the flip-flops' 29.97 mW, 28.30 mW is internal power, most of it in
their clock pins, since a flip-flop takes about 4.5 uW whatever its data
does. Every clock buffer is ``sg13g2_buf_16``: the clk tree is 19 levels
deep, and its 682 leaf buffers, each driving about ten clock pins, take
16.0 mW alone. 72 of the dummy loads are ``sg13g2_buf_16`` as well.

By unit, with the clock buffers counted in a unit where every pin they
reach is in it:

========================================  ==========  ==============  ==========
unit                                      cells (mW)  clock tree      total (mW)
                                                      (mW)
========================================  ==========  ==============  ==========
input capture                             3.30        0.26            3.55
averager, all channel slices              9.68        2.72            12.40
delay line, logic and wrappers            4.41        0.80            5.22
delay line, six SRAMs                     15.38 (e)                   15.38 (e)
bus bridge and AHB slave                  0.42        0.08            0.49
registers                                 0.86        0.93            1.78
calibration                               6.47        1.89            8.36
calibration, gain table                   0.58 (e)                    0.58 (e)
CORDIC                                    9.42        2.55            11.96
time of flight                            4.08        2.04            6.12
energy                                    3.24        1.82            5.06
energy table                              0.03 (e)                    0.03 (e)
reset synchronizer and top level          1.17                        1.17
clock tree shared by several units                    16.88           16.88
total                                                                 88.98 (e)
========================================  ==========  ==============  ==========

Load-enable duty in the workload run, for the banks that load under an
enable (one interval in 16 cycles while a pulse runs gives 0.032):

==========================================  =====  ================================  ======
bank                                        flops  enable                            duty
==========================================  =====  ================================  ======
capture working copy and second copy        about  ``sample_start``, first strobe    0.0001
                                            350
time of flight copies and unwrap steps      about  first interval, ``model_step``    0.0001
                                            360
time of flight phases, differences, sum,    about  one slot or valid bit each        0.032
time of flight and predictions              330
time of flight multiplicands                48     four valid bits                   0.096
energy copy and offset product              97     first interval, offset step       0.0001
energy amplitudes, index, T0, energy and    about  one slot or valid bit each        0.032
east output register                        340
averager snapshots (gated since 1.0)        624    load or shift                     0.24
captured vectors (gated since 1.0)          512    vector valid in the slot          0.032
==========================================  =====  ================================  ======

The 9 mW can come from three places. The clock tree's buffers are far
stronger than their loads need, and its dummy loads and the delay buffers
in front of the SRAM clock pins add power without function (about 30 mW
in all). About 1,450 flip-flops in the capture, time-of-flight and energy
units load in at most 3% of cycles and are clocked in every one (about
6.5 mW of flip-flop power and their share of the tree). The SRAMs' 16 mW
(e) follow their enables, which the delay line holds for every sample of
a pulse, so they were left as they are.

Run cts1: tree trial on release 1.0's placement
-----------------------------------------------

The tree builder was run alone on release 1.0's placed database (run
final5), with the flow's cluster size, diameter and buffer distance, and
the clock network's power was read at the typical corner with placement
parasitics and final7's workload activity (an estimate, since the
netlist is release 1.0's). The builder picks ``sg13g2_buf_16`` for every
buffer when given no list.

==========================================================  =============  ==========
tree                                                        clock (mW)     total (mW)
==========================================================  =============  ==========
release 1.0's tree (buf_16 only, dummy loads)               30.0           88.3
buf_4 leaves, buf_8 trunk, buf_16 root, no dummy loads      14.5           71.9
the same with buf_2 leaves                                  13.0           70.2
buf_4 leaves, no latency balancing at the SRAM pins         12.8           70.3
==========================================================  =============  ==========

The buf_2 leaves saved another 1.5 mW but drive eight flip-flops at the
edge of their range, so release 1.2 uses buf_4. With the builder's latency
balancing left on, it put 9 to 12 delay buffers in front of every SRAM
clock pin again (61 in all). ``-no_insertion_delay`` removed them and
clocked each SRAM within 0.21 ns of its read registers instead of up to
0.35 ns after them. ``lowpower/clock_check.tcl`` fails on release 1.1's
routed database with 9 to 13 such buffers a pin, and on the balanced trial
tree. On the trial tree without balancing it found no buffer, but as
first written it required every SRAM clock no later than its read
registers, and six read ports (five delay-line B ports and the gain table)
came 0.00 to 0.20 ns after them. Release 1.1's routed database gives
up to 0.22 ns after them by the same measure, so the tree without
balancing keeps release 1.1's schedule without the buffers, and does not
clock the SRAMs early. The bound is now the clock's setup uncertainty of
0.25 ns after the read registers. Clocking the SRAMs earlier would need
the tree builder to schedule them, which it does not offer, or their pins
moved up the tree by a script, which was not tried.

Register equality with release 1.1
----------------------------------

``scripts/lockstep.sh`` builds release 1.1 with prefixed module names
into release 1.2's testbench and compares 366 registers (6,994 bits), the
SRAM contents and the outputs after every clk and hclk edge. It failed on
a copy with ``total`` loaded in every cycle and on one with its gate
opened a cycle late (clk cycle 23 and cycle 9,683), which the testbench
alone passes.

On the first release 1.2 patch every run with Verilator's default
power-up of zeros failed at clk cycle 1::

    FAIL lockstep: input_capture.interval differs in clk cycle 1 at 4.256 ns: release 1.1 'h0100, release 1.2 'h0000
    FAIL lockstep: 2 more differences in the same cycle: input_capture.window, time_of_flight.length_zero

With the core reset low from time 0 it never falls, so the simulator never
ran the asynchronous reset branch. Release 1.1's free-running banks took
their reset values at the first clock edge, while the gated banks saw no
edge. The netlist's reset pins would hold the values, but the registers
did differ in simulation, so each new gate now also opens while the core
reset is asserted (specification, section Clock gating (release 1.2)).
With that patch all twelve runs passed::

    PASS lockstep: 366 registers (6994 bits), 8 SRAM macros, 8 output ports equal in 679996 clk and 289347 hclk cycles, 12 runs (...), 134 s
