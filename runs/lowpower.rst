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

Function of release 1.2
-----------------------

``make lp-function`` on the final patch (commit cb6e08f) passed: the
bench in 12 of 12 runs with every result at latency 48 and interval 16,
mutants 27 of 30 over all modules and 20 of 20 in control logic, and
coverage of 99.73% of lines (1,114 of 1,117) and 98.79% of branches (409
of 414). Release 1.1 had 28 of 30, 19 of 20, 99.73% and 98.83%. The
uncovered lines and branches are release 1.1's own five places in
``cordic.sv`` and ``reset_sync.sv``; the branch figure is lower because
the 12 load conditions that became gate enables are no longer branches.

Two of the three survivors are release 1.1's (a bit below the sign of a
compare with zero in ``energy.sv``, and ``rotation.phase_first`` without a
reset). The third is in a bank of release 1.2::

    note: survivor 19 (all): .../build/lowpower/src/rtl/energy.sv:100: lookup.slope is never reset

``slope`` reaches the outputs only through the index product, which the
energy unit takes after ``lookup/copy_gate`` has loaded ``slope`` for the
pulse, so no port shows the lost reset and no testbench run can catch it.
The lockstep check compares the register itself, and on a copy with that
mutant it failed in both runs made::

    FAIL lockstep: lookup.slope differs in clk cycle 1 at 4.256 ns: release 1.1 'h000000, release 1.2 'h09af82

The lockstep check is an own check, not a bench of the sign-off command,
so the sign-off's mutant figure stays 27 of 30, one below release 1.1's.

An extra bench of release 1.2's configuration,
``lowpower/bench/reset_bypass_tb.sv``, drives the block with ``test_mode``
high, where the core reset and the SRAM stop come straight from ``rst_n``,
and checks at the ports and over the bus that results clear within 0.1 ns
of ``rst_n`` falling and that a pulse two edges after the release is
counted and captured, beside the six-edge synchronized reset in the
``func`` mode. It failed on copies whose ``reset_sync`` ignores
``test_mode`` (28 failures, first ``FAIL at 12864.800 ns: test mode:
results ... just after rst_n fell, expected 0``) or releases the core
reset one stage early. With it, the sign-off's coverage check read 411 of
414 branches (99.28%) and 1,114 of 1,117 lines; the three uncovered
branches are ``cordic.sv``'s case items beyond ``CORDIC_ITER`` = 12. The
sign-off counts extra benches outside a release run only, so a release run
reads the locked bench's 98.79%. The mutants stayed at 27 of 30 and 20 of
20 with the same survivors, since no drawn mutant lies in the test-mode
arms. The survivor ``lookup.slope`` was traced through every cycle that
reads it: each read follows a ``copy_gate`` load within the same pulse,
and a pulse that runs through a reset is never resumed, so no port shows
the lost reset, and it stays a survivor that only the lockstep check
catches.

Run lp2: release 1.2's first place and route
--------------------------------------------

Run lp2 took the final patch through synthesis, floorplan and placement
with release 1.0's scripts and the tree without balancing. The setup
repair at placement ended far from release 1.0's -0.002 ns::

    final |      17 |     598 |      646 |      0 |   440 |    +0.4% |   -0.831 |      -73.7 |      -15.8 |     55 | time_of_flight/product\[33\]$_DFF_PN0_/D

It started at -1.515 ns with 262 failing endpoints, against -1.444 ns and
178 in release 1.0. The product paths of the time-of-flight and energy
units are deeper in lp2's netlist although their RTL is unchanged. Read on
the synthesized netlists at the slow corner without wires, the worst slack
into each unit is:

=======================  ==============  ======  ========  ===========
netlist                  time of flight  energy  CORDIC    calibration
=======================  ==============  ======  ========  ===========
release 1.0 (final5)     1.637           1.682   1.076     2.937
release 1.1 (final7)     1.388           1.442   0.393     2.937
release 1.2 (lp2)        0.841           0.997   1.195     2.937
=======================  ==============  ======  ========  ===========

On ``time_of_flight/product[34]`` release 1.2's netlist reaches the final
adder through a longer chain of ``nor4`` carry cells than release 1.0's.
This is the effect recorded in run place7: a unit maps differently when
other units change. Synthesis with ABC's delay target set to 6.0 or 7.0 ns
instead of the clock's 8.51 ns gave the same netlist cell for cell, since
the flow's ABC script maps for delay without reading the target. After
the tree the worst slack was -1.557 ns. Run lp2 was stopped in global
route once run cts2 had shown the tree without balancing to be the worse
one.

Run cts2: the tree on release 1.2's placement
---------------------------------------------

The tree builder was run alone on lp2's placement, with and without its
latency balancing, and read with placement parasitics at the slow corner
for timing and at the typical corner with final7's workload activity for
power. The activity is attached by name, so the gated flip-flops still
carry a clock in every cycle here, and the power figures leave out the
gates' saving.

=================================  ============  =========  ============  ==========
tree                               worst setup   TNS (ns)   clock (mW)    total (mW)
                                   (ns)
=================================  ============  =========  ============  ==========
no balancing (lp2's setting)       -1.445        -128.3     15.0          72.3
balancing, 132 delay buffers       -1.170        -68.1      18.2          75.5
=================================  ============  =========  ============  ==========

Without balancing the gated flip-flops were clocked up to 1.5 ns after the
free ones (``lookup/res_amp`` at 4.18 ns, a write-data register at 2.63
ns), and the worst path was an east output port behind
``lookup/result_gate``. With balancing the worst path is the product path
of the time-of-flight unit, as at placement. Release 1.2 keeps the
balancing (run lp4).

A script that took out the delay buffers feeding SRAM clock pins alone
found 11 such buffers, in front of SRAM 5 and the gain table, which then
came 1.05 to 1.31 ns and 0.83 ns early. The other SRAMs share their
chains with clock gates, 13 to 21 buffers deep, so the script was not
kept, and the SRAM clock target stands open (specification, section Clock
tree (release 1.2)).

Run lp4: release 1.2's development run
--------------------------------------

Run lp4 took lp2's placement (final patch, commit cb6e08f) on through the
tree with the builder's balancing (commit e1c73fe's settings), global
route, detailed route and release 1.0's ECO rounds, to GDS, in 2 h 15 min
at 8 threads with lp2's stages. Global route left no overflow and the
detailed route no DRC violation. The clk tree holds 548 ``sg13g2_buf_4``
leaves, 314 ``sg13g2_buf_8`` and 136 ``sg13g2_buf_16`` cells, 132 of them
the builder's delay buffers, behind 53 clock gates::

    [INFO FLW-0942] clk: 6539 flops, 14 SRAM clock pins, 53 clock gates
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 132 delay buffers

Setup at the slow corner followed the deeper product paths through the
flow and did not close:

=====================================  ==========  ==========
stage                                  setup (ns)  hold (ns)
=====================================  ==========  ==========
placement (lp2)                        -0.831      n/a
tree, after repair                     -1.305      0.046
global route, after repair             -2.135      -0.064
detailed route, flow check             -1.239      -0.069
ECO rounds, flow check                 -1.258      0.033
=====================================  ==========  ==========

``lowpower/clock_check.tcl`` on the routed database found 11 to 21
balancing buffers in front of every SRAM clock pin, and the energy table
and the B port of SRAM 2 clocked 0.40 and 0.31 ns after their read
registers, so the SRAM clock target stays open.

In lp4's routed block the 53 clock gates and the 872 buffers below them
stood mostly east of the middle of the datapath band, among the
time-of-flight and energy units, and the rest over the channel slices,
the capture unit and the bus area.

Run lp4's sign-off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/corsica_bpm_low_power.toml -j 10`` ran on lp4's
results in a clone of commit 82b852c whose ``build/`` also held release
1.0's and 1.1's results from run final7, in 49 minutes::

    FAIL  slack        41 of 42 items passed, 157 s
            fail setup/func/slow_1p08V_125C: -1.2578 ns (at least 0), time_of_flight/multiplicand23[0]$_DFFE_PN0P_/Q to time_of_flight/product[33]$_DFF_PN0_/D; 52 of 13739 endpoints miss, by 18.18 ns in all
    FAIL  frozen       1 of 3 items passed, 341 s
            fail pins: 339 changes: adc_data[0] (was Metal3 0.0 349.76 0.72 349.96, is Metal3 0.0 348.08 0.72 348.28), ...
            fail pin_order: 311 changes: adc_data[0] (was left edge after adc_data[40], is left edge after adc_data[28]), ...
    PASS  power        4 of 4 items passed, 750 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL corsica_bpm-low_power (not signed off): 27 passed; failed: frozen, slack, record; not applicable: lock, rebuilt, levels, faults

Every other check passed: the bench, gate-level bench (24 of 24),
equivalence, LVS, DRC (0), antennas, routing, electrical (19 of 19), IR
drop (0.050%), crossings, clocks, hold (0.033 ns at the fast corner), the
mutants and coverage. The lock check read no lock outside the project
folder, and ``record`` found no row for release 1.2. The worst setup path
is the product path of run lp2. The pins had been placed by the pin
placer from lp4's own placement; the flow now places them from release
1.0's, as commit 2bbf313 describes.

The power goal was met, at 68.08 mW against 88.98 mW:

=========================  =================  =================
group (mW)                 release 1.1,       release 1.2,
                           run final7         run lp4
=========================  =================  =================
clock buffers              27.10              11.37
delay buffers              1.29               2.82
dummy loads                1.51               0
clock gates                0.07               0.11
flip-flops                 29.97              24.73
combinational              12.96              12.95
SRAMs (e)                  15.98              15.99
leakage (e)                0.12               0.12
total (e)                  88.98              68.08
=========================  =================  =================

=============================================  ============  ============
unit, with its own clock buffers (mW)          release 1.1   release 1.2
=============================================  ============  ============
input capture                                  3.55          1.74
averager                                       12.40         11.02
delay line, logic                              5.22          5.41
delay line, six SRAMs (e)                      15.38         15.38
bus bridge, AHB slave and registers            2.28          1.98
calibration and gain table (e)                 8.94          7.89
CORDIC                                         11.96         10.46
time of flight                                 6.12          2.91
energy and energy table (e)                    5.08          2.31
reset synchronizer and top level               1.17          1.15
clock tree shared by several units             16.88         7.85
=============================================  ============  ============

The clock network fell from 29.96 to 14.30 mW, and the flip-flops from
29.97 to 24.73 mW, most of it in the time-of-flight, energy and capture
units, whose gated banks now take a clock edge about once in 31 cycles of
the workload. The delay buffers grew from 53 to 132, since the builder
balances 53 gates instead of 31. Not run on lp4: the routed netlist's
bench, the own checks (scan shift, four-state, netlist latency), the views
and their check, and the abstract comparison.

Run lp5: area mapping and the SRAM clock schedule
-------------------------------------------------

Run lp4 missed setup on the product paths of the time-of-flight and energy
units, whose RTL release 1.2 does not change. Three mappings of release
1.2's RTL were compared on the synthesized netlist, at the slow corner
with no wires and ideal clocks, by ``scripts/synth_slack.tcl`` (``make
lp-synth-slack``), against the netlists of releases 1.0 and 1.1 read the
same way. Calibration reads 2.676 ns and the delay line 1.171 ns in each
of release 1.2's netlists.

===================================  ==============  ======  ======  ==========  ============
netlist                              time of flight  energy  CORDIC  area (um2)  logic cells
===================================  ==============  ======  ======  ==========  ============
release 1.0 (final5)                 1.637           1.682   1.076
release 1.1 (final7)                 1.388           1.442   0.393
release 1.2, lp4 (delay script)      0.841           0.997   1.195   1,972,783   60,475
A: ``ABC_AREA = 1``                  2.846           1.958   1.427   1,805,221   53,158
B: ``SYNTH_ARGS = -booth -noabc``    1.615           1.529   0.784   2,002,172
C: A and B                           > 3             2.676   > 3     1,959,489   70,568
===================================  ==============  ======  ======  ==========  ============

The area is synthesis's chip area with the eight SRAMs (1,003,000 um2 of
it). Netlist C passes every unit by more than 2.6 ns but holds 70,568 logic
cells, over the 66,000 of the size limit, so it was not taken. Netlist A
is the fastest within the limit and the smallest, and release 1.2 maps
with ABC's area script (``lowpower/config.mk``). The flow's repair at
placement then ended at +0.002 ns, against -0.806 ns in run lp4, and the
detailed placement took 45 s instead of 15 minutes.

Run lp5 then took netlist A through the whole flow in a clean clone of
commit 72b036b, in 3 h 51 min at 8 threads beside release 1.0's flow on
the same machine. The tree builder put in 109 delay buffers, against 132
in run lp4, and the SRAM clock schedule of ``lowpower/sram_clock.tcl``
moved every SRAM clock pin up its branch before the repair::

    [INFO CTS-0036]  inserted 109 delay buffers
    [INFO FLW-0980] lookup/energy_table/macro A_CLK: moved above 9 of 26 buffers, 6 removed, clocked at 2.807 ns (was 3.804), read registers at 3.686 ns, early by 0.879 ns
    [INFO FLW-0980] samples/bank_sram\[0\].sram/macro A_CLK B_CLK: moved above 3 of 20 buffers, 0 removed, clocked at 3.200 ns (was 3.712), read registers at 3.684 ns, early by 0.484 ns
    [INFO FLW-0980] SRAM clock pins moved: 14, balancing buffers removed: 27

The hold repair after the tree then needed 1,184 buffers, against 1,612
in a trial of the same placement without the schedule. Global route left
no overflow (19.7% of the routing resources used, Metal2 at 39.6%).

=====================================  ==========  ==========
stage                                  setup (ns)  hold (ns)
=====================================  ==========  ==========
placement                              +0.002      n/a
tree, after repair                     -0.025      0.048
global route, after repair             -0.550      -0.248
detailed route, flow check             +0.238      -0.356
ECO rounds, flow check                 +0.225      0.040
=====================================  ==========  ==========

Setup at global route read 0.8 ns worse than after the tree, on the
rotation unit's ``y`` registers (179 endpoints after repair), and 0.79 ns
better again once the routed wires were extracted. The hold misses at
global route were scan data pins (``SCD``) between banks under different
clock gates, which the first ECO round repaired with 356 buffers. Two ECO
rounds left no antenna violation and no slew or load miss. The flow
counts six fanout misses that it leaves, each of eight loads or fewer
besides antenna diodes. The routed block holds 67,256 cells besides the
fill, 1,811 of them clock buffers behind 53 clock gates, and fills 50.2%
of the core with the SRAMs.

.. image:: ../doc/lowpower.png

The picture is lp5's routed block, with the 53 clock gates and the 853
buffers below them highlighted. They stand mostly in the east third,
among the time-of-flight and energy units, whose banks load once an
interval.

Run lp5's sign-off
~~~~~~~~~~~~~~~~~~

``make signoff-1.2 SIGNOFF_ARGS=--record`` ran in the same clone at
commit 5cb2e00, whose changes since 72b036b touch no input of the flow,
with release 1.0's flow results and views built there from the empty
``build/``. It took 2 h 4 min beside a second sign-off run::

    PASS  slack        42 of 42 items passed, 300 s
    PASS  frozen       3 of 3 items passed, 824 s
    PASS  power        4 of 4 items passed, 1381 s
    PASS  drc          3 of 3 items passed, 5928 s
    SIGNOFF PASS corsica_bpm-low_power: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup closed at +0.225 ns at the slow corner (+3.30 ns typical, +4.05 ns
fast) and hold at 0.040 ns at the fast corner, in the func and shift
modes. The frozen check found release 1.0's pins, pin order and outline,
and the abstract comparison 418 pins with 606 shapes the same. The
routed netlist's bench passed 18 of 18 runs at latency 48, three cases
of them with slow and fast SDF delays. Scan shift through all eight
chains, the four-state check, the netlist latency check, the physical
check (50.23% utilization), the lockstep check and the views check
passed. ``lowpower/clock_check.tcl`` failed, as listed, with 1 to 9
balancing buffers in front of each SRAM clock pin, and every SRAM clocked
0.97 to 1.49 ns before its read registers.

The power goal was met at 63.66 mW:

=========================  =================  =================
group (mW)                 release 1.1,       release 1.2,
                           run final7         run lp5
=========================  =================  =================
clock buffers              27.10              11.36
delay buffers              1.29               1.94
dummy loads                1.51               0
clock gates                0.07               0.11
flip-flops                 29.97              24.55
combinational              12.96              9.59
SRAMs (e)                  15.98              15.97
leakage (e)                0.12               0.13
total (e)                  88.98              63.66
=========================  =================  =================

Against run lp4 the logic fell by 3.4 mW with the smaller netlist, and
the delay buffers by 0.9 mW with 84 of them left instead of 132. The
release run on the same build, ``signoff run
signoff/corsica_bpm_low_power.toml --release``, ran beside the sign-off
run. A first attempt was stopped by a memory guard at 2 GB free after its
power check. The second passed in 76 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS corsica_bpm-low_power: 30 passed; not applicable: lock, rebuilt, levels, faults

It notes that the kit's extra DRC rules were not run, since the release
has over 10,000 cells; the sign-off run had run and passed them. Release
1.0's sign-off run in this clone was stopped once its flow and views were
built, and release 1.1 was not built there.

Run three1: the three releases from one empty build
---------------------------------------------------

Run three1 is the sequence of ``make signoff`` that the release needs:
one clean clone whose ``build/`` started empty, at commit 72b036b for the
flows, and the three make targets and three release runs on that one
build. Release 1.2's part of it is run lp5 above. No flow input changed
between 72b036b and 1a595aa, the commit of the later steps (its diff
touches no RTL, constraint or flow script), and make found each earlier
stage up to date. Times are wall clock on this machine (15 cores, 47 GB).

====================================  ========  ===============================  ============================
step                                  commit    time, load                       verdict
====================================  ========  ===============================  ============================
release 1.0 flow to GDS and views     72b036b   3 h 51 min at 8 threads,         flow check +0.091 ns setup,
                                                beside ``make lp-finish``        0.053 ns hold
``make signoff-1.2``, with --record   5cb2e00   2 h 4 min (run lp5)              SIGNOFF PASS, 29 passed;
                                                                                 exit 2 on the SRAM clock
                                                                                 check (listed)
release 1.2 release run               5cb2e00   76 min                           SIGNOFF PASS, 30 passed
``make signoff-1.0``, 7 jobs          1a595aa   2 h 15 min after its flow,       SIGNOFF FAIL, 28 passed,
                                                beside ``make signoff-1.1``      ``rtl`` failed; every other
                                                                                 step passed; exit 2
``make signoff-1.1``, 7 jobs          1a595aa   3 h 46 min, beside release       ECO to GDS, routed bench,
                                                1.0's sign-off and release run   own checks, views check and
                                                                                 abstract comparison passed;
                                                                                 ``signoff`` killed; exit 2
release 1.0 release run, 7 jobs       1a595aa   65 min, beside release 1.1's     SIGNOFF PASS, 29 passed
                                                sign-off
release 1.1 release run, 7 jobs       1a595aa   57 min, beside release 1.0's     SIGNOFF PASS, 30 passed
                                                release run
release 1.0 sign-off run, 10 jobs     1a595aa   80 min, alone                    SIGNOFF PASS, 29 passed
release 1.1 sign-off run, 10 jobs     1a595aa   73 min, alone                    SIGNOFF PASS, 30 passed
====================================  ========  ===============================  ============================

The release 1.0 flow was the first part of ``make signoff-1.0``, stopped
once its views were written to give release 1.2's sign-off the machine;
the make targets at 1a595aa ran with ``SIGNOFF_JOBS=7 ROUTED_JOBS=3``.

Release 1.0's failed ``rtl`` item in ``make signoff-1.0``::

    FAIL  rtl          5 of 6 items passed, 6389 s
            fail registers: 724 of 6843 registers' next states differ from the RTL: rotation.dividend, averager.slice[0].channel_slice.updated[0], ... and 719 more
            note: 159 registers of the RTL have no partner: phase_slot[0], phase_slot[1], phase_slot[2], rotation.y[28], rotation.y[29] and 154 more
            note: 35 registers of the final netlist have no partner: averager.leaving_valid$_DFF_PN0__clone1, ... and 30 more

Its points list named ``rotation.dividend`` as differing, 723 registers
as unmatched and 268 as undecided. Among the RTL registers without a
partner is ``input_capture.pulse_start``, which synthesis merged into
``input_capture.slice_restart``: both load ``sample_start`` on ``clk``
with a reset to 0 (``rtl/capture.sv``), and the netlist holds only
``slice_restart``. A temporal induction in Yosys on ``rtl/capture.sv``
(``sat -tempinduct -prove pulse_start slice_restart -set-init-zero``)
proved the two equal in every cycle from reset, and the same proof of
``pulse_start`` against ``slice_outgoing`` failed with a counterexample,
so the merge is sound. The release run on the same netlist, started 30
minutes later, passed ``rtl`` (7 of 7 items, 203 of 22,755 compare points
on random cycles), and so did the sign-off run made alone in this
session::

    PASS  rtl          7 of 7 items passed, 2451 s
            note: not a full proof: 203 of 22755 compare points rest on 20000 random cycles (calibration.scaled_i[11], calibration.scaled_i[14], calibration.scaled_i[15] and 200 more)
    SIGNOFF PASS corsica_bpm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The failing run was the only one of the three that shared the machine
with three heavy jobs (release 1.1's ECO flow and two sign-off runs), and
its ``rtl`` check took 6,389 s against 2,451 s alone. Its cause was not
found: the same command gave two verdicts on one netlist, and the failure
was not repeated. It is listed as an open weakness.

Release 1.1's ``signoff`` inside ``make signoff-1.1`` stopped after its
power check with ``Killed`` in the log and no verdict: the kernel log
shows its out-of-memory killer, invoked from a Magic process, ending a
python3 process of 9 GB while three heavy jobs shared the machine. Its ECO was rebuilt to GDS from
release 1.0's routed database in the same build, and repeated run
final7's figures: scan chains of 932, 932, 931, 932, 954, 931, 932 and
104 flops, setup +0.091 ns and hold 0.054 ns, power 88.98 mW, utilization
55.96%. The routed netlist's bench passed 18 of 18 runs (4,666 s at 3
processes), the own checks, the views check and the abstract comparison
(418 pins with 606 shapes the same) passed. The sign-off runs of
releases 1.0 and 1.1 were then made again alone, one after the other,
at 10 jobs. The lesson is in the runs' own numbers: two sign-off runs
side by side reach about 45 GB of the machine's 47 GB, and one alone
peaked at 29 GB.

Release 1.1's sign-off run, made alone after release 1.0's::

    PASS  frozen       3 of 3 items passed, 376 s
    PASS  rtl          7 of 7 items passed, 2199 s
    PASS  drc          3 of 3 items passed, 4354 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS corsica_bpm-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both runs repeat the recorded figures: release 1.0 at +0.091 ns setup,
0.053 ns hold and 88.71 mW, release 1.1 at +0.091 ns, 0.054 ns and
88.98 mW, each within the record check's 2% of runs/signoff.csv (19 of
19 items). The machine's memory in use peaked at 29 GB during release
1.0's run and 30 GB during release 1.1's. Each of the three releases now
has a sign-off run and a release run with SIGNOFF PASS on the one build
that started empty, beside its routed netlist's bench, own checks, views
check and, for releases 1.1 and 1.2, the abstract comparison with
release 1.0's; ``make signoff-1.2`` exits with an error on the SRAM clock
check alone, which the pending list names.
