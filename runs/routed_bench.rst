routed_bench: the routed netlist's bench of run final4
======================================================

``scripts/routed_bench.sh`` ran on ``6_final.v`` of run final4 (flow of
938b427, RTL of 867a4a7 and ea32209) with the SPEF of ``make views`` (one
extraction, capacitance times 1.12 at the slow corner and 0.88 at the fast
one, as sign-off extracts). Inside ``make signoff`` it stopped before its
first run, because Icarus refused two display lines of the commit cases.
After the fix (b0aa4f6) it ran again on the same build and views at 8
processes, beside the CI dry run of b0aa4f6, and took 44 minutes. Every
bench run was made without delays in Verilator, with cell models generated
from the Liberty. Three cases were also run in Icarus with the routed
delays at the slow and the fast corner, written as SDF by OpenSTA and put
on the kit models' paths by the script's VPI task.

16 of 18 runs passed, and every result of every passing run came 48 cycles
after its last sample, the model's latency, and matched the model. The gaps
case with SDF delays ran into the 40-minute time-out at both corners, with
257 and 225 results out, all at latency 48, and failed. In run final2, with
5 processes and no other load, the same case took 1,888 and 1,916 s. The
run of the commit cases failed first on 85 report lines of commit_step and
commit_hreset that the script did not know. Those patterns were added to
``scripts/routed_bench.py``, and its summary was written again from the
same logs, which gives the table below. No simulation was repeated.

Lines from the summary:

::

   Routed netlist bench: clk 8.51 ns, hclk 20.0 ns, model latency 48 cycles on every result.
   
   test                                        delays    simulator  results  latency  seconds  verdict  reason
   commit                                      slow SDF  Icarus     16       48       675      PASS     
   tables                                      slow SDF  Icarus     210      48       1723     PASS     
   gaps                                        slow SDF  Icarus     257      48       2401     FAIL     time-out; no BENCH PASS; no FIGURE latency_cycles
   commit                                      fast SDF  Icarus     16       48       713      PASS     
   tables                                      fast SDF  Icarus     210      48       2048     PASS     
   gaps                                        fast SDF  Icarus     225      48       2401     FAIL     time-out; no BENCH PASS; no FIGURE latency_cycles
   workload                                    none      Verilator  690      48       4        PASS     
   commit+window512,commit_step,commit_hreset  none      Verilator  85       48       12       PASS     
   gaps                                        none      Verilator  257      48       2        PASS     
   energy_edges                                none      Verilator  68       48       3        PASS     
   windows                                     none      Verilator  492      48       4        PASS     
   unwrap+extremes                             none      Verilator  215      48       5        PASS     
   tables+spacing,rounding                     none      Verilator  301      48       7        PASS     
   capture+wrap                                none      Verilator  169      48       24       PASS     
   reset_core                                  none      Verilator  23       48       10       PASS     
   reset_fabric                                none      Verilator  690      48       3        PASS     
   reset_both                                  none      Verilator  25       48       6        PASS     
   registers                                   none      Verilator  5        48       12       PASS     
   
   Cases with SDF delays: commit, gaps, tables.
   Cases at zero delay only: capture, commit_hreset, commit_step, energy_edges, extremes, registers, reset_both, reset_core, reset_fabric, rounding, spacing, unwrap, window512, windows, workload, wrap.
   slow SDF: cells 80552, arcs 175297, conditional arcs 131998 left to their unconditional twin (0 without one, widened into one), wires 197558: 175298 added at the sink, 163 at the driver, 22097 not simulated (largest 0.3063 ns), timing checks 121424 not simulated; SPEF: 4814 entries on antenna diodes, which the netlist leaves out, 0 other warnings, 477 drivers without parasitics, 58 partly without.
   fast SDF: cells 80552, arcs 175297, conditional arcs 131998 left to their unconditional twin (0 without one, widened into one), wires 197558: 175298 added at the sink, 163 at the driver, 22097 not simulated (largest 0.2096 ns), timing checks 121425 not simulated; SPEF: 4814 entries on antenna diodes, which the netlist leaves out, 0 other warnings, 477 drivers without parasitics, 58 partly without.
   Icarus notes that a macro's bus path takes one delay for all bits: commit slow 33869, tables slow 164271, gaps slow 265981, commit fast 33869, tables fast 164262, gaps fast 237653.
   16 passed, 2 failed

What the delayed runs leave out: Icarus has no timing checks, so setup and
hold show only as wrong data (121,424 checks not simulated at the slow
corner); 22,097 wire delays into flip-flop D, scan and reset pins have no
path to sit on and were not simulated (the largest 0.31 ns at the slow
corner); a macro's bus output takes the delay of its slowest bit; the kit's
models round delays to 10 ps; 477 drivers have no parasitics in the SPEF
(clock-tree dummy loads, unused SRAM outputs and unread ports).
