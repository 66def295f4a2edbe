Runs
====

Figures are at the slow corner (1.08 V, 125 C) in the func mode, with
placement parasitics and ideal clocks until a clock tree exists. Area is
standard-cell area over the core plus the SRAMs, as utilization.

========  ==========================  =========  ========  =========  ========  ========  =====  ==============
run       RTL and flow                stage      WNS (ns)  TNS (ns)   hold      overflow  DRC    utilization
========  ==========================  =========  ========  =========  ========  ========  =====  ==============
place1    5b17b6b RTL, eea1971 flow   placement  -3.02     -243.6     -0.63     n/a       n/a    55.8%
place2    5612350 RTL, delay mapping  placement  -2.49     -213.9     n/a       n/a       n/a    57%
place2    same, clock tree            cts        -2.18     -258.2     0.00      n/a       n/a    59%
place2    same, global route          grt        -3.11     n/a        n/a       GRT-0116  n/a    59%
place3    3efbe05                     placement  -1.93     -58.9      n/a       n/a       n/a    52%
place4    20014de                     placement  -1.63     -43.8      n/a       n/a       n/a    52%
place5    8955090 less wrap flags     placement  -0.91     -19.5      n/a       n/a       n/a    50%
place6    8955090                     placement  -0.83     -44.5      n/a       n/a       n/a    50%
full1     8955090, 0351b4f repair     placement  -0.41     -2.0       n/a       n/a       n/a    50%
full1     same                        cts        -0.18     -0.7       0.00      n/a       n/a    n/a
full1     same                        grt        n/a       n/a        n/a       0         n/a    n/a
full1     same, routed, extracted     route      -0.36     -2.3       -0.35     0         0      54%
full1     same, after ECO, flow's     final      -0.06     n/a        -0.03     0         0      54%
full1     same, sign-off              final      -0.36     -5.5       -0.05     0         0      54%
full1b    sign-off, 3b33390 SDC       final      -0.36     -5.5       -0.05     0         0      54%
full2     3b33390 ECO trial           eco        -1.80     n/a        0.03      0         0      n/a
========  ==========================  =========  ========  =========  ========  ========  =====  ==============

Records: ``synth1.rst`` (cells by unit), ``place1.rst``, ``place2.rst`` (synthesis mapping, clock tree and global route), ``place3.rst`` (with place4 and the calibration split that was tried), ``place5.rst`` (place5 and place6, and setup repair at placement), ``full1.rst`` (the first pass to GDS and its sign-off), ``full2.rst`` (the extended ECO stage, which failed).

Sign-off figures of full1 are at its slow corner (1.08 V, 125 C, extraction
at maximum capacitance); the flow's own figures use nominal extraction.
TNS from sign-off is the sum over the failing endpoints.
