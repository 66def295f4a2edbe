Corsica-BPM specification
=========================

Corsica-BPM is the digital processor of a three-BPM beam monitor chip. It
takes 13 converter channels in every cycle of the 117.5 MHz sample clock,
forms boxcar averages of their I and Q components, calibrates them,
converts 16 vectors per output interval to amplitude and phase, derives the
normalized time of flight over the three BPMs and looks up the kinetic
energy. A 32-bit AHB-Lite slave on the 50 MHz fabric clock configures the
block and reads back the last 512 samples of each macropulse. The block is
one flat hard macro, ``corsica_bpm``, in IHP SG13G2, with eight SRAM macros.

This document is the plan of record. Port and register behaviour that a
testbench checks is given in *Corsica-BPM interface*. Where the two
overlap, the interface document binds.

Channels and samples
--------------------

Channel c (0 to 12) arrives in ``adc_data[14c+13:14c]`` as a 14-bit
two's-complement sample. Channels 0 to 3 are electrodes A to D of BPM 1,
channels 4 to 7 those of BPM 2, channels 8 to 11 those of BPM 3, and
channel 12 is the RF reference.

The front end mixes each electrode low side to an IF of 1.25 times the
sample clock, so the IF phase follows the RF phase with the same sign, and
successive samples step a quarter of an IF period. A beam that reaches
BPM 2 later than BPM 1 therefore gives BPM 2 a lower phase.

Macropulse
----------

``adc_data`` and ``mp_gate`` are registered together at the west edge (the
input register). A sample belongs to a pulse when its registered
``mp_gate`` is high. A pulse starts at a rise of the registered
``mp_gate`` and ends at its fall. After the core reset the block waits for
``mp_gate`` to be seen low once, in the input register in a cycle after the
reset has ended, before a rise can start a pulse, so a pulse already in
progress when ``rst_n`` is released is ignored. The input register takes
``mp_gate`` from the seventh ``clk`` edge after ``rst_n`` rises, so a rise
starts a pulse only if ``mp_gate`` was registered low at that edge or
later.

Samples of a pulse are numbered n = 0, 1, 2 and so on from the first one.
The demodulation phase is p = n mod 4.

Configuration that the pipeline uses (window, interval, beam mode,
tau_model, spacings, weights, tau0 and scale) is held in two sets. Software
writes and reads back the staging set, and a write to ``COMMIT`` copies the
whole staging set into the active set in one cycle. Only the capture unit
reads the active set, in the cycle of a pulse's sample 0. Two sets are kept because ``mp_gate`` is asynchronous
to the fabric and every bus write takes several cycles, so with one set a
pulse could start between two writes and run with some old and some new
values. The core reset sets both sets to the values in the register table,
so the defaults need no commit.

The active set is copied into a working copy in the cycle in which sample 0
is in the input register. A commit in that same cycle is not seen by the
pulse, which takes the active set from before the commit, and a commit
during a pulse leaves the pulse's working copy alone. In both cases the new
set is used from the next pulse start. At the pulse's first window strobe
the capture unit copies the settings of the later stages (tau_model,
spacings, weights, tau0 and scale) from the working copy into a second copy,
and the next pulse may then load the working copy again. Every interval
carries a first-interval flag, and each later stage (time of flight,
energy, and the amplitude factor of the CORDIC) takes its part of the second
copy when the flagged interval reaches it, at most 20 cycles after the
strobe. The next pulse's first strobe comes at least 33 cycles after it (a
32-sample pulse, a one-cycle gap and a 32-sample window), so every interval
is processed exactly with the active set in force at the start of its own
pulse, however short the gap to the next pulse.

The gain and energy tables have no second copy, and a table word is used by
the first sequencer read after it is written. ``STATUS`` bit 17 (busy) is
high while a pulse runs and for 64 cycles after ``STATUS`` bit 16 falls,
by which time the pulse's last result set has left and its last table read
is made. Tables are written while busy is low, between macropulses. Because
``mp_gate`` is asynchronous to the bus, a pulse can still start while the
writes are made. From release 1.1 the ``PULSES`` register counts pulse
starts. Before the writes, software reads ``BRIDGE``, then ``PULSES`` and
``RESULTS``, then ``STATUS``, and starts the writes only when ``STATUS``
bits 16 and 17 read 0. After the last write has ended with OKAY it reads
``PULSES`` and then ``BRIDGE``. If the count has changed or ``BRIDGE`` bit 1
is set, a pulse that started during the writes may have read a mix of old
and new words. The table already holds the new words, so it is not written
again, but the result sets given from the first ``RESULTS`` read until
``STATUS`` bit 17 next reads 0 are discarded. The ``BRIDGE`` reads cover a
core reset during the writes, which sets ``PULSES`` back to 0.

The sequencer reads only the gain entries of the beam mode of the interval
it serves, so the gains of another mode can be written during pulses and
brought into use by committing that mode. The mode that the commit replaced
may still be read by the last pulses that started at or before the commit
cycle.
``STATUS`` bit 18 (release 1.1) is high until the last of them has drained,
64 cycles after its bit 16 falls, even where a pulse on the new mode
follows at once. The gains of the old mode are written once bit 18 reads 0.

A core reset sets the staging set to its reset values, so one that falls
between the staging writes and the commit leaves a mix of written and reset
values. From release 1.1, ``BRIDGE`` bit 1 records a core reset seen on
``hclk`` and is cleared by a read of ``BRIDGE``, and a ``COMMIT`` taken
while it is set ends with ERROR and is not made. Software reads ``BRIDGE``
before the staging writes, which clears bit 1. A core reset after that read
makes the ``COMMIT`` end with ERROR, so a mixed staging set never reaches
the active set. On that ERROR software reads ``BRIDGE`` until bit 0 reads
0, then writes the whole set and commits again. A ``BRIDGE`` read after the
commit shows a core reset that came later, which returned both sets to
their reset values. No other code may read ``BRIDGE`` between these reads.
Because ``hresetn`` sets bit 1, the first ``COMMIT`` after it must follow a
read of ``BRIDGE``.

*Corsica-BPM interface*, sections Registers, Where requests meet and
Resets, gives the exact cycles of the three release 1.1 additions and their
outcome where a read meets the event that changes them.

Averager
--------

The window W is a multiple of 4 from 32 to 512. The window strobe comes at
samples n = W - 1 + m I (m = 0, 1, 2 and so on) while the pulse lasts, where
I is the output interval, 16 to 65535 cycles.

For each channel the demodulated sample is

=====  ==============
p      contribution
=====  ==============
0      +x to I
1      -x to Q
2      -x to I
3      +x to Q
=====  ==============

Each channel keeps exact running sums S_I(n) and S_Q(n), which start at
zero at n = 0 and add the demodulated x(n) less the demodulated x(n - W).
Because W is a multiple of 4, x(n) and x(n - W) have the same phase and
the update is one signed 15-bit difference into one component. The
outgoing sample is taken as zero for n < W. The sums are 24-bit signed and
never overflow (at most 256 samples of magnitude 8192 per component).

At each window strobe a snapshot holds the 13 complex sums at sample n.
The interval of that strobe is the set of results computed from it.

Delay line and capture
----------------------

Six two-port 512x32 SRAMs form one 192-bit word per sample. Word bits
14c+13 to 14c hold channel c, bits 191 to 182 are written 0, and SRAM k
holds bits 32k+31 to 32k. During a pulse port A writes sample n at address
n mod 512. Port B reads the outgoing sample one cycle early, at address
(n + 1 - W) mod 512 in the cycle of sample n, and holds it for one cycle.
The two ports never address the same word in one cycle, including at W =
512.

When the pulse ends the writes stop, so the SRAMs hold the last
min(N, 512) samples of the pulse, where N is the number of samples in it.
This count is the capture count. During a pulse it counts the samples taken
so far, up to 512. In the cycle in which sample n is in the input register
the count is min(n, 512) for n of 1 or more, and in the cycle of sample 0
it is still the previous pulse's count. Port B then serves capture reads. A core
reset sets the capture count to 0 and leaves the SRAM contents alone.

Calibration
-----------

The gain table is a single-port 256x32 SRAM addressed by {beam mode,
channel}. A gain word holds the real part in bits 31 to 16 and the
imaginary part in bits 15 to 0, each signed Q2.14. With the snapshot
(S_I, S_Q) and the gain (g_r, g_i),

    v_r = S_I g_r - S_Q g_i,   v_i = S_I g_i + S_Q g_r

computed exactly, then rounded half to even to an integer (14 fraction bits
dropped). The result always fits 24-bit signed, because a sum holds at most
256 samples of magnitude 8192 and a gain component is below 2 in magnitude,
so no saturation is needed. A BPM sum is the exact 26-bit sum
of the four calibrated electrodes of that BPM.

Vectors enter the CORDIC one per cycle in this order, which is also the
order of the vector result registers:

====== =========================== ======
index  vector                      width
====== =========================== ======
0      reference (channel 12)      24
1-4    BPM 1 electrodes A-D        24
5      BPM 1 sum                   26
6-9    BPM 2 electrodes A-D        24
10     BPM 2 sum                   26
11-14  BPM 3 electrodes A-D        24
15     BPM 3 sum                   26
====== =========================== ======

CORDIC
------

Every vector is sign-extended to 26 bits, and x and y are then carried in
28-bit signed registers. The rotation count N is the parameter
``CORDIC_ITER``, which the customer accepts from 12 to 16 and which is set
to 12 (section Size). The angle z is carried modulo
2^20 per turn.

1. Fold. If x < 0, then x and y are negated and z starts at 2^19 (half a
   turn). Otherwise z starts at 0.
2. For i = 0 to N - 1: if y >= 0, then x += y >>> i, y -= x >>> i and
   z += a_i; otherwise x -= y >>> i, y += x >>> i and z -= a_i. Both
   updates use the values from before the step, and the shifts are
   arithmetic and truncate (round toward minus infinity).
3. The phase is z / 16 rounded half to even, modulo 2^16.

The constants are a_i = round(2^20 atan(2^-i) / (2 pi)) (none is a tie).

The magnitude m is the final x. The amplitude is m F / 2^26 rounded half to
even and saturated to 16 bits unsigned, where F = floor(C / W) and C =
round(2^26 / K_N), with K_N the product of sqrt(1 + 2^-2i) over i = 0 to
N - 1. For N = 12, C = 40,752,056, and for N = 13 to 16, C = 40,752,055. A
sequential divider forms F from the working copy of W within 32 cycles of
the pulse start, ahead of the first window strobe.

Time of flight
--------------

Phases are in turns with 16 fraction bits. For BPM b, phi_b is the phase of
its sum less the phase of the reference, modulo 2^16. The pair differences
are taken upstream less downstream, so that they grow with the time of
flight:

    d12 = phi1 - phi2,   d23 = phi2 - phi3   (modulo 2^16)

Spacings L12 and L23 are configured in metres as unsigned 16-bit numbers
with 8 fraction bits (UQ8.8). The weights w12, w23 and w13 are configured
as unsigned 20-bit numbers with 20 fraction bits, per metre. The
normalized time of flight tau, its model value tau_model and the energy
offset tau0 are signed 24-bit numbers in turns per metre with 18 fraction
bits. Predictions p12 and p23 and unwrapped differences are signed 24-bit
numbers in turns with 16 fraction bits.

Unwrap. For each adjacent pair, r = (d - p) modulo 2^16 is read as a signed
16-bit number and u = p + r, so u is the candidate d + k 2^16 nearest the
prediction (a tie of exactly half a turn takes the lower candidate). The
sums in this and the next step wrap modulo 2^24, which a prediction within
half a turn of the 24-bit range never reaches in operation.

Consistency. For three BPMs in line the true differences satisfy
L12 u23 = L23 u12. The longer adjacent pair (u23 when L23 >= L12,
otherwise u12) is also tried one turn lower and one turn higher, each with
its 24-bit wrap. A candidate is taken only when its mismatch
``|L12 u23 - L23 u12|`` is below a quarter of the shorter spacing times one
turn (``4 |L12 u23 - L23 u12| < min(L12, L23) 2^16`` in the stored formats),
and otherwise u12 and u23 are kept. At most one candidate can meet the
bound, and none when the shorter spacing is 0. The step removes a one-turn
error that a disturbed interval would otherwise lock into the prediction
loop when the spacings are unequal.

Recovery. With weights that make the estimate exact (w12 L12 + w23 L23 +
w13 (L12 + L23) = 1) and the longer spacing at most 12 times the shorter,
the loop recovers from one disturbed interval in which one pair difference
is off by less than 3/8 turn, or both by less than 0.31 turn. Tau returns
to its undisturbed value from the first interval after the disturbed one,
or from the second where the longer spacing is 4 or more times the
shorter. A larger error can lock a turn into the loop. For example, with
w12 = w23 = w13 = 1/22 per metre, 0.45 turn on the shorter pair at
spacings of 4 and 7 m is taken for a turn on the longer pair, and the
loop then settles with the shorter pair a turn off and the longer pair one
or two turns off in the same direction. Two turns off on the longer pair
gives a mismatch of exactly a quarter of the shorter spacing, so the
rounding of the measured differences decides which of the two states is
kept. Once taken, the state with two turns off is kept, since its own
candidates give mismatches of 3 and 5 m times one turn.

Combination. u13 = u12 + u23, kept exact in 25 bits, and

    tau = (w12 u12 + w23 u23 + w13 u13) / 2^18

rounded half to even and saturated to 24-bit signed (the sum has 36
fraction bits).

Prediction. p_ij = L_ij tau / 2^10, rounded half to even and saturated to
24-bit signed, for ij = 12 and 23. On the first interval of a pulse the
prediction is formed the same way from tau_model in place of tau.

Energy
------

The index word is (tau - tau0) scale / 2^14, rounded half to even, where
scale is signed 24-bit with 12 fraction bits, so the word has 16 fraction
bits. It saturates to the range 0 to 255 x 2^16 before it is split into
k (bits 23 to 16) and f (bits 15 to 0). The energy table is a single-port
256x32 SRAM whose bits 23 to 0 hold an unsigned energy in keV. With
T0 = T[k] and T1 = T[min(k + 1, 255)],

    E = (T0 2^16 + f (T1 - T0)) / 2^16

with the whole quotient rounded half to even, a 24-bit unsigned energy in
keV. Bits 31 to 24 of a table word are stored and read back but not used.

Results
-------

Each interval gives one result set at the east output register:
``res_energy`` (E), ``res_phase`` (phi_b in bits 16(b-1)+15 to 16(b-1) for
BPMs b = 1 to 3, at bit offsets 0, 16 and 32) and ``res_amp`` (the amplitude of
sum b at the same offsets), with ``res_valid`` high for one cycle. Outputs
hold their values between strobes and are 0 after the core reset.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which the last sample of a window is in the input
register. The energy word is in the east output register in cycle 48 for
every accepted ``CORDIC_ITER``. The CORDIC has eight rotation stages. The
first N - 8 of them make two micro-rotations each and the others one, so at
N = 12 rotations 0 to 7 go two to a stage and rotations 8 to 11 one to a
stage. The latency is the same for every W, I and beam mode. The table
gives the stages at N = 12.

======================================================  ======  =====
step                                                    cycles  at
======================================================  ======  =====
distribution to the channel slices, with the SRAM read  2       2
difference and running sum                              1       3
snapshot                                                1       4
serial issue, BPM 3 sum is the sixteenth slot           15      19
gain read ahead, complex multiply and rounding          3       22
BPM sum                                                 1       23
CORDIC: fold, 8 rotation stages, phase rounding         10      33
reference subtraction and pair differences              1       34
unwrap                                                  1       35
consistency: products, then choice                      2       37
combination: products, sum, rounding                    3       40
energy index: product, then rounding and saturation     2       42
table reads, T0 registered at 44 and T1 at 45           3       45
interpolation: product, then rounding                   2       47
east output register                                    1       48
======================================================  ======  =====

The prediction loop runs from the unwrap (cycle 35) through consistency,
combination and the prediction product to a prediction register at cycle
42, seven cycles after the unwrap and well inside the 16 cycles before the
next interval's unwrap. The amplitude product runs beside the phase
rounding and reaches the output alignment registers ahead of cycle 48.

Two micro-rotations in one cycle are two dependent 28-bit additions with a
sign decision between them. In the sign-off timing of run clean2, with six
such stages, they missed the clock by 0.201 ns at the slow corner, so the
stages beyond N - 8 make one rotation each and the latency uses the two
spare cycles of the 48 allowed.

Three multiply stages are arranged so that a single cycle holds them at the
slow corner. The calibration products are formed as radix-4 Booth partial
products and reduced to a sum and a carry word modulo 2^38, which the
product registers hold; the rounding stage adds both words of both products
in one carry-save tree before its single carry-propagate add. The
time-of-flight multiplier registers hold the Booth digits of their operand
(select once, select double, negate) rather than its bits. The consistency
step needs to know whether a turn up or down wraps the unwrapped value; the
four wrap flags are registered with the unwrapped values, so the choice
waits on no compare. The interpolation splits the fraction into two bytes
rather than 12 and 4 bits. Each arrangement gives the same result bits as
the arithmetic above.

Memories
--------

=================  ================================  =====  ======================================
use                macro                             count  organization
=================  ================================  =====  ======================================
delay line         RM_IHPSG13_2P_512x32_c2_bm_bist   6      192-bit sample word, port A write,
                                                            port B outgoing read and capture read
gain table         RM_IHPSG13_1P_256x32_c2_bm_bist   1      address {beam mode, channel}
energy table       RM_IHPSG13_1P_256x32_c2_bm_bist   1      256 entries, keV in bits 23 to 0
=================  ================================  =====  ======================================

Every SRAM is clocked by ``clk``. A_DLY and B_DLY are tied high, the BIST
inputs are inactive and the bit masks are all ones, from a few shared tie
cells per macro within the fanout limit of 8. Read data goes straight into
a register placed at the SRAM pins.

The sequencer reads the gain table in 13 cycles and the energy table in 2
cycles of every interval. A bus access to either table is made in the first
cycle in which the sequencer does not use the macro, so it waits at most I
cycles.

Clocks and resets
-----------------

``clk`` (8.51 ns) drives the whole core and every SRAM. ``hclk`` (20 ns)
drives the AHB slave and the hclk side of the bus bridge. The clocks are
asynchronous. The only data crossing is the bus bridge, a four-phase
handshake whose req and ack each pass a two-flop synchronizer. The hclk
side holds address, write data and direction stable while req is high,
and the clk side holds the read data stable while ack is high. These
payload registers are in neither reset, so a caught req or ack always
carries its own payload. hclk loads the payload on the edge that raises
req, and the clk side reads it no earlier than two clk edges after the
first synchronizer stage has caught req, so the payload paths have two clk
periods, while req, ack and the reset state have one.

``rst_n`` is asynchronous at the pin and is synchronized to ``clk`` for
both assertion and release. Two cycles after the synchronizer sees it low,
every SRAM enable is forced inactive through registers that have no
asynchronous reset. Two cycles later the rest of the core is reset. Because
the SRAM pins then change only at clock edges and in timed paths, a reset
that falls while a table is read or written never disturbs stored words.
``clk`` must run while ``rst_n`` is low.

``hresetn`` is asserted asynchronously and released synchronously to
``hclk`` by the fabric, as AHB requires. The hclk side uses it directly,
timed as an AHB input, so the first address phase after its release is
taken. It does not reach the clk side, which finishes any access in flight
and drops its ack by the handshake. A table access can wait up to I cycles,
so a req that falls while the clk side is still busy makes the clk side
raise ack at once and hold it until the access is done. The hclk side,
whose ack synchronizer resets to the busy value, therefore never starts a
new access over one still in progress.

=========  =====================================  ==============================
reset      minimum length                         reason
=========  =====================================  ==============================
rst_n      16 clk cycles, with clk running        4 cycles to reach the core
                                                  reset, then hclk must see the
                                                  core reset (3 hclk cycles) so
                                                  that any req is withdrawn
                                                  before the core leaves reset
hresetn    4 hclk cycles                          req must fall, pass the clk
                                                  synchronizer and raise the busy
                                                  ack, which must reach the ack
                                                  synchronizer before it leaves
                                                  reset (under 40 ns)
=========  =====================================  ==============================

What each reset does alone, and both together, is given in *Corsica-BPM
interface*, section Resets.

In scan mode (``test_mode`` high) every clock gate is enabled and the reset
synchronizers are bypassed, so ``rst_n`` and ``hresetn`` control the
flops directly. Scan uses mux-D flops in eight chains, seven on ``clk`` and
one on ``hclk``, so no chain mixes clocks and none needs a lockup latch. No
chain ends on the first stage of a synchronizer.

Units
-----

============  ========================================  ==========================================
unit          module                                    function
============  ========================================  ==========================================
top           ``corsica_bpm``                           ports, resets, scan ports
capture       ``capture``                               input register, pulse state, sample count,
                                                        window strobe, working copy
delay line    ``delay_line``                            six 2P SRAMs, pointers, capture reads
averager      ``boxcar``, 13 ``boxcar_channel``         running sums and snapshot, serial issue
calibration   ``calibrate``                             gain table, complex multiply, BPM sums
CORDIC        ``cordic``                                fold, rotations, phase and amplitude
time of       ``flight``                                phases, unwrap, consistency, combination,
flight                                                  prediction
energy        ``energy``                                index, table reads, interpolation, east
                                                        output register
bus           ``ahb_slave``, ``bus_bridge``,            AHB-Lite slave, handshake crossing, core
              ``registers``                             registers with the staging and active
                                                        configuration sets, table arbitration
wrappers      ``sram_2p_512x32``, ``sram_1p_256x32``,   kit cells and macros behind one interface
              ``clock_gate``, ``sync_2ff``,
              ``reset_sync``
============  ========================================  ==========================================

Floorplan
---------

The block is a 2:1 rectangle, long from west to east in the direction of
the data flow, with a die of 2933.28 x 1466.64 um. The core is the die less a
30.24 um margin (eight rows) on each side, 2872.8 x 1406.16 um. The outline
was derived once, at the RTL freeze, for 53% utilization (standard-cell and
macro area over core area): the synthesized cell area plus 15% for repair
buffering and the clock tree, and the 1.003 mm2 of SRAMs, over 53% gives
the core, with its height rounded to four rows. The floorplan now fixes the
outline at these figures, so that later RTL changes do not move it.

Release 1.2 keeps this outline. Mapped with ABC's area script, its
netlist has 17% less standard-cell area than with the delay script, so
its placement fills 47.8% of the core instead of 53%. The utilization
target stays open for release 1.2 (README, section Release 1.2), since
only added cells would raise the figure on the fixed outline.

The six delay-line SRAMs (685.49 x 219.77 um each) stand in two rows along
the north and south core edges, starting at the west edge, with 40 um
channels between neighbours. The south row holds SRAMs 0, 1 and 2 from west
to east and is mirrored so that its pins face north. The north row holds
SRAMs 5, 4 and 3 and is unflipped, so its pins face south. Channel 6, whose
bits lie in SRAMs 2 and 3, then crosses only the band at the east end of the
rows. Both rows face the central band that carries the datapath.

::

            north edge: hclk, hresetn, h*, test_mode, scan_* (east of the north row)
   +------------------------------------------------------------------+
   | [ SRAM 5 ]      [ SRAM 4 ]      [ SRAM 3 ]      |  bus, registers |
   |  channel slices 6 to 12                                          |
   |  capture  [gain table]  calibration  CORDIC  flight [energy table]| east edge:
   |  channel slices 0 to 6                             energy         | res_*
   | [ SRAM 0 ]      [ SRAM 1 ]      [ SRAM 2 ]      |                |
   +------------------------------------------------------------------+
   west edge: clk, rst_n, adc_data, mp_gate, within the band's height

The SRAMs block Metal1 to Metal4, so the west pins lie within the band's
height and the north pins east of the north row. The sample bits run east
along the band to the channel slices, which line the SRAM pin edges under
the columns that hold their bits. The gain table sits in the band near the
calibration and the energy table near the east end, each with its pins
facing its logic. Signals route on Metal2 to Metal5.

Clock tree
----------

``clk`` drives about 4,000 flops and the 14 SRAM clock pins across the whole
width, from the west pin at mid-height of the band. ``hclk`` drives about
200 flops in the north-east bus area. The kit's fanout limit of 8 binds the
clock tree too. SRAM clock pins may be clocked early, because their address
and write paths have about 5 ns to spare while their read data needs the
whole cycle.

Clock gating (release 1.2)
--------------------------

Release 1.2 is release 1.1's block at lower power. Every register takes
the same value in every cycle as in release 1.1, so results stay bit-exact
to the model, the latency stays 48 cycles and the interval 16, and the
register map and the reset behaviour are release 1.1's.

In release 1.1 the clock network took 30.0 mW of the 89.0 mW measured in
the workload run at the typical corner, and the flip-flops 30.0 mW, most of
it the internal power of their clock pins. About 4,900 of the 6,641
flip-flops are clocked in every cycle, although many of them load only
once per interval or once per pulse and hold their value through a
multiplexer the rest of the time.

A bank is gated only where release 1.1's RTL already loads it under an
enable, and its gate's enable is exactly that condition, so the bank holds
in the same cycles as before. Registers that load in every cycle (the
Booth digit registers and the products of the multipliers, the pipeline
valid bits, the SRAM data and address registers) keep the free clock. Banks of fewer than eight
flip-flops keep it too, since a gate and its tree cost more than they
save. Each gate is a ``clock_gate`` wrapper around the kit's integrated
clock gate (``sg13g2_slgcp_1``), whose latch holds the enable while the
clock is high, so an enable that settles within the cycle cannot cut a
clock pulse.

The gates of releases 1.0 and 1.1 stay as they are:

=====================================  =====================================  ============================
gate                                   bank                                   enable
=====================================  =====================================  ============================
``averager/south_gate``,               channel snapshots and serial issue     snapshot load or shift of
``averager/north_gate``                registers, south and north halves      that half
``control/config_gate[0..10]``         staging configuration words            bus write of that word
``control/commit_gate``                active configuration set               ``COMMIT`` write
``control/result_gate``                result registers for the bus           result set valid
``control/vector_bank[0..15]``         captured vectors, from release 1.4     see below
=====================================  =====================================  ============================

Release 1.2 adds the gates below, each with its enable as release 1.1's
RTL writes it, and open while the core reset is asserted (see Resets
below). The duty is the share of clock cycles in which the enable is high,
at an interval of 16 cycles.

==================================  ==============================  ========================================  ==============
gate                                bank                            enable                                    duty
==================================  ==============================  ========================================  ==============
``input_capture/pulse_gate``        working copy of the active set  ``sample_start``                          once a pulse
``input_capture/stage_gate``        second copy for the later       ``strobe_now & ~strobed_now``             once a pulse
                                    stages
``time_of_flight/copy_gate``        spacings, weight sums and       ``phase_valid & phase_first &             once a pulse
                                    pair order                      (phase_slot == 0)``
``time_of_flight/step_gate``        consistency bounds              ``model_step``                            once a pulse
``time_of_flight/reference_gate``   reference phase                 ``phase_valid & (phase_slot == 0)``       1/16
``time_of_flight/phase1_gate``      BPM 1 phase                     ``phase_valid & (phase_slot == 5)``       1/16
``time_of_flight/phase2_gate``      BPM 2 phase                     ``phase_valid & (phase_slot == 10)``      1/16
``time_of_flight/difference_gate``  pair differences and BPM        ``phase_valid & (phase_slot == 15)``      1/16
                                    phases
``time_of_flight/operand_gate``     multiplicands                   ``cross_valid | difference_valid |        3/16 and once
                                                                    total_valid | model_step``                a pulse
``time_of_flight/total_gate``       combination sum                 ``partial_valid``                         1/16
``time_of_flight/tau_gate``         normalized time of flight       ``total_valid``                           1/16
``time_of_flight/prediction_gate``  predictions                     ``scaled_valid``                          1/16
``lookup/copy_gate``                tau0 and scale                  ``amplitude_valid & amplitude_first &     once a pulse
                                                                    (amplitude_slot == 0)``
``lookup/amplitude1_gate``          BPM 1 amplitude                 ``amplitude_valid &                       1/16
                                                                    (amplitude_slot == 5)``
``lookup/amplitude2_gate``          BPM 2 amplitude                 ``amplitude_valid &                       1/16
                                                                    (amplitude_slot == 10)``
``lookup/amplitudes_gate``          aligned amplitudes              ``amplitude_valid &                       1/16
                                                                    (amplitude_slot == 15)``
``lookup/offset_gate``              offset product                  ``partial_offset``                        once a pulse
``lookup/index_gate``               index and fraction              ``partial_valid``                         1/16
``lookup/lower_gate``               T0                              ``read_stage[1]``                         1/16
``lookup/blend_gate``               T0 partial products             ``read_stage[2]``                         1/16
``lookup/energy_gate``              interpolated energy             ``blend_valid``                           1/16
``lookup/result_gate``              east output register (energy,   ``energy_valid``                          1/16
                                    phases, amplitudes)
==================================  ==============================  ========================================  ==============

The working copy holds window, interval, mode, the spacings, the weight
sums, tau_model, tau0 and scale. The multiplicands keep their priority
multiplexer, since they load one of four values. The registers that share
an always block with a gated bank and load in every cycle stay on the free
clock: ``pulse_start``, ``model_step``, ``difference_valid``,
``tau_valid``, ``offset_step``, ``index_valid``, ``read_stage``,
``blend_valid``, ``energy_valid`` and ``res_valid``. The names
``strobe_now`` and ``strobed_now`` stay, because the testbench's copy
probes read them. With the 31 gates of releases 1.0 and 1.1 the block
held 53 gates in releases 1.2 and 1.3.

Release 1.4 holds every vector in one of two staging banks as it leaves the
CORDIC, the banks taking turns by interval, and loads all 16 visible
``VECTORj`` words from the bank last completed on ``control/result_gate``,
so that they change together with ``RESULTS``. Each slot has one gate per
staging bank (``control/vector_bank[j].stage[b].icg``, enabled by vector
valid in slot j while the fill bank is b), which replaces the slot's single
gate. An interval's result comes 13 cycles after its last vector and the
next interval's last vector at least 16 cycles after that, so the bank last
completed when the result is valid always holds the result's interval. The
block holds 69 gates, and the flow stops before the clock tree on any other
count.

Resets. Every gated bank has the core's asynchronous reset, which sets
the reset values (window 256, interval 256, ``length_zero`` 1) in the
netlist with or without a clock edge. A simulator that runs an
asynchronous reset on its falling edge only, however, leaves a bank at its
power-up value when the core reset is already low at time 0, and release
1.1's banks then took their reset values at the first clock edge through
the reset branch. Each new gate is therefore also open while the core
reset is asserted, so every gated bank sees the same edges during the
reset as in release 1.1. The banks are held in reset for those edges. In
the first cycle after the reset every functional enable is low, as in
release 1.1, so no gated bank loads then. The reset synchronizer, the SRAM enable
registers that have no reset and the input register stay on the free
clock.

Scan. The 22 gates of release 1.2 take ``scan_en`` as their test enable,
so they pass the clock in every shift cycle and every chain shifts through
every flip-flop. In capture cycles they follow their functional enables, so
a gated bank holds as its multiplexer held it in release 1.1 and the enable
logic stays observable. The gates of releases 1.0 and 1.1 keep
``test_mode``. The chains are stitched by placement, so their order
differs from release 1.1's and release 1.1's scan patterns do not apply.

Equality with release 1.1. With ``test_mode`` and ``scan_en`` low, every
register of release 1.2 must hold release 1.1's value after every clock
edge. An own check simulates both releases side by side on the
testbench's stimulus and compares every register and every output in every
cycle (README, section Release 1.2).

Gating check. Each gate's enable is timed as a setup and hold check at the
gate's clock pin in the ``func`` mode, from the cell's own timing, with
the clock arrival at the gate rather than at its flip-flops, so the enable
paths have the cycle less the insertion delay below the gate. The worst
pair is expected at ``input_capture/stage_gate``, whose enable starts at
the active set behind ``control/commit_gate`` and runs through a 16-bit
compare of the remaining count. In the ``shift`` mode ``test_mode`` and
``scan_en`` are held high, so the enables are not timed.

Tree. Each gate drives a subtree of its own bank, and the tree builder
balances the subtrees so that a gated flip-flop is clocked within the
tree's skew of the free-running flip-flops that feed it and read it. The
gates are placed with the logic, by their loads, and are not fixed.

Clock tree (release 1.2)
------------------------

Release 1.1's tree was built of ``sg13g2_buf_16`` cells only, the cell
that the tree builder picks when it is given no list. Its 1,670 buffers,
678 of them leaves of at most eight flip-flops within 60 um, took 29.6 mW,
19.7 mW of it their own internal power, and 72 dummy loads balanced the
tree by adding capacitance. Release 1.2's tree keeps the fanout limit of 8,
the cluster diameter of 60 um and the 100 um buffer distance, and is built
of ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` trunk buffers and one
``sg13g2_buf_16`` root, with no dummy loads.

The 14 SRAM clock pins may be clocked early, because the SRAM address,
enable and write data paths have about 5 ns to spare, while the read data
needs the whole cycle from the SRAM clock to the register at its pins. The
target is an SRAM clock pin with no balancing buffer on its path, clocked
at most 0.25 ns (the setup uncertainty of ``clk``) after the earliest of
its read registers and at most 1.7 ns before it, below the kit's shortest
clock-to-read-data time of 1.84 ns at the fast corner, so that the read
data holds at the registers. Hold at the SRAM inputs gains from an early
clock and setup there loses, and both are timed with the rest at sign-off.
A check after the tree (``lowpower/clock_check.tcl``) counts the
balancing buffers and compares the latencies at the slow corner.

The tree builder does not build to that target. It balances the SRAM
clock pins and the clock gates against the registers with chains of delay
buffers, 9 to 13 in front of every SRAM clock pin in release 1.1, and
clocks most SRAMs as late as their read registers or later. With the
balancing switched off (``-no_insertion_delay``) no chain is built, but the
gated flip-flops are then clocked up to 1.5 ns after the free ones, which
costs more setup than the SRAMs gain. Release 1.2 keeps the balancing and
moves the SRAM clock pins after the tree, before the timing repair
(``lowpower/sram_clock.tcl``): for each SRAM, the pins are moved up the
branch that clocks them, through its buffers towards the root but never
past a clock gate, to the highest net whose clock arrives no more than
1.0 ns before the earliest read register, within the fanout limit of 8.
Buffers left with no load are removed. The 1.0 ns leaves 0.7 ns of the
1.7 ns bound for the routed tree and the corners. Buffers that also clock
other sinks stay, and the balancing buffers higher up the branch are
counted by the check; with them the target of no balancing buffer on the
path stays open.

Release 1.2 is a new place and route, not an ECO. Every clock buffer of
release 1.1 is replaced and the gated flip-flops are clustered under their
gates, so the tree and the placement around it are new, and an ECO that
keeps release 1.1's cells fixed cannot build them. The run starts from
release 1.1's RTL with the gates added, and uses release 1.0's floorplan,
pin and grid scripts, so that the outline, the pins and their order are
those of releases 1.0 and 1.1, which the sign-off's frozen check compares
with release 1.0's routed database. Release 1.1 keeps release 1.0's
outline, pins and pin order, as its abstract comparison shows.

Floorplan (release 1.3)
-----------------------

Release 1.3 is release 1.2's block, bit for bit at its ports and
registers, on a smaller outline. Release 1.2 keeps release 1.0's outline,
which was derived from release 1.0's larger netlist, and fills 47.8% of
the core at placement. Release 1.3 derives its outline by the rule of
section Floorplan from release 1.2's synthesized netlist (run lp5), and
keeps release 1.0's pin edges, pin order, layers and shapes at new
positions. Every position below follows from the outline and the kit's
sizes; the release's floorplan scripts find the macros and pins by query
and compute them (``compact/``), and none takes a coordinate from release
1.0's outline.

Outline. Run lp5's synthesized netlist holds 1,805,221 um2, of which the
eight SRAMs are 1,002,878 um2 (six of 685.49 x 219.77 um and two of
416.64 x 118.78 um) and the cells 802,343 um2. The cells plus 15% for
repair buffering and the clock tree (922,695 um2) and the SRAMs, over
53%, give a core of 3,633,155 um2. With the 30.24 um margin of release 1.0
on each side and a 2:1 die, the die height H solves
(2H - 60.48)(H - 60.48) = 3,633,155, so H = 1393.25 um, which rounds up to
369 rows of 3.78 um. The die is 2789.64 x 1394.82 um (3,891,046 um2, aspect
2.00), and the core 2729.16 x 1334.34 um (3,641,627 um2, 9.9% less than
release 1.0's), 353 rows of 5,685 sites. The core width is 5,685.75 sites,
so the rows leave 0.36 um at the east edge, which keeps the die exactly
2:1. The SRAMs take 27.5% of the core; the cells at placement are
expected at about 25.5%, so 53% within the 4 points of the target.

SRAM rows. The rows keep release 1.0's rule, since it is drawn from the
core's west, south and north edges: SRAMs 0, 1 and 2 along the south core
edge from the west, mirrored with their pins facing north, and SRAMs 5, 4
and 3 along the north edge, upright with their pins facing south, with 40
um channels under soft blockages. Each row spans 3 x 685.49 + 2 x 40 =
2136.47 um, from x = 30.24 to 2166.71 um, as in release 1.0. Only the band
and the core east of the rows shrink: the core continues 592.69 um east of
the rows at full height (release 1.0: 736.33 um). The hard halo is
5 um, 12 um on the pin edge.

Datapath band. Between the rows the band runs from y = 250.01 to
1144.81 um, 894.80 um high (release 1.0: 966.62 um), 870.8 um inside the
pin-edge halos. The delay line writes a 182-bit word (13 channels of 14
bits, in the low 182 of the six SRAMs' 192 data bits) and reads one back
in every cycle, so at any vertical cut through the band at most 364
delay-line nets cross beside the SRAM rows, besides the channel slices'
own data. The band offers 2,130 horizontal tracks per horizontal layer
(0.42 um pitch) on each of Metal3 and Metal5, 4,260 in all, less about 4%
for the Metal5 straps, so the delay-line nets need about 9% of them.
Channel 6's 14 bits lie 12 in SRAM 2 (bits 84 to 95) and 2 in SRAM 3
(bits 96 and 97). SRAM 3's low bits sit at its west end, so the two bits
that cross the band do so near x = 1500 um, among the other read-back nets,
which run north and south to their own columns.

Tables. The gain table's center stands at 0.3 of the core width from the
core's west edge, beside the calibration, as in release 1.0 (x = 640.67 to
1057.31 um). The energy table's center stands at 0.7 (x = 1732.33 to
2148.97 um), west of the rows' east end. Release 1.0 put it 150 um inside
the core's east edge, but east of the rows release 1.3 has a quarter less
room than release 1.0 for the logic that run lp5 placed there (371,190
um2 of cells, the bus area, the time-of-flight and energy units and the
output register), which would fill 51% of it with the table there, against
36% for the block. Both tables sit on the band's center line (y = 697.41
um), with their pins facing south. Their hard halo is 24 um on the pin
edge, twice the SRAMs', since the nets that pass under a table in the band
share the tracks beside its pin row with the table's own pin escapes
(run record *Release 1.3, smaller outline*, section Run cp1).

Pins. Each edge keeps release 1.0's pins in release 1.0's order, on the
same layers and with the same shapes, at positions that follow the data
flow. Every pin center lies on its layer's track grid.

* West (185 pins, Metal3). Release 1.0's order puts sample bits 0 to 95,
  which the south row holds, below ``mp_gate``, ``rst_n`` and ``clk``, and
  bits 96 to 181, which the north row holds, above them. The samples are
  packed two tracks apart (0.84 um) from 20 um inside the band's south and
  north ends, beside the channel slices that capture them (y = 270.06 to
  349.86 um and 1052.94 to 1124.76 um). The three control pins stand ten
  tracks apart with ``clk`` on the band's center line, the clock root.
* East (121 pins, Metal3). The results leave from the energy unit's output
  register. They are centered on the band's center line, five tracks apart
  (2.1 um), from y = 571.5 to 823.5 um.
* North (110 pins, Metal2). The bus, test and scan pins serve the bus area
  in the north-east and are spread evenly from 20 um east of the north
  row's end to 20 um inside the east edge (x = 2186.71 to 2769.64 um), 5.28
  or 5.76 um apart on the track grid (release 1.0: 726 um of edge).

Port budgets. The samples have 3.0 ns of input delay, so 5.26 ns of the
8.51 ns cycle remain for the pin-to-register path less setup. The capture
registers lie in the channel slices along the rows, not at the west end:
in run lp5 a sample pin was a median 1,015 um and at most 1,648 um from its
register, and the worst sample path had 2.97 ns of setup slack at the slow
corner. Release 1.3 keeps the samples beside their rows, so these
distances change by less than the band's shrink of 72 um. Sample hold was
the second tightest in run lp5 (0.043 ns at the fast corner, met by hold
buffers). The results have 3.8 ns of output delay, and run lp5's worst
result path had 3.35 ns of setup slack. The port paths are compared with
run lp5's in the run record.

Grid. The grid script of release 1.0 derives its straps from the SRAM
column and its channel: 24 TopMetal1 strap pairs span one SRAM column and
its channel (pitch 30.23 um, offset 5.2 um from the core edge, a pair in
each channel), and the Metal5 straps keep their 98.28 um pitch (26 rows)
from the core's south edge. Neither depends on the outline's size, so
release 1.3 keeps the strap pattern and the drop along a rail. Power is
expected at release 1.2's 63.66 mW or a little below, with shorter wires,
on 9.9% less core area, so the current density rises by about 10% and the
drop stays far inside the 2% limit (run lp5: 0.05% at sign-off).

Placement density. The placer's target density stays 0.55. The cells fill
about 36% of the area outside the SRAMs and their halos, as the SRAMs do
not move.

Clock tree. The root is the ``clk`` pin on the band's center line at the
west edge. The tree is built with release 1.2's buffer list, cluster size,
diameter and 100 um buffer distance. The builder balances every sink to the
latest branch, so the insertion delay does not follow the distance to the
farthest register (in run lp5 the sinks within 800 um of ``clk`` were
clocked at a median of 3.27 ns, those beyond 3,200 um at 3.17 ns), and no
insertion delay or hold-buffer count is predicted for the smaller outline.
Both are recorded against run lp5's (3.19 ns median sink arrival at the
slow corner, 1,184 hold buffers after the tree). The SRAM clock schedule of
release 1.2 (section Clock tree (release 1.2)) is run again on release
1.3's tree: it reads the new tree's arrivals and moves each SRAM clock pin
up its branch to the highest net that is clocked at most 1.0 ns before its
earliest read register, so it is redone for the new distances with the
same target and the same 1.7 ns bound, and release 1.2's SRAM clock check
and target apply.

Release 1.3 is a new place and route of release 1.2's synthesized netlist
(the same patched RTL and synthesis settings), so every cell and wire is
new. Its sign-off holds the pin order against release 1.0's routed
database, and its abstract comparison requires release 1.0's pin names,
edges, order, layers and shapes with the new outline and positions.

Outcome. Run cp2 met the plan's utilization (53.1% at placement, 55.51%
routed) and every target of release 1.2 but the SRAM clock check's, as
release 1.2 does. Two expectations above did not hold: the routed wire
came out 7.5% longer than run lp5's, not shorter, so power rose by 0.06
mW instead of falling, and the SRAM clocks were 0.80 to 1.24 ns early with
4 to 11 balancing buffers each (run record *Release 1.3, smaller
outline*, section Release 1.2 against release 1.3).

Power grid
----------

Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps form
the grid. The TopMetal1 straps are the block's VDD and VSS pins, which the
chip feeds from TopMetal2, and the block draws nothing on TopMetal2. Each
SRAM gets Metal5 straps across its Metal4 supply pins (VDD!, VDDARRAY! and
VSS!), with VDDARRAY! on VDD. The static drop is held to 2% of the supply
(24 mV at 1.2 V).

Size
----

The plan put the block at about 33,000 placed cells with about 4,000 flops,
with ``CORDIC_ITER`` to be set within 12 to 16 to come nearest that figure.
The first synthesis, at 14 rotations, gave 46,251 cells and 6,178 flops,
mostly in the multipliers of the calibration, time-of-flight and energy
units. Two rotations move about 900 cells, so no setting reaches the plan,
and ``CORDIC_ITER`` is set to 12, the nearest. Closing timing then added
registered multiplier operands, separate multipliers in the calibration and
energy units and delay-oriented mapping. The planned size is corrected to
the measured one. With the carry-save calibration products the synthesized
netlist holds 62,256 logic cells, buffers and ties aside (72,327 with them),
and 6,265 flops, against the 66,000 logic cells that the locked size limit
allows (run full1). The RTL of 867a4a7 and ea32209 synthesizes to 62,341
logic cells and 6,616 flops (run place8, sign-off size check).
Release 1.2 maps with ABC's area script and synthesizes to 53,158 logic
cells, 56,373 with buffers and ties (sign-off size check), and its routed
netlist holds 6,646 flip-flops (run lp5).

RTL freeze
----------

The RTL was frozen at commit 8955090, from which runs full1 and clean2 were
built (clean2: 62,256 synthesized logic cells, 1.208 mm2 of cell area, 54.7%
of the core). A later RTL change needs a reason from a report, a review or
a failing test, named in its commit. Two followed: the rotation unit in
eight stages (867a4a7, for the setup miss in clean2's sign-off timing) and
the configuration staging set with ``COMMIT`` and the busy bit (ea32209,
for case 5 of the second review and the review of its fix).

Release 1.0 was signed off with this RTL. Release 1.1 adds ``PULSES``,
``STATUS`` bit 18 and ``BRIDGE`` bit 1 for rows C5.1 to C5.3 of the design
review, which software could not otherwise detect. It is made as an ECO on
release 1.0's routed database. Release 1.0's RTL and scripts stay as they
are, so that make still rebuilds that database, and the RTL, model and
testbench changes are patches in ``eco/`` that make applies to a copy. The
README gives how each release is built.

Release 1.4 changes the RTL for two faults that its tests show on release
1.3: ``VECTORj`` words that changed before ``RESULTS``, and a consistency
step that locked a turn after one disturbed interval on the shorter pair.
Its RTL, model, testbench and cases are a patch in ``release14/`` on
release 1.2's patched copy, and it is placed and routed anew on release
1.3's outline.
