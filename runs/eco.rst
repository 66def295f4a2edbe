Release 1.1, the ECO on release 1.0: runs final6, bench6b and final7
=====================================================================

Run final7 signed off release 1.1 (section Run final7 below). Run final6
before it failed one electrical item and its routed netlist's bench, whose
cause run bench6b showed.

Run final6
----------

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

The picture is from run final7 and shows the routed block of release 1.1
with the cells that release 1.0's database lacks highlighted: the register unit's new logic
east of the datapath band's middle, the read path into the bus bridge
beside it, and the AHB slave's new flag and COMMIT check at the north edge.

The netlist change
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed netlist's bench ran beside sign-off on the ECO's netlist with
the new cases. All twelve runs without delays passed, and so did the
commit and tables cases with fast-corner SDF delays, each result at
latency 48. The three cases with slow-corner SDF delays failed from their
first result on:

::

   FAIL at 94877.990 ns: result outputs changed without res_valid: energy 00ea77 phase a596b13501df amp 130112f412dd, held 000000 000000000000 000000000000
   ROUTED results 0 latency 0 0 unmatched 0

The bench sampled the outputs at the falling clock edge, 4.255 ns after
the rising edge at the ``clk`` pin. The result buses changed with correct
values, but ``res_valid`` never read 1 there. The driver of ``res_valid``
(``lookup/res_valid``, ``output403``) and its loads are the same cells as
in release 1.0, and sign-off timing of the port is met. The three runs
failed in final6 and stay listed as failed there. The gaps case at the
fast corner had not ended.

The cause, found after the run: OpenSTA on final6's netlist and slow
SPEF with the functional constraints puts ``res_valid`` at its pin 4.52 ns
after the clock edge (derated, clock tree 2.67 ns, flop 0.97 ns, output
buffer 0.82 ns), after the bench's sample at 4.255 ns; in release 1.0 it
arrived at 4.26 ns. The ECO's detailed route had rerouted the port's wire,
although none of its pins changed: the net ``res_valid`` holds 0.168 pF in
final6's SPEF against 0.113 pF in final5's. The port's budget (output
delay 3.8 ns, counted from the clock at the registers) requires the
output by 7.07 ns, 2.54 ns later, so the design meets its specification
and the bench sampled too early. The bench of release 1.1 (cac0ebd) now
judges the result outputs 0.1 ns before the next rising edge, inside the
window that the budget keeps them stable. Run bench6b was
``scripts/routed_bench.sh`` with that bench on final6's netlist and SPEF,
with SDF delays in the commit and tables cases at 4 processes:

::

   commit      slow SDF  Icarus     16       48       302      PASS
   tables      slow SDF  Icarus     210      48       829      PASS
   commit      fast SDF  Icarus     16       48       295      PASS
   tables      fast SDF  Icarus     210      48       874      PASS
   16 passed, 0 failed

Release 1.0's bench, which is unchanged, still samples at the falling
edge. Its ``res_valid`` arrived 4.26 ns after the edge in OpenSTA's
derated timing of final5, at the sample itself; its SDF runs passed.

Run final7
----------

Run final7 was a clean clone of commit bd8d355 (the port-buffer fix of
c1f4316 included) whose ``build/`` held only release 1.0's flow results and
views, copied from run final5. ``make eco-finish`` ran there first and took
54 minutes at 8 threads, the ECO stage 46 minutes of it, on a machine shared
with a CI dry run and the routed bench of bench6b. The clone was then
pulled to cac0ebd, which changes only the bench patch, and ``make
signoff-1.1 SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` ran there. make found
the ECO's synthesis, netlist change, routed database and GDS up to date,
since the bench patch is no input of theirs. It exited 0 after 50 minutes:
the views, ``signoff`` with SIGNOFF PASS beside the routed netlist's bench
at 5 processes, the own checks, the views check and the abstract
comparison all passed. Then ``signoff run signoff/corsica_bpm_eco.toml
--release -j 12`` on the same build gave SIGNOFF PASS.

The ECO found the same change as in final6, and with the fix no port net
takes a new load:

::

   [INFO FLW-2004] change list: 973 nets, 555 gates, 25 registers, 36 endpoints, 346 removals
   [INFO FLW-2042] 45 buffers added for new loads of reused nets
   [INFO FLW-2024] scan chains: 932 932 931 932 954 931 932 104 flops
   [INFO FLW-2041] 30 buffers added where the change took a net above the fanout limit
   [INFO FLW-2025] 629 new cells placed, 9.2 um from their first places on average, 124.1 um at most
   [INFO FLW-2028] change: 1452 nets routed again
   [INFO FLW-2031] change routed in 1405 s
   [INFO FLW-1955] 5_1_eco_change: setup 0.091 ns, hold 0.042 ns, 16 antenna violations, 0 slew, 0 load, 11 fanout
   [INFO FLW-0952] ECO timing round: 23 nets routed again
   [INFO FLW-1979] 82703 driver pins checked against their load limits, highest 93.9% at samples/bank_sram[4].sram/macro/B_DOUT[29]
   [INFO FLW-1955] 5_3_eco: setup 0.091 ns, hold 0.054 ns, 0 antenna violations, 0 slew, 0 load, 13 fanout

Four new leaf clock buffers were added, as in final6. The thirteen fanout misses
are the timer's count of antenna diodes as loads, and sign-off finds no
fanout violator.

Sign-off of final7
~~~~~~~~~~~~~~~~~~

::

   PASS  electrical   19 of 19 items passed, 118 s
   PASS  slack        42 of 42 items passed, 122 s
   PASS  frozen       3 of 3 items passed, 295 s
   PASS  lvs          11 of 11 items passed, 902 s
   PASS  equiv        6 of 6 items passed, 966 s
   PASS  drc          3 of 3 items passed, 2388 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS corsica_bpm-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's folder, where
there is nothing to compare it with.

======  ==========================  ====================
mode    setup slow, typ, fast       hold slow, typ, fast
======  ==========================  ====================
func    +0.091, +3.242, +3.782      0.141, 0.095, 0.054
shift   +24.938, +26.550, +27.463   0.141, 0.095, 0.054
======  ==========================  ====================

=============================  ================  =====================
figure                         goal or limit     run final7
=============================  ================  =====================
cells added                    at most 700       661
cells removed                  at most 350       346
cells of 1.0 resized, moved    none              0, 0
nets rerouted                  at most 2,600     2,376
pins, pin order, outline       unchanged         0 changes each
port buffers                   every port        0 ports without
slew, load, fanout             the limits        0 pins over
static IR drop                 2%                0.061% (0.728 mV)
power, typical, workload run   none              88.98 mW (clock tree
                                                 29.96 mW)
utilization                    50% to 56%        55.96%
DRC (862 rules), LVS           clean             0, passed
gate-level bench               every run         24 of 24
equivalence                    patched RTL       proved (6 of 6 items)
coverage, lines and branches   90%               99.73%, 98.83%
mutants, all and control       85%, 70%          28 of 30, 19 of 20
clock slew, typical            150 ps            92.6 ps
=============================  ================  =====================

Mutant survivors are release 1.0's three (24 in ``energy.sv``, 28 in
``cordic.sv``, 92 in ``flight.sv``). The rtl check compared the routed
netlist with the RTL by proof, except for 209 of 22,830 points that rest on
20,000 random cycles.

The rest of make signoff-1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed netlist's bench on the ECO's netlist, with the new cases and
the bench of cac0ebd, passed every run in 1,672 s:

::

   commit      slow SDF  Icarus     16       48       388      PASS
   tables      slow SDF  Icarus     210      48       933      PASS
   gaps        slow SDF  Icarus     257      48       1218     PASS
   commit      fast SDF  Icarus     16       48       394      PASS
   tables      fast SDF  Icarus     210      48       925      PASS
   gaps        fast SDF  Icarus     257      48       1067     PASS
   18 passed, 0 failed

The own checks passed: the scan shift through the eight chains (932, 932,
931, 932, 954, 931, 932 and 104 flops, 6,648 scan flops, none outside),
the four-state run, the netlist's latency of 48 cycles, utilization
55.96% and no TopMetal2. The views check passed every view of
``build/eco/views``, the derated and shift views included, and the
abstract comparison found release 1.0's outline and pins:

::

   compare_lef: PASS, corsica_bpm 2933.28 x 1466.64 um, 418 pins with 606 shapes and 5 obstruction shapes the same

The release run
~~~~~~~~~~~~~~~

``signoff run signoff/corsica_bpm_eco.toml --release -j 12 --out
build/signoff/release_eco`` on the same build took 19 minutes. It compared
the run's figures with the record that the record run had written to
``runs/signoff.csv`` (the file committed with this record), and ran DRC
without the kit's extra rules, as signoff does for a release of over
10,000 cells (590 rules, against 862 in the record run):

::

   PASS  drc          3 of 3 items passed, 795 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS corsica_bpm-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Release 1.0's views were also written again in final7's ``build/`` with the
current views scripts (``make views``, then ``make check-views``, 27 items
passed, among them the derated and shift views and liberty_corners). Its
abstract is byte for byte final5's.
