routed_bench: the routed netlist's bench of run final2
======================================================

``scripts/routed_bench.sh`` ran inside ``make signoff`` of run final2, beside
``signoff``, on ``6_final.v`` (flow of 53d2883, RTL of 867a4a7 and ea32209)
with the SPEF of ``make views`` (one extraction, capacitance times 1.12 at
the slow corner and 0.88 at the fast one, as sign-off extracts). It took
44 minutes at 5 processes. Every bench run was made without delays in
Verilator, with cell models generated from the Liberty. Three cases were
also run in Icarus with the routed delays at the slow and the fast corner,
written as SDF by OpenSTA and put on the kit models' paths by the script's
VPI task. The other cases would not fit in the 45-minute budget and ran
without delays only. Every result of every run came 48 cycles after its
last sample, the model's latency, and matched the model.

Lines from its summary (``build/routed_bench/summary.txt``):

::

   test                     delays    simulator  results  latency  seconds  verdict  reason
   commit                   slow SDF  Icarus     16       48       546      PASS     
   tables                   slow SDF  Icarus     210      48       1366     PASS     
   gaps                     slow SDF  Icarus     257      48       1888     PASS     
   commit                   fast SDF  Icarus     16       48       546      PASS     
   tables                   fast SDF  Icarus     210      48       1480     PASS     
   gaps                     fast SDF  Icarus     257      48       1916     PASS     
   workload                 none      Verilator  690      48       3        PASS     
   commit+window512         none      Verilator  85       48       3        PASS     
   gaps                     none      Verilator  257      48       4        PASS     
   energy_edges             none      Verilator  68       48       2        PASS     
   windows                  none      Verilator  492      48       5        PASS     
   unwrap+extremes          none      Verilator  215      48       7        PASS     
   tables+spacing,rounding  none      Verilator  301      48       6        PASS     
   capture+wrap             none      Verilator  169      48       22       PASS     
   reset_core               none      Verilator  23       48       5        PASS     
   reset_fabric             none      Verilator  690      48       5        PASS     
   reset_both               none      Verilator  25       48       6        PASS     
   registers                none      Verilator  5        48       12       PASS     

What the delayed runs leave out: Icarus has no timing checks, so setup and
hold show only as wrong data (121,424 checks not simulated at the slow
corner); 22,097 wire delays into flip-flop D, scan and reset pins have no
path to sit on and were not simulated (the largest 0.31 ns at the slow
corner); a macro's bus output takes the delay of its slowest bit; the kit's
models round delays to 10 ps; 477 drivers have no parasitics in the SPEF
(clock-tree dummy loads, unused SRAM outputs and unread ports).

::

   slow SDF: cells 80566, arcs 175311, conditional arcs 131998 left to their unconditional twin (0 without one, widened into one), wires 197572: 175312 added at the sink, 163 at the driver, 22097 not simulated (largest 0.3063 ns), timing checks 121424 not simulated; SPEF: 4892 entries on antenna diodes, which the netlist leaves out, 0 other warnings, 477 drivers without parasitics, 55 partly witho
   fast SDF: cells 80566, arcs 175311, conditional arcs 131998 left to their unconditional twin (0 without one, widened into one), wires 197572: 175312 added at the sink, 163 at the driver, 22097 not simulated (largest 0.2096 ns), timing checks 121425 not simulated; SPEF: 4892 entries on antenna diodes, which the netlist leaves out, 0 other warnings, 477 drivers without parasitics, 55 partly witho
   Icarus notes that a macro's bus path takes one delay for all bits: commit slow 33869, tables slow 164271, gaps slow 265981, commit fast 33869, tables fast 164262, gaps fast 265981.
