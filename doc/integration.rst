Corsica-BPM integration
=======================

Corsica-BPM is placed on the chip as one flat hard macro in IHP SG13G2. It
takes a single 1.2 V supply from the chip's TopMetal2 grid and two
asynchronous clocks, ``clk`` for the core and its SRAMs and ``hclk`` for the
AHB-Lite slave. Ports and registers are given in *Corsica-BPM interface*.
Figures measured on the layout come from run final5, the run of release 1.0
(``make signoff`` in a clean clone of commit 9dd73be, RTL of commit
ea32209), and every table of such figures names its run. Its final database
is byte for byte that of the earlier run final4, and every sign-off figure
of the two runs is the same.

Outline and pins
----------------

The macro is 2933.28 x 1466.64 um, with its origin at the lower left
corner. The core is the die less a 30.24 um margin on every side, as derived
in *Corsica-BPM specification*, section Floorplan. Signal pins sit on three
edges.

=====  ======  ==============================================================
edge   layer   pins
=====  ======  ==============================================================
west   Metal3  ``clk``, ``rst_n``, ``adc_data``, ``mp_gate``
east   Metal3  ``res_valid``, ``res_energy``, ``res_phase``, ``res_amp``
north  Metal2  ``hclk``, the AHB-Lite ports, ``test_mode``, ``scan_en``,
               ``scan_in``, ``scan_out``
south          none
=====  ======  ==============================================================

Every pin shape is 0.20 um wide and reaches 0.72 um into the block. The
bits of a bus are not in order along the edge. The `pin table`_ is generated
from the abstract LEF and gives the range of positions of each bus by edge
and layer, together with the supply straps. The LEF gives each pin exactly.

.. _pin table: pins.rst

The abstract obstructs Metal1 to Metal5 over the whole block except a
29.61 um strip along the south edge. TopMetal1 carries nothing but the
supply straps, so chip routing may pass between them, and the block has no
shape on TopMetal2.

Supplies
--------

The block has one supply pair, ``VDD`` at 1.2 V and ``VSS``. Metal1 rails,
horizontal Metal5 straps and vertical TopMetal1 straps form its grid, and
the SRAM array supply is joined to ``VDD``. The TopMetal1 straps are the
supply pins. There are 95 for each net, 2.0 um wide at a pitch of 30.23 um,
in pairs with the ``VSS`` strap 6.0 um west of the ``VDD`` strap, and they
run nearly the full height of the block.

The chip feeds every strap from TopMetal2 through TopVia2 (*Corsica-BPM
specification*, section Power grid). TopMetal2 runs horizontally, across
the straps. Since the block draws nothing on TopMetal2, the chip's grid may
use any TopMetal2 track over it. The rules below bear on that grid, from
*SG13G2 Layout Rules*, Rev. 0.4, sections 5.24 TopVia2, 5.25 TopMetal2 and
7.3 Metal Slits.

============  ==========================================  ====================================
rule          value                                       over the block
============  ==========================================  ====================================
TV2.a         TopVia2 width exactly 0.90 um
TV2.b         TopVia2 space at least 1.06 um
TV2.c         TopMetal1 enclosure of TopVia2 at least     a 2.0 um strap takes one TopVia2
              0.50 um                                     across its width
TV2.d         TopMetal2 enclosure of TopVia2 at least
              0.50 um
TM2.a, TM2.b  TopMetal2 width and space at least 2.00 um
TM2.bR        space at least 5.00 um where one of two     binds supply straps wider than
              lines is wider than 5.0 um and their        5.0 um that cross the 2933 um
              parallel run is longer than 50.0 um         block side by side
Slt.c         TopMetal2 wider than 30.00 um needs slits
TM2.c, TM2.d  global TopMetal2 density 25% to 70%         the block adds no TopMetal2
============  ==========================================  ====================================

The kit's KLayout deck treats TM2.bR as a recommended rule and runs it only
when recommended rules are selected, so the chip's DRC run must select them.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 2% of the supply, 24 mV. The
sign-off analysis held all 95 TopMetal1 straps of a net at the ideal supply
over their whole length and loaded the grid with the cell powers of the
workload run in the table of section Sign-off status.

=====  ==========  ========  ====================  ==========
net    worst drop  of 1.2 V  share of the budget   run
=====  ==========  ========  ====================  ==========
VDD    0.668 mV    0.056%    2.8%                  final5
VSS    0.728 mV    0.061%    3.0%                  final5
=====  ==========  ========  ====================  ==========

The rest of the budget belongs to the chip, and it must cover the chip's
grid, TopVia2 and the straps between the chip's vias, which the analysis
left out. As an estimate from the power of run final5 and TopMetal1's
0.021 ohm per square, a strap carries about 0.8 mA and would drop about 1.4 mV at its
middle if fed only at its ends. TopMetal2 straps every 100 um bring that
below 0.01 mV.

Clocks and resets
-----------------

=====  ======  ===================  ===========================================
clock  edge    period               drives
=====  ======  ===================  ===========================================
clk    west    8.51 ns (117.5 MHz)  the core and all eight SRAMs
hclk   north   20.0 ns (50 MHz)     the AHB-Lite slave and the hclk side of
                                    the bus bridge
=====  ======  ===================  ===========================================

The two clocks are asynchronous, and only the bus bridge crosses between
them. The block was closed with a setup uncertainty of 0.25 ns on ``clk``
and 0.6 ns on ``hclk``, a hold uncertainty of 0.05 ns on both, and 5% early
and late derates on cells and nets. The chip's clock jitter at the pins
must fit within those uncertainties. Both clock pins were timed as driven by
a ``sg13g2_buf_8``. In scan shift both clocks run at 40 ns (25 MHz), in
phase from one source.

The clock trees start at the pins. The table gives insertion delay and skew
of the routed trees, from the project's physical check
(``scripts/physical.tcl``) with the sign-off extraction of each corner.

=====  ======  ==============  ===============  ==============  ==========
clock  corner  insertion (ns)  setup skew (ns)  hold skew (ns)  run
=====  ======  ==============  ===============  ==============  ==========
clk    slow    1.896 to 2.813  1.781            1.053           final5
clk    fast    0.921 to 1.349  0.918            -0.438          final5
hclk   slow    0.394 to 0.470  0.649            -0.170          final5
hclk   fast    0.170 to 0.212  0.626            -0.108          final5
=====  ======  ==============  ===============  ==============  ==========

Insertion delay is taken from the pin to the clock pins of the flops and
SRAMs. The skew figures are the worst over timed register pairs and include
the clock uncertainty, which makes up most of the ``hclk`` figure. A
negative figure means that the capturing register is clocked later than the
launching one. The worst ``clk`` setup pair ends on a clock gate, whose clock
pin sits ahead of its branch.

========  ==========================================  ======================
reset     at the pin                                  minimum length
========  ==========================================  ======================
rst_n     active low, asynchronous, synchronized      16 ``clk`` cycles,
          inside for assertion and release            with ``clk`` running
hresetn   active low, asserted asynchronously and     4 ``hclk`` cycles
          released synchronously to ``hclk``, timed
          as an AHB-Lite input
========  ==========================================  ======================

The reasons for the minimum lengths are given in *Corsica-BPM
specification*, section Clocks and resets, and the effect of each reset in
*Corsica-BPM interface*, section Resets.

Port timing
-----------

The block was closed to the port budgets of the functional constraints
below, which meet the specification's limits. An input
delay gives the time after the clock edge at which the input may first
change (minimum) and by which it is stable (maximum). An output delay gives
the setup time that the chip needs after the pin (maximum) and its hold time
(minimum). Every input other than the clocks was driven by a
``sg13g2_buf_2`` and every port was loaded with 20 fF.

=====  ========================================  ============  ============
clock  ports                                     input (ns)    output (ns)
=====  ========================================  ============  ============
clk    ``adc_data``, ``mp_gate``                 0.0 to 3.0
clk    ``res_valid``, ``res_energy``,                          0.0 to 3.8
       ``res_phase``, ``res_amp``
clk    ``scan_in[6:0]``, ``scan_out[6:0]``       0.0 to 2.0    0.0 to 2.0
hclk   ``hresetn``, ``hsel``, ``haddr``,         0.0 to 10.0
       ``htrans``, ``hwrite``, ``hsize``,
       ``hready``, ``hwdata``
hclk   ``hrdata``, ``hreadyout``, ``hresp``                    0.0 to 10.0
hclk   ``scan_in[7]``, ``scan_out[7]``           0.0 to 2.0    0.0 to 2.0
=====  ========================================  ============  ============

The budgets count from the clock edge as it arrives on average at the
block's registers, not from the clock pin. A chip that clocks the registers
on the other side of a port with the same insertion delay therefore sees
the budgets as given. The mean arrivals from sign-off are listed below.

=====  =========  ============  =========  ==========
clock  slow (ns)  typical (ns)  fast (ns)  run
=====  =========  ============  =========  ==========
clk    2.453      1.587         1.110      final5 (1.0)
hclk   0.435      0.276         0.187      final5 (1.0)
clk    2.458      1.590         1.113      final7 (1.1)
hclk   0.437      0.277         0.188      final7 (1.1)
=====  =========  ============  =========  ==========

``rst_n`` has no budget at the pin, because it is asynchronous. The block
holds its own path from the pin to the synchronizer to one ``clk`` period.
``test_mode`` and ``scan_en`` must be 0 in operation, and the functional
constraints hold them there. In scan shift every port has 0.0 to 10.0 ns at
the 40 ns period, counted from ``hclk`` for chain 7 and the AHB-Lite ports
and from ``clk`` for all other ports. The Liberty views give each pin's
capacitance, including the wire inside the block.

Scan
----

Every flop of the block is a mux-D scan flop (``sg13g2_sdfrbpq``) in one of
eight chains. No chain mixes clocks, so none needs a lockup latch.

=====  ================================  =====  =====  ======
chain  ports                             clock  flops  run
=====  ================================  =====  =====  ======
0      ``scan_in[0]``, ``scan_out[0]``   clk    932    final5
1      ``scan_in[1]``, ``scan_out[1]``   clk    932    final5
2      ``scan_in[2]``, ``scan_out[2]``   clk    931    final5
3      ``scan_in[3]``, ``scan_out[3]``   clk    931    final5
4      ``scan_in[4]``, ``scan_out[4]``   clk    931    final5
5      ``scan_in[5]``, ``scan_out[5]``   clk    931    final5
6      ``scan_in[6]``, ``scan_out[6]``   clk    932    final5
7      ``scan_in[7]``, ``scan_out[7]``   hclk   103    final5
=====  ================================  =====  =====  ======

For shift, ``test_mode`` and ``scan_en`` are held at 1, ``rst_n`` and
``hresetn`` are held high, and ``clk`` and ``hclk`` run in phase. With
``test_mode`` high every clock gate is open and the reset synchronizers are
bypassed, so the reset pins reach the flops directly. A capture cycle takes
``scan_en`` to 0 with ``test_mode`` still at 1. A full load takes as many
shift cycles as the longest chain has flops. The project's scan check
shifted a walking one and random bits through every chain of the routed
netlist, and each arrived after exactly its chain length.

Memories
--------

Six ``RM_IHPSG13_2P_512x32_c2_bm_bist`` hold the delay line and two
``RM_IHPSG13_1P_256x32_c2_bm_bist`` the gain and energy tables, all clocked
by ``clk``. Their delay, mask and BIST pins are tied inside the block from
tie cells of at most 8 loads each (*Corsica-BPM specification*, section
Memories).

========  ====================================================
tied to   pins
========  ====================================================
1         ``A_DLY``, ``B_DLY``
all ones  ``A_BM``, ``B_BM``
0         ``A_BIST_EN``, ``B_BIST_EN`` and every other BIST pin
0         ``A_REN`` of the two-port macros, whose port A writes
0         ``B_WEN`` and ``B_DIN`` of the two-port macros, whose
          port B reads
========  ====================================================

No memory test pin reaches the ports, and the SRAMs are outside the scan
chains. The gain and energy tables can be written and read back over
AHB-Lite, and the delay line can be read through ``CAPTURE`` outside a
macropulse (*Corsica-BPM interface*, section Registers). A core reset
keeps the SRAM contents.

Views
-----

``make views`` writes the hand-off views of a routed run from its final
database, and ``make check-views`` loads each of them in the tools. Every
Liberty view is written in an OpenROAD session of its own, with only its
corner's libraries and parasitics loaded, since with several corners in one
session the fast view takes the slow corner's clock-to-output and would hide
hold misses at the top. The sessions run four at a time. The views check
fails unless every clock-to-output arc is slowest in the slow view and
fastest in the fast one, for each kind of Liberty view. The plain views of
run final5 pass that check, and so do the derated and shift views written
from its database.

===========  =================================================  =========================================
view         files                                              content
===========  =================================================  =========================================
layout       ``corsica_bpm.gds``                                the routed layout as signed off
abstract     ``corsica_bpm.lef``                                pins, supply straps, obstructions
netlist      ``corsica_bpm.v``, ``corsica_bpm.pg.v``            the second one with supply pins
parasitics   ``corsica_bpm_<corner>.spef``                      one extraction at nominal, scaled
timing       ``corsica_bpm_<corner>.lib``                       functional mode, clocks propagated,
                                                                no derates
timing       ``corsica_bpm_ocv_<corner>.lib``                   functional mode, clocks propagated,
                                                                sign-off derates in the arcs
timing       ``corsica_bpm_shift_ocv_<corner>.lib``             scan shift at 40 ns, clocks propagated,
                                                                sign-off derates in the arcs
constraints  ``corsica_bpm_func.sdc``,                          copies of the block's constraints
             ``corsica_bpm_shift.sdc``
===========  =================================================  =========================================

===================  ================  ===================  =================
corner               standard cells    SRAMs                wire capacitance
===================  ================  ===================  =================
``slow_1p08V_125C``  1.08 V, 125 C     1.08 V, 125 C        1.12 x nominal
``typ_1p20V_25C``    1.20 V, 25 C      1.20 V, 25 C         nominal
``fast_1p32V_m40C``  1.32 V, -40 C     1.32 V, -55 C        0.88 x nominal
===================  ================  ===================  =================

The kit has no fast SRAM view at -40 C, so the fast corner takes the one at
-55 C. The abstract of a later result can be compared with an earlier one
by ``scripts/compare_lef.py``, which fails on any difference in size, pin
names, pin shapes and layers, or obstructions.

Derated timing views
~~~~~~~~~~~~~~~~~~~~

OpenSTA's ``write_timing_model`` sets the constraints' timing derates aside
while it writes a view, so the plain views carry none. The derated views
therefore take the 5% derates from the libraries and parasitics instead.
Their session reads copies of the corner's cell and SRAM libraries with
every cell delay table scaled by 1.05 for late paths and by 0.95 for early
ones, and two copies of the corner's SPEF with the wire resistance scaled
the same way. Slew and timing check tables are not scaled, as with
``set_timing_derate -cell_delay -net_delay``. The setup arcs then hold late
data against an early capture clock, the hold arcs early data against a
late clock, and the clock-to-output arcs the late path. Flat timing of the
block with the scaled copies and without derates gave every port's slack
within 0.011 ns of flat timing with the sign-off derates, at every corner.

A view holds one clock-to-output figure per arc, which the derated views
take from the late path. For hold on the block's outputs the chip must
therefore scale those arcs to the early path. It must also keep its own
derates off the block's arcs, which already contain them.

.. code-block:: tcl

   set_timing_derate -cell_delay -late 1.0 [get_cells <block instance>]
   set_timing_derate -cell_delay -early 0.9048 [get_cells <block instance>]

The early factor is 0.95 / 1.05. An instance's derates take precedence
over the chip's global ones. Timing checks are not derated by these
commands, so the setup and hold arcs stay as written.

The table compares the views with flat timing of the block on the database
of run final5, with its SPEF, and views written from that database by
``make views``. Every port's worst setup and hold slack was taken with both
clocks propagated from the pins, a zero input or output delay on every
port, no external load and the functional case analysis. ``rst_n`` is
left out, since the comparison did not carry its exceptions. A positive
difference means that the view shows more slack than the flat run. The
derated view was timed with the two commands above.

======  ===============  =================  =================  =================  =================
corner  derates at the   plain view,        derated view,      derated view,      derated view,
        ports, flat      inputs             inputs             outputs, setup     outputs, hold
======  ===============  =================  =================  =================  =================
slow    0.022 to 0.202   +0.022 to +0.202   -0.011 to +0.006   -0.110 to -0.051   +0.040 to +0.088
typ     0.014 to 0.127   +0.014 to +0.127   -0.009 to +0.002   -0.071 to -0.034   +0.025 to +0.056
fast    0.010 to 0.086   +0.010 to +0.086   -0.007 to +0.000   -0.046 to -0.022   +0.018 to +0.037
======  ===============  =================  =================  =================  =================

All figures are in ns. The first column is the slack that the derates take
from each port in the flat run. The output arcs are off by the same amount
in the plain views against a flat run without derates (up to 0.101 ns at
the slow corner), so that error comes from ``write_timing_model`` and not
from the derates. It makes the clock-to-output arcs too slow, which is
pessimistic for setup and optimistic for hold at the chip's registers, and
the chip's hold margin on the block's outputs must cover it.

The shift views were compared in the same way with flat timing of scan
shift with the derates, on the scan ports at the slow and fast corners.
The ``scan_in`` arcs came within 0.005 ns, and the ``scan_out`` arcs showed
the output error above, at most 0.102 ns for setup and 0.081 ns for hold.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The netlists have no fill or decap cells (``sg13g2_fill_1``,
  ``sg13g2_fill_2``, ``sg13g2_decap_4``, ``sg13g2_decap_8``), which have
  supply pins only. The GDS contains them.
- The Liberty views cover the functional mode, with ``test_mode`` and
  ``scan_en`` at 0, and scan shift, with both at 1. Neither pin has an arc
  in any view. Capture cycles, with ``scan_en`` at 0 and ``test_mode`` at
  1, are in no view.
- The plain Liberty views carry none of the 5% on-chip variation derates.
  The derated views carry them, and there is no plain shift view.
- The SDC copies source a script of the sign-off tool for the mean clock
  arrival, so they load only where that tool is installed. Section Port
  timing gives their budgets as numbers.

Sign-off status
---------------

This section records run final5, ``make signoff SIGNOFF_ARGS=--record``
in a clean clone of commit 9dd73be, release 1.0. Every step of it passed:
the flow to GDS, sign-off (SIGNOFF PASS), the bench on the routed netlist,
the project's own checks, the views check and the list of cloned
registers. The release run on the same build (``signoff --release``),
which compares the run's figures with the committed record, gave SIGNOFF
PASS too.

=============================================  ===============  ========================================
item                                           limit            run final5
=============================================  ===============  ========================================
setup slack, functional, slow corner           0 ns             0.091 ns
setup slack, functional, typical and fast      0 ns             3.242 ns, 3.871 ns
setup slack, shift                             0 ns             24.946 ns (slow corner)
hold slack, both modes, every corner           0 ns             0.053 ns (fast corner)
clock slew at the clock pins, typical corner   150 ps           91 ps
slew, load and fanout                          the kit's and    no violation
                                               fanout 8
static IR drop                                 2%               0.061%
DRC, routing and antenna violations            0                0
LVS, equivalence, gate-level bench             clean            passed
bench on the routed netlist                    every run        18 of 18 passed, three cases with
                                                                SDF delays at both corners
latency, last sample to energy word            48 cycles        48 cycles
power, typical corner, workload run            none             88.7 mW, 29.8 mW of it in the
                                                                clock tree
own checks                                     pass             passed (scan shift, four-state
                                                                outputs, netlist latency,
                                                                utilization, no TopMetal2)
metal density, not checked by sign-off         global, 35% on   no fill, 11.7% (Metal5) to 37.9%
                                               Metal1 to        (Metal1), 12.4% on TopMetal1,
                                               Metal5, 25% on   none on TopMetal2 (run final2)
                                               the top metals
=============================================  ===============  ========================================

Release 1.1, an ECO on this database that adds ``PULSES``, ``STATUS`` bit
18 and ``BRIDGE`` bit 1, was signed off by run final7 (commit cac0ebd):
``make signoff-1.1`` passed every step and the release run on its build
gave SIGNOFF PASS (30 passed). Its pins, pin order and outline are release 1.0's,
as sign-off's frozen check and the comparison of the two abstracts showed,
so the chip can place either release. Its figures differ from those above
as follows.

=============================================  ========================================
item                                           run final7 (release 1.1)
=============================================  ========================================
setup slack, functional                        0.091 ns slow, 3.242 ns typical,
                                               3.782 ns fast
setup slack, shift                             24.938 ns (slow corner)
hold slack, both modes, every corner           0.054 ns (fast corner)
clock slew at the clock pins, typical corner   93 ps
static IR drop                                 0.061%
bench on the routed netlist                    18 of 18 passed, with the new cases
power, typical corner, workload run            89.0 mW, 30.0 mW of it in the clock tree
=============================================  ========================================

The following are open.

- The bench on the routed netlist ran three cases with SDF delays; the
  others ran without delays. Icarus simulates no timing checks, so setup and
  hold show there only as wrong data.
- The block's sign-off did not check metal density, and the block's own
  metal stays below the kit's global minimum on every layer but Metal1. The chip's
  fill must therefore cover the block area, on the merged layout.
- DRC and LVS took the SRAM macros as the kit's black boxes and did not
  check inside them.
- IR drop was analysed as static only, and power left out glitches because
  its activity came from a simulation without cell delays.
- The shift mode has no hold check between ``clk`` and ``hclk``, because no
  chain crosses the clocks. Its timing assumes both clocks in phase from one
  source.


Release 1.3
-----------

Release 1.3 is release 1.2's logic, with the same ports, registers and
function, on a smaller outline (*Corsica-BPM specification*, section
Floorplan (release 1.3)). The chip takes it as a new macro with a new
abstract and new views, made as for release 1.2 (GDS, LEF, Liberty per
corner with the derated and shift views, netlist, SPEF, SDC).

The macro is 2789.64 x 1394.82 um (3,891,046 um2), against release 1.0's
2933.28 x 1466.64 um, with its origin at the lower left corner. The core
is the die less 30.24 um on every side. Every pin keeps release 1.0's edge,
layer, shape and order along its edge, and stands at a new position. The
`release 1.3 pin table`_ gives the positions by bus.

.. _release 1.3 pin table: pins_compact.rst

=====  ======  ========================================================
edge   layer   positions
=====  ======  ========================================================
west   Metal3  sample bits 0 to 95 packed 0.84 um apart from y = 270.06
               um, bits 96 to 181 down to y = 1124.76 um, and
               ``mp_gate``, ``rst_n`` and ``clk`` at 689.22, 693.0 and
               697.62 um
east   Metal3  the 121 results 2.1 um apart on average from y = 571.62
               to 823.62 um
north  Metal2  the 110 bus, test and scan pins 5.28 to 5.76 um apart
               from x = 2189.28 to 2767.20 um
=====  ======  ========================================================

The chip's floorplan must change in these points.

- The macro's footprint shrinks by 143.64 um in x and 71.82 um in y, so
  the channels and the keep-outs around it move with its edges.
- The chip's nets to the pins follow the new positions: the sample buses
  meet the west edge in two groups beside the SRAM rows, ``clk`` near the
  middle of the west edge, the results near the middle of the east edge,
  and the bus pins over the east 580 um of the north edge.
- The TopMetal1 supply straps keep their pitch of 30.23 um; there are 90
  VDD and 91 VSS straps (release 1.0: 95 each), which the chip's TopMetal2
  grid joins as before.
- The chip's timing uses release 1.3's Liberty views and SDC, which carry
  its own insertion delay and port arrivals.

``clk`` reaches its 6,537 sinks at 2.478 to 3.419 ns at the slow corner
(median 3.060 ns; release 1.2: 3.194 ns), 1.570 to 2.165 ns typical and
1.050 to 1.473 ns fast, and ``hclk`` its 104 sinks at a median of 0.407,
0.257 and 0.174 ns (run cp2's sign-off timing, routed parasitics).

Release 1.3 was signed off by run cp2 (commit a8e7c75): sign-off gave
SIGNOFF PASS (29 passed), and its figures differ from release 1.0's above
as follows.

=============================================  ========================================
item                                           run cp2 (release 1.3)
=============================================  ========================================
setup slack, functional                        0.258 ns slow, 3.324 ns typical,
                                               4.319 ns fast
setup slack, shift                             24.124 ns (slow corner)
hold slack, both modes, every corner           0.038 ns (fast corner)
static IR drop                                 0.046% (VDD), 0.034% (VSS)
bench on the routed netlist                    18 of 18 passed
power, typical corner, workload run            63.72 mW, 13.36 mW of it in the clock
                                               network
worst port paths, setup, slow corner           samples +2.827 ns, results +3.068 ns
worst port paths, hold, fast corner            samples +0.038 ns, results +0.087 ns
=============================================  ========================================

Release 1.3's SRAM clock pins keep 4 to 11 of the tree builder's
balancing buffers in front of them, against the specification's target
of none, as release 1.2's do (1 to 9); each SRAM is clocked 0.80 to 1.24
ns before its read registers. This does not change the block's ports or
views, and the open items above apply to release 1.3 as well.

Release 1.4
-----------

Release 1.4 is release 1.3's macro with two corrections of the function
(*Corsica-BPM interface*, section Registers, and *Corsica-BPM
specification*, section Time of flight). It keeps release 1.3's outline,
pins, supplies and grid, which the same scripts derive from the same
outline, and comes as a new place and route with new views, made as for
release 1.3. The chip's floorplan does not change. Its timing uses release
1.4's Liberty views and SDC.

The views come with a list of cloned registers (clones.rst beside them),
written from the run's clone table and the sign-off timing, which maps
every copy in the netlist to its register. Run fix1 cloned no register
(and run fix2's ECO stage clones none),
so the netlist's registers keep their RTL names.

Software sees two changes. All 16 ``VECTORj`` words change together with
``RESULTS``, one cycle after ``res_valid``, and ``TAU`` returns to the
true time of flight after one disturbed interval within the bounds that
the specification gives.

Release 1.4's layout is run fix1's place and route with run fix2's ECO
stage, which added two delay cells and four clock buffers and sized one
gate; its signed-off figures are +0.198 ns of setup at the slow corner and
0.045 ns of hold at the fast corner, and its SRAM clock pins keep 7 to 11
balancing buffers, as release 1.3's do. The views in build/release14/views
are fix2's.
