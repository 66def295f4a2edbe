Corsica-BPM design review
=========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second set of cases was worked through the
plan later. Every finding below holds for the plan as first written, and the
specification carries the fix. Bench runs are named by their plusargs, as
``signoff`` names them, and model tests by their pytest name.

================================  ========  ========================================  ====================================
failing case                      severity  fix                                       covered by
================================  ========  ========================================  ====================================
R1. At W = 512 port A writes      serious   port B reads at P + 1 - W one cycle       bench ``test=window512``;
and port B reads the same word              early and holds the word                  ``test_long_window``
in one cycle
R2. A gap of 1 to 9 cycles        serious   a first-interval flag travels with each   bench ``test=gaps``
between pulses calibrates the               interval and every stage takes its
old pulse's last interval with              configuration when it arrives; the
the new configuration                       unwrap starts from tau_model on it
R3. Index 255.5 interpolates      serious   the index word saturates to 0 to 255.0    bench ``test=energy_edges``;
toward T[0] (101,500 keV for                before the split, and the second read is  ``test_table_top``
3,000 expected)                             T[min(k+1, 255)]
R4. A read in flight when rst_n   serious   payload registers are in neither reset;   bench ``test=reset_core``,
falls ends OKAY with cleared                an access acknowledged before the core    ``test=reset_both``
data                                        reset reaches hclk ends OKAY with its
                                            data, any other ends ERROR
R5. The first AHB transfer after  serious   the hclk side uses hresetn directly;      bench ``test=reset_fabric``,
hresetn is lost behind a                    only the core's copy passes a             ``test=reset_core``
two-flop synchronizer                       synchronizer
R6. W = 33 sums 17 samples into   serious   W is a multiple of 4 from 32 to 512;      bench ``test=windows``,
one component and 16 into the               bits 1:0 read 0 and writes saturate       ``test=registers``
other
R7. Unwrapping d13 alone locks a  serious   u13 = u12 + u23                           bench ``test=unwrap,then=extremes``
one-turn error with tau_model
0.3 turn per gap off
R8. The size estimate had no tie  minor     a tie cell of its own at each SRAM        first synthesis count in the run
cells for 1,750 constant SRAM               constant pin, shared ones within fanout   records; global route of run full1
pins                                        8 elsewhere; the planned size corrected
R9. Two single-port reads of the  minor     three cycles for the reads                latency figure of every bench run
energy table need three cycles,                                                       on RTL and on the routed netlist
not two
R10. Channel 6 crossed the die    minor     the north row is ordered 5, 4, 3 from     floorplan script and the floorplan
between opposite corners                    the west                                  check
R11. The die was 1.95:1, not 2:1  minor     the die is the 2:1 rectangle and the      floorplan check (die aspect and
                                            core is the die less the margin           utilization)
S1. rst_n falling near a clk      serious   rst_n is synchronized for assertion too;  bench ``test=reset_core`` (tables
edge clears the SRAM address                SRAM enables are forced off by            kept across a reset during table
and enable registers inside the             registers without reset two cycles        traffic); timed reset paths in
macro's setup window and can                before the rest of the core is reset      sign-off timing
corrupt the kept tables
S2. With the plan's d12 = phi2 -  serious   pair differences are taken upstream less  ``test_known_flight``,
phi1, a beam 3.2 turns later at             downstream (d12 = phi1 - phi2); the       ``test_slower_beam``
BPM 2 unwraps to 2.8 turns, and             front end's phase sense is stated
a slower beam lowers u12
S3. With L12 = 1 and L23 = 2,     serious   the longer adjacent pair is also tried    bench ``test=unwrap,then=extremes``;
one interval with d12 and d23               one turn either side and the value with   ``test_disturbed_interval_recovers``
0.45 turn off locks u23 one turn            the smallest abs(L12 u23 - L23 u12) is
high for the rest of the pulse              kept
================================  ========  ========================================  ====================================
