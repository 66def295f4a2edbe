routed_bench: the routed netlist's bench of run final5
======================================================

``scripts/routed_bench.sh`` ran inside ``make signoff`` of run final5 (a
clean clone of 9dd73be) on its ``6_final.v``, with the SPEF of ``make
views`` (one extraction, capacitance times 1.12 at the slow corner and 0.88
at the fast one, as sign-off extracts), at 5 processes beside ``signoff``
at 10 jobs. It took 72 minutes. Every bench run was made without delays in
Verilator, with cell models generated from the Liberty. Three cases were
also run in Icarus with the routed delays at the slow and the fast corner,
written as SDF by OpenSTA and put on the kit models' paths by the script's
VPI task. Release 1.1's routed netlist's bench (runs final6, bench6b and
final7) is in the run record *Release 1.1, the ECO on release 1.0*.

All 18 runs passed. Every result of every run came 48 cycles after its last
sample, the model's latency, and matched the model. The gaps case with SDF
delays took 2,814 s at the slow corner and 3,273 s at the fast one, inside
the 60-minute limit of a run with delays (in run final2, on an otherwise
idle machine, 1,888 and 1,916 s).

Lines from the summary:

::

   Routed netlist bench: clk 8.51 ns, hclk 20.0 ns, model latency 48 cycles on every result.
   
   test                                        delays    simulator  results  latency  seconds  verdict  reason
   commit                                      slow SDF  Icarus     16       48       755      PASS     
   tables                                      slow SDF  Icarus     210      48       2101     PASS     
   gaps                                        slow SDF  Icarus     257      48       2814     PASS     
   commit                                      fast SDF  Icarus     16       48       822      PASS     
   tables                                      fast SDF  Icarus     210      48       2415     PASS     
   gaps                                        fast SDF  Icarus     257      48       3273     PASS     
   workload                                    none      Verilator  690      48       6        PASS     
   commit+window512,commit_step,commit_hreset  none      Verilator  85       48       15       PASS     
   gaps                                        none      Verilator  257      48       4        PASS     
   energy_edges                                none      Verilator  68       48       4        PASS     
   windows                                     none      Verilator  492      48       4        PASS     
   unwrap+extremes                             none      Verilator  215      48       7        PASS     
   tables+spacing,rounding                     none      Verilator  301      48       9        PASS     
   capture+wrap                                none      Verilator  169      48       26       PASS     
   reset_core                                  none      Verilator  23       48       8        PASS     
   reset_fabric                                none      Verilator  690      48       8        PASS     
   reset_both                                  none      Verilator  25       48       6        PASS     
   registers                                   none      Verilator  5        48       20       PASS     
   
   Cases with SDF delays: commit, gaps, tables.
   Cases at zero delay only: capture, commit_hreset, commit_step, energy_edges, extremes, registers, reset_both, reset_core, reset_fabric, rounding, spacing, unwrap, window512, windows, workload, wrap.
   slow SDF: cells 80552, arcs 175297, conditional arcs 131998 left to their unconditional twin (0 without one, widened into one), wires 197558: 175298 added at the sink, 163 at the driver, 22097 not simulated (largest 0.3063 ns), timing checks 121424 not simulated; SPEF: 4814 entries on antenna diodes, which the netlist leaves out, 0 other warnings, 477 drivers without parasitics, 58 partly without.
   fast SDF: cells 80552, arcs 175297, conditional arcs 131998 left to their unconditional twin (0 without one, widened into one), wires 197558: 175298 added at the sink, 163 at the driver, 22097 not simulated (largest 0.2096 ns), timing checks 121425 not simulated; SPEF: 4814 entries on antenna diodes, which the netlist leaves out, 0 other warnings, 477 drivers without parasitics, 58 partly without.
   Icarus notes that a macro's bus path takes one delay for all bits: commit slow 33869, tables slow 164271, gaps slow 265981, commit fast 33869, tables fast 164262, gaps fast 265981.
   18 passed, 0 failed

Runs with delays (Icarus, SDF): commit, tables and gaps at the slow and the
fast corner. Zero-delay runs (Verilator): every bench run of
``design.json``, the three above included.

What the delayed runs leave out: Icarus has no timing checks, so setup and
hold show only as wrong data (121,424 checks not simulated at the slow
corner); 22,097 wire delays into flip-flop D, scan and reset pins have no
path to sit on and were not simulated (the largest 0.31 ns at the slow
corner); a macro's bus output takes the delay of its slowest bit; the kit's
models round delays to 10 ps; 477 drivers have no parasitics in the SPEF
(clock-tree dummy loads, unused SRAM outputs and unread ports).

Earlier runs
------------

Run final4 (flow of 938b427; its final database is byte for byte that of
final5) ran the bench after the fact, since inside its ``make signoff`` Icarus
refused two display lines of the commit cases (fixed in b0aa4f6). At 8
processes beside a CI dry run, 16 of 18 runs passed: the gaps case with SDF
delays ran into the then 40-minute limit at both corners, with 257 and 225
results out, all at latency 48. Run again on that build at 5 processes
beside the flow of final5, with the 60-minute limit of a9ccd78, all 18
passed, the gaps case in 2,479 s (slow) and 2,662 s (fast).
