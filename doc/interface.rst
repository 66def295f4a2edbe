Corsica-BPM interface
=====================

This document gives what is seen at the ports and through the registers of
``corsica_bpm``, fully enough to verify the block from. Number formats and
arithmetic are those of *Corsica-BPM specification*.

Ports
-----

==============  =====  ===  =====  ==================================================
port            width  dir  clock  use
==============  =====  ===  =====  ==================================================
``clk``         1      in          core clock, 117.5 MHz
``rst_n``       1      in   none   core reset, active low
``adc_data``    182    in   clk    channel c in bits 14c+13 to 14c
``mp_gate``     1      in   clk    high during a macropulse
``res_valid``   1      out  clk    one-cycle strobe per result set
``res_energy``  24     out  clk    kinetic energy, keV
``res_phase``   48     out  clk    BPM b phase in bits 16(b-1)+15 to 16(b-1), 2^16 per turn
``res_amp``     48     out  clk    BPM b amplitude, same bit positions
``hclk``        1      in          fabric clock, 50 MHz
``hresetn``     1      in   hclk   fabric reset, active low, released synchronously
``hsel``        1      in   hclk   AHB-Lite slave select
``haddr``       16     in   hclk   byte address
``htrans``      2      in   hclk   transfer type
``hwrite``      1      in   hclk   write
``hsize``       3      in   hclk   transfer size
``hready``      1      in   hclk   bus ready
``hwdata``      32     in   hclk   write data
``hrdata``      32     out  hclk   read data
``hreadyout``   1      out  hclk   slave ready
``hresp``       1      out  hclk   0 OKAY, 1 ERROR
``test_mode``   1      in          scan test mode, 0 in operation
``scan_en``     1      in          scan shift enable, 0 in operation
``scan_in``     8      in          scan chain inputs
``scan_out``    8      out         scan chain outputs
==============  =====  ===  =====  ==================================================

Results
-------

``res_valid`` is high for exactly one cycle per interval. In that cycle
``res_energy``, ``res_phase`` and ``res_amp`` carry the interval's results,
and they hold them until the next strobe. The strobe comes exactly 48
cycles after the cycle in which the last sample of the window was in the
input register, that is, that many rising edges after the edge that
captured the sample at the pins.
There is no backpressure. After a core reset all three result buses are 0.

Bus transfers
-------------

The slave takes an address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high. Only 32-bit transfers are supported: a transfer
with ``hsize`` other than 2 ends with an ERROR response and has no effect.
Address bits 1 and 0 are ignored. An ERROR response is two cycles long,
with ``hreadyout`` low and then high, ``hresp`` high in both.

Addresses below 0x0100 are answered on ``hclk`` in the data phase with no
wait state. All other addresses are core resources and cross the bus bridge.
Such a transfer holds ``hreadyout`` low until the core side has made the
access, then ends with OKAY, and a read returns its data in that cycle. A
write is done by the core before its OKAY. A read of an unmapped address
returns 0, and a write to an unmapped or read-only address is ignored, both
with OKAY.

Registers
---------

Reset values are those after the reset of the register's own domain.

=======  =================  ====  =======  ==========================================================
offset   name               type  reset    contents
=======  =================  ====  =======  ==========================================================
0x0000   ``ID``             RO    const    0x43425001
0x0004   ``BRIDGE``         RC    3        bit 0: core in reset, as seen on hclk. Bit 1: core reset
                                           seen since the last read of ``BRIDGE``, cleared by a
                                           read (release 1.1)
0x0100   ``WINDOW``         RW    256      bits 9:0, W. Bits 1:0 read 0. The written word, as an
                                           unsigned number, below 32 stores 32 and above 512
                                           stores 512
0x0104   ``INTERVAL``       RW    256      bits 15:0, I. Bits 31:16 of the written word are
                                           ignored, and bits 15:0 below 16 store 16
0x0108   ``MODE``           RW    0        bits 3:0, beam mode
0x010C   ``TAU_MODEL``      RW    0        bits 23:0, signed, turns/m, 18 fraction bits
0x0110   ``SPACING12``      RW    0x0500   bits 15:0, L12, metres UQ8.8
0x0114   ``SPACING23``      RW    0x0500   bits 15:0, L23, metres UQ8.8
0x0118   ``WEIGHT12``       RW    0        bits 19:0, w12, per metre, 20 fraction bits
0x011C   ``WEIGHT23``       RW    0        bits 19:0, w23
0x0120   ``WEIGHT13``       RW    0        bits 19:0, w13
0x0124   ``TAU0``           RW    0        bits 23:0, signed, turns/m, 18 fraction bits
0x0128   ``SCALE``          RW    0        bits 23:0, signed, 12 fraction bits
0x013C   ``COMMIT``         WO    none     a write of any value copies the staging set into the
                                           active set. Reads 0. From release 1.1 a write taken
                                           while ``BRIDGE`` bit 0 or 1 is set ends with ERROR
0x0140   ``STATUS``         RO    0        bits 9:0 capture count (0 to 512), bit 16 in a pulse,
                                           bit 17 busy (section Macropulse of the specification),
                                           bit 18 previous set in use (release 1.1)
0x0144   ``RESULTS``        RO    0        bits 31:0, result sets given since the core reset
0x0148   ``PULSES``         RO    0        bits 15:0, pulses started since the core reset, modulo
                                           65536 (release 1.1)
0x0180   ``ENERGY``         RO    0        bits 23:0, last res_energy
0x0184   ``TAU``            RO    0        bits 23:0, last tau, signed
0x01C0   ``VECTOR0``        RO    0        bits 31:16 amplitude, bits 15:0 phase of vector 0
...      ...
0x01FC   ``VECTOR15``       RO    0        vector 15, in the order of the specification's
                                           section Calibration
0x1000   ``GAIN[e]``        RW    kept     gain table entry e = {beam mode, channel} at 0x1000 + 4e
0x1400   ``TABLE[k]``       RW    kept     energy table entry k at 0x1400 + 4k
0x4000   ``CAPTURE[s][w]``  RO    kept     capture word w (0 to 7) of sample s (0 to 511) at
                                           0x4000 + 32s + 4w
=======  =================  ====  =======  ==========================================================

Unused bits read 0. ``VECTORj`` phases are the CORDIC phases before
reference subtraction, and amplitudes are those of the specification's
section CORDIC. ``ENERGY``, ``TAU``, ``RESULTS`` and all 16 ``VECTORj``
words change together, one cycle after ``res_valid``, and then hold that
interval's values. Equal ``RESULTS`` reads before and after a sequence of
reads therefore mean that every ``VECTORj`` word read in between belongs to
the interval whose result ``RESULTS`` counts, whatever the order of the
reads.

Registers 0x0100 to 0x0128 form the staging set, and a read returns the
staging value. The pipeline uses the active set, which a write to
``COMMIT`` loads from the whole staging set in the cycle in which the core
side makes that write (the commit cycle). A pulse whose sample 0 is in the
input register in a cycle after the commit cycle runs with the new active
set, and any earlier pulse with the old one. The active set cannot be read,
and the core reset gives it the reset values of the table, as it does the
staging set. Because the bridge makes one access at a time, a commit
includes every staging write made before it. Seen from the ports, a pulse
whose sample 0 is registered before the ``hclk`` edge that ends the
``COMMIT`` address phase runs with the old set, one whose sample 0 is
registered after the edge that ends its OKAY runs with the new set, and one
in between runs with either set, always whole.

Pulse count and status (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read of ``STATUS`` or ``PULSES`` returns each bit as it is in the cycle
in which the core side makes the access.

``STATUS`` bit 16 rises at the clock edge that ends the cycle in which a
pulse's sample 0 is in the input register. It falls at the edge that ends
the cycle in which the first sample with ``mp_gate`` low is in the input
register, so it reads 0 from the second cycle after the pulse's last
sample. With a one-cycle gap between pulses it reads 0 for exactly one
cycle. Bit 17 rises with bit 16. It falls at the edge that ends the 64th cycle in
which bit 16 reads 0 after a pulse, unless another pulse has started.

``PULSES`` counts pulse starts. It steps by one at the clock edge that ends
the cycle of a pulse's sample 0, the same edge at which ``STATUS`` bit 16
rises, so a read in the cycle of sample 0 returns the count before that
pulse and a read in any later cycle of the pulse includes it. After 65535
the count wraps to 0. A pulse that is ignored because it was already in
progress when the core reset ended is not counted.

``STATUS`` bit 18 shows that a pulse which started at or before the last
commit cycle has not drained. In each cycle after the commit cycle it is
high exactly when bit 17 would be high if no pulse had started after the
commit cycle, that is while such a pulse is in progress and for the 64
cycles after bit 16 falls at its end. A pulse whose sample 0 is in the
input register in the commit cycle counts as started at the commit, since
it takes the old set. A pulse that starts after the commit cycle holds bit
17 high but not bit 18. Every commit applies the rule from its own commit
cycle, so a commit with no pulse in progress or draining leaves bit 18 low.
No read can meet the commit cycle, because the bridge makes one access at
a time. For a pulse whose sample 0 is registered between the ``COMMIT``
address phase and its OKAY, and which may take either set, bit 18 is high
exactly when the pulse took the old set.

``BRIDGE`` bit 1 is set at the ``hclk`` edge that ends each cycle in which
bit 0 is high, and stays set after bit 0 falls. A read of ``BRIDGE`` returns
both bits as they are in the cycle in which its address phase is taken
(``hready`` high), and clears bit 1 at the edge that ends that cycle unless
bit 0 is high in that cycle. A transfer to ``BRIDGE`` that ends with ERROR
(``hsize`` other than 2) and a write do not clear it. ``hresetn`` sets bit
1, because the core reset synchronizer is held in reset with ``hresetn``
and a core reset in that time cannot be seen.

A write to ``COMMIT`` whose address phase is taken while ``BRIDGE`` bit 0
or bit 1 is set ends with ERROR, two cycles long as for a wrong ``hsize``,
and is not made. It does not reach the bridge.

Capture
~~~~~~~

Capture sample s = 0 is the oldest of the last pulse's kept samples, and
s = capture count - 1 the newest. Word w of a sample is bits 32w+31 to 32w
of its 192-bit word for w = 0 to 5, so channel c lies in bits 14c+13 to 14c
of the concatenation of words 5 down to 0. Words 6 and 7, and every word of
a sample s at or above the capture count, read 0. A capture read ends with
ERROR when a sample of a pulse, sample 0 included, is in the input register
in the cycle in which the read is made, one cycle ahead of ``STATUS`` bit
16.

Where requests meet
-------------------

==============================================  ==========================================================
requests                                        outcome
==============================================  ==========================================================
configuration write during a pulse              stored in the staging set and read back at once. The
                                                pipeline uses it from the first pulse start after the
                                                next commit
pulse start between writes, then ``COMMIT``     the pulse runs with the active set of its sample 0, which
                                                holds no write made since the last commit. The commit
                                                brings in all of them together for the next pulse start
``COMMIT`` during a pulse                       the active set changes in the commit cycle and the
                                                running pulse keeps its working copy. The new set is used
                                                from the next pulse start
``COMMIT`` and sample 0 in the same cycle       the pulse takes the active set from before the commit.
                                                The new set is used from the next pulse start
gain table bus access and the sequencer read    the sequencer has the macro; the bus access is made in the
                                                first cycle it is free, within I cycles. A gain written
                                                during a pulse is used by intervals whose read comes after
                                                the write cycle; which interval that is, is not specified
energy table bus access and the sequencer read  as for the gain table
capture read and the port B outgoing read       no meeting: the outgoing reads are made only in a pulse,
                                                when a capture read ends with ERROR, and the first one
                                                comes at sample W - 1, at least 31 cycles after the start
capture read and a pulse start                  the read ends with ERROR when a sample of the pulse,
                                                sample 0 included, is in the input register in the
                                                cycle in which the read is made. A read made in the
                                                cycle of the first sample after the pulse is served
two bus transfers                               the bridge holds one access at a time; a second transfer
                                                waits in its address phase behind ``hreadyout`` low
``PULSES`` read and a pulse start               a read in the cycle of sample 0 returns the count before
                                                the pulse, a read in the next cycle the count with it
``STATUS`` read and bit 18 rising or falling    the read returns bit 18 as it is in the access cycle
``BRIDGE`` read and the core reset seen on      the read returns bit 0 as 1 and bit 1 as it was before
``hclk``                                        that cycle. Bit 1 is set at the end of the cycle and the
                                                read does not clear it
``COMMIT`` and a core reset                     a ``COMMIT`` taken while ``BRIDGE`` bit 0 or 1 is set
                                                ends with ERROR and is not made. One taken before waits
                                                on the bridge and ends as section Resets gives
==============================================  ==========================================================

Resets
------

``rst_n`` alone resets the core. The core reset starts at the sixth ``clk``
edge after ``rst_n`` falls and ends at the sixth ``clk`` edge after
``rst_n`` rises. ``BRIDGE`` bit 0 rises at the second ``hclk`` edge after
the core reset starts and falls at the second ``hclk`` edge after it ends
(one edge later where a synchronizer's first stage meets the change). The
staging and active configuration sets
return to the values in the register table, the result buses, ``STATUS``
and ``PULSES`` go to 0, and the SRAM contents stay, with the capture count
at 0. ``BRIDGE`` bit 1 is set once the core reset reaches ``hclk`` and stays
set until ``BRIDGE`` is read after bit 0 has fallen. A transfer to a core
resource that the bridge would start in a cycle in which ``BRIDGE`` bit 0
is high ends with ERROR and has no effect. A transfer waiting on the bridge when
the core reset reaches hclk ends with ERROR, unless its ack was seen first,
in which case it ends with OKAY and, for a read, the data read before the
reset. A write that ends with ERROR may or may not have been made. ``ID``
and ``BRIDGE`` still answer. No result leaves until a new pulse has filled
a window. The first transfer in the cycle after ``BRIDGE`` bit 0 falls is
served normally.

``hresetn`` alone resets the AHB slave and the hclk side of the bridge.
While it is low ``hreadyout`` is high, ``hresp`` is OKAY and no transfer is
taken. ``BRIDGE`` reads 3 in the first two ``hclk`` cycles after
``hresetn`` rises, because the synchronizer of the core reset has not yet
shown the core's state, and bit 1 stays set until a read of ``BRIDGE`` in a
later cycle in which bit 0 is low. A transfer to a core resource taken in
those two cycles is not judged by bit 0. It waits until the bridge has seen
the old ack fall, and is then served, or ends with ERROR if bit 0 is high
at that time. A ``COMMIT`` is the exception, since bit 1 is set: it ends
with ERROR at once and does not reach the bridge. The core keeps running with both configuration sets,
and ``PULSES`` and ``STATUS`` keep counting. A core access
already made completes and its ack is dropped, and a ``COMMIT`` that
``hresetn`` cuts is made whole or not at all. The first address phase after
``hresetn`` rises is taken, and it is served once the bridge has seen the
old ack fall, which holds ``hreadyout`` low for a few cycles.

Both resets together act as each does alone.

The minimum lengths are 16 ``clk`` cycles for ``rst_n``, with ``clk``
running, and 4 ``hclk`` cycles for ``hresetn``. The specification's
section Clocks and resets gives the reasons.
