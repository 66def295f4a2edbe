Release 1.3, smaller outline
============================

Release 1.3 places release 1.2's synthesized netlist (run lp5's, the same
patched RTL and synthesis settings) on a 2:1 outline of 2789.64 x 1394.82
um, derived for 53% utilization (specification, section Floorplan
(release 1.3)). This record holds the runs of release 1.3 and compares
the result with release 1.2's run lp5.

Plan and review
---------------

The outline follows the specification's rule from run lp5's synthesized
netlist: 802,343 um2 of cells plus 15% and 1,002,878 um2 of SRAMs, over
53%, give a core of 3,633,155 um2; with the 30.24 um margin and a 2:1 die,
369 rows give 2789.64 x 1394.82 um. A review of the plan before the first
run, from the specification, the scripts and run lp5's routed database and
sign-off timing, found one serious fault and four minor ones (rows P1 to
P5 of the design review). The serious one: east of the SRAM rows the new
outline has a quarter less room, and run lp5's 371,190 um2 of cells there
would have filled 51% of it with the energy table there, against 36% for
the block. The energy table moved into the band at 0.7 of the core width.
The review also showed that release 1.0's west order keeps the samples of
each SRAM row together, so the pins pack them beside their rows instead of
spreading them over the band.

``compact/check_floorplan.py``, release 1.0's floorplan check held to
release 1.3's outline, fails on release 1.2's placed design (the outline
and 47.8% utilization), so it tells the two outlines apart::

    FAIL die at release 1.3's outline: 2933.28 x 1466.64 um, fixed at 2789.64 x 1394.82 um
    FAIL utilization: 47.8% (cells 926643 um2, macros 1002878 um2, core 4039616 um2)
    37 passed, 2 failed, 0 of them listed

``compact/compare_abstract.py`` passed release 1.0's abstract against
itself and against release 1.2's at release 1.0's size, and a copy of
release 1.0's abstract shrunk to release 1.3's outline. It failed, as it
should, on copies with two pins swapped along an edge, a pin moved to
another edge, a pin's layer changed, a pin's shape widened, a pin removed
and a wrong size, and stopped with exit status 2 on unreadable files and
unknown statements.

Run cp1: development run to global route
----------------------------------------

Run cp1 took the plan's scripts at commit f5b7f51 (floorplan, macros,
pins and grid in ``compact/``, release 1.2's flow settings otherwise) from
run lp5's synthesized netlist through placement, the tree and global
route, at 12 threads in the project folder, whose ``build/`` held run
three1's results. The floorplan step printed the outline, and the pin
script the pin groups::

    [INFO FLW-0960] release 1.3 die 2789.64 x 1394.82 um (3891046 um2), core margin 30.24 um, 51.6% of the core
    [INFO FLW-0964] pins: 185 west (96, 3 control, 86), 121 east about 697.41 um, 110 north at 5.30 um from 2186.85 um

Placement. The floorplan check (``compact/check_floorplan.py``) passed
all 39 items on the placed design, with 53.2% utilization (cells 933,663
um2, SRAMs 1,002,878 um2, core 3,641,147 um2). On release 1.2's placed
design it fails the outline and the utilization (47.8%), as it should.
Setup after the placement repair, with ideal clocks and the corner wire
models, was -0.09 ns at the slow corner, on the rotation unit's ``y``
registers (run lp5: +0.002 ns). In the picture the cells fill the band
with a gap at its west end, a hole between the two tables and the empty
north-east and south-east corners, as in release 1.2, at a higher
density.

Tree. The builder put in 126 delay buffers (run lp5: 109), and the SRAM
clock schedule moved every SRAM clock pin and removed 44 balancing
buffers (run lp5: 27), clocking each SRAM 0.72 to 0.92 ns before its read
registers::

    [INFO FLW-0980] lookup/energy_table/macro A_CLK: moved above 11 of 28 buffers, 8 removed, clocked at 2.656 ns (was 3.756), read registers at 3.529 ns, early by 0.873 ns
    [INFO FLW-0980] SRAM clock pins moved: 14, balancing buffers removed: 44

The hold repair after the tree needed 1,034 buffers (run lp5: 1,184).
The flow's own check read -0.756 ns of setup after the tree, on the path
from ``test_mode`` through the core reset to ``bridge/core_reset_sync``.
That path exists only in the flow, which leaves ``test_mode`` and
``scan_en`` free so that the chains get hold repair. Sign-off times
both modes with ``test_mode`` held by case analysis. With both pins
held at 0, the tree's setup was -0.18 ns, on ``lookup/fraction[7]``,
whose launch register ``lookup/partial_offset`` was clocked 0.53 ns
after the capture register.

Global route. The first route left no overflow (24.4% of the resources,
Metal2 44.7% and Metal3 41.5%, 4,665,693 um of wire). The repair after it
ran 26 minutes, inserted 1,010 buffers and sized up 1,310 cells, and ended
at -0.757 ns on ``lookup/fraction[7]`` with 141 endpoints short (run lp5:
-0.550 ns at this stage, +0.225 ns once routed and repaired). The
incremental route after the repair then stopped the flow::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    comment: capacity:22 usage:23 overflow:1
    bbox = (2138.4000, 626.4000) - (2145.6000, 633.6000) on Layer -
    comment: capacity:20 usage:21 overflow:1
    bbox = (1728.0000, 626.4000) - (1735.2000, 633.6000) on Layer -

Both overflowing cells lie at the south corners of the energy table, in
the row just outside its 12 um pin-edge halo, where the table's data,
address and tie nets turn along its pin row and the nets that pass under
the table (``table_rdata``, the control unit's staged values) cross them.
The table now stands in the band, where the traffic between the west
half and the east end passes, while release 1.2's stood east of the rows.
Release 1.3 gives both tables a 24 um pin-edge halo (commit a8e7c75), so
that no cell stands in the rows beside the pin escapes; run cp1 was not
continued.


Run cp2: release 1.3 from a clean clone
---------------------------------------

Run cp2 is ``make signoff-1.3 SIGNOFF_ARGS=--record`` in a clean clone of
commit a8e7c75, whose ``build/`` held only what release 1.3's checks read
from release 1.0: its routed database, for the frozen check, and its
abstract LEF, for the abstract comparison. Make built release 1.2's
patched copy and synthesized netlist (which equals the one in run three1's
build, release 1.2's, but for the source paths in its attributes) and took it through release 1.3's
flow at 12 threads, alone on the machine except for two CI dry runs, to
GDS in 2 h 41 min, synthesis included (global route 32 min, detailed
route 50 min, the ECO rounds 54 min).

The placement filled 53.1% of the core (floorplan check, 39 of 39 items)
and ended at +0.006 ns after the placement repair. The tree took 118
delay buffers, the SRAM clock schedule removed 44 balancing buffers and
clocked every SRAM 0.68 to 0.99 ns before its read registers, and the hold
repair added 1,027 buffers. With the 24 um halo on the tables the global
route after the repair left no overflow (24.3% of the resources), and the
incremental route after the repair passed::

    [INFO FLW-0980] SRAM clock pins moved: 14, balancing buffers removed: 44
    Total          1997464        484545           24.26%             0 /  0 /  0

=====================================  ==========  ==========
stage                                  setup (ns)  hold (ns)
=====================================  ==========  ==========
placement                              +0.006      n/a
tree, after repair (flow's view)       -0.080      0.050
global route, after repair             -0.814      -0.071
detailed route, flow check             -0.007      -0.042
ECO rounds, flow check                 +0.258      0.051
=====================================  ==========  ==========

The tree's figure in the flow's view is the path from ``test_mode``
through the core reset, which sign-off does not time (section Run cp1).
Setup at global route read 0.8 ns worse than after the tree, on the
rotation unit's ``y`` registers, as in run lp5, and came back once the
routed wires were extracted. The detailed route left no DRC violation,
and one ECO round of sizing and hold repair, with one more round for
three antenna violations, left no antenna, slew or load miss::

    [INFO FLW-0955] 5_2_route: setup -0.007 ns, hold -0.042 ns, 9 antenna violations, 3 slew, 20 load, 5 fanout
    [INFO FLW-0955] 5_3_eco: setup 0.258 ns, hold 0.051 ns, 0 antenna violations, 0 slew, 0 load, 7 fanout

The flow counts seven fanout misses that it leaves, each of eight loads or
fewer besides antenna diodes, as in run lp5.

Sign-off. After the flow, make wrote the views (5 minutes) and ran
``signoff`` at 10 jobs beside the routed netlist's bench at 5 (31 minutes). Sign-off
gave SIGNOFF PASS with 29 checks passed in 70 minutes (the last, DRC,
at 4,198 s); lock, rebuilt, levels, faults and record were not
applicable, since the clone has no lock to compare and the run wrote
release 1.3's first figures (``runs/signoff.csv``, 17 figures)::

    PASS  slack        42 of 42 items passed, 262 s
    PASS  frozen       1 of 1 items passed, 637 s
    PASS  ir           2 of 2 items passed, 1492 s
    PASS  lvs          11 of 11 items passed, 1595 s
    PASS  drc          3 of 3 items passed, 4198 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS corsica_bpm-compact: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The goals read the die at 3,891,046 um2 against both release 1.0's
bound and release 1.3's (at most 3,892,000 um2), the aspect at 2.00 and
the workload's power at 63.72 mW against 80.0 mW. Setup was +0.258 ns at
the slow corner (``lookup/partial_offset`` to ``lookup/fraction[9]``),
hold +0.038 ns, and the worst IR drop 0.046% on VDD and 0.034% on VSS.
The routed netlist's bench passed 18 of 18 runs in 1,874 s, the own checks
passed (scan shift through all eight chains, four-state, netlist latency
of 48 cycles, utilization 55.51% routed), the views check passed, and
the abstract comparison with release 1.0's passed::

    PASS abstract: corsica_bpm 2789.64 x 1394.82 um; 418 pins (416 signal, 2 supply), 416 signal shapes compared; moved along their edge: west 89 of 185 (largest 426.72 um), east 121 of 121 (largest 256.2 um), north 110 of 110 (largest 396.96 um)

Release 1.2's SRAM clock check failed as it does on release 1.2. Every
SRAM clock pin is clocked 0.80 to 1.24 ns before its earliest read
register, within the schedule's bound of 1.7 ns, but 4 to 11 balancing
buffers stay in front of each pin (run lp5: 1 to 9), against the target
of none::

    FAIL samples/bank_sram[2].sram/macro/A_CLK balance buffers: 11
    PASS samples/bank_sram[2].sram/macro/A_CLK schedule: 1.784 ns, read registers from 2.934 ns, early by 1.151 ns
    FAIL clock_check: 14 failures

The failure is listed in the pending list (row ``compact-clock-check``)
beside release 1.2's. So ``make signoff-1.3`` ended with status 2 after
14,784 s (4 h 6 min), every other part passing.

Release run
-----------

The release run on run cp2's build, ``signoff run
signoff/corsica_bpm_compact.toml --release -j 12 --out
build/signoff/release_compact``, ran in the same clone at commit a043566,
which adds the figures that run cp2 recorded and changes no input of the
flow. It ran beside a CI dry run and gave SIGNOFF PASS in 3,519 s (59
minutes)::

    PASS  drc          3 of 3 items passed, 2414 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS corsica_bpm-compact: 30 passed; not applicable: lock, rebuilt, levels, faults

As in release 1.2's release run, the DRC ran the kit's main deck without
its extra rules, which run cp2's sign-off had passed, and branch coverage
counted the locked bench alone (409 of 414, 98.79%; 411 of 414 with
release 1.2's extra bench in the sign-off run). The clone has no lock to
compare; ``signoff run signoff/corsica_bpm_compact.toml --only lock`` in
the project's own folder passed 3 of 3 items.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are run lp5's and its sign-off's (commit 5cb2e00),
release 1.3's are run cp2's and its sign-off's (commit a8e7c75).
Utilization at placement is the floorplan check's on the placed design;
routed, it is the own ``physical`` check's. Wire length is the sign-off
figure of the routed wire; HPWL is the sum of the routed database's net
bounding boxes (supply nets aside). Insertion delay is the arrival of
``clk`` at its 6,5xx sinks at the slow corner with the routed parasitics,
from sign-off's timing tables (``compact/timing_summary.py``). Power is
the workload run at the typical corner, by group from sign-off's
per-instance table (``scripts/power_breakdown.py``).

========================================  =====================  =====================
figure                                    release 1.2, lp5       release 1.3, cp2
========================================  =====================  =====================
die (um)                                  2933.28 x 1466.64      2789.64 x 1394.82
die area (um2)                            4,302,066              3,891,046
core area (um2)                           4,039,616              3,641,147
utilization at placement                  47.8%                  53.1%
utilization routed                        50.23%                 55.51%
routed wire (um)                          3,277,257              3,523,399
routed nets' HPWL (um)                    3,035,797              3,241,417
clock buffers (cells)                     1,729                  1,677
delay buffers in the tree (cells)         84                     75
``clk`` sinks, min / median / max (ns)    2.390 / 3.194 / 3.384  2.478 / 3.060 / 3.419
``clk`` reference register (ns)           3.129                  3.045
``hclk`` sinks, median (ns)               0.442                  0.407
SRAM clock pins early by (ns)             0.97 to 1.49           0.80 to 1.24
setup, slow corner (ns)                   +0.225                 +0.258
hold, fast corner (ns)                    +0.040                 +0.038
IR drop, VDD (%)                          0.051                  0.046
power, clock buffers (mW)                 11.364                 11.466
power, delay buffers (mW)                 1.944                  1.782
power, clock gates (mW)                   0.111                  0.111
power, flip-flops (mW)                    24.550                 24.570
power, combinational (mW)                 9.588                  9.719
power, SRAMs (mW, estimate)               15.974                 15.965
power, leakage (mW)                       0.129                  0.104
power, clock network, all (mW)            13.419                 13.360
power, total (mW)                         63.661                 63.718
========================================  =====================  =====================

Power rose by 0.057 mW (0.09%), against the specification's expectation
of release 1.2's figure or a little below. The switching power of all
groups rose by 0.53 mW (clock buffers +0.22, combinational +0.28,
flip-flops +0.05) and the internal power fell by 0.45 mW (fewer clock and
delay buffers, 0.12 and 0.15 mW) with leakage 0.025 mW lower on the
smaller cell count. The switching rise follows the wire: release 1.3's
routed wire is 7.5% longer than release 1.2's on the smaller outline,
which the specification did not expect. By the driving unit, the routed
nets' HPWL grew by 97,000 um on the top-level repair buffers' nets (1,320
placement repair buffers and 95 wire buffers, against 1,209 and 57), by
153,000 um on the calibration, rotation, control, lookup and slave nets,
and by 10,000 um on the clock nets, and fell by 66,000 um on the samples,
port and bridge nets, whose pins now stand beside their registers. Run
cp1's placement already showed it (HPWL 2.98 M against run lp5's 2.78 M
um). The cause was not traced further: the energy table now stands in the
band with its 24 um halo, where the traffic between the west half and the
east end passes, and the placer holds 53% instead of 48%, but no run
separated these.

Worst port paths, setup at the slow corner and hold at the fast corner,
with the routed parasitics (slack in ns; the input and output delays are
the specification's budgets)::

    group        check   release 1.2, lp5                         release 1.3, cp2
    samples      setup   +2.969  adc_data[90]                     +2.827  adc_data[89]
    samples      hold    +0.043  adc_data[24]                     +0.038  adc_data[174]
    mp_gate      setup   +4.034                                   +3.120
    mp_gate      hold    +0.137                                   +0.349
    rst_n        setup   +4.240                                   +4.076
    bus inputs   setup   +5.487  hready to slave/hrdata[20]       +6.052  hready to slave/hrdata[3]
    bus inputs   hold    +0.195  hwdata[21]                       +0.183  haddr[13]
    results      setup   +3.348  res_energy[6]                    +3.068  res_energy[15]
    results      hold    +0.082  res_phase[2]                     +0.087  res_phase[36]
    bus outputs  setup   +8.435  hrdata[23]                       +8.521  hreadyout
    bus outputs  hold    +0.194  hrdata[1]                        +0.167  hrdata[12]

The worst sample path lost 0.14 ns, within the specification's reasoning
(the samples stay beside their rows). ``mp_gate`` lost 0.91 ns of setup,
although its register (``input_capture/gate``) stands nearer its pin than
in run lp5 (1,541 um against 1,986 um, Manhattan, in the routed
databases); the results lost 0.28 ns. Neither path was traced further.
Every port path keeps at least 2.8 ns of setup and 0.038 ns of hold.

Inputs of releases 1.0, 1.1 and 1.2
-----------------------------------

Release 1.3 changed no input of the earlier releases. Between run
three1's commit 1a595aa and the release run's commit, ``git diff --stat
1a595aa HEAD`` outside the documents lists only release 1.3's own files
(``compact/``, ``signoff/corsica_bpm_compact.toml`` and its limits file),
the pending list's new row and the Makefile, whose change is the CI
layout line (release 1.3's placement in place of release 1.2's), the
``signoff`` target's fourth part and the include of ``compact/compact.mk``::

     Makefile                                |  12 +-
     compact/check_floorplan.py              |  21 +++
     compact/compact.mk                      |  90 +++++++++++
     compact/compare_abstract.py             | 254 ++++++++++++++++++++++++++++++++
     compact/config.mk                       |  18 +++
     compact/floorplan.tcl                   |  22 +++
     compact/macros.tcl                      | 107 ++++++++++++++
     compact/pdn.tcl                         |   3 +
     compact/pins.tcl                        | 125 ++++++++++++++++
     compact/timing_summary.py               |  78 ++++++++++
     signoff/corsica_bpm_compact.limits.toml |  12 ++
     signoff/corsica_bpm_compact.toml        |  89 +++++++++++
     signoff/pending                         |   1 +
