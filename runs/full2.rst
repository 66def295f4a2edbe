full2: extended ECO stage, failed
=================================

Flow of 3b33390 from the routed database of full1 (``5_2_route.odb``), in a
scratch work folder: only the fill step, and with it the ECO stage, ran
again. The stage was extended for what sign-off of full1 found: slew, load
and fanout repair against extracted wires, a split of clock nets with more
than eight sinks, no pin swaps, rerouting of every net whose connections
changed, a 50 ps margin and a second round.

The first round split the hclk root (16 sinks) into two buffers, inserted
30 buffers for 10 slew, 22 fanout and 15 load misses, sized 24 cells for
setup and inserted 117 hold buffers, and routed 1,254 nets again. The
detailed route ended clean, but the new extraction read::

    5_3_eco1: setup -1.801 ns, hold 0.029 ns, 5 antenna violations

with the worst paths in the averager (``averager/slice[4].channel_slice/updated[22]``,
-1.52 ns), which had met before. Repair sees no parasitics on the nets
that it changes (``EST-0027``), so the buffers that it added for the
limits were timed without their wires. The second round then stopped::

    Error: func.sdc, 37 adc_data[181] already has an input delay with a reference pin,
    which OpenSTA can't replace or unset

because the constraints cannot be read twice in one session. The stage
went back to the single round of full1 (commit 23f937a), and these misses
stay open (signoff/pending). Setting the cut layers to the technology
LEF's resistances before extraction changed nothing (-0.360 ns and
-0.346 ns as in full1), so extraction takes the via resistance from its
rules.

The next attempt should time the repair with sign-off's parasitics at each
corner (slow at C x 1.12, fast at C x 0.88), estimate the changed nets
from global routes, and read the constraints once per session.
