final6: release 1.1, the ECO on release 1.0
===========================================

Release 1.1 adds ``PULSES``, ``STATUS`` bit 18 and ``BRIDGE`` bit 1, and
refuses a ``COMMIT`` after a core reset that software has not read back
(design review rows C5.1 to C5.3 and E1 to E10). The change was made as an
ECO on release 1.0's routed database, not as a new place and route.

Run final6 started from a clean clone of the repository with ``build/``
holding only release 1.0's flow results, copied from run final5 (a clean
clone of 9dd73be, whose RTL, constraints and flow scripts are those of
every later commit). ``make eco-finish`` ran at commit 8c138e8, then
``make signoff-1.1 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` at commit
fe7d20e in the same clone, with ``signoff run
signoff/corsica_bpm_eco.toml --release -j 5`` beside it. The files that
changed between the two commits are documents, the ECO's bench run list,
its sign-off goals, the picture script and its make target, none of them
an input of the ECO stages, which make found up to date.

.. image:: ../doc/eco.png

The picture shows the routed block of release 1.1 with the cells that
release 1.0's database lacks highlighted: the register unit's new logic
east of the datapath band's middle, the read path into the bus bridge
beside it, and the AHB slave's new flag and COMMIT check at the north edge.

The netlist change
------------------

The patched RTL was synthesized with release 1.0's own synthesis settings
as the flow variant ``eco``. ``eco/netlist_change.py`` compared that
netlist with release 1.0's synthesized and routed netlists by the
structure of every register's, port's and macro pin's fan-in cone, reused
every net whose cone release 1.0 already had, and listed the rest:

::

   [INFO FLW-2004] change list: 973 nets, 555 gates, 25 registers, 36 endpoints, 346 removals

The 36 endpoints are the bus bridge's read data registers, which take the
register unit's read multiplexer, and the AHB slave's response and read
data registers. The same script on an unchanged RTL gave an empty change.

Placement, clock and scan
-------------------------

``eco/route.tcl`` applied the list to a copy of release 1.0's
``6_final.odb``. The 25 new flops became scan flops and joined the chains
of their clocks beside their nearest chained flops (chains of 932, 932,
931, 932, 954, 931, 932 and 104 flops, against 932, 932, 931, 931, 931, 931,
932 and 103). Each new flop was clocked from the nearest leaf net of its
clock with room under the fanout limit of 8, and where none lay near, from
a new leaf buffer on the nearest branch, four in all:

::

   [INFO FLW-2016] new leaf buffer eco_clkbuf_1 on clknet_7_100_0_clk_regs for control/previous_drain[1]$_DFFE_PN0P_
   [INFO FLW-2042] 43 buffers added for new loads of reused nets
   [INFO FLW-2041] 28 buffers added where the change took a net above the fanout limit
   [INFO FLW-2025] 627 new cells placed, 9.1 um from their first places on average, 124.1 um at most

Every cell of release 1.0 was locked while the new cells were legalized,
so none moved and none changed size (sign-off's frozen figures below).

Routing and ECO rounds
----------------------

The nets of every new, reconnected or removed cell lost their wires
(1,449 nets) and were routed incrementally. The ECO's routed check
(``eco/check.tcl``) reads the load of every driver pin against its limit,
82,698 pins, in place of OpenSTA's violator list. Release 1.0's ECO rounds
then ran on the result:

::

   [INFO FLW-1955] 5_1_eco_change: setup 0.090 ns, hold 0.045 ns, 20 antenna violations, 0 slew, 1 load, 11 fanout
   [INFO FLW-0952] ECO timing round: 30 nets routed again
   [INFO FLW-1955] 5_3_eco: setup 0.090 ns, hold 0.053 ns, 0 antenna violations, 0 slew, 0 load, 12 fanout
   [INFO FLW-0976] ECO round 1: no repair applies, rounds end

The load miss was an SRAM output at 96.1% of its 64 fF limit, buffered at
the pin. The twelve fanout misses are the timer's count of antenna diodes
as loads, as in release 1.0, and sign-off finds no fanout violator. The
ECO stage took 4,349 s at 8 threads (the change routed in 2,417 s, the
timing round's detailed route 20 minutes), beside a second ECO run and a
sign-off run of the same design, and the final report and GDS another 9
minutes.

==========================  ==============  =============
figure                      release 1.0     release 1.1
==========================  ==============  =============
setup, slow (flow check)    +0.091 ns       +0.090 ns
hold, fast (flow check)     0.053 ns        0.053 ns
cells added                 n/a             658
cells removed               n/a             346
cells resized or moved      n/a             0
nets rerouted               n/a             2,365
==========================  ==============  =============

Sign-off of final6
------------------

``signoff run signoff/corsica_bpm_eco.toml -j 8 --record`` ran beside the
routed netlist's bench at 5 processes, a development ECO run of the fix
below and a CI dry run. It failed one item:

::

   FAIL  electrical   18 of 19 items passed, 924 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: haddr[8], hwrite

The COMMIT check of the AHB slave decodes ``hwrite`` and address bits in
the address phase. Release 1.0's flow puts an input buffer on every port,
but the netlist change found the synthesized nets of ``haddr[8]`` and
``hwrite`` as the port nets themselves in the routed database and hung the
new gates on them. The change (c1f4316) now reuses a port's net only where
no other net carries the signal, and gives a port net no new load, so that
the new gates take the signal behind the port's input buffer. The ECO
stage must run again for it. A development run of the ECO with the fix
(6 threads, on a shared machine) routed the change with 0 DRC violations
and read setup +0.091 ns, hold 0.042 ns before its timing round; it had not
then passed its timing round (setup +0.091 ns, hold 0.054 ns, 0 antenna
and load misses). ``signoff --only`` on that run's results passed
electrical, where nothing failed under the pending row any more, slack
(+0.0905 ns setup, 0.0537 ns hold), frozen (661 added, 346 removed, 0
resized, 0 moved, 2,376 nets rerouted), equivalence, routing, clocks,
antenna, structure and crossings. DRC, LVS, the benches and the release
run were not run on it, and it is not a clean run. The release run, started
beside the record run, was stopped once the electrical miss was known,
since a release cannot pass with it.

Every other check that finished passed. Setup and hold from sign-off's
timing, in ns:

======  ==========================  ====================
mode    setup slow, typ, fast       hold slow, typ, fast
======  ==========================  ====================
func    +0.090, +3.242, +3.792      0.140, 0.094, 0.053
shift   +24.940, +26.550, +27.462   0.140, 0.094, 0.053
======  ==========================  ====================

The checks that had ended when this record was written, besides
electrical: design, size, placement, structure, antenna, crossings, grid,
frozen (658 cells added, 346 removed, 0 resized, 0 moved, 2,365 nets
rerouted, within the goals), bench (16 of 16 items), macros, parasitics,
slack, corners, coverage, LVS, power, routing, exceptions, constrained,
clocks, SDC, gate-level bench (24 of 24), equivalence against the
resynthesized patched RTL, IR drop and mutants (survivors 24 in
``energy.sv``, 28 in ``cordic.sv`` and 92 in ``flight.sv``, release 1.0's
three). DRC and the random-run comparison with the RTL had not ended, and
the run's record, the own checks, the views check and the abstract
comparison, which follow it in ``make signoff-1.1``, had not run.

The routed netlist's bench
--------------------------

The routed netlist's bench ran beside sign-off on the ECO's netlist with
the new cases. All twelve runs without delays passed, and so did the
commit and tables cases with fast-corner SDF delays, each result at
latency 48. The three cases with slow-corner SDF delays failed from their
first result on:

::

   FAIL at 94877.990 ns: result outputs changed without res_valid: energy 00ea77 phase a596b13501df amp 130112f412dd, held 000000 000000000000 000000000000
   ROUTED results 0 latency 0 0 unmatched 0

The bench samples the outputs at the falling clock edge. The result buses
changed with correct values, but ``res_valid`` never read 1 there. The
driver of ``res_valid`` (``lookup/res_valid``, ``output403``) and its loads
are the same cells as in release 1.0, whose netlist passed the same cases
at the same corner in run final5, and sign-off timing of the port is met.
The cause was not found, and the three runs stay listed as failed. The
gaps case at the fast corner had not ended.
