clean2: make signoff from a clean clone
=========================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 58589d0 (RTL of
8955090), with an empty ``build/``, on this machine: the flow to GDS at 8
threads, then ``signoff`` at ``-j 10`` and the project's own checks, as one
command. The commit after it (06042a0) adds back the global connect at the
end of placement repair, which the CI dry run of 58589d0 found missing; the
antenna step before global routing connects the same cells, so the flow of
clean2 reached routing with its supplies connected.

Flow
----

=====================  ==========================================================
step                   result
=====================  ==========================================================
synthesis              3.5 min
placement              global placement 10.6 min; setup repair at placement
                       (corner wire models) to -0.301 ns after 89 rebuffer chain
                       cells were removed
clock tree             hclk root split into two buffers; 283 buffers and 204
                       resized cells for slew and load (1 ns flow limit); setup
                       -0.308 ns after 173 chain cells were removed; 1,132 hold
                       buffers; setup -0.326 ns, hold 0.050 ns (8.5 min)
global route           0 overflow (4.7 min)
detailed route         19,652 violations after the first pass, 0 after the
                       eighth iteration (36.9 min)
routed, extracted      setup -0.423 ns, hold -0.037 ns, 6 antenna violations, 14
                       slew, 14 load and 8 fanout misses (flow's check at
                       sign-off's corner model)
ECO timing round       6 drivers sized up, 22 outputs buffered, 16 fanout
                       buffers; 26 cells sized for setup; 80 hold buffers; its
                       own timing before routing -0.201 ns, 0.050 ns; 1,154 nets
                       routed again
after the ECO          setup -0.201 ns, hold 0.043 ns, 6 antenna violations,
                       0 slew, 0 load, 1 fanout
antenna rounds         6 nets, then 1 net routed again
=====================  ==========================================================

The figures from the ECO on are the same as those of run exp_c3, which ran
the same flow from clean1's resized placement (runs/closure2.rst).

Sign-off
--------

``signoff run signoff/corsica_bpm.toml -j 10 --record``, 41 minutes::

    SIGNOFF FAIL corsica_bpm (not signed off): 26 passed; failed: slack, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

- slack: setup at func slow -0.20083 ns, worst path rotation/x[66] to
  rotation/x[54], 8 of 12,962 endpoints, 0.7191 ns in all. Hold passes at
  every corner in both modes (worst 0.038 ns, fast). The check also failed
  on the pending row for hold of full1, under which nothing failed.
- electrical: every item passed except the pending row of full1, under
  which nothing failed.
- Passed: design, size, structure, placement, bench, antenna, equiv,
  crossings, coverage (99.0% lines, 96.8% branches), grid, parasitics,
  corners, macros, clocks (clock slew 95 ps), constrained, exceptions, sdc,
  power (88.5 mW), gatesim, ir (0.06%), lvs, mutants (26 of 30, 19 of 20),
  rtl, routing, drc (0), goals.
- ``lock`` is not applicable in a clone without the locked copy beside it.

The own checks after it, all passed: scan shift through 8 chains (881,
880, 880, 881, 880, 880, 880 and 103 flops, 256 s), four-state, netlist
latency 46 cycles on ``6_final.v``, utilization 54.72% and aspect 2.0000,
no TopMetal2 shape, clock-pin slew not applicable (no clock-path slew limit
in the constraints). ``make signoff`` then exited with status 1, as it
must on a sign-off failure.

signoff/pending was then rewritten for clean2: the hold and electrical
rows went, and the setup row carries the figure above. ``signoff run
--only slack,electrical --out build/signoff/pending_check`` on the same
build read::

    OPEN  slack        41 of 42 items passed, 106 s
    SIGNOFF PARTIAL corsica_bpm (not signed off): 1 passed; open: slack; ...

with electrical passed. runs/signoff.csv holds the figures that the run
recorded.
