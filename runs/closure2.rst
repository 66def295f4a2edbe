closure2: corner wire models, limits after the tree, an ECO on extracted wires
===============================================================================

Trials between full1 and clean2, made to answer what sign-off of full1
found: setup -0.357 ns at the slow corner, hold -0.045 ns at the fast
corner, and slew, load and fanout misses at up to 27 pins. Each ran in a
scratch work folder from a database of full1 or clean1; none is signed off.

Sign-off extracts with the kit's rules and writes the slow corner at 1.12
times the nominal capacitance and the fast corner at 0.88 (``*C_UNIT`` of
its SPEF files). The flow had timed its ECO at nominal. Extracting full1's
routed database (``5_2_route``, before its ECO) the same way and reading
each copy for its corner gave::

    5_2_route: setup -0.721 ns, hold -0.293 ns, 12 antenna violations, 19 slew, 27 load, 18 fanout

against -0.360 ns and -0.346 ns at nominal.

exp_cts: clock fanout split and limits after the tree
-------------------------------------------------------

Flow of 097a678 from full1's placement, through the tree and global route.
The hclk root (16 sinks) was split into two buffers (``flow/clock_fanout.tcl``);
repair_design before timing repair found 6 load misses; after the tree
no slew, load or fanout violator was left (``report_check_types``). WNS
after the tree -0.234 ns at nominal wire models, hold 0.000 ns after 904 hold
buffers; global route 0 overflow.

ECO parasitics (estA, estB, estC on full1's ``5_2_route``)
------------------------------------------------------------

How this OpenROAD times a repair on a routed database was tried in three
short sessions, each ending after repair_design:

- estA: global routes as the estimate source, then the corner SPEF files.
  repair_design stopped with ``RSZ-0074`` (no tree from the global routes
  of one net). The first ECO version, which split the clock net before
  repair, stopped with ``EST-0104`` (nets left invalid by edits outside
  the resizer).
- estB: the corner SPEF files, placement as the estimate source.
  repair_design inserted 38 buffers on 79 nets; every slew and load miss
  stayed at its figure and WNS went from -0.721 to -1.491 ns: a net that
  repair splits keeps its extracted parasitics on the driver's side.
- estC: global-route estimates with the corner wire models, no SPEF:
  WNS -1.408 ns and TNS -422 ns against -0.721 ns extracted, so repair to
  those figures would have worked on paths that do not fail.

The ECO therefore keeps the extracted parasitics and changes topology only
where the fix needs no timing (``flow/eco.tcl``): SRAM outputs and drivers
with no stronger variant get a buffer, drivers over a limit are sized up,
fanout is split by position, setup is repaired by sizing only, hold by
repair_timing and delay cells.

exp_eco: the ECO on full1's routed database
---------------------------------------------

Flow of 097a678 (ECO as in 097a678, before the fallback buffer and the
fanout pass), fill step only, from full1's ``5_2_route``; 6 threads, 66
minutes. The round sized 12 drivers, buffered 25 SRAM outputs, added 35
fanout buffers (5 limit misses left on cells with no stronger variant),
resized 99 cells for setup and inserted 151 hold buffers; its own timing
read setup -0.301 ns and hold 0.050 ns before routing. 2,161 nets were
routed again and the detailed route ended with 0 violations. The check
after it::

    5_3_eco: setup -0.316 ns, hold 0.016 ns, 13 antenna violations, 9 slew, 1 load, 5 fanout

One antenna round removed the 13 antenna violations. Setup moved by 0.41
ns, hold by 0.31 ns, and the ECO's own figure before routing was within
15 ps of the extraction after it. The five fanout misses were on nets that
the check before the ECO had not listed; the ECO now splits every data net
above eight loads after repair.

clean1: stopped in detailed routing
-------------------------------------

``make signoff`` from a clean clone of 09b10e6 (wire models at sign-off's
corners in placement repair and after the tree, a 1 ns slew limit after
the tree, setup margin 0.1 ns, hold margin 0.05 ns). After the tree, setup
repair ended at -0.458 ns (margin included) and hold repair added 1,132
buffers, after which setup read -1.122 ns: the worst path ran through a
chain of 25 single-fanout ``rebuffer`` cells (buf_1, 2.5 ns) in the
rotation unit. The run was stopped in detailed routing.

exp_c2 and exp_c3: rebuffer chains out
----------------------------------------

Flow of 58589d0 from clean1's resized placement (``3_4_place_resized``),
through the tree. ``flow/buffer_chains.tcl`` finds chains of four or more
rebuffer cells; placement repair and the tree step remove them and repair
setup again without new buffers.

======  ============  ==========  ============  ===========  ================  =====  =========
run     setup margin  chains out  setup, place  setup, tree  setup, hold rep.  hold   hold bufs
======  ============  ==========  ============  ===========  ================  =====  =========
exp_c2  0.1 ns        89, 260     -0.301        -0.384       -0.394            0.050  1,132
exp_c3  none          89, 173     -0.301        -0.308       -0.326            0.050  1,132
======  ============  ==========  ============  ===========  ================  =====  =========

Chains out counts the cells removed after placement and after the tree.
Figures in ns, from the flow's own timing with the corner wire models
(full1 read -0.18 ns after the tree with the nominal models; the two are
not comparable). The worst paths after the tree are in the rotation unit.
The flow of clean2 takes exp_c3's settings.
