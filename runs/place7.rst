place7 and place8: the rotation unit in eight stages
=====================================================

Sign-off timing of run clean2 missed setup at the slow corner by 0.201 ns,
all on endpoints of one double rotation stage (rotation/x[66] to
rotation/x[54], two dependent 28-bit additions with the sign decision
between them). Per-stage slack on clean2's routed design, read with OpenSTA
and sign-off's slow SPEF, put every double stage within 0.1 to 0.3 ns of the
clock, so a register in only the failing stage would have left the others
at the same risk.

Two arrangements were weighed on one stage (rotations 8 and 9) synthesized
alone with the flow's ABC script, without wires:

=============================================  ===========  =========================
stage                                          logic delay  cells (logic, no buffers)
=============================================  ===========  =========================
two rotations, both second candidates formed   6.23 ns      1,563
both candidates of both rotations as           4.59 ns      2,757
four-operand carry-save sums, one sign compare
=============================================  ===========  =========================

The carry-save form gains 1.6 ns a stage but costs about 1,200 logic cells a
stage, 7,200 for six stages, which the locked size limit (66,000, with
62,256 used) does not allow. Its identity with the two-step form was proved
with ABC for five of the six shift pairs; the proof for shifts 2 and 3 did
not end within 50 minutes. It was not used.

The latency had two spare cycles (46 of 48). The rotation unit now has
eight stages at every accepted ``CORDIC_ITER``: the first N - 8 make two
rotations and the rest one, so the latency is 48 from 12 to 16 rotations.

=======  =============================  =====================  ===========  =========
run      RTL                            placement, start       after repair worst
=======  =============================  =====================  ===========  =========
clean2   8955090                        -1.091 ns              -0.301 ns    rotation
place7   eight stages                   -2.451 ns              -1.82 ns,    flight
                                                               stopped
place8   eight stages, COMMIT, clones   -1.444 ns              -0.002 ns    energy
=======  =============================  =====================  ===========  =========

place7 was stopped in placement repair. Its worst path ran from
time_of_flight/long23 through the consistency choice to multiplicand12[20]
in 38 cells, against 24 cells for the same path in clean2: the flight
unit's RTL and its RTLIL after canonicalization are identical in both runs,
but synthesis mapped it differently (14,049 against 14,028 cells), so the
path depth follows the rest of the design. place8, with the register block
of the configuration commit and the cloning stage, mapped it short again and
ended placement repair at -0.002 ns (TNS -0.03 ns), the worst endpoint in
the energy interpolation product (lookup/product_high[34]). 48 rebuffer
chain cells were removed after setup repair. The rotation unit no longer
sets the worst slack. Synthesis gave 62,341 logic cells (sign-off size check)
and 6,616 registers.

The placement of run final is that of place8, since the flow inputs are the
same and the runs repeat exactly at 8 threads.
