full1: first full pass to GDS
=============================

RTL of 8955090 (frozen, see the README), flow of 0351b4f to 2203aae with
the fixes below, which commit 23f937a holds, built by the flow's make
targets in a scratch work folder at 8 threads and then moved to
``build/flow``. The run was restarted at the
stage that changed, never from the start. Figures are from the flow's own
reports unless marked as sign-off's.

Synthesis and floorplan
-----------------------

72,327 cells with 6,265 scan flops; sign-off's size check counts 62,256
logic cells, buffers and ties aside, against the 66,000 allowed. The
floorplan sized the core for the synthesized cell area plus 15% and the
SRAMs at 53% (``FLW-0901``: cell area 1147441 um2 with growth, macro area
1002878 um2, die 2933.28 x 1466.64 um, planned utilization 53.2%).

Placement
---------

Placement ended at -0.83 ns (place6). The setup repair after detailed
placement brought it to -0.41 ns, TNS -2.04 ns (runs/place5.rst).

Clock tree
----------

``FLW-0942 clk: 6162 flops, 14 SRAM clock pins, 30 clock gates``. After the
constraints were read again with the tree built, repair left setup at
-0.179 ns (TNS -0.7 ns, ten endpoints in the CORDIC) and fixed hold with 904
buffers, with placement parasitics.

Global route
------------

No overflow in the first pass (Metal2 47.3%, Metal3 40.9%, Metal4 15.7%,
Metal5 12.9% of derated capacity). 410 diodes went beside SRAM inputs and
256 beside gates that SRAMs drive; the flow's antenna repair went from 196
nets to none in five rounds, and the 30% margin pass found nothing more.

Detailed route
--------------

The first attempt stopped before routing: the decap fill before detailed
routing could not fill a gap of 62 sites with decap cells alone
(``DPL-0002``), so filler cells now take what the decaps leave. The second
routed clean in four rounds (19,870, 4,713, 4,159, 41, 0 violations) and
then stopped in the flow's antenna repair, which could not place diodes
among the decap cells (``DPL-0036``) for 12 nets. Antenna repair after
detailed routing is now left to the ECO stage. The third attempt routed
exactly as the second, in 34 minutes.

ECO
---

The routed design, extracted and timed at both corners in a session of its
own, read setup -0.360 ns (TNS -2.3 ns, the energy index products) and hold
-0.346 ns (delay-line SRAM data inputs, whose clock arrives after the pin
registers' clock), with 12 antenna nets. The first attempt stopped in
timing repair (``RSZ-0074``: no global routes in the session), so the stage
now routes globally before repair. The round added 23 diodes, sized 11
cells up, added 51 hold buffers and routed 261 nets again, clean after the
detailed route. Its own extraction then read::

    5_3_eco: setup -0.055 ns, hold -0.033 ns, 0 antenna violations

The repair sees no parasitics on the nets that it changes. An extended
stage with a margin and a second round was tried on this routed database
and made things worse (runs/full2.rst), so the stage is as it ran here.

Final
-----

The flow's static IR analysis reads a worst drop of 14.6 mV (1.22%) on VDD
and 12.4 mV (1.04%) on VSS. Design area 2,198,190 um2, 54% of the core.
The GDS was written by the flow's merge step.

Sign-off
--------

``signoff run signoff/corsica_bpm.toml`` on this database (configuration and constraints of 2203aae,
out folder ``build/signoff/full1``) took 66 minutes at ``-j 6``::

    SIGNOFF FAIL corsica_bpm (not signed off): 27 passed; failed: slack, electrical, record

Passed: lock, design, size, structure, placement, antenna, grid, crossings,
bench, equiv, parasitics, corners, macros, coverage, lvs, exceptions,
constrained, clocks, sdc, gatesim, rtl, mutants, ir, routing, power, drc and
goals. The misses::

    fail setup/func/slow_1p08V_125C: -0.35656 ns, calibration/gain_r[11] to
        calibration/product_ir_sum[18]; 48 of 12962 endpoints miss, by 5.54 ns in all
    fail hold/func/typ_1p20V_25C: -0.021507 ns, samples/bank_sram[1].sram/write_enable_pin
        to the SRAM's A_MEN; 2 endpoints
    fail hold/func/fast_1p32V_m40C: -0.045196 ns, same pin; 4 endpoints
    fail hold/shift/slow_1p08V_125C: -1.5228 ns, bridge/core_wdata[16] to
        control/cfg_tau0[16]; 280 endpoints
    fail slew/func/slow_1p08V_125C: 18 pins over; worst energy table A_ADDR[7] 1.342 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 27 pins over; worst energy table A_DOUT[16] 150.5 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 1 pins over; clkbuf_0_hclk/X 16 (at most 8)
    error run: runs/signoff.csv has no row for corsica_bpm

The setup paths are long and heavily loaded: ``gain_r[11]`` drives 194 fF
with a 1.0 ns slew, and an ``a221oi_1`` in the product tree 112 fF with a
2.2 ns slew. Sign-off extracts the slow corner at 1.12 times the nominal
capacitance (``*C_UNIT 1.12 PF``) and the fast corner at 0.88, while the
flow and its ECO time at nominal; the same path reads +0.224 ns in the
flow's own session on the same database. The shift-mode hold misses are all
between hclk and clk, where func has its bounds and no hold check; no chain
crosses the clocks, so ``constraints/shift.sdc`` now gives them no hold
check either (3b33390), and sign-off was run again with it (below).

Figures (sign-off): 80,397 placed cells, 1.195 mm2 cell area, utilization
54.4%, 3.97 m of signal wire on Metal2 to Metal5, power 88.3 mW in the
workload run (clock tree 30.6 mW), static drop 0.71 mV fed over all
TopMetal1 straps, clock latency 2.47 ns and skew 0.67 ns at the slow corner,
clock-pin slew 122 ps at the typical corner, line coverage 99.0% and branch
coverage 96.8%, mutants 26 of 30 and 19 of 20.

Own checks
----------

``scripts/own_checks.sh`` on this database, all passed::

    scan_shift   PASS 8 chains, lengths 881, 880, 880, 881, 880, 880, 880, 103, 2643 shift cycles
    four_state   PASS every output known in 103 clk cycles, from 16 cycles into the resets
    latency_netlist PASS latency 46 cycles at CORDIC_ITER 12, BENCH PASS on 6_final.v
    physical     PASS utilization 54.42%, die aspect 2.0000
    no_topmetal2 PASS no shape on layer 134 in 6_final.gds, macros and fill included
    clock_slew   PASS not applicable, no set_max_transition -clock_path in constraints/*.sdc

The physical check's clock report (own script, ``report_clock_skew`` over
the final SPEF) reads clk insertion 1.81 to 2.91 ns at the slow corner and
0.89 to 1.36 ns at the fast one, hclk 0.38 to 0.47 ns and 0.17 to 0.22 ns.

Second sign-off (full1b)
------------------------

The same database with the shift constraints of 3b33390, run with
``--record`` at ``-j 10`` (55 minutes, ``build/signoff/full1b``)::

    SIGNOFF FAIL corsica_bpm (not signed off): 27 passed; failed: slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

The shift mode now misses hold only at the SRAM enable pins that func
misses (-0.045 ns at the fast corner, 4 endpoints); the paths between clk
and hclk pass. ``runs/signoff.csv`` holds the recorded figures. The run
started before ``signoff/pending`` existed; ``--only slack,electrical``
afterwards (``build/signoff/pending_check``) reads both checks as OPEN
against its rows.
