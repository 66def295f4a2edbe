Corsica-BPM design review
=========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second list of cases was worked through the
plan later. Rows R and S hold for the plan as first written, and the
specification carries their fixes.

A later change splits the configuration registers into a staging set and an
active set, which a write to ``COMMIT`` loads. It was reviewed in the same
way, from the requirements and the changed specification. The RTL of the two
sets was written while the review ran, and the busy bit that the review led
to was added after it. Rows C4 and C5 give cases 4 and 5 of the
second list, which the change must handle, with the fix that the
specification now states. Rows C4.1 and C5.1 to C5.7 are the faults found in
that review, with the fix that the specification now states or, where the
review's fix was not taken, what stays open. Their cycle counts were
measured in a simulation of the RTL before the change.

Release 1.1 closes rows C5.1 to C5.3 with ``PULSES``, ``STATUS`` bit 18 and
``BRIDGE`` bit 1. The change of the specification was reviewed in the same
way before its RTL was written, and rows E1 to E10 are the faults found,
each with the fix that the specification now states. The release 1.1
benches and model tests named here are those of the patches in ``eco/``.

Release 1.2 gates the clocks of 22 register banks and rebuilds the clock
tree. Its plan (specification, sections Clock gating (release 1.2) and
Clock tree (release 1.2)) was reviewed from the specification, release
1.1's RTL, the kit's gate cell and release 1.1's routed netlist before
the RTL was written, and rows L1 to L13 are the faults found, each with
the fix that the specification now states.

Release 1.3 places release 1.2's netlist on a smaller outline. Its plan
(specification, section Floorplan (release 1.3)) was reviewed before the
first run from the specification, the floorplan, pin and grid scripts and
run lp5's routed database and sign-off timing, and rows P1 to P5 are the
faults found, each with the fix that the specification now states. Their
figures for release 1.3 were estimated from run lp5's placement on the new
outline.

Bench runs are named by their plusargs, as ``signoff`` names them, and model
tests by their pytest name. A fix or test marked open was not made.

================================  ========  ========================================  ====================================
failing case                      severity  fix                                       covered by
================================  ========  ========================================  ====================================
R1. At W = 512 port A writes      serious   port B reads at P + 1 - W one cycle       bench ``test=commit,then=window512``;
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
C4. Pulses 33 cycles apart, at W  serious   every interval carries a first-interval   bench
= 32 with a one-cycle gap, with             flag, and each stage takes its part of    ``test=tables,then=spacing,rounding``
new settings written and                    the configuration when the flagged        (spacing case, each step committed);
committed during pulse 1. Pulse             interval reaches it                       ``test_spacing``; with
1's last interval must not meet                                                       STAGE_LOAD_CHECKS, the bench asserts
pulse 2's settings in the flight                                                      each stage's load before the next
and energy stages                                                                     first strobe
C4.1. The specification keeps     serious   the capture unit loads a second copy      the spacing case: 64-sample pulses
one working copy. At N = W = 32             from the working copy at a pulse's first  at W = 32 with one-cycle gaps, and
and a one-cycle gap, pulse 2's              strobe, and the flight and energy stages  512-sample pulses, 33 cycles between
sample 0 replaces it 2 cycles               take their parts from it. The next first  first strobes
after pulse 1's only strobe, and            strobe, which reloads it, comes at least
the flight and energy stages                33 cycles later
take their parts 16 and 18
cycles after that strobe
C5. A pulse that starts between   serious   0x0100 to 0x0128 are a staging set. A     bench
two configuration writes runs               write to COMMIT (0x013C) copies it whole  ``test=commit,then=window512``;
with some old and some new                  into the active set in one cycle, and     ``test_commit_between_writes``,
values, and software cannot                 sample 0 takes its working copy from the  ``test_commit_case``
prevent it                                  active set only
C5.1. STATUS bit 16 falls 2       serious   STATUS bit 17 (busy) stays high for 64    bench ``test=commit`` (busy in and
cycles after a pulse's last                 cycles after bit 16 falls, past the       after a pulse), ``test=capture``;
sample, but at I = 16 the last              pulse's last result set and table read,   release 1.1: bench
three intervals read the energy             and tables are written while it reads 0.  ``test=tables,then=...,table_guard``
table 7, 23 and 39 cycles after             Release 1.1 adds ``PULSES``, a count of   and ``test=energy_edges,then=``
it. A write made through the                pulse starts, which software reads        ``count_wrap``; ``test_pulse_count``,
bridge 14 cycles after a read of            before and after the writes               ``test_count_wrap``
bit 16 as 0 changes the energy
of the last two
C5.2. Gains of the running mode   serious   gains of a mode that the running pulses   release 1.1: bench
written during a pulse are used             do not use are written and brought in by  ``test=commit,then=...,drain,``
from whichever interval reads               a commit of that mode. Release 1.1 adds   ``drain_steps`` and the bit 18 check
after each write, which mixes               STATUS bit 18, high until the last pulse  of ``commit_step``;
them as registers were mixed in             that started at or before the commit has  ``test_previous_set``,
row C5. Writing another mode and            drained                                   ``test_drain_case``
committing it avoids that, but
nothing shows when the last
pulse on the old mode has
drained, and the next pulse can
start 2 cycles after it ends
C5.3. rst_n is low for 16 cycles  serious   release 1.1 adds BRIDGE bit 1, set by a   release 1.1: bench
after WINDOW, INTERVAL and MODE             core reset seen on hclk and cleared by a  ``test=registers,then=reset_staging,``
are written, with no transfer in            read of BRIDGE, and a COMMIT taken while  ``commit_refusal``,
flight. The other writes and                it is set ends with ERROR (row E4)        ``test=reset_both,then=reset_flags``
COMMIT end OKAY, and the active
set holds W = 256, I = 256 and
mode 0 beside the new values,
the mix that C5 removes
C5.4. The outcome of COMMIT       minor     a pulse whose sample 0 is in the input    bench
against a pulse start is stated             register before the hclk edge that ends   ``test=commit,then=window512,commit_step,commit_hreset``.
for the commit cycle, which is              the COMMIT address phase takes the old    The commit case puts COMMIT between
not seen at the ports, so the               set, and one after the edge of its OKAY   sample 0 and the first strobe, and
bench cannot tell which set a               the new set. In between it takes either   commit_step steps the mp_gate rise
pulse must use when mp_gate                 set, always whole                         across a COMMIT transfer by less
rises during the COMMIT transfer                                                      than one clk cycle
C5.5. hresetn falls while COMMIT  minor     a COMMIT that hresetn cuts is made whole  bench
waits on the bridge. The                    or not at all                             ``test=commit,then=window512,commit_step,commit_hreset``.
interface covers a core access                                                        commit_hreset lowers hresetn at
already made, but not one whose                                                       offsets through a COMMIT transfer,
req was raised and not yet                                                            then checks a pulse against each
caught, so whether the commit                                                         whole set and reads the staging set
happened is not stated                                                                back
C5.6. "The pipeline reads only    minor     only the capture unit reads the active    bench ``test=commit``, commit
the active set" allows a stage              set, in the cycle of sample 0. Every      between sample 0 and the first
to take its part from the active            later stage takes its part from the       strobe at W = 512 (fails when a
set at the first strobe. At W =             working copy or from the second copy of   later stage takes the active set)
512 and a commit at sample 100,             C4.1
the pulse would run with the old
W, I and mode and the new
spacings, weights, tau0 and
scale
C5.7. The register bench writes   minor     none in the specification. The bench      bench ``test=registers``
0xFFFFFFFF to 0x013C as an                  lists 0x0138 as unmapped instead and
unmapped address, which now                 checks that COMMIT reads 0 and changes
commits the staging set in the              no staging register
middle of the test
E1. Table writes: STATUS read     serious   the order is fixed: BRIDGE, then PULSES   bench ``test=tables,then=...,``
before PULSES puts a pulse that             and RESULTS, then STATUS, and the writes  ``table_guard``
starts between the two reads                start only when bits 16 and 17 read 0
into the count before the writes
E2. Writing the table words       serious   the table already holds the new words,    specification only (a software
again after the count changed               so the result sets given from the first   procedure)
changes nothing, and the mixed              RESULTS read until bit 17 next reads 0
results have already left                   are discarded
E3. A core reset during table     serious   BRIDGE is read before and after the       bench ``test=registers,then=``
writes returns PULSES to 0, so              writes, and bit 1 shows the reset         ``reset_staging``,
an equal count hides a mixed                                                          ``test=reset_both,then=reset_flags``
pulse
E4. After a core reset between    serious   a COMMIT taken while BRIDGE bit 0 or 1    bench ``test=registers,then=``
staging writes, pulses run with             is set ends with ERROR and is not made,   ``reset_staging,commit_refusal``,
the mixed set until software                so the mixed set never reaches the        ``test=reset_both,then=reset_flags``,
has read BRIDGE and committed               active set; software reads BRIDGE and     ``test=commit,then=...,``
again (about 150 cycles)                    writes the set again                      ``commit_hreset``
E5. The cycle in which STATUS     serious   bit 16 falls at the edge that ends the    bench ``test=commit,then=...,``
bit 16 falls is not stated, so              cycle in which the first sample with      ``drain_steps``
the fall of bits 17 and 18                  mp_gate low is in the input register
cannot be checked to the cycle
E6. After hresetn, BRIDGE reads   serious   BRIDGE reads 3 in the first two hclk      bench ``test=registers,then=``
1 in the first two cycles, and              cycles; bit 1 stays set until a read      ``reset_staging``,
whether a core transfer taken               with bit 0 low; a core transfer taken     ``test=reset_fabric``
then ends with ERROR is stated              then waits for the old ack to fall and
two ways                                    is judged at that time
E7. A BRIDGE read in the first    minor     bit 1 is set at the edge that ends each   bench ``test=registers,then=``
cycle of bit 0 high could read              cycle with bit 0 high, so that read       ``reset_staging``
3 or 1                                      returns bit 1 as it was before
E8. Which cycle a stretched       minor     the cycle in which the address phase is   none beyond the BRIDGE checks of
BRIDGE read takes its value                 taken (hready high)                       every run
from
E9. Any reader clears bit 1,      minor     the register type is RC, and no other     bench ``test=registers,then=``
while the type said RO                      code may read BRIDGE within the           ``commit_refusal`` (a write and an
                                            procedure                                 ERROR read of BRIDGE keep bit 1)
E10. Wording: "before the         minor     "at or before the commit cycle"; bit 18   bench ``test=commit,then=...,``
commit" against "at or before",             follows the set actually taken by a       ``commit_step`` (bit 18 after each
and bit 18 for a pulse that                 pulse in the COMMIT transfer              step)
starts during the COMMIT
transfer
L1. The offset product's gate     serious   the enable is ``partial_offset``, the     bench ``test=workload``,
opened on the offset step loads             cycle after the offset step               ``test=energy_edges,then=count_wrap``;
it a cycle early and never                                                            own check lockstep
again, so every energy of a
pulse is off
L2. Nothing compares release      serious   an own check simulates both releases      own check lockstep, seen to fail on
1.2's registers with release                side by side and compares every register  the enables of rows L1 and L3
1.1's, so an enable one cycle               and output in every cycle
off with no port effect passes
L3. Enables given in words match  serious   every enable is given as release 1.1's    own check lockstep; bench
registers one cycle late                    RTL expression (``sample_start``,         ``test=commit,then=...,commit_step``
(``pulse_start``,                           ``strobe_now & ~strobed_now``)
``window_first``): a COMMIT in
the sample 0 cycle would reach
the pulse
L4. With ``test_mode`` on the     serious   the 22 new gates take ``scan_en``, so     own check scan_shift (every chain
new gates, scan capture loads               capture follows the functional enables    shifts); capture cycles open
every bank and hides the enable             as release 1.1's multiplexers did
decodes from test
L5. The tree builder's latency    serious   a check after the tree counts them and    own check clock_check, seen to fail
balancing puts 9 to 13 delay                compares each SRAM clock with its read    on release 1.1's routed database;
buffers in front of each SRAM               registers; switching the balancing off    open
clock pin, and nothing checks               left the gated flip-flops 1.5 ns late,
the schedule                                so it stays on and the SRAM target is
                                            open
L6. Hold at the read registers    minor     the early bound is 1.7 ns, below the      sign-off hold at the fast corner;
and setup at the SRAM inputs                kit's shortest clock to read data (1.84   own check clock_check
under an early SRAM clock                   ns)
L7. The free-clock rule named     minor     the Booth digit registers and products    specification only
the multiplier operands, which              stay free; the multiplicands are gated
``operand_gate`` gates                      with their priority multiplexer
L8. ``operand_gate`` duty given   minor     3/16 and once a pulse                     specification only
as 4/16
L9. Not every enable's source is  minor     the rule is that every functional enable  own check lockstep (reset runs)
cleared by the reset (``gate``              is low in the cycle after the core reset
resets to 1)
L10. Chains keep their order      minor     chains are stitched by placement and      own check scan_shift
under a new placement                       their order differs from release 1.1's
L11. The worst gating check is    minor     ``input_capture/stage_gate`` is named     sign-off setup in ``func``
not named
L12. The gate count is not        minor     53 gates; the flow stops on any other     flow check before the tree
checked                                     count
L13. The testbench's copy probes  minor     the names stay                            bench ``test=gaps`` with the probes
read ``strobe_now`` and
``strobed_now``
P1. East of the rows a quarter    serious   the energy table stands in the band at    placement and global route of run
less room holds run lp5's                   0.7 of the core width, west of the rows'  cp1: density and congestion maps,
371,190 um2 of cells, which                 east end, as the gain table at 0.3        setup on ``res_*`` and ``hclk``
would fill 51% with the energy
table there, against 36% for the
block
P2. The plan crossed channel 6    minor     text corrected; the crossing bits lie at  specification only
at the rows' east end, but SRAM             SRAM 3's west end
3's low bits lie at its west end
P3. Spreading the west pins       minor     the samples stay packed beside their      sign-off setup and hold on
evenly moves the samples of                 rows, the control pins between them with  ``adc_data`` at both corners
channels 0 to 6 up to 365 um                ``clk`` on the band's center line
from their registers
P4. Insertion delay and hold      minor     no figure is predicted; both are          run record, run cp1
buffers were predicted from                 recorded against run lp5's
distance, but the tree balances
to its latest branch
P5. Core shrink given as 15%,     minor     figures corrected (9.9%, 0.36 um left in  floorplan check of run cp1
core width not a whole number of            each row, track steps given)
sites, pin steps off the track
grid
================================  ========  ========================================  ====================================
